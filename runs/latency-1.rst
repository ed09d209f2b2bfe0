latency-1: descriptor latency over every verdict and park walk
==============================================================

The top bench's twelve runs on the RTL at commit 3ab457e, in the simulator as ``make
sim-feed_merger`` runs them (on one thread) and in Verilator (``--binary --timing``, as sign-off
builds it), with ``tests/unit/latency/run.sh`` on the same vectors. All twelve runs pass in both,
and the ``workload`` run prints the same figures in both:

.. code-block:: text

   messages 452, with contention 74, not held 10, without an exact copy exit 0, egress beats 1592
   latency verdict 3 depth 255 compressed: 1 messages, 1049 to 1049 cycles
   latency verdict 8 depth 256 uncompressed: 1 messages, 1043 to 1043 cycles
   latency type 2 after a walk of 256 records: 256 events, 29 to 1049 cycles, the last one 1049
   events 294, with contention 5, after a host operation or a timeout 0
   latency without contention from the last byte out of the copy engine, 18 to 1049 cycles
   FIGURE descriptor_latency_cycles 1049

Every directed message of the run was measured. The 74 messages with contention and 10 not held
are all in the busy part, which is unchanged. The goal of 24 cycles fails, as expected once
compressed messages and walks are counted. Messages that read no park record take 18 to 20 cycles
uncompressed and 24 to 26 compressed, and every record read adds four cycles
(``doc/specification.rst``, Descriptor latency, has the table by verdict and records).

The latency test agreed with the vectors' copy exit for every held message of the workload set
(58, 54, 293 and 20 on connections 0 to 3 at a hold of 64 cycles), and rejected exits one cycle
long. Run by hand on 23 more connections of the other sets (``LATENCY_SETS``), the exits agree on
``books``, ``hostops``, ``park_full_timeout``, ``races``, ``snapshot_race``, ``stall`` and three
connections of ``long_message``. They disagree on one message of each connection of ``control``,
``streams`` and ``long_message`` connection 0, sets that the level bench does not measure: there
the partition is still decoding earlier beats when the held beat arrives (the test counts 12 to
92 codes after it), and in ``control`` a ping right behind such a message leaves one cycle late
even with a hold of 400 cycles. On ``streams`` connection 2 the model lists more message ends
than the frame walk finds, because of its stream errors.

Run time of the twelve runs in Verilator, each pair run side by side on the loaded machine so that
both saw the same load:

.. list-table::
   :header-rows: 1

   * - Pair
     - ``workload`` before
     - ``workload`` after
     - Twelve runs before
     - Twelve runs after
   * - First
     - 5.9 s
     - 35.0 s
     - 95.6 s
     - 121.5 s
   * - Second
     - 6.5 s
     - 43.8 s
     - 107.3 s
     - 137.7 s

The runs before were those of the main branch at commit e9896ab, which took 85.9 s when run on their own earlier
in the day. The increase is the directed part of ``workload``, about 196,000 cycles, of which the
sequencer spends about 130,000 reading records while one instrument fills to 256: each park reads
every record before it, four cycles a record. In the simulator the twelve runs took 46.7 s, with
``workload`` at 12.6 s. Not run: the sign-off command's bench, coverage and mutant checks, which
repeat the runs and will take longer by the same amount, and any gate-level run.
