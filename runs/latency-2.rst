latency-2: descriptor latency with a home row for each park record
==================================================================

The top's bench at commit 08aad54, where a verdict reads at most one park record, its home row,
beside the table words (``doc/specification.rst``, Update sequencer, Verdicts and Descriptor
latency). The twelve runs were built in Verilator (``--binary --timing``) from
``designs/feed_merger.json`` and passed, and the sign-off command ran the same bench with its
coverage and mutant checks::

   signoff run signoff/feed_merger.toml --only lock,design,bench,coverage,mutants -j 3 \
       --out build/sig-top-function

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seconds
   * - ``lock``
     - not applicable (the locked limits were not beside the checkout)
     -
   * - ``design``
     - PASS: 14 of 14
     - 12
   * - ``bench``
     - PASS: 16 of 16 (the twelve runs took 91 s)
     - 399
   * - ``coverage``
     - PASS: 3 of 3
     - 493
   * - ``mutants``
     - PASS: 26 of 30 (86.7%, at least 85) and 16 of 20 in control logic (80%, at least 70)
     - 2,508

The ``workload`` run prints, in part:

.. code-block:: text

   messages 457, with contention 73, not held 10, without an exact copy exit 0, egress beats 1616
   latency verdict 3 depth 254 uncompressed: 1 messages, 19 to 19 cycles
   latency verdict 3 depth 255 compressed: 1 messages, 24 to 24 cycles
   latency verdict 3 armed depth 190 uncompressed: 1 messages, 19 to 19 cycles
   latency verdict 8 depth 256 uncompressed: 1 messages, 19 to 19 cycles
   latency verdict 8 depth 256 compressed: 1 messages, 24 to 24 cycles
   latency type 2 after a walk of 256 records: 256 events, 29 to 1049 cycles, the last one 1049
   latency type 3 after a walk of 4 records: 6 events, 22 to 35 cycles, the last one 34
   events 298, with contention 4, after a host operation or a timeout 0
   latency without contention from the last byte out of the copy engine, 18 to 25 cycles
   FIGURE descriptor_latency_cycles 25

Uncompressed messages of every verdict take 18 to 19 cycles at every walk depth, and compressed
ones 24 to 25. The figure of 25 comes from compressed messages alone, whose END still waits six
cycles for the restored tail in the partition. The bench prints 298 latency lines, one for each
verdict, ARMED or not, compressed or not and walk depth, the same 298 classes as the bench of the
previous main at commit 6718c58, which gave 1,049 on its own vectors. The specification's tables
are taken from these lines.

The directed part now ends at cycle 100,671 instead of 221,684, because parks and duplicates no
longer walk. Every fill of the deep instrument waits 100 cycles, beyond the bench's hold of 64,
so that each one is measured, and it holds one identifier from 2048 on, so that each record has a
home row of its own. A new case parks a record whose home row is taken, and both of the partner's
copies park and are dropped by the apply's walk.

Of the eight survivors, one was in the merger core: entry 4 of a move's collected names held
live in the pair clash test of ``move_pair_clash``, which no run exercised after a move of five or
more names. ``hostops`` now moves a bucket onto the slot that the refused move of nine names gave
its fifth name, and fails with result 2 instead of 0 on that mutant built by hand. The same
command at commit a4b6f13 (``--out build/sig-top-function-2``) passed lock (2 of 2), design,
bench, coverage and mutants (2,890 s) with ``descriptor_latency_cycles`` 25, and caught that
mutant: 26 of 30 and 17 of 20 in control logic (85%). The seven survivors left are in the
partitions.

``tests/unit/merger/run.sh merger_core placement`` and ``tests/unit/latency/run.sh`` passed, and
the unit bench failed once the forwarding of new records was cut off: a partner's copy that
follows its twin at once parked instead of being found as a duplicate. The message model (``make -f mk/model.mk model``, one thread) passed with 1,921,546 states for
``book_messages`` (1,445,538 before the partner copy that parks) and 2,406,950 for
``sequencer_pipeline``, and ``model-faults`` caught the four faults of ``book_messages``.
Synthesis of the top (``make synth-feed_merger``) gave 75,289 cells, against 73,713 for commit
6718c58 with the same tools on this machine (73,699 in signoff-top-6), with its estimate met by
3 ps. The latest path through the merger's new logic runs from the sequencer's state word to its
output event register, met by 4 ps in the estimate. Not run: the layout, gate-level simulation
and the rest of the sign-off.
