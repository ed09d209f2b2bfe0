faults-1: the listed one-line faults of the RTL against the benches
===================================================================

``make bench-faults`` at a7a69d8, 150 s at 10 threads: ``scripts/bench_faults.py`` made a
damaged copy of ``rtl``, ``tb`` and ``models`` for each fault of ``tests/cases/faults.json`` and
an unchanged copy, built the benches in Verilator, and played the listed runs::

   caught copy_error_unreset by feed_merger +test=resets +vectors=control: BENCH FAIL PART0 STATUS after a reset 370 cycles into the early copy stream (1008) reads 00000005, expected 00000000 under mask 00000003
   pass unchanged RTL, feed_merger +test=resets +vectors=control
   caught copy_error_unreset by inflate +test=reset +vectors=blocks: BENCH FAIL STATUS in the third cycle after a reset 369 cycles into the early copy stream reads 00000005, expected 00000000 under mask 00000003
   pass unchanged RTL, inflate +test=reset +vectors=blocks
   caught op_tag_read_window by feed_merger +test=control: BENCH FAIL OP_TAG0 after a write (0100) reads 00000000, expected a5c396f0 under mask ffffffff
   pass unchanged RTL, feed_merger +test=control
   caught in 3 of 3 plays of damaged copies

The faults:

* ``copy_error_unreset``: ``inflate_copy.sv`` line 158, ``copy_error <= 1'b0;`` left out of the
  reset branch. A copy error that a reset meets stays set through it and reaches the front and
  the sticky decode error at the release, so the partition reads a decode error after a reset
  that came one cycle after a bad copy. Only a reset in that one cycle shows it from the ports,
  which no run had made. By the same reasoning a start state with the bit set would show it
  after power-up; no run starts from a random state, so that was not played.
* ``op_tag_read_window``: ``merger_regs.sv`` line 169, the read decode of ``OP_TAG0`` to
  ``OP_TAG3`` on ``word_addr[11:5] == 8'h10``. Reads of 0x0100 to 0x010C then answer 0, and the
  unlisted 0x0200 to 0x021C answer the tags. Writes and the tag that the host operations use are
  unchanged, and no run had read a tag back.

faults-0, the check seen to fail: the same script and list, copied into a worktree at e7d1253 (the
benches before these checks), 145 s. All three plays of the damaged copies passed their runs, the
script printed ``MISSED`` for each and ``caught in 0 of 3 plays of damaged copies``, and exited 1.
The unchanged copy passed the same runs there too. A list whose line number did not match the
file (line 170 for the second fault) stopped the script before any build, with exit 1.
