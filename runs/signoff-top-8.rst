signoff-top-8: whole sign-off of the top on route-9, stopped after a failed check
=================================================================================

``make signoff-feed_merger SIGNOFF_TOP_JOBS=8 SIGNOFF_ARGS=--record`` (``signoff run
signoff/feed_merger.toml -j 8 --record``) at commit d25bfdf, with sign-off 1.6d, on route-9's top
over route-9's partition (``levels`` input: signoff-inflate-6). It started at 21:02 and was stopped
by hand after 74 minutes, once its gate-level check had failed, since a failed check leaves the
verdict FAIL whatever the rest gives. The process tree's peak was 46.2 GB at 836 s. At about
that time the out-of-memory killer ended a side job's Verilator build (score 1,000) and the
mutant check's proof of the survivors (11.8 GB), which the check notes, as in signoff-top-5 to -7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``structure``, ``placement``, ``design``, ``bench``
     - PASS (the bench's runs took 65 s in the command's count)
     - 0 to 214
   * - ``grid``, ``equiv``, ``coverage``, ``crossings``
     - PASS, the crossings with the synchronizers' output registers included (7 items)
     - 236 to 396
   * - ``gatesim``
     - **FAIL, 0 of 24**: every run failed from the all-ones start, and passed from the three
       seeded starts
     - 2,130
   * - ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS; setup +5.1 ps at SS in func, hold +7.7 ps at FF
     - 2,210 to 2,258
   * - ``mutants``
     - PASS: 26 of 30 (24 caught and 2 that hung the bench) and 16 of 20 in control logic; the
       reset synchronizer's ``'!test_mode'`` stuck at 1 is now caught by the ``resets`` run
     - 2,325
   * - ``rtl``, ``lvs``, ``macros``, ``power``
     - PASS
     - 2,438 to 3,426
   * - ``ir``, ``routing``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``drc``,
       ``levels``, ``goals``, ``record``
     - not reached
     -

The gate-level runs failed in the first cycle::

    fail synth/test=workload: fails from ones: %Error: decode_output.sv:252: Assertion failed in
      feed_merger_tb.dut.u_u_inflate1.u_front.u_output: 'assert' failed.

From the all-ones start the top's netlist holds every synchronizer's output register at 1. With
the output registers of reset-data-1, the core reset that clears the partitions' reset registers
fell only at the second ``clk`` edge, so the partitions (simulated as RTL) ran their first edges
on the state that they started in, and an assertion of the decode output saw two stages valid at
once. Route-8's top cleared those registers straight from the synchronizer's stages. The mend
(commit 1d89407) takes the partitions' first reset register from the synchronizer's stages again,
through a second output of the synchronizer, and leaves every reset that logic reads as data on
the registered copy. The top was laid out again with it (route-10).

The mutant check of the function run before the ``resets`` run's test-mode check (top-func-2,
``--only lock,design,bench,coverage,mutants`` at 056ab5f) had 26 of 30 and 15 of 20, with that
mutant among the survivors.
