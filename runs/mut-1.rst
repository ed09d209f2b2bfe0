mut-1: mutants of both levels
=============================

``signoff run --only mutants`` at commit b74cd29 (partition, 8 minutes with 4 jobs) and at
8acffbf (top, 20 minutes with 4 jobs, on a loaded machine):

.. list-table::
   :header-rows: 1

   * - Level
     - General draw
     - Control logic
     - Verdict
   * - inflate
     - 26 of 30 (1 set aside)
     - 16 of 20
     - pass
   * - feed_merger
     - 18 of 30
     - 11 of 20
     - fail, listed in signoff/pending

The partition first caught 25 of 30. An exact check of its CODES counter against the model's
count of Huffman codes, and dynamic blocks with 15-bit distance codes and every HCLEN from 5 to
19 in the blocks run, catch the survivor in the code-length-code count. Its survivors left are in
the frame unwrapper's new-connection token, the code counter's invalid-code case, the distance
boundary table's top bit, the distance table's tail placement, a final block inside a message
(which the model refuses, so no case has one) and the field extractor's tail. The top's survivors
lie mostly inside the partitions, whose outputs the top's bench sees only through the merger.
