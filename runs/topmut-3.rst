topmut-3 and infmut-1: sign-off's function checks on the benches with the copy-error resets
===========================================================================================

Commit 19cd0ce gave both level benches the resets around a copy error (``doc/verification.rst``,
Runs of the partition) and the top's bench the ``OP_TAG`` read-back and the partitions' ``STATUS``
before every script. We ran sign-off's function checks alone on both levels, one after the other
on an otherwise idle machine, each with an output folder of its own, at a7a69d8 (sign-off 1.6d):

* topmut-3: ``signoff run signoff/feed_merger.toml --only lock,design,bench,coverage,mutants -j 6``,
  1,470 s.
* infmut-1: the same on ``signoff/inflate.toml``, 556 s.

.. list-table::
   :header-rows: 1

   * - Check
     - topmut-3 (top)
     - topmut-2 (top, bench before)
     - infmut-1 (partition)
     - signoff-inflate-6 (partition, bench before)
   * - bench
     - PASS, 16 of 16, 70.4 s of runs
     - PASS, 60 s of runs
     - PASS, 13 of 13, 10.7 s of runs
     - PASS, 9.6 s of runs
   * - coverage, lines and branches
     - PASS, 97.5% and 95.0%
     - PASS, 97.4% and 94.8%
     - PASS, 99.1% and 97.8%
     - PASS, 99.1% and 97.8%
   * - mutants, all
     - PASS, 26 of 30
     - PASS, 26 of 30
     - PASS, 28 of 30 (one set aside by rule and redrawn)
     - PASS, 28 of 30
   * - mutants, control
     - PASS, 19 of 20
     - PASS, 19 of 20
     - PASS, 18 of 20
     - PASS, 18 of 20
   * - Survivors
     - 3, 4, 7, 14 and 96, as in topmut-2
     - 3, 4, 7, 14 and 96
     - 18, 19 (all), 100, 104 (control)
     - as in infmut-1

The changed revision's benches come from the same benches through ``eco/30-bench.patch``, so
after ``make eco-designs`` its function checks ran the same way (topmut-eco-3, 1,368 s, and
infmut-eco-1, 527 s, at a7a69d8):

.. list-table::
   :header-rows: 1

   * - Check
     - topmut-eco-3 (changed top)
     - topmut-eco-2 (changed top, bench before)
     - infmut-eco-1 (changed partition)
   * - bench
     - PASS, 16 of 16, 81.7 s of runs
     - PASS, 70 s of runs
     - PASS, 15 of 15, 8.8 s of runs
   * - coverage, lines and branches
     - PASS, 97.5% and 94.9%
     - PASS, 97.4% and 94.8%
     - PASS, 99.1% and 97.8%
   * - mutants, all and control
     - PASS, 26 of 30 and 18 of 20
     - PASS, 26 of 30 and 18 of 20
     - PASS, 28 of 30 and 18 of 20
   * - Survivors
     - 3, 4, 7, 14 (all), 96 and 109 (control), as in topmut-eco-2
     - 3, 4, 7, 14, 96, 109
     - 18, 19 (all), 100, 104 (control), as in infmut-1

The draw does not hold the two faults that the new checks aim at, so the counts do not move; those
faults are played by ``make bench-faults`` (faults-1). The top's ``resets`` run took 4.06 s of the
70.4 s. The bench's descriptor latency is 19 cycles, as before.

Bench time (benchtime-1). topmut-3's 70.4 s was read on another machine than topmut-2's 60 s. To
tell the change from the machine, both top benches were built in Verilator (e7d1253 and a7a69d8)
and their 12 runs played one at a time on the idle machine: Verilator's own wall times add up to
81.5 s for the bench before and 71.3 s for this one, so one play of the 12 runs varies by more
than the change. The ``resets`` run, where the change sits, went from 3.14 s to 4.94 s; the
other runs gained twelve register reads and eight writes each (the ``OP_TAG`` read-back and
``STATUS``). The top's bench stays over the 40 s aimed at.
