signoff-inflate-3: whole sign-off of the partition under the outline's goal
===========================================================================

``signoff run signoff/inflate.toml --record -j 5 --out build/signoff/inflate-3`` at commit 806d402
on route-7, the partition's whole run under the limits with ``die_area_um2`` at most 43,014.
Started at 17:21 beside the top's last hour (signoff-top-6, in its DRC windows) and ended at
18:33, after 72 minutes. Its own OOM score was raised to 800 and its tools' to 1000, so that the
top's run would be kept.

Verdict: **SIGNOFF PASS inflate: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record**. Figures as in signoff-inflate-2: setup +21.9 ps at SS, hold +12.1 ps at FF,
92.02 mW, IR VDD 0.47% and VSS 0.44% (at most 1.0%), mutants 28 of 30 and 18 of 20, coverage 99.1%
of lines and 98.0% of branches, ``die_area_um2`` 43,014.

A first try at 15:41 (``-j 4``), beside the top's mutant and timing checks, was ended by the
out-of-memory killer after 18 minutes: the command's own process had grown to 19.8 GB. The
second run's process tree peaked at 30.5 GB (the command's own process 21.1 GB).
