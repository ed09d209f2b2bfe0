topmut-1: the four control mutants that survived the top's mutant check
=======================================================================

Sign-off's mutant check of the top drew four control-logic mutants inside partition instances
that the top bench did not catch, in signoff-top-8, top-checks-10 and signoff-top-9. The report
of signoff-top-8 names them:

.. code-block:: text

   survivor 96 (control): rtl/inflate/link_transmitter.sv:127: 'reduce_or' stuck at 0 as the condition of 'OUT_END: begin', in the logic of u_inflate0.u_link.abort_flags
   survivor 98 (control): rtl/inflate/decode_control.sv:143: 'window[2:0] == 3'b000' stuck at 0, in the logic of u_inflate2.u_front.u_control.tail_header
   survivor 102 (control): rtl/inflate/inflate_copy.sv:371: the value after 'if (distance_bad) begin' stuck at 0, in the logic of u_inflate2.u_copy.issue_error
   survivor 108 (control): rtl/inflate/inflate_copy.sv:396: u_inflate2.u_copy.issue_copy stuck at 0 in 'issue_copy && merge', in the logic of u_inflate2.u_copy.fifo_take

We built each in a scratch copy of the RTL, in the named instance only. That instance takes a
renamed copy of ``inflate`` and of the modules down to the mutated one, and the mutant is an edit
of one line there. The netlist that the check elaborates shows the ``reduce_or`` of the first as
the OR of the case matches of ``OUT_START``, ``OUT_DATA`` and ``OUT_END``, which holds
``abort_flags`` inside ``if (accept)``. Stuck at 0, it loads the flags on every accepted item, and
that is the copy we built. The top bench was built with Verilator (``--binary --timing``, the
file list of ``tb/feed_merger.f``) and its 12 runs played three at a time on a machine shared with
a whole sign-off of the top.

The bench as it stood (commit 2b972b8, the same vectors) passed all 12 runs on every mutant. On
the tail header mutant the ``workload`` run printed ``descriptor_latency_cycles`` 25 and still
passed::

   latency verdict 3 armed depth 1 compressed: 2 messages, 24 to 25 cycles
   latency verdict 8 armed depth 4 compressed: 1 messages, 25 to 25 cycles
   latency without contention from the last byte out of the copy engine, 18 to 25 cycles

Without the header match the message reads its restored tail as the empty stored block it is, so
its bytes are the same and its END comes six cycles later. Connection 2's compressed messages went
from 18 and 19 cycles to 24 and 25, and the bench only printed the figure. The ``workload`` run now
fails above the specification's 24 cycles and when compressed messages take longer than
uncompressed ones.

Behind the bad copy that begins a connection in ``streams`` there were only literals, fewer than a
link beat, which the next message's start cleared when the mutant let them through. We put a copy
of 258 bytes behind it. Connection 2 had never sent two copies of one distance of 16 bytes or more
in a row, so its copy engine never took a copy into the last chunk of the one before. It now sends
copies of 258, 258 and 100 bytes at a distance of 40. On that mutant the copies repeat without end,
and the run takes 45 to 50 s until its watchdog.

The first mutant changes no output. ``tests/unit/abort_flags/run.sh`` proves it by yosys's temporal
induction (``sat -tempinduct``, two steps) and shows that a copy which never loads the flags
differs.

With the changes (commits 4bccac4, 54014f5 and 8018e9d, the runs at 8018e9d) the mutants fail::

   tail_header:  BENCH FAIL descriptor latency 25 cycles, over the bound of 24
                 BENCH FAIL descriptor latency of compressed messages up to 25 cycles, of uncompressed ones 19
   issue_error:  BENCH FAIL egress: tid 2 messages: beat 761 beyond the 761 expected (tuser 0, tlast 0)
                 BENCH FAIL PART2 BYTES (1814) reads 0000b85e, expected 0000b81e under mask ffffffff
   fifo_take:    BENCH FAIL egress: tid 2 messages: beat 738 tlast 0, expected 1
                 BENCH FAIL watchdog after 302157 cycles

and the proof gives::

   pass abort_flags every_accept: proven
   pass abort_flags never: differs

.. list-table::
   :header-rows: 1

   * - Check
     - Before (2b972b8)
     - After (8018e9d)
   * - Mutant ``OUT_END`` case match in ``abort_flags`` (``u_inflate0``), 12 runs
     - 12 of 12 pass
     - 12 of 12 pass, and proved to change no output
   * - Mutant ``tail_header`` (``u_inflate2``), ``workload``
     - pass, figure 25
     - FAIL, 2 errors
   * - Mutant ``issue_error`` (``u_inflate2``), ``streams``
     - pass
     - FAIL, 4 errors
   * - Mutant ``fifo_take`` (``u_inflate2``), ``streams``
     - pass
     - FAIL, 73,581 errors and the watchdog after 302,157 cycles
   * - Unmutated top, 12 runs in Verilator
     - 12 of 12, figure 19
     - 12 of 12, figure 19
   * - ``make sim-feed_merger``
     - not run
     - 12 of 12, 46.8 s
   * - ``signoff run signoff/feed_merger.toml --only bench -j 2``
     - not run (72 s of runs in signoff-top-9)
     - PASS, 16 of 16, 73.5 s of runs, figure 19
   * - ``make model-test``
     - not run
     - 121 passed
   * - ``make eco-src``, ``make eco-sim-feed_merger``
     - not run
     - patches apply (the bench hunks 63 lines down, 45 before); 13 of 13, 84.7 s of runs
   * - Simulated time of ``streams`` and ``workload``
     - 57 us, 90 us
     - 57 us, 90 us

The new traffic adds no simulated time, because ``streams`` ends at the script's last step, which
follows another connection's last event. The runs shared the machine with a whole sign-off of the
top, so their wall times (``streams`` 8.8 and 9.9 s in Verilator, the bench check's 73.5 s against
72 s) do not measure the change.

What went unchecked: the mutant check itself was not run on these commits, so its count stays
that of signoff-top-9. The new checks catch the tail header mutant in ``u_inflate2`` because
``workload`` measures compressed messages of connection 2. Drawn in another instance, it is caught
only if a compressed message of that connection is measured as well. The vectors give 1, 33, 16
and 3 compressed messages with an exact exit on connections 0 to 3, but we did not look at which
of them are measured.
