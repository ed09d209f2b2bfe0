copy-exit-1: the partition's copy exit on the frame unwrapper of today
=====================================================================

``tests/unit/latency/tb_latency.sv`` at commit 4e9b359, unchanged, built with Verilator as
``tests/unit/latency/run.sh`` builds it, and given streams of its own written for this run (not in
the tree), with ``+copy_exit=0 +trailer=0 +compressed_trailer=0`` so that the bench prints each
message's measured exit and trailer, and ``+trace`` for the cycle of every code. Every measured
last beat had 2,000 idle cycles before it. The same streams were played on the RTL of 92a78dc,
before the frame unwrapper's buffer grew, and gave the same trace cycle for cycle.
``tests/unit/latency/run.sh`` itself passed.

.. list-table:: Cycles from the accepting edge of the last beat at the partition's port
   :header-rows: 1

   * - Case
     - Last byte out of the copy engine
     - Trailer
   * - Three-beat text message, last beat payload only
     - 16
     - 21
   * - Compressed, last beat payload only, 4, 5 and 6 late codes
     - 19, 20, 21 (16 plus one per late code before end of block)
     - 24, 25, 26
   * - One-beat text or ping frame of 1 to 6 bytes
     - 17
     - 22
   * - The same with ``tuser[0]``
     - 19
     - 24
   * - Last beat completes a 10- or 14-byte header already held (4 payload bytes)
     - 17
     - 22
   * - Fixed block, last beat 1 byte, first late code starts 27 bits or fewer before the end
     - 19 (codes 7, 8 and 9 cycles after the beat)
     - 24
   * - Fixed block of 8-bit literals, last beat 1 byte (first late code 28 or 29 bits before)
     - 18 (codes at 6, 7 and 8)
     - 23

``TRAILER_CYCLES`` (5) held for every message. A short copy among the late codes whose distance is
less than its length took one to three cycles more than the rule gives, with no simple formula
found: lengths and distances (3,1), (3,2), (8,4), (11,4), (16,8) and (16,15) gave 19 where the rule
gives 18, (8,2) gave 20 and (11,1) gave 21, while (3,4), (3,8), (8,8), (11,12) and (16,16) gave 18.
The specification's constants table lists such copies with the cases that have no exact figure.

Not measured: a dynamic block header in the last beat, copies longer than 16 bytes, and the top's
ingress register.
