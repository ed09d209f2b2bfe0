place-1: first placement of both levels
=======================================

The partition met the placed target with +26.1 ps. The top missed by 316 ps. The failing units,
from ``detail_place.failing_units.txt``::

    unit (start -> end)                                             paths   worst ps
    u_merger.g_bank[0] -> u_merger                                     90     -316.1
    u_csr_bridge -> u_merger.u_regs                                    12     -308.5
    u_merger -> u_merger                                               73     -269.5
    u_reset -> u_inflate1                                               1     -149.3
    u_link3_stage1 -> u_link3_stage2                                    1     -111.5

The tag and state SRAMs' outputs went through the hash of a move's check before any register.
The fix was a read stage in the merger core that registers the SRAM words before the compare and
forwarding (commit 998b069), with a bypass of the input buffer to keep the trailer-to-descriptor
path at 6 cycles.

The top's scan chains did not fit: 29,517 flops of its own against 8 chains of 1,500. The top
now has 24 chains of its own (commit b5383d3), and the floorplan check passes with the longest
chain at 1,247 flops.
