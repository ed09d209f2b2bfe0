latency-3: descriptor latency with both changes after netlist freeze
====================================================================

The top's bench at commit 3bc814c, the merge of the partition's early end of compressed messages
with the merger core's home-row park records, run by the sign-off command alone::

   signoff run signoff/feed_merger.toml --only lock,design,bench -j 4 --out build/sig/top-bench-merged

Lock passed (2 of 2), design 14 of 14 and bench 16 of 16 (the twelve runs took 96 s in all, over
the 40 s aimed at). The cases and vectors written again from the merged model
(``make cases vectors``) equalled the committed ones byte for byte.

``workload`` printed, among its latency lines::

   latency verdict 3 depth 3 compressed: 3 messages, 18 to 19 cycles
   latency verdict 3 depth 255 compressed: 1 messages, 18 to 18 cycles
   latency verdict 8 depth 3 compressed: 4 messages, 18 to 19 cycles
   latency verdict 8 depth 256 uncompressed: 1 messages, 19 to 19 cycles
   latency type 2 after a walk of 256 records: 256 events, 23 to 1043 cycles, the last one 1043
   latency without contention from the last byte out of the copy engine, 18 to 19 cycles
   FIGURE descriptor_latency_cycles 19

.. list-table::
   :header-rows: 1

   * - Figure
     - latency-1
     - latency-2 (home row alone)
     - latency-3 (both changes)
   * - Uncompressed, no park record
     - 18 to 20
     - 18 to 19
     - 18 to 19
   * - Compressed, no park record
     - 24 to 26
     - 24 to 25
     - 18 to 19
   * - Deepest walk (255 SYNCED, 191 ARMED, duplicate of the 256th)
     - 1,049
     - 25
     - 19
   * - ``descriptor_latency_cycles`` (at most 24)
     - 1,049
     - 25
     - 19

Every verdict class of latency-1 and latency-2 is measured again (verdicts 0 to 4 and 6 to 9, every
walk depth up to 256 records). The figures per verdict are in ``doc/specification.rst``
(Descriptor latency). The goal's row in ``signoff/pending`` is removed.

Not run here: coverage, mutants and the layout of the merged RTL, which later records give.
