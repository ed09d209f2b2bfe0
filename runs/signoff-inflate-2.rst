signoff-inflate-2: whole sign-off of the partition on the new machine
=====================================================================

``signoff run signoff/inflate.toml --record -j 6`` at commit c72dfdc on the route-7 partition,
03:34 to 04:37: **SIGNOFF PASS inflate**, 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record), in 63 minutes. Every figure equals signoff-inflate-1's: setup
+21.9 ps at SS, hold +12.1 ps at FF, 92.0 mW, IR drop 0.469% (VDD) and 0.438% (VSS) against 1.0%,
lines 99.07% and branches 98.00%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic (90%),
0 deck violations on 90 of the die's 450 windows (44,393 markers in 11 rules that stock blocks break
too, not judged), 0 opens, 0 shorts, 0 router violations, every port buffered; ``runs/signoff.csv``
was written again with the same 16 figures. This is the run that the top's ``levels`` check reads.
