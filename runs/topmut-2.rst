topmut-2: the top's mutant check on the bench of topmut-1, and the survivors
============================================================================

Run topmut-1 changed the top bench so that it fails three control mutants that had survived, but
no mutant check of the sign-off command had run on that bench. We ran its function checks alone,
one level after the other on an otherwise idle machine, each with an output folder of its own:

* topmut-2: ``signoff run signoff/feed_merger.toml --only lock,design,bench,coverage,mutants -j 6``
  at 1166b18 (sign-off 1.6d), 1,301 s.
* topmut-eco-2: the same on ``signoff/feed_merger-eco.toml`` at 741ee6c, after ``make
  eco-designs`` had refreshed the changed sources in ``build/eco/src`` from today's RTL, bench and
  model (the RTL of these two commits is the same), 1,439 s.

.. list-table::
   :header-rows: 1

   * - Check
     - topmut-2 (base top)
     - topmut-eco-2 (changed top)
   * - bench
     - PASS, 16 of 16, 60 s of runs
     - PASS, 16 of 16, 70 s of runs
   * - coverage
     - PASS, 97.4% of lines, 94.8% of branches
     - PASS, 97.4% of lines, 94.8% of branches
   * - mutants, all
     - PASS, 26 of 30 (86.7%)
     - PASS, 26 of 30 (86.7%)
   * - mutants, control
     - PASS, 19 of 20 (95%)
     - PASS, 18 of 20 (90%)
   * - Survivors
     - 3, 4, 7, 14 (all) and 96 (control)
     - 3, 4, 7, 14 (all) and 96, 109 (control)

The three mutants that topmut-1 aimed at are now caught by sign-off's own check::

   98,control,caught,test=workload,"rtl/inflate/decode_control.sv:143: 'window[2:0] == 3'b000' stuck at 0, ... tail_header"
   102,control,caught,test=streams,"rtl/inflate/inflate_copy.sv:371: the value after 'if (distance_bad) begin' stuck at 0, ... issue_error"
   108,control,caught,test=streams,"rtl/inflate/inflate_copy.sv:396: u_inflate2.u_copy.issue_copy stuck at 0 in 'issue_copy && merge', ... fifo_take"

Against signoff-top-10 (16 of 20 in control logic) and signoff-top-eco-1 (17 of 20), both on the
bench before topmut-1, the control count rises by three and by one. In neither run did the command
try the survivors for differences that no output uses ("the design is too large"), where the whole
runs had been stopped by the out-of-memory killer.

Survivor 109 of the changed top is ``rst_n`` inverted in the reset of ``hole_stop`` in
``decode_loop`` (``u_inflate2``): out of reset the stop is cleared in every cycle, so decode never
stops for a hole. An earlier reading of the note as the stop's reset value inverted led to a proof
that such a stop changes nothing; that proof was about another mutant and has been removed. Only
``book_holes`` marks resend holes at the top, and it is not among the changed top's 12 sign-off
runs. ``make eco-bench-selftest-feed_merger`` now builds the mutant as a fourth damaged copy
(run selftest-top-2, at 276c781, 508 s), and ``book_holes`` fails on all four::

   == reset_inverted
   FAIL +test=book_holes   0.50 s BENCH FAIL connection 0: decode in cycle 2566, inside the resend-hole stop from cycle 2566

``make eco-sim-feed_merger`` at 741ee6c (run eco-sim-top-2, 269 s) passed the changed revision's
12 runs and ``book_holes`` on the patched RTL itself.

Survivors 3, 4 and 7 were said to change nothing by reading the RTL.
``tests/unit/equivalent_mutants/run.sh`` at 61cf354 (run equiv-mutants-1, 18 min 17 s on one
thread) now proves the claim behind each by temporal induction, and each claim fails on a copy
with one line broken::

   pass equivalent_mutants identifier_or: proven
   pass equivalent_mutants identifier_or.broken: differs
   pass equivalent_mutants stored_count: proven
   pass equivalent_mutants stored_count.broken: differs
   pass equivalent_mutants slot_lane: proven
   pass equivalent_mutants slot_lane.broken: differs

Commit cc106d1 added survivor 14 (a symbol table's enable held at 1). The check builds the symbol
lookup twice on the same inputs, beside a table as built and beside one enabled in every cycle,
with a free word a table and cycle for the memory, and proves the outputs equal. Run
equiv-mutants-2, the whole script at cc106d1 on the idle machine, took 984 s and gave the six
lines above and::

   pass equivalent_mutants symbol_table: proven
   pass equivalent_mutants symbol_table.broken: differs

Still open: mutant 109 survives in sign-off's count, since sign-off's bench neither plays
``book_holes`` nor may read the decode enable inside ``dut``.
