signoff-top-1: whole sign-off of the top
========================================

``signoff run signoff/feed_merger.toml --record -j 3`` from commit beca509 on the route-4 top, with
the route-3 partition as its four macros, started at 05:43 and was stopped at 08:06 (2 h 23 min
in), before its end, with DRC still running. Its bench, coverage and mutant steps ran after commit
415d1cc had added the test-mode check to the resets run, and read the bench with it. Checks as
they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``
     - PASS: 2 of 2 items passed
     - 0
   * - ``rebuilt``
     - N/A: no [[rebuilt]] view is listed
     - 
   * - ``frozen``
     - N/A: the configuration freezes nothing
     - 
   * - ``size``
     - PASS: 2 of 2 items passed
     - 125
   * - ``design``
     - PASS: 14 of 14 items passed
     - 128
   * - ``structure``
     - PASS: 7 of 7 items passed
     - 138
   * - ``antenna``
     - N/A: the kit has no antenna rules
     - 
   * - ``equiv``
     - PASS: 6 of 6 items passed
     - 1364
   * - ``rtl``
     - PASS: 7 of 7 items passed
     - 1510
   * - ``coverage``
     - PASS: 3 of 3 items passed
     - 1542
   * - ``bench``
     - PASS: 15 of 15 items passed
     - 1563
   * - ``placement``
     - PASS: 4 of 4 items passed
     - 1586
   * - ``gatesim``
     - FAIL: 0 of 22 items passed
     - 1722
   * - ``crossings``
     - FAIL: 3 of 6 items passed
     - 2922
   * - ``mutants``
     - OPEN: 1 of 2 items passed
     - 3708
   * - ``grid``
     - PASS: 7 of 7 items passed
     - 3991
   * - ``lvs``
     - PASS: 7 of 7 items passed
     - 5885
   * - ``power``
     - PASS: 4 of 4 items passed
     - 6558
   * - not reached
     - ``routing``, ``drc``, ``ir``, ``electrical``, ``parasitics``, ``slack``, ``corners``, ``macros``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults``, ``record``
     - 

The three misses, each in ``signoff/pending``:

* ``gatesim``, 0 of 22 items. In the random-start gate simulations (seeds 1 to 3 and all ones;
  the synthesized and the final netlist, with the partitions as their RTL, as the command
  simulates a hardened block) the partitions' assertions fire at 1 ns and 3 ns
  (``inflate_front.sv:407``, ``decode_output.sv:225``, ``link_transmitter.sv:211``). The three bay
  registers of ``fm_reset`` that carry the core's reset to each partition have no reset of their
  own, so for the first cycles each partition's ``rst_n`` pin is released at random while the
  bench holds ``rst_n`` low. The partition's own gate simulation, which drives its pin, passed.
* ``crossings``, 3 of 6 items. 64 crossings from the scan inputs, which the func and capture modes
  false-path, into the partitions' ``scan_in`` pins were not listed; the configuration now lists
  them as static (not run again). ``reset/rst_n``: the raw ``rst_n`` reaches 2,065 flops past the
  core synchronizer. Synthesis built the synchronizer's test-mode select as
  ``OA222x2(~test_mode, rst_n; test_mode, q; rst_n, q)``, whose third term keeps ``rst_n`` on the
  output in the netlist's structure although it cannot change it with ``test_mode`` at 0.
* ``mutants``, 25 of 30 in the general draw (26 needed); control logic 16 of 20 passes. The
  resets run's new test-mode check caught the reset synchronizer's bypass mutant, the one
  survivor of mut-2 that it aimed at.

What was not run
----------------

The top's whole sign-off did not reach its end in this session: its DRC runs the kit's deck in
878 windows of the merged GDS, and had ended 84 of them after about an hour on three jobs, so it needs about eight hours
(the partition's 90 windows took 17 minutes). The run was stopped at 08:06 (2 h 23 min in), and
the checks it had not ended are listed above as not reached. The timing of the fakerams rests on
their typical-only view, derated by 10%, so every slack through a macro is an estimate.
