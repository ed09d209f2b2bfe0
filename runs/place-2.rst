place-2 and place-3: the top after the shell's second pass
==========================================================

The shell packs egress beats without rotation, and the top placed 83,375 cells. The worst path
moved to the park walk's 64-bit compare of a record with L, built as a ripple of about 30 cells::

    u_merger.record[0] -> u_merger.walk_release      -472.7 ps
    u_merger.r1_h1[6]  -> u_merger.r2_op[5]          -398.8 ps

place-3 still misses by 422 ps in the merger core. Both paths need a register stage in the RTL;
that work is open.
