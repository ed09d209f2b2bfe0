eco-3: the resend-hole ECO on the route-8 partition
===================================================

``make eco-inflate equiv-layout-inflate-eco LAYOUT_THREADS=8 EQC_THREADS=3`` at commit f2998bb,
then the gate-level runs (``signoff run signoff/inflate-eco.toml --only gatesim -j 4``) and the
frozen table with its two goals (``--only frozen,goals -j 2``), beside the partition's whole
sign-off (signoff-inflate-5). The start is route-8's routed partition, which ``make flow`` rebuilt
at commit 192e405 because the list of files that each stage hashes had changed; its DEF, netlist
and the top's DEF came out byte for byte as route-8's.

Cause
-----

On route-8 the ECO stage stopped one AND3 that took ``active`` through an inverter, as it had on
route-7 (eco-1). The gate-level bench of the marked runs then counted 16 codes inside a stop, and
the equivalence check gave no answer. Tracing route-8's synthesis showed why. The enable is formed
from ``active``'s QN directly, by an OR3 of it with the token queue's room and the window's fill
(``_111280_``), which repair cloned once (``remap13359``). The AND3 behind the inverter is
``decode_control``'s check for a stream that ends inside a code, which reads ``active`` as it is,
and the inverter's other load is ``active``'s own hold.

Fix
---

``flow/inflate/eco.tcl`` now moves every gate that takes ``active``'s QN directly onto a new
``OR2(active's QN, hole_stop)``, and leaves the inverter's loads on ``active``. The stage printed
the two pins it moved:

::

    eco: decode enable pins on active's QN: _111280_/A (OR3x1_ASAP7_75t_SL), remap13359/C (OR3x2_ASAP7_75t_SL)
    eco: cells added 11, moved 0, removed 0; 0 unrouted nets, 0 router markers

The rule reads this synthesis. It would refuse route-7's netlist, where no gate took the QN
directly, and the equivalence check and the marked runs are what decide that it holds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (route-8)
     - After the ECO
   * - Setup WNS, slow corner
     - +38.2 ps
     - +38.2 ps
   * - Setup WNS, fast corner
     - +198.4 ps
     - +198.3 ps
   * - Hold WNS, slow corner
     - +31.7 ps
     - +31.7 ps
   * - Hold WNS, fast corner
     - +12.3 ps
     - +12.3 ps
   * - Placed cells (taps, fillers and macros left out)
     - 88,981
     - 88,992
   * - Unrouted nets, router markers
     - 0, 0
     - 0, 0
   * - Scan chains
     - 16, longest 1,004
     - 16, longest 1,005

Hold stayed above the level's 10 ps margin, so no repair round ran. The eleven cells are the two
scan flops, the port buffer of ``s_axis_tuser[1]``, six gates by the ingress registers and two
gates beside the loop. Fillers: 3,350 taken out round the new cells and 3,296 put back.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence with the patched RTL (``scan_en`` at 0, ``scan_out`` taken off)
     - **EQUIVALENT (exit 0)**, 45.8 s, 2.1 GB
   * - Gate-level runs of the routed ECO netlist (sign-off's ``gatesim``)
     - PASS, 24 of 24, the two marked runs included, 737 s at ``-j 4``
   * - Frozen table against route-8 (pins, pin order, outline, clock tree, placement)
     - PASS, 6 of 6; ``cells_added`` 11, ``cells_moved`` 0, ``cells_removed`` 0,
       ``cells_resized`` 0, ``nets_rerouted`` 31
   * - Goals ``cells_added`` (at most 150) and ``cells_moved`` (at most 1,798)
     - both pass; the run's other goals need figures of checks that ``--only`` left out, and
       were reported as errors for that reason

The ECO stage took 27 s (2.5 GB), the final views 12 s and each timing view 15 to 19 s.

The changed top
---------------

``make eco-feed_merger eco-designs handoff-inflate-eco handoff-feed_merger-eco`` then built the
changed top over the new partition and gathered both levels' hand-off views under
``build/handoff/resend-hole``. ``make top-eco-unchanged`` found its layout equal to the base
top's. ``make checks-eco`` then passed on the changed revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, changed partition alone and under the top
     - PASS, 16 chains in 1,205 cycles, 88 chains in 1,494 cycles
   * - Four-state reset, alone and under the top
     - PASS, 3 and 14 control outputs known for 400 cycles
   * - Flat timing of the top over the changed partition, func
     - setup +2.6 ps (slow), hold +7.2 ps (fast), as over the base partition
   * - Flat timing, shift and capture
     - setup at least +143.7 ps, hold at least +7.2 ps

Sign-off 1.6d still refuses the changed top's ``[frozen]`` table (``frozen.start is the
final layout itself``), so the three ``tool:`` rows in ``signoff/pending`` stay.

What was not run
----------------

No whole sign-off of the changed partition or the changed top followed. The marked runs at the top
level and the changed revision's mutants on today's RTL are not part of this run.
