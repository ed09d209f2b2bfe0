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

Figures come from the runs named beside them. `runs/README.rst` lists every run with its record
and commit (route-9 056ab5f, route-10 1d89407, signoff-inflate-6 056ab5f, signoff-top-8 d25bfdf,
route-11 6a94098, top-checks-10 0aa7b40, top-elec-11 6a94098, route-12 and top-elec-12 d6f8ff3,
route-13, signoff-top-9, eco-top-elec-13 and eco-frozen-13 251b544, signoff-inflate-eco-2 dd602a8,
eco-4 102df78, copy-exit-1 4e9b359, frame-fixes-1 b4f1abe, timeout-conn-1 6b46876, reset-data-1 1e576cd, tables-1 fd61f94, tables-2 5af5552, latency-3 3bc814c,
units-1 and exc-1 3f0ab67, scan-selftest-1 e236bc7, equiv-1 4092443, eco-bench-top-1 51dda99).
The changed revision's bench runs eco-bench-1, eco-mut-1 and eco-bench-top-1 are described in
`doc/verification.rst` (Bench of the changed revision).

**The partition is signed off in both revisions on route-9. The top of neither revision is signed
off, so the block is not. The top's whole run on its current layout, route-13 (signoff-top-9),
passed every check that reported, slack included (setup +2.1 ps, hold +7.0 ps), but its `slack`
check failed an item, since `signoff/pending` still held the slack row of route-11 and the command
fails a pending row that nothing fails under; its verdict could then only be FAIL, and it was
stopped before its DRC windows ended. The row is removed now, and no whole run has been made
since.** Both levels were laid out again with the mends of the frame unwrapper (a second control
frame inside a fragmented message, headers that complete in a later beat, RSV1 on control and
continuation frames), the park timeout's resync on its own tid, the reset synchronizers' output
registers, and the partition's ingress budgets derived from the top's ingress slice. Each mend has a
test in the project's benches that fails on the RTL before it (frame-fixes-1, timeout-conn-1,
reset-data-1). The partition passed its whole sign-off in 48 minutes (signoff-inflate-6), and the
resend-hole revision's partition, built on it by the ECO, in 47 minutes (signoff-inflate-eco-2). The
top's whole run on route-9 failed its gate-level runs from the all-ones start (signoff-top-8): with
the new output registers the partitions ran their first two edges on the state that they started in.
The partitions' reset registers are now cleared straight from the synchronizer's stages again, and
the top was laid out once more (route-10). The sign-off command's checks on route-10 then failed
`electrical` on one pin of a reset synchronizer's test-mode bypass net, which the flow had kept from
repair (top-checks-10); route-11 lets repair buffer those nets, and then missed setup by 1.9 ps on
one path into a state memory of the merger, where the flow read +0.6 ps (top-elec-11). A setup
margin of 5 ps in the routed repair did not reach that path (route-12): the flow read it at +12.5
ps, and the sign-off command's extraction reads the paths into that memory 14 to 16 ps slower, most
of it in the launching clock tree. Route-13 times the merger memories' clock pins with 20 ps more
setup uncertainty during that repair; sign-off's worst setup path is then an ingress port's, at +2.1
ps, and the memory's path is not among its twenty worst. The changed top, whose layout is the base
top's byte for byte, passes slack (+2.1 ps, +7.0 ps), electrical and corners on route-13
(eco-top-elec-13); its `frozen` check was tried again and is still refused (eco-frozen-13), and it
has had no whole run. `make signoff` fails unless every level ends SIGNOFF PASS, so it fails while
the changed top's three `tool:` rows stay open.

| Sign-off command | Verdict | Open items (`signoff/pending`) | Run |
|---|---|---|---|
| `signoff run signoff/inflate.toml` on route-9 | **SIGNOFF PASS** (28 passed, 6 not applicable), 48 min, at 056ab5f | none | signoff-inflate-6 |
| `signoff run signoff/inflate-eco.toml` (changed partition) on route-9 | **SIGNOFF PASS** (29 passed, 5 not applicable), 47 min, at dd602a8; 18 cells added and none moved | none | signoff-inflate-eco-2 |
| `signoff run signoff/feed_merger.toml` on route-9 | **FAIL** at `gatesim` (0 of 24, every run from the all-ones start); stopped after 74 min | none; mended in route-10 | signoff-top-8 |
| `signoff run signoff/feed_merger.toml --only` all but `routing` and `drc`, on route-10 | not a whole run; **FAIL** at `electrical` (one pin at 0.389 ns of slew against 0.32); `gatesim` 24 of 24 | none; mended in route-11 | top-checks-10 |
| `signoff run signoff/feed_merger.toml --only parasitics,electrical,slack,corners` on route-11 | not a whole run; `electrical` PASS; **FAIL** at `slack`, setup -1.9 ps on 1 of 62,041 endpoints | `slack`, with that figure | top-elec-11 (route-11) |
| the same on route-12 | not a whole run; the same path at -1.9 ps | `slack`, with route-11's figure | top-elec-12 (route-12) |
| `signoff run signoff/feed_merger.toml` on route-13 (whole run) | no verdict, stopped after 3 h 58 min with DRC on 563 of 878 windows; every check that reported passed, `slack` too (setup +2.1 ps, hold +7.0 ps), but **`slack` failed its item for the pending row**, which nothing failed under, so the verdict could only be FAIL | the `slack` row, removed after this run | signoff-top-9 |
| `signoff run signoff/feed_merger-eco.toml --only parasitics,electrical,slack,corners` (changed top) on route-13 | not a whole run; all four PASS: setup +2.1 ps, hold +7.0 ps | none of these | eco-top-elec-13 (route-13) |
| `signoff run signoff/feed_merger-eco.toml` (changed top) | no whole run; `frozen` tried again on route-13: OPEN | `frozen` and the goals `cells_added` and `cells_moved`: `tool:` rows, the command refuses a start equal to the final layout (again under version 1.6d) | eco-frozen-13 |

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, routed, at both levels | sign-off's own: inflate setup +35.4 ps, hold +9.9 ps (route-9); feed_merger setup +2.1 ps, hold +7.0 ps on route-13, in both revisions (flow's timing: +22.8 and +10.3 ps, +5.9 and +7.1 ps) | signoff-inflate-6, signoff-top-9, eco-top-elec-13, route-9, route-13 |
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
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | inflate 0.67%; feed_merger VDD 1.83%, VSS 1.78% (route-13) | signoff-inflate-6, signoff-top-9 |
| Mutants caught (85% of 30, and 70% of 20 in control logic) | inflate 28 of 30 and 18 of 20; changed partition the same; feed_merger 26 of 30 and 16 of 20 | signoff-inflate-6, signoff-inflate-eco-2, signoff-top-9 |
| Coverage of lines and branches at least 90% | inflate 99.1% and 97.8%; changed partition the same; feed_merger above 90% (sign-off's `coverage` PASS on route-13; 97.3% and 94.6% in the function run top-func-2 at 056ab5f) | signoff-inflate-6, signoff-inflate-eco-2, signoff-top-9 |
| Level benches: at most 12 runs, under 40 s in Verilator | inflate 10 runs (12 in the changed revision), 9.6 s; feed_merger 12 runs, 72 s in sign-off's count | signoff-inflate-6, signoff-top-9 |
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
PASS of the partition in both revisions on route-9 (signoff-inflate-6, signoff-inflate-eco-2).

Open, each with its figure:

* Neither revision's top is signed off, and one `make signoff` of a clean checkout has not been
  run. The base top's whole run on route-13 (signoff-top-9) passed every check that reported, but
  failed `slack` on the stale pending row (now removed) and was stopped before its DRC windows
  ended: `drc`, `levels`, `goals`, `faults` and `record` did not report. The changed top has had no
  whole run on route-13. At 8 jobs the top's whole run was ended by the out-of-memory killer at
  its peak (the command's own process, 14 GB, at 15 min), so it ran at 6 jobs. Beside its own
  long timing audits and our side work, its DRC did 563 of 878 windows in 3 h 25 min, against
  about an hour for all of them in signoff-top-5: the next whole run needs the machine to itself.
* The changed top's `frozen` table and its two goals cannot run (the `tool:` rows above, tried again
  with sign-off 1.6d on route-13, eco-frozen-13); `make top-eco-unchanged` holds its layout to the base's byte for
  byte instead.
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
* The top's bench takes 78 s in sign-off's count against the 40 s aimed at. `long_message`
  alone needs 131,072 cycles (2 MiB through one partition for the BYTES mutant), about 20 s.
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
  whole runs (signoff-top-5 to -8), and the check notes it.
* The partition's ingress budgets, derived from the top's ingress slice (`doc/constraints.rst`),
  are judged only by the partition's own timing and our flat timing of the top (route-9, route-10).
  The rule that `make signoff` fails unless every level ends SIGNOFF PASS was seen to fail on a
  stand-in command that printed SIGNOFF OPEN (commit 4b32efe); no test of it is committed, since
  the build scripts have no tests of their own.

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
