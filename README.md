# Saaremaa-FH feed merger

The feed merger inflates four WebSocket feeds with permessage-deflate compression, extracts the
stream name and update-identifier range of every message, and merges the two instrument books
that the four connections carry, for the host DMA of a market-data NIC. It is built in ASAP7 at
1.175 GHz as one partition, `inflate` (frame unwrapper, DEFLATE table builder, a decoder of one
Huffman code per cycle, copy engine over a 16 KB history, field extractor, message link), placed
four times, and the top, `feed_merger` (link receivers, beat-interleaved 512-bit egress with a
descriptor after each message, an instrument table of 1,024 slots with a perfect hash, the update
sequencer, park buffers and an AXI4-Lite register file).

![Routed top (run route-13)](doc/feed_merger_layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, the benches in
`doc/verification.rst`, the layout flow in `flow/README.rst`, the constraints in
`doc/constraints.rst`, our own layout checks in `doc/checks.rst`, and the notes for chip
integration in `doc/integration.rst`.

## Status

Figures come from the runs named beside them. `runs/README.rst` lists every run's record, and
each record gives the commit it ran at.

**Signed off: the partition in both revisions on route-9 (signoff-inflate-6,
signoff-inflate-eco-2; both again on today's bench and route-9 rebuilt on this machine,
signoff-inflate-7 and signoff-inflate-eco-4) and the base revision's top on route-13
(signoff-top-10). The resend-hole revision's top is not signed off, so that revision is not:
its whole run (signoff-top-eco-1) ends SIGNOFF OPEN with 28 checks passed and only `frozen` and
`goals` open, on the three `tool:` rows in `signoff/pending` (the command refuses a frozen start
that equals the final layout, and the changed top's layout is the base top's byte for byte; tried
again in eco-frozen-17). `make signoff` therefore fails.**

| Level and revision | Layout | Verdict | Open rows in `signoff/pending` | Run |
|---|---|---|---|---|
| `inflate` | route-9 | **SIGNOFF PASS** (28 passed, 6 not applicable); again on today's bench and the rebuilt layout, 29 passed with the record check comparing all 18 figures, 46 min at 8 jobs, at c4137cf | none | signoff-inflate-6, signoff-inflate-7 |
| `inflate`, resend-hole | route-9 with the ECO (18 cells added, none moved) | **SIGNOFF PASS** (29 passed, 5 not applicable); again on today's bench and the rebuilt layout, 30 passed with the record check comparing all 19 figures, 45 min at 8 jobs, at f3406e6 (after signoff-inflate-eco-3 failed on a netlist that its step did not build) | none | signoff-inflate-eco-2, signoff-inflate-eco-4 |
| `feed_merger` | route-13 | **SIGNOFF PASS** (29 passed, 5 not applicable), 4 h 58 min at 6 jobs, at 2b972b8 (the bench before topmut-1) | none | signoff-top-10 |
| `feed_merger`, resend-hole | route-13 (the base top's layout) | **SIGNOFF OPEN** (28 passed, 4 not applicable; open: `frozen`, `goals`), 4 h 39 min at 6 jobs, at cdd5570 on the changed sources of 84f459a (the top bench before topmut-1) | `frozen`, `goals:cells_added`, `goals:cells_moved` (`tool:`) | signoff-top-eco-1, eco-frozen-17 |

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, routed, at both levels | sign-off's own: inflate setup +35.4 ps, hold +9.9 ps (route-9); feed_merger setup +2.1 ps, hold +7.0 ps on route-13, in both revisions (flow's timing: +22.8 and +10.3 ps, +5.9 and +7.1 ps) | signoff-inflate-6, signoff-top-10, signoff-top-eco-1, route-9, route-13 |
| Flat timing across the hierarchy, every mode and corner | route-13: worst setup +5.2 ps (slow, func), worst hold +7.1 ps (fast); with the changed partition +6.3 ps, +7.1 ps | route-13 (`make checks`, `make checks-eco`) |
| One code per cycle while decoding (at least 0.99) | 1.000 codes per cycle; 1.000 with resend holes marked (changed revision) | signoff-inflate-6, signoff-inflate-eco-2 |
| One copy width per cycle on long copies (at least 0.95) | 16.0 of 16 bytes | signoff-inflate-6 |
| Descriptor within 24 cycles of the message's last byte leaving the copy engine | 19 in the top bench's `workload`; 18 to 19 for every verdict and walk depth up to 256 records in latency-3 (1,049 in latency-1) | top-checks-10, latency-3 |
| SLVT at most 32% of cells per level | inflate 8.9%, feed_merger 10.8% (routed) | route-9, route-13 (`make slvt`) |
| About 290,000 placed cells and 50 SRAM macros in the block | 438,930 placed and 467,754 routed (four partitions and the top), 50 macros | route-9, route-13 |
| About 65,000 placed cells per partition | 87,720 placed, 90,433 routed at COPY_BYTES 16 | route-9 |
| About 27,000 cells of the top's own (ceiling 54,000) | 75,319 synthesized, over the ceiling (the size check allows 1.5 times); 88,050 placed, 106,022 routed | route-13 |
| Outline fixed at RTL freeze | inflate 43,014 um2 (at most 43,014); feed_merger 429,550 um2, the L's bounding box (at most 429,550) | signoff-inflate-6; the same floorplan in route-13 |
| Partition at 60% utilization, M1 to M6 | 60.3% at the floorplan | route-9 (`make check-floorplan`) |
| L outline, notch a third of the box, channels at most 12 um | notch 0.3333, widest channel 10.84 um; all 304 ingress port buffers in their channels (R8) | route-13 (`make check-floorplan`) |
| Scan chains of at most 1,500 flops, each shifting | partition 16 chains (longest 1,007), top 24 of its own (longest 1,295); all 16 and 88 chains shift, and with the changed partition too | route-9, route-13 (`make checks`, `make checks-eco`) |
| No control output unknown after reset (four-state simulation) | 3 of 3 (partition) and 14 of 14 (top) known | route-13 (`make checks`) |
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | inflate 0.67%; feed_merger VDD 1.83%, VSS 1.78% (route-13), the same in the changed revision | signoff-inflate-6, signoff-top-10, signoff-top-eco-1 |
| Mutants caught (85% of 30, and 70% of 20 in control logic) | inflate 28 of 30 and 18 of 20; changed partition the same; feed_merger 26 of 30 and 19 of 20 since the bench of topmut-1 (16 of 20 before it, signoff-top-10); changed top 26 of 30 and 18 of 20 (17 of 20 before, signoff-top-eco-1); the same on today's benches | signoff-inflate-6, signoff-inflate-eco-2, topmut-2, topmut-eco-2; today's benches infmut-1, infmut-eco-1, topmut-3, topmut-eco-3 (function checks alone) |
| Coverage of lines and branches at least 90% | inflate 99.1% and 97.8%; changed partition the same; feed_merger 97.5% and 95.0% on today's bench (97.4% and 94.8% on the bench of topmut-1; sign-off's `coverage` PASS on route-13 before it); changed top 97.5% and 94.9% | signoff-inflate-6, signoff-inflate-eco-2, infmut-1, infmut-eco-1, topmut-3, topmut-2, signoff-top-10, signoff-top-eco-1, topmut-eco-3 |
| Level benches: at most 12 runs, under 40 s in Verilator | inflate 10 runs (12 in the changed revision), 10.7 s (8.8 s changed); feed_merger 12 runs, 70.4 s in sign-off's count on this machine (81.7 s for the changed top; 60 s and 70 s on the machine before, topmut-2 and topmut-eco-2), over the target | infmut-1, infmut-eco-1, topmut-3, topmut-eco-3, benchtime-1 |
| ECO: at most 150 cells added and 2% moved per partition | 18 added (11 and 7 of hold repair), 0 moved (sign-off's goals), proved equal to the patched RTL | signoff-inflate-eco-2, eco-4 |

Closed: both levels are taken from synthesis through scan, clock trees, routing and GDS at full
size on the designed floorplan (`make flow`), with no unrouted net, router marker or negative
slack (`make check-route`); the partition's abstract and one timing view a corner, each from its
own session; the routed netlists of both levels proven equal to the RTL (`make
equiv-layout-inflate equiv-layout-feed_merger`); the equivalence self-tests (equiv-1,
scan-selftest-1); our own scan shift, four-state reset and flat timing checks on both revisions
(`make checks`, `make checks-eco`); the floorplan, scan and SLVT checks; the resend-hole change as
an RTL patch, model, bench runs, and ECO of route-9's partition under the base top's layout
(eco-4); the hand-off views of both revisions with an SDC for each mode (`make handoff`); SIGNOFF
PASS of the partition in both revisions on route-9 (signoff-inflate-6, signoff-inflate-eco-2) and
of the base revision's top on route-13 (signoff-top-10); a whole run of the resend-hole revision's
top with every check passed but the three `tool:` rows (signoff-top-eco-1); the one-line faults
listed in `tests/cases/faults.json` caught by the benches while an unchanged copy passes (`make
bench-faults`, in `make ci`, faults-1); both levels rebuilt from an empty build folder on a new
machine with route-9's and route-13's figures (route-13-rebuilt).

Open, each with its figure:

* The resend-hole revision's top: its whole run (signoff-top-eco-1) passed every check but
  `frozen` and the goals `cells_added` and `cells_moved`, which the command cannot run for it (the
  `tool:` rows above, refused again with sign-off 1.6d in eco-frozen-17); `make top-eco-unchanged`
  holds its layout to the base's byte for byte instead. That run read the changed sources of
  commit 84f459a, whose top bench is the one before topmut-1 (RTL the same but for comments), as
  signoff-top-10 did for the base top.
* Control mutant 109 of the changed top (`rst_n` inverted in the reset of the resend-hole stop in
  u_inflate2, which never lets the stop set) survives sign-off's count (signoff-top-eco-1,
  topmut-eco-2): only `book_holes` marks holes at the top, and it is not among the 12 runs that
  sign-off plays. `book_holes` fails on it (`make eco-bench-selftest-feed_merger`, run
  selftest-top-2).
* One `make signoff` of a clean checkout has not been run: its steps add up to about 12 hours
  (both levels' layouts, two partition runs of about 48 minutes, and two top runs of 4.7 to 5
  hours, one at a time, since the 47 GB allow one), more than a session of this machine lasts, so
  each level's run was made on its own (the run records above). Its changed-partition step, run on
  its own from an empty build folder, lacked the changed partition's netlist and failed four
  checks on that file alone (signoff-inflate-eco-3); the step now synthesizes it first. Other
  steps may still rely on files that an earlier run left.
* The resend-hole ECO reads the netlist: it follows the logic behind each load of the loop's
  `active` to the registers it reaches. A synthesis that forms the decode enable and
  decode_control's end check in one gate would stop it, and only the equivalence check and the
  marked gate-level runs show that a reading holds (eco-4). The stage as it ran on route-8, with
  the reading of that synthesis, is at commit 92a78dc (eco-3); no other ECO or metal change
  script is left over from an earlier layout.
* The top's run with resend holes marked on both connections of a book, `book_holes`, passes in
  `make eco-sim-feed_merger` only (eco-bench-top-1). The changed top's design file keeps the 12
  runs that sign-off's bench allows, and the run's check reads each partition's decode enable
  inside `dut`, which sign-off refuses, so no sign-off or gate-level run covers it.
* The top's bench takes 70.4 s in sign-off's count on this machine (topmut-3; 60 s on the machine
  before, topmut-2) against the 40 s aimed at. The resets around a copy error added about 1.8 s to
  the `resets` run (benchtime-1, whose totals for the bench before and this one, 81.5 s and 71.3 s,
  vary by more than that). `long_message` alone needs 131,072 cycles (2 MiB through one
  partition), about 20 s, and it is the only run that catches mutant 27 of the draw
  (bit 21 of `PART0` `BYTES` stuck at 0), without which the check would fall to 25 of 30.
* The descriptor-latency bench does not leave out messages with a short copy among their late
  codes whose distance is less than its length, which take one to three cycles more than the model
  gives (copy-exit-1); such a message would read up to three cycles long.
* Sizes against the plan: 87,720 placed cells per partition against about 65,000, the top's own
  75,319 synthesized cells over its ceiling of 54,000, and 438,315 placed cells in the block
  against about 290,000 (`doc/specification.rst`, Sizes against the plan, run units-1).
* A partner's copy whose twin could not park at its home row is not recognized as a duplicate: it
  parks and is dropped by the walk, and with no free record it resynchronizes the instrument where
  it would have been a duplicate (`doc/specification.rst`, Verdicts).
* Timing exceptions (`doc/constraints.rst`, Exceptions): the false paths to `scan_out` in the func
  and capture modes and the flow mode's multicycle paths on the test pins have neither a proof nor
  an assertion, and the paths from `scan_en` and `test_mode` are timed in the flow mode alone.
* The fakerams have typical timing views only, so every slack through a macro is an estimate
  derated by 10%.
* The mutant check's proof of the survivors was ended by the out-of-memory killer in the top's
  whole runs (signoff-top-5 to -10, signoff-top-eco-1), and the function checks alone did not try
  it ("the design is too large", topmut-2). Our own proofs show that survivors 3, 4, 7 and 14
  (`tests/unit/equivalent_mutants`) and 96 (`tests/unit/abort_flags`) change no output; they run
  outside `make ci`.
* The partition's ingress budgets, derived from the top's ingress slice (`doc/constraints.rst`),
  are judged only by the partition's own timing and our flat timing of the top (route-9, route-10).

## Use

The tools the project needs: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3.11 with pytest. `rumur` (Debian
package) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it needs and calls it) |
| `make flow` | both levels from synthesis to routed DEF, netlist, SPEF, SDC and GDS (`build/LEVEL/final/`), and the partition's abstract and timing views |
| `make check-route check-floorplan slvt` | the routed levels against unrouted nets, router markers and slack, and the floorplan, scan and SLVT checks |
| `make checks` | our own scan shift, four-state reset and flat timing checks (`doc/checks.rst`) |
| `make eco-src eco-inflate equiv-layout-inflate-eco` | the resend-hole change: the patched copy of RTL, bench and model in `build/eco/src/`, the ECO of the routed partition in `build/inflate-eco/`, and its equivalence with the patched RTL (`flow/README.rst`, Change after netlist freeze) |
| `make eco-feed_merger checks-eco` | the changed revision's top on the base top's layout (`build/feed_merger-eco/`), and our own checks of the changed revision, flat timing included |
| `make handoff` | the hand-off views of both levels of both revisions (GDS, LEF, Liberty a corner, netlist, SPEF, an SDC a mode) in `build/handoff/base/` and `build/handoff/resend-hole/` |
| `make signoff` | everything from a clean checkout: both levels of both revisions to GDS and hand-off views, the sign-off command on each partition and top, one at a time, and our own checks; it fails at the end if any step failed or any level's verdict is not SIGNOFF PASS, and the summary names each such level's rows in `signoff/pending` (`build/signoff-summary.txt`) |
| `make early` | the sign-off command's early checks on both placed layouts |
| `signoff run signoff/inflate.toml`, then `signoff/feed_merger.toml` | the whole sign-off of each level, partition first |
| `make sim` | every bench run in the simulator |
| `make bench-faults` | the one-line faults of `tests/cases/faults.json`, each on a damaged copy of the sources, against the bench runs that must catch them, and the same runs on an unchanged copy (`doc/verification.rst`, Faults that the benches must catch) |
| `make eco-sim-inflate eco-bench-selftest` | the partition bench of the changed revision (the resend-hole stop, `eco/`) in Verilator, and its marked runs on damaged copies of the stop |
| `make eco-sim-feed_merger eco-bench-selftest-feed_merger` | the top bench of the changed revision in Verilator with `book_holes`, marks on both connections of book 0, and that run on damaged copies of the stop |
| `make cases vectors` | the test cases and the bench vectors from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the placement and layout pictures in `doc/` |

Build results go to `build/`. Tools are described in `tools/README.rst`.
