# Saaremaa-FH feed merger

The feed merger inflates four WebSocket feeds with permessage-deflate compression, extracts the
stream name and update-identifier range of every message, and merges the two instrument books
that the four connections carry, for the host DMA of a market-data NIC. It is built in ASAP7 at
1.175 GHz as one partition, `inflate` (frame unwrapper, DEFLATE table builder, a decoder of one
Huffman code per cycle, copy engine over a 16 KB history, field extractor, message link), placed
four times, and the top, `feed_merger` (link receivers, beat-interleaved 512-bit egress with a
descriptor after each message, an instrument table of 1,024 slots with a perfect hash, the update
sequencer, park buffers and an AXI4-Lite register file).

![Routed top (run route-9)](doc/feed_merger_layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, the benches in
`doc/verification.rst`, the layout flow in `flow/README.rst`, the constraints in
`doc/constraints.rst`, our own layout checks in `doc/checks.rst`, and the notes for chip
integration in `doc/integration.rst`.

## Status

Figures come from the runs named beside them. `runs/README.rst` lists every run with its record
and commit (signoff-inflate-5 192e405, signoff-top-7 2076d67, signoff-inflate-eco-1 66d73e5,
eco-3 f2998bb, route-3 a687aad, route-7 c72dfdc, signoff-top-6 and signoff-inflate-3 806d402,
latency-3 and route-8 3bc814c, eco-1 e4fe9ca, eco-top-1 b2394c0, units-1 and exc-1 3f0ab67,
scan-selftest-1 e236bc7, equiv-1 4092443, eco-bench-top-1 51dda99). The changed revision's bench
runs eco-bench-1, eco-mut-1 and eco-bench-top-1 are described in `doc/verification.rst` (Bench of
the changed revision).

**The base revision is signed off at both levels on route-8. The resend-hole revision is signed
off at the partition only, and one `make signoff` of a clean checkout has not been run.** The
base revision had SIGNOFF PASS at both levels on route-7 at commit 806d402 (signoff-inflate-3 and signoff-top-6), but its
descriptor latency, once measured exactly, was 1,049 cycles against 24 (latency-1). Two changes
after netlist freeze mend it: the partition ends a compressed message at the header of the stored
block that its restored tail completes, and the merger core keeps each park record at a home row
that is read beside the table, so that no verdict reads more than one record
(`doc/specification.rst`, Descriptor latency). Every message now takes 18 to 19 cycles at every
walk depth, compressed or not (latency-3). Both levels were laid out again with them (route-8),
and each then passed its whole sign-off, run by hand one after the other: the partition in 48
minutes (signoff-inflate-5, at 192e405) and the top in 3 h 37 min (signoff-top-7, at 2076d67). The
resend-hole revision is built on route-8 by its ECO (eco-3). Its partition passed its whole
sign-off (signoff-inflate-eco-1), and its top has had no whole run.

| Sign-off command, whole run | Verdict | Open items (`signoff/pending`) | Run |
|---|---|---|---|
| `signoff run signoff/inflate.toml` | **SIGNOFF PASS** (28 passed, 6 not applicable), 72 min, on the RTL of 806d402 | none | signoff-inflate-3 (route-7) |
| `signoff run signoff/feed_merger.toml` | **SIGNOFF PASS** (29 passed, 5 not applicable), 3 h 56 min, on the RTL of 806d402 | none now; the latency goal's row was removed after latency-3 | signoff-top-6 (route-7) |
| `signoff run signoff/inflate.toml` on route-8 (the RTL of today) | **SIGNOFF PASS** (29 passed, 5 not applicable), 48 min, at 192e405 | none | signoff-inflate-5 |
| `signoff run signoff/feed_merger.toml` on route-8 | **SIGNOFF PASS** (29 passed, 5 not applicable), 3 h 37 min, at 2076d67 | none | signoff-top-7 |
| `signoff run signoff/inflate-eco.toml` (changed partition) | **SIGNOFF PASS** (29 passed, 4 not applicable), 73.5 min, at 66d73e5; 11 cells added and none moved | none | signoff-inflate-eco-1 |
| `signoff run signoff/feed_merger-eco.toml` (changed top) | no whole run; lock, design and macros pass | `frozen` and the goals `cells_added` and `cells_moved`: `tool:` rows, the command refuses a start equal to the final layout (again under version 1.6d) | eco-top-1, eco-3 |

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, routed, at both levels | sign-off's own on route-8: inflate setup +42.8 ps, hold +12.1 ps; feed_merger setup +9.0 ps, hold +7.2 ps (flow's timing: +38.2 and +12.3 ps, +2.6 and +7.2 ps) | signoff-inflate-5, signoff-top-7, route-8 |
| Flat timing across the hierarchy, every mode and corner | worst setup +2.6 ps (slow, func), worst hold +7.2 ps (fast); the same over the changed partition on route-8 | route-8, eco-3 (`make checks`, `make checks-eco`) |
| One code per cycle while decoding (at least 0.99) | 1.000 codes per cycle; 1.000 with resend holes marked (changed revision) | latency-3 (partition bench), eco-bench-1 |
| One copy width per cycle on long copies (at least 0.95) | 16.0 of 16 bytes | latency-3 (partition bench) |
| Descriptor within 24 cycles of the message's last byte leaving the copy engine | 19: 18 to 19 for every verdict and walk depth up to 256 records, compressed or not (1,049 in latency-1) | latency-3 |
| SLVT at most 32% of cells per level | inflate 11.6%, feed_merger 9.3% (routed) | route-8 (`make slvt`) |
| About 290,000 placed cells and 50 SRAM macros in the block | 432,467 placed and 459,582 routed (four partitions and the top), 50 macros | route-8 |
| About 65,000 placed cells per partition | 86,073 placed, 88,981 routed at COPY_BYTES 16 | route-8 |
| About 27,000 cells of the top's own (ceiling 54,000) | 75,289 synthesized, over the ceiling (the size check passed 73,699 within its own margin of 1.5 times in signoff-top-6); 88,175 placed, 103,658 routed | route-8 |
| Outline fixed at RTL freeze | inflate 43,014 um2 (at most 43,014); feed_merger 429,550 um2, the L's bounding box (at most 429,550) | signoff-inflate-3, signoff-top-6; the same floorplan in route-8 |
| Partition at 60% utilization, M1 to M6 | 60.3% at the floorplan | route-8 (`make check-floorplan`) |
| L outline, notch a third of the box, channels at most 12 um | notch 0.3333, widest channel 10.84 um; all 304 ingress port buffers in their channels (R8) | route-8 (`make check-floorplan`) |
| Scan chains of at most 1,500 flops, each shifting | partition 16 chains (longest 1,004), top 24 of its own (longest 1,294); all 16 and 88 chains shift, and with the changed partition too (its chains at most 1,005) | route-8, eco-3 |
| No control output unknown after reset (four-state simulation) | 3 of 3 (partition) and 14 of 14 (top) known | route-8 (`make checks`) |
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | inflate VDD 0.61%, VSS 0.59%; feed_merger VDD 1.70%, VSS 1.66% | signoff-inflate-5, signoff-top-7 (route-8) |
| Mutants caught (85% of 30, and 70% of 20 in control logic) | inflate 28 of 30 and 18 of 20; feed_merger 26 of 30 and 16 of 20, at its bar with no margin; changed partition 28 of 30 and 18 of 20 | signoff-inflate-5, signoff-top-7, signoff-inflate-eco-1 |
| Coverage of lines and branches at least 90% | inflate 99.1% and 97.8%; feed_merger 97.3% and 94.6%; changed partition 99.1% and 97.8% | signoff-inflate-5, signoff-top-7, signoff-inflate-eco-1 |
| Level benches: at most 12 runs, under 40 s in Verilator | inflate 10 runs (12 in the changed revision), 9.4 s; feed_merger 12 runs, 88 s in sign-off's count | latency-3, signoff-top-7 |
| ECO: at most 150 cells added and 2% moved per partition | route-8's partition: 11 added, 0 moved (sign-off's goals, whole run), proved equal to the patched RTL; route-7's: 14 and 0 | signoff-inflate-eco-1, eco-3, eco-1 |

Closed: both levels are taken from synthesis through scan, clock trees, routing and GDS at full
size on the designed floorplan (`make flow`), with no unrouted net, router marker or negative
slack (`make check-route`); the descriptor latency within its 24 cycles at every verdict and walk
depth; the partition's abstract and one timing view a corner, each from its own session; the
routed netlists of both levels proven equal to the RTL (`make equiv-layout-inflate
equiv-layout-feed_merger`); the equivalence self-tests (equiv-1, scan-selftest-1); our own scan
shift, four-state reset and flat timing checks on both revisions (`make checks`, `make
checks-eco`); the floorplan, scan and SLVT checks; the resend-hole change as an RTL patch, model,
bench runs, and ECO of route-8's partition under the base top's layout (eco-3); the hand-off
views of both revisions with an SDC for each mode (`make handoff`); SIGNOFF PASS of the base
revision at both levels on route-8 (signoff-inflate-5, signoff-top-7).

Open, each with its figure:

* The resend-hole revision's top has no whole sign-off run, and one `make signoff` of a
  clean checkout (both revisions, four whole runs) has not been run. Measured today, the partition
  takes 48 minutes and the top 3 h 37 min, so the four runs one after another take about 9 hours,
  against about 6 hours aimed at, if the changed top takes as long as the base top. The changed
  partition's first run beside the top's DRC windows was ended by the out-of-memory killer at
  32 GB, and its second passed only because the top ended 20 minutes in, so the runs can't yet be
  overlapped safely either (schedule-1).
* The resend-hole ECO reads route-8's synthesis: it moves the gates that take the loop's `active`
  straight from its register, where that synthesis forms the decode enable. Another synthesis
  may form it elsewhere (route-7's did), and then the stage finds nothing to move and stops, and a
  new reading is needed. Only the equivalence check and the marked gate-level runs show that the
  reading holds (eco-3).
* The changed top's `frozen` table and its two goals cannot run (the `tool:` rows above, tried again
  with sign-off 1.6d in eco-3); `make top-eco-unchanged` holds its layout to the base's byte for
  byte instead.
* The top's run with resend holes marked on both connections of a book, `book_holes`, passes in
  `make eco-sim-feed_merger` only (eco-bench-top-1). The changed top's design file keeps the 12
  runs that sign-off's bench allows, and the run's check reads each partition's decode enable
  inside `dut`, which sign-off refuses, so no sign-off or gate-level run covers it.
* The top's bench takes 88 to 96 s in sign-off's count against the 40 s aimed at (signoff-top-7,
  latency-3). The simulator steps the top at about 6,700 cycles a second whatever the traffic, so
  a run's time is its length in cycles, and `long_message` alone needs 131,072 cycles (2 MiB
  through one partition for the BYTES mutant), about 20 s. Shorter cases for seven runs (546 us
  simulated down to 444 us, about 78 s) are on the branch `top-bench-speed` and not merged: the
  top's mutant score is at its bar with no margin, and the sign-off command's mutant check has not
  judged the shorter runs.
* Sizes against the plan: 86,073 placed cells per partition against about 65,000, the top's own
  75,289 synthesized cells over its ceiling of 54,000, and 432,467 placed cells in the block
  against about 290,000 (`doc/specification.rst`, Sizes against the plan, run units-1).
* A partner's copy whose twin could not park at its home row is not recognized as a duplicate: it
  parks and is dropped by the walk, and with no free record it resynchronizes the instrument where
  it would have been a duplicate (`doc/specification.rst`, Verdicts).
* Timing exceptions (`doc/constraints.rst`, Exceptions): the false paths to `scan_out` in the func
  and capture modes and the flow mode's multicycle paths on the test pins have neither a proof nor
  an assertion, and the paths from `scan_en` and `test_mode` are timed in the flow mode alone.
* The fakerams have typical timing views only, so every slack through a macro is an estimate
  derated by 10%.
* The mutant check's proof of the survivors was ended by the out-of-memory killer in both of the
  top's last whole runs, and the check notes it (signoff-top-5, signoff-top-6).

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
| `make eco-sim-inflate eco-bench-selftest` | the partition bench of the changed revision (the resend-hole stop, `eco/`) in Verilator, and its marked runs on damaged copies of the stop |
| `make eco-sim-feed_merger eco-bench-selftest-feed_merger` | the top bench of the changed revision in Verilator with `book_holes`, marks on both connections of book 0, and that run on damaged copies of the stop |
| `make cases vectors` | the test cases and the bench vectors from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the placement and layout pictures in `doc/` |

Build results go to `build/`. Tools are described in `tools/README.rst`.
