schedule-1: measured durations and memory of the whole sign-off runs
====================================================================

Figures of the whole runs on this machine (15 cores, 47 GB, no swap), each process tree
sampled every 5 s by ``scripts/memory_trace.py``, which ``make signoff`` now runs for every step
(``build/signoff-memory.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Duration
     - Tree peak
     - Command's own process
     - Where the peak lies
   * - signoff-top-5 (alone)
     - 8
     - 3 h 23 min
     - not sampled
     - 13 to 17 GB
     - DRC windows were the last 1 h 8 min
   * - signoff-top-6 (beside other work)
     - 8
     - 3 h 56 min
     - 42.0 GB
     - 23.6 GB
     - mutant proofs (15.8 GB) with the timing runs in the first hour; a routing-check process of
       17.0 GB near 1 h 50 min; about 17 GB in the DRC windows, from 2 h 35 min to the end
   * - signoff-inflate-2 (alone)
     - 6
     - 63 min
     - not sampled
     - not sampled
     -
   * - signoff-top-7 (first, beside light work)
     - 8
     - 3 h 37 min
     - 47.7 GB
     - 23.7 GB
     - at 810 s, with side jobs at 1 to 2 GB; the killer ended the mutant proof of the survivors
       (11.8 GB); about 16 GB in the DRC windows, from 2 h 21 min
   * - signoff-inflate-5 (first, beside the ECO's runs)
     - 8
     - 48 min
     - 32.5 GB
     - 17.7 GB
     - at 377 s, in the mutant check
   * - signoff-inflate-eco-1 (beside the last 20 minutes of signoff-top-7)
     - 4
     - 73.5 min
     - 30.7 GB
     - 18.9 GB
     - at 3,157 s, after the top had ended
   * - signoff-inflate-eco, first try (beside signoff-top-7's DRC windows)
     - 4
     - ended after 32 min
     - 32.0 GB
     - 19.6 GB
     - the killer ended the command itself (score 1,000) with the tree at 32 GB
   * - signoff-inflate-3 (beside the top's DRC windows)
     - 5
     - 72 min
     - 30.5 GB
     - 21.1 GB
     - at 41 min
   * - signoff-inflate-6 (route-9, beside function checks and the ECO's runs)
     - 8
     - 48 min
     - 33.3 GB
     - 20.1 GB
     - at 1,961 s
   * - signoff-inflate-eco-2 (route-9, beside the top's layout)
     - 8
     - 47 min
     - 33.4 GB
     - 20.4 GB
     - at 1,447 s
   * - signoff-top-8 (route-9, stopped after 74 min)
     - 8
     - not finished
     - 46.2 GB
     - not sampled alone
     - at 836 s, where the killer ended a side job's build and the mutant proof of the survivors

``make signoff`` with both revisions needs four whole runs: a partition and a top for each. One
after another they take about 1 h + 3 h 30 min + 1 h + 3 h 30 min, and the flows and the ECO
about 30 minutes more, so about 9.5 hours. The measured peaks allow only one pairing: a partition
beside a top's DRC windows (30.5 + 17 GB, which signoff-inflate-3 did, with 1 to 3 GB left). Two
tops never fit side by side (42 GB early in each), and a partition beside a top's first two
hours was ended by the out-of-memory killer (signoff-inflate-3's first try). The best schedule
is therefore: flow and ECO (30 min), base partition (1 h), base top (3 h 30 min) with the changed
partition started in its DRC windows, then the changed top (3 h 30 min): about 8 h 30 min. The
target of about 6 hours is not met. The two tops' run time is the sign-off command's own (mutant
proofs, routing check, timing audits and DRC windows), and the project has found no lever on it
but the layout's size, which the decap fill already cut (route-7).

On 2026-12-25 the partition and the top of the base revision took 48 minutes and 3 h 37 min, so
the four whole runs one after another need about 9 hours with the ECO's build, if the changed
top takes as long as the base top (it has not been run). The pairing that
signoff-inflate-3 survived (a partition beside a top's DRC windows, 30.5 + 17 GB) did not hold for
the changed partition at 4 jobs, whose tree stayed at 21 to 28 GB for half an hour and then reached
32 GB. The target of about 6 hours stays unmet.

The changed partition at 8 jobs took 47 minutes on route-9 (signoff-inflate-eco-2), about as long
as the base partition, so the four whole runs need about 8.5 hours one after another.
