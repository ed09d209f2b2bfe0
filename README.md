# Saaremaa-FH feed merger

The feed merger inflates four WebSocket feeds with permessage-deflate compression, extracts the
stream name and update-identifier range of every message, and merges the two instrument books
that the four connections carry, for the host DMA of a market-data NIC. It is built in ASAP7 at
1.175 GHz as one partition, `inflate` (frame unwrapper, DEFLATE table builder, a decoder of one
Huffman code per cycle, copy engine over a 16 KB history, field extractor, message link), placed
four times, and the top, `feed_merger` (link receivers, beat-interleaved 512-bit egress with a
descriptor after each message, an instrument table of 1,024 slots with a perfect hash, the update
sequencer, park buffers and an AXI4-Lite register file).

![Routed top (run route-7)](doc/feed_merger_layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, the benches in
`doc/verification.rst`, the layout flow in `flow/README.rst`, the constraints in
`doc/constraints.rst`, our own layout checks in `doc/checks.rst`, and the notes for chip
integration in `doc/integration.rst`.

## Status

Figures come from the runs named beside them; `runs/README.rst` gives each run's commit
(route-3 a687aad, route-4 75ffe64, route-5 59091fe, route-6 3297e01, mut-2 75ffe64, mut-3 59091fe,
mut-4 3cea490, ir-1 c44d548, signoff-inflate-1 7b4a388, signoff-top-1 beca509, signoff-top-2
05c77d9, signoff-top-3 0581c1e, ir-2 3297e01, route-7 c72dfdc, signoff-inflate-2 c72dfdc,
signoff-top-5 486a4c5, electrical-1 608fb32, latency-1 3ab457e, units-1 3f0ab67, exc-1 3f0ab67,
scan-selftest-1 e236bc7). The flow now builds route-7, on which both levels' last whole sign-off
ran.
The design is **not signed off**. Both levels are routed to GDS at full size. RTL freeze is declared
at commit af852a9, after the two reset changes that the top's first whole sign-off called for
(`doc/specification.rst`, RTL freeze and the as-built outlines). The items still open are listed in `signoff/pending` and
below.

| Sign-off command, whole run | Verdict | Open checks (each in `signoff/pending` with its figure) | Run |
|---|---|---|---|
| `signoff run signoff/inflate.toml` | **SIGNOFF PASS** (28 passed, 6 not applicable) | none | signoff-inflate-1, signoff-inflate-2 (route-7) |
| `signoff run signoff/feed_merger.toml` | **SIGNOFF FAIL** (28 passed, electrical failed, 5 not applicable): the first whole run to reach its end; the one failed item is the stale `signoff/pending` row for axil_rst_n's buffer, which route-6 and route-7 give it, and the row is now removed | none in `signoff/pending`; electrical alone after the row's removal: PASS, 19 of 19 | signoff-top-5, electrical-1 (route-7) |

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, routed, at both levels | inflate +17.9 ps, feed_merger +1.0 ps (flow's timing on extracted parasitics); hold at FF +12.5 and +9.0 ps; sign-off's own: inflate setup +21.9 ps (SS), hold +12.1 ps (FF); feed_merger setup +15.6 ps (SS, func), hold +8.7 ps (FF), 72 of 72 items | route-3, route-7, signoff-inflate-2, signoff-top-5 |
| Flat timing across the hierarchy, every mode and corner | worst setup +1.0 ps (slow, func), worst hold +9.0 ps (fast) | route-7 (`make checks`) |
| One code per cycle while decoding (at least 0.99) | 1.000 codes per cycle | inflate_tb workload_codes |
| One copy width per cycle on long copies (at least 0.95) | 16.0 of 16 bytes | inflate_tb workload_copies |
| Descriptor within 24 cycles of the message's last byte leaving the copy engine | 1,049 (fails): 18 to 20 uncompressed and 24 to 26 compressed without a park record, and 4 more a record read, up to 256 records (`doc/specification.rst`) | latency-1 |
| SLVT at most 32% of cells per level | inflate 8.3%, feed_merger 8.5% (routed) | route-7 (`make slvt`) |
| About 290,000 placed cells and 50 SRAM macros in the block | 433,298 placed and 460,882 routed (four partitions and the top), 50 macros | route-7 |
| About 65,000 placed cells per partition | 86,947 placed, 89,919 routed at COPY_BYTES 16 | route-3 |
| About 27,000 cells of the top's own (ceiling 54,000) | 73,713 synthesized, over the ceiling; 85,510 placed, 101,206 routed | route-7 |
| Partition at 60% utilization, M1 to M6 | 60.3% at the floorplan | route-3 (`make check-floorplan`) |
| L outline, notch a third of the box, channels at most 12 um | notch 0.3333, widest channel 10.84 um; all 304 ingress port buffers in their channels (R8) | route-7 (`make check-floorplan`) |
| Scan chains of at most 1,500 flops, each shifting | partition 16 chains (longest 1,004), top 24 of its own (longest 1,282); all 16 and 88 chains shift | route-7 (`make checks`) |
| No control output unknown after reset (four-state simulation) | 3 of 3 (partition) and 14 of 14 (top) known | route-7 (`make checks`) |
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | inflate VDD 0.47%, VSS 0.44% (at most 1.0%); feed_merger VDD 1.54%, VSS 1.61% (at most 2.0%; 4.33% and 4.42% on route-5) | signoff-inflate-2, ir-1, signoff-top-5 |
| Mutants caught (26 of 30, and 14 of 20 in control logic) | inflate 28 of 30 and 18 of 20 (pass); feed_merger 26 of 30 and 16 of 20 (pass) | signoff-inflate-2, signoff-top-5 |
| Coverage of lines and branches at least 90% | inflate 99.1% of lines, 98.0% of branches; feed_merger 97.2% and 94.6% | signoff-inflate-2, signoff-top-5 |
| Level benches: at most 12 runs, under 40 s in Verilator | inflate 10 runs; feed_merger 12 runs, 88 s in sign-off's own count (over the 40 s aimed at) | mut-2, signoff-top-5 |

Closed: both levels are taken from synthesis through scan, clock trees, routing and GDS at full
size on the designed floorplan (`make flow`), with no unrouted net, router marker or negative
slack (`make check-route`); the partition's abstract and one timing view a corner, each from its
own session; the hand-off views of both levels (`make handoff`); the routed netlists of both
levels proven equal to the RTL (`make equiv-layout-inflate equiv-layout-feed_merger`, ci-1); our
own scan shift, four-state reset and flat timing checks (`make checks`); the floorplan, scan and
SLVT checks; the early sign-off run on both placed levels; both level benches against the
reference model; coverage at both levels.

Open, each with its figure:

* The top is not signed off: its whole sign-off (signoff-top-5, route-7) reached its end for the
  first time, in 3 h 23 min, and every check passed but electrical, whose one failed item was the
  stale pending row for `axil_rst_n` (the buffer is in place); electrical alone then passed
  (electrical-1). A whole run with the row removed has not been made. The top's fill is now
  mostly the kit's decap cells (550,563 instances instead of 2.4 million), so that the sign-off command's layout steps share the machine. In that run the
  kernel's out-of-memory killer ended the mutant check's proof of the survivors, which the check
  notes; an earlier whole run on route-7 (signoff-top-4, at 13 jobs) was ended outright by it.
* The top's bench takes 88 s in sign-off's count (12 runs) against the 40 s aimed at, because the
  BYTES mutant needs 2 MiB through one partition (`long_message`).
* Sizes against the plan: the partition places 86,947 cells against about 65,000, and the top's
  own logic 73,713 synthesized cells against about 27,000, over its ceiling of 54,000. The block
  places 433,298 cells against about 290,000. The outlines were grown to fit, and the count of
  each unit with its reason is in `doc/specification.rst` (Sizes against the plan, run units-1).
* Timing exceptions (`doc/constraints.rst`, Exceptions): the false paths to `scan_out` in the func
  and capture modes and the flow mode's multicycle paths on the test pins have neither a proof nor
  an assertion, and the paths from `scan_en` and `test_mode` are timed in the flow mode alone.
  The false paths from `scan_in` rest on the routed netlists' equivalence proof, which was seen
  to fail on a copy with one scan enable tied high (scan-selftest-1).
* The descriptor latency fails its 24 cycles wherever a verdict reads park records (four cycles
  a record, 1,049 at 256), and compressed messages take 24 to 26 cycles without one (latency-1).
  The top's `workload` run, which now fills one instrument to 256 records, takes about 30 s more
  in Verilator.
* The fakerams have typical timing views only, so every slack through a macro is an estimate
  derated by 10%.
* The equivalence self-test's `first` case ends undecided, not failed, so `make equiv-selftest`
  fails (`tools/README.rst`).
* Review finding R6 (the resend-hole stop) comes with the functional change after netlist freeze.
  The change is built as a patch of the RTL (`eco/`) and an ECO of the routed partition (eco-1): 14
  cells added, none moved, slack as at the start, proved equal to the patched RTL. It is not signed
  off: its configuration `signoff/inflate-eco.toml` has passed frozen, placement, macros, grid and
  slack in runs of their own, its routing check could not run within 6.5 GB, and no whole run has
  been made.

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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | everything from a clean checkout: both levels to GDS and hand-off views, the sign-off command on the partition and then the top, and our own checks; it fails at the end if any step failed (`build/signoff-summary.txt`) |
| `make early` | the sign-off command's early checks on both placed layouts |
| `signoff run signoff/inflate.toml`, then `signoff/feed_merger.toml` | the whole sign-off of each level, partition first |
| `make sim` | every bench run in the simulator |
| `make eco-sim-inflate eco-bench-selftest` | the partition bench of the changed revision (the resend-hole stop, `eco/`) in Verilator, and its marked runs on damaged copies of the stop |
| `make cases vectors` | the test cases and the bench vectors from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the placement and layout pictures in `doc/` |

Build results go to `build/`. Tools are described in `tools/README.rst`.
