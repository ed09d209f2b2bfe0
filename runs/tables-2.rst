tables-2: cycles from a block's end to the next block's first code, long block headers
======================================================================================

``tests/unit/front/run.sh`` with a build folder of its own, at commit 5af5552, which added the ``headers`` case to
the decode front's unit bench. As in tables-1, the bench prints, for every block that follows
another, the cycles from the end-of-block code of the one before to the first code of the next:
the block's header and the building of its tables, with no code decoded in it. Each message of
``headers`` is a short fixed block and then a dynamic block of literals only. Every run passed.

.. list-table:: The dynamic blocks of ``headers``, seed 1 (no gaps in the input, no stalls)
   :header-rows: 1

   * - Dynamic block
     - Header
     - Cycles
   * - JSON depth updates, 600 bytes
     - zero runs as symbols 17 and 18
     - 205
   * - JSON depth updates, 950 bytes
     - zero runs as symbols 17 and 18
     - 218
   * - JSON depth updates, 600 bytes
     - every code length as a symbol of its own (259 symbols)
     - 611
   * - JSON depth updates, 950 bytes
     - every code length as a symbol of its own (259 symbols)
     - 614
   * - 2,000 random bytes, every literal coded (two blocks)
     - no zero runs to send
     - 830 each

The fixed blocks that follow a dynamic block took 360 cycles each. With seed 10 (gaps in the input
and stalls) the dynamic blocks' spans were the same, and two fixed blocks took 362. The other cases gave what
tables-1 gives: ``fixed`` 360, ``dynamic`` 228 to 360, ``strategies`` 216 to 242, ``mixed`` 209 to
348, ``long`` 245.

So the span grows with the number of code-length symbols in the header and with the number of
codes that the tables hold, and a block that codes every literal takes about 830 cycles. Longer
spans are possible for blocks whose distance code is large as well, since only two distance codes
are sent here. Run tables-3 measures the longest header.
