signoff-top-eco-1: whole sign-off of the resend-hole revision's top on route-13, open on its three tool rows
============================================================================================================

``make signoff-feed_merger-eco SIGNOFF_TOP_JOBS=6 SIGNOFF_ARGS=--record`` (``signoff run
signoff/feed_merger-eco.toml -j 6 --record``) at commit cdd5570, with sign-off 1.6d, on route-13's
top (the changed top's layout, the base top's byte for byte) over route-9's partition with the
resend-hole ECO (``levels`` input: signoff-inflate-eco-2). It started at 15:48 and ended at 20:27,
after 4 h 39 min (16,741 s); the process tree peaked at 47.8 GB at 614 s, and the out-of-memory
score of the command's tool runs was raised to 300, as in the base top's runs. Nothing else heavy
ran beside it.

The changed revision's RTL, bench and model were read from the patched copy in
``build/eco/src``, which had been made from the tree of commit 84f459a and not remade since (a
fresh copy of 84f459a with the three patches applied equals it file for file, but for the
generated ``holes`` vectors). Its RTL equals cdd5570's but for comments in the ingress and egress
slices; its top bench is the one before topmut-1 (without the workload's latency bound and
compressed-against-uncompressed check, and with the older ``streams`` vectors), the same bench
as in signoff-top-10. The make targets of the changed revision's runs now remake the copy first
(commit 1538b31).

Verdict: **SIGNOFF OPEN feed_merger-eco (not signed off): 28 passed; open: frozen, goals; not
applicable: antenna, rebuilt, faults, record**. The open items are the three ``tool:`` rows of
``signoff/pending`` and nothing else.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``frozen``
     - OPEN, pending row: "frozen.start is the final layout itself"
     - 33
   * - ``lock``, ``size``, ``placement``, ``structure``, ``grid``, ``design``, ``crossings``
     - PASS
     - 0 to 303
   * - ``equiv``, ``bench``
     - PASS, ``bench`` 16 of 16 (the runs took 69 s in the command's count)
     - 628 and 971
   * - ``coverage``
     - PASS: lines 97.4%, branches 94.8%
     - 1,421
   * - ``rtl``
     - PASS (96 of 92,505 compare points rest on 20,000 random cycles, as the command notes)
     - 2,264
   * - ``macros``, ``lvs``, ``power``
     - PASS
     - 2,896 to 3,187
   * - ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS: ``slack`` 72 of 72, setup +2.1 ps (0.002115 ns) at SS from ``s_axis_in0_tuser[0]``,
       hold +7.0 ps (0.007013 ns) at FF, as in signoff-top-10
     - 3,509 to 3,524
   * - ``ir``
     - PASS: VDD 1.83%, VSS 1.78% (at most 2.0%)
     - 4,016
   * - ``gatesim``
     - PASS, 24 of 24
     - 4,546
   * - ``routing``
     - PASS, 6 of 6
     - 7,107
   * - ``mutants``
     - PASS: 26 of 30 (24 caught and 2 that hung the bench; at least 85%) and 17 of 20 in control
       logic (at least 70%). The survivor proof was ended by the out-of-memory killer, as the
       check notes.
     - 10,329
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - PASS: 3 of 3, 24 of 24, 26 of 26 and 33 of 33
     - 14,514 to 14,521
   * - ``drc``
     - PASS, 3 of 3: the deck ran on 878 of the die's 4,386 windows; 404,191 markers lie in 17
       rules that the command does not judge, since stock blocks break them too
     - 16,720
   * - ``levels``
     - PASS (reads signoff-inflate-eco-2)
     - at the end
   * - ``goals``
     - OPEN, 2 of 4: ``cells_added`` and ``cells_moved`` are measured by the refused ``frozen``
       check, pending rows
     - at the end
   * - ``record``
     - N/A: 14 figures written to ``runs/signoff.csv`` under ``feed_merger-eco``, not compared
     -

The mutant draw is the base top's (signoff-top-10), on the changed RTL. Survivors:

* all logic: 3 (``extract_fields.sv:407``, bit 63 of ``shifted`` in u_inflate0), 4
  (``decode_control.sv:271``, ``stored_remaining == 0`` in u_inflate3), 7 (``inflate_copy.sv:739``,
  ``slot`` in u_inflate0) and 14 (``inflate_front.sv:314``, a symbol table's ``ce`` in
  u_inflate3), the same four as in signoff-top-10.
* control logic: 96 (``link_transmitter.sv:127``, ``abort_flags`` in u_inflate0, proved to change
  no output in topmut-1), 98 (``decode_control.sv:143``, ``tail_header`` in u_inflate2, which the
  top bench of topmut-1 catches but this run's older bench does not) and 109
  (``decode_loop.sv:190``, the reset of the resend-hole stop ``hole_stop`` inverted in
  u_inflate2). Mutant 109 is new with the changed RTL: in the base top's draw it was
  ``access_read_first``, caught. The changed top's bench has no run with resend holes marked
  (``book_holes`` runs only in ``make eco-sim-feed_merger``, since the design file keeps the 12
  runs that the command allows), so no top run reaches the stop.
* Against signoff-top-10, mutants 102 (``issue_error``) and 108 (``fifo_take``) of u_inflate2's
  copy engine are caught here on the same bench, and 29 (a clock gate's test input) hung the
  bench instead of failing it.

Beforehand the frozen check was tried alone once more (eco-frozen-15: ``signoff run
signoff/feed_merger-eco.toml --only frozen``, 27 s at 15:47), and refused again with "frozen.start
is the final layout itself".

At 19:06, while the DRC windows ran, a dry run of the changed make target (``make -n``, which
still runs recipe lines that call make) started the step's shell once more. Its sign-off command
stopped at once ("another run is using ... give another --out"), and the patched copy and design
files were left untouched (the sub-make only printed), but it overwrote the first 6,322 bytes of
``build/signoff-signoff-feed_merger-eco.log`` and put one line each into the summary and memory
files. The summary's and memory file's stray lines were removed, and the log's first part was
replaced by a note; the results above come from the command's own report
(``build/signoff/feed_merger-eco/report.json``) and the log's later part, which were not touched.
