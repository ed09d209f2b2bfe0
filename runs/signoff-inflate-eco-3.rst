signoff-inflate-eco-3 and -4: whole sign-off of the changed partition on today's bench
======================================================================================

signoff-inflate-eco-3: ``make signoff-inflate-eco SIGNOFF_JOBS=8`` (``make eco-designs``, then
``signoff run signoff/inflate-eco.toml -j 8``) at commit 8660ecf, with sign-off 1.6d, on the
changed partition that ``make eco-feed_merger`` had built from route-13-rebuilt (eco-frozen-17),
2,636 s. Verdict: **SIGNOFF FAIL inflate-eco: 26 passed; failed: gatesim, size, equiv, record**.
All four failed on one missing input::

   error run: files.synth: there is no file build/eco/inflate/synth/inflate.v

The changed partition's synthesized netlist comes from ``make synth-inflate-eco``, which no
prerequisite of the step built; on the machine before it had been left by an earlier session's
equivalence run. The record check then missed the synthesized cell count. Every other check
passed, among them slack (setup +35.4 ps, hold +9.9 ps), goals (5 of 5) and mutants. So ``make
signoff`` from a clean checkout would have failed here too. Commit f3406e6 makes the step
synthesize the changed partition before the command.

signoff-inflate-eco-4: the same at f3406e6, which built the netlist first, with the machine to
itself, 2,715 s; the process tree's peak was 32.3 GB at 1,531 s. Verdict: **SIGNOFF PASS
inflate-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults**. The record check
compared all 19 recorded figures with signoff-inflate-eco-2's and passed them. Setup +35.4 ps,
hold +9.9 ps, 80,238 synthesized cells, 18 cells added and none moved (goals, 5 of 5), 28 of 30
mutants and 18 of 20 in control logic, and 24 of 24 gate-level runs.
