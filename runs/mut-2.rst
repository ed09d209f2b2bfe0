mut-2: coverage and mutants of both levels
==========================================

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on each level, as CI runs it, in a
clean clone of commit 75ffe64 (started by hand on this machine, beside the partition's whole
sign-off):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - General draw
     - Control logic
   * - inflate
     - 99.07%
     - 98.00%
     - 28 of 30, pass (13 set aside by the command's own rule)
     - 18 of 20, pass
   * - feed_merger
     - 97.20% (3,088 of 3,177)
     - 94.46% (1,278 of 1,353)
     - 24 of 30, open (26 needed)
     - 16 of 20, pass

The top caught six more mutants than in mut-1, from the races and streams runs and the order
and counter checks. Its six survivors in the general draw lie in the partitions (the field
extractor's identifier shift, the decoder's stored-block count, the copy engine's slot merge,
a symbol table's enable), in the reset synchronizer's ``test_mode`` bypass, which every run holds
at 0, and in bit 21 of a partition's ``BYTES`` counter, which no run reaches. The command could
not try them for equivalence here: its proof was stopped by the machine running out of memory,
because the partition's sign-off ran beside it. The top's bench took 45 s in all on the loaded
machine (37.9 s alone), over the 40 s aimed at.
