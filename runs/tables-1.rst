tables-1: cycles from a block's end to the next block's first code
=================================================================

``tests/unit/front/run.sh build/front-tables`` at the commit that added the count to
``tests/unit/front/front_tb.sv``, on the RTL of 92a78dc. The decode front's unit bench now prints,
for every block that follows another, the cycles from the end-of-block code of the one before to
the first code of the next. That span holds the block's header and the building of its tables,
and no code is decoded in it. Every run passed.

.. list-table:: Runs with no gaps in the input and no stalls (seed 1)
   :header-rows: 1

   * - Case
     - Blocks that follow another
     - Cycles
   * - ``fixed``
     - 6
     - 360 each
   * - ``dynamic``
     - 5
     - 228 to 360
   * - ``strategies``
     - 5
     - 216 to 242
   * - ``mixed``
     - 4
     - 209 to 349
   * - ``long``
     - 1
     - 245

The specification's table builder row gives about 210 to 360 cycles, 360 for a fixed block. The
``crafted`` and ``errors`` cases also print spans of 591 to 1,342 cycles. Those follow messages that
end in a decode error or cross into the next message, so the span holds idle input and the error's
recovery as well, and they are not counted. Spans of more than one block in a row at the start of a
message, and the first block of a message, are not measured.
