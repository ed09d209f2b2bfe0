signoff-inflate-4: whole sign-off of the partition on route-8
=============================================================

``signoff run signoff/inflate.toml -j 5`` at commit b3866fd on route-8's partition (the RTL with
the early end of compressed messages), beside continuous integration (ci-2). It took 74 minutes.
A first start beside ci-2, a gate-level bench and an equivalence run was ended by the
out-of-memory killer after 40 minutes (its own process at 16 GB) and gave no result.

The run ended ``SIGNOFF FAIL inflate (not signed off): 28 passed; failed: record; not
applicable: frozen, antenna, rebuilt, levels, faults``. Every check of the design passed: slack 36
of 36 (setup +42.8 ps, hold +12.1 ps), drc, lvs, ir, routing, gatesim 20 of 20, equiv, rtl,
mutants, coverage and the goals (die area 43,014 um2, one code per cycle, 16 of 16 copy bytes,
power 92.3 mW). The one failed item was the record of the main figures::

    fail setup_slack_ns: 0.042822, recorded as 0.02192 (within 0.017)

The setup slack had moved by more than 2% of the period since signoff-inflate-3, because the
partition was laid out again. ``signoff run signoff/inflate.toml --only slack --record -j 8``
(17 minutes) then wrote the new slack figures to ``runs/signoff.csv``. No whole run has been made
since, so the partition is not signed off on route-8 until one gives SIGNOFF PASS.
