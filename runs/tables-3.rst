tables-3: cycles from a block's end to the next block's first code, the longest header
======================================================================================

``tests/unit/front/run.sh`` with a build folder of its own, at commit 64b5b93, which added two
blocks with the longest header that DEFLATE allows to the ``headers`` case of the decode front's
unit bench. Their header has HLIT 29 and HDIST 29 (286 literal/length and 30 distance codes), and
all 316 code lengths are nonzero (3 to 15 bits, a complete code for each alphabet) and sent as
code-length symbols of their own, with no 16, 17 or 18. Then come 300 literals, 20 copies of length
3 to 258 and distance 1 to 300, and the end-of-block code. As in tables-2, each message opens with a
short fixed block, and the bench prints the cycles from its end-of-block code to the dynamic block's
first code. Every one of the 22 runs passed.

.. list-table:: The longest headers in the ``headers`` case
   :header-rows: 1

   * - Run
     - First block
     - Second block
   * - seed 1 (no gaps in the input, no stalls)
     - 1,008
     - 1,008
   * - seed 10 (gaps and stalls)
     - 1,008
     - 1,008

The other blocks of the case kept their tables-2 figures (205, 218, 611, 614 and 830 cycles, and
360 to 363 for the fixed blocks). The two headers have different code lengths and take the same
time, since the span follows the count of code-length symbols and of codes, and this header has
the most of both (a symbol 16, 17 or 18 stands for three lengths or more). So the specification's
row of the header decoder and table builder now gives about 200 to 1,010 cycles.

The span is counted from the front's last code to its next one. Measured at the partition's ports,
from a message's first beat to its first byte on the message link, the same header would add the
framing, the decoding of the first bytes and the link's beat, which this bench does not measure.
