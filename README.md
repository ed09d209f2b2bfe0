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

Figures come from the runs named beside them. `runs/README.rst` lists every run with its record
and commit (route-3 a687aad, route-7 c72dfdc, signoff-inflate-2 c72dfdc, signoff-top-6 and
signoff-inflate-3 806d402, latency-1 3ab457e, latency-2 08aad54, units-1 and exc-1 3f0ab67, scan-selftest-1 e236bc7,
equiv-1 4092443, eco-1 e4fe9ca). The changed revision's bench runs eco-bench-1 and eco-mut-1 are
recorded in `doc/verification.rst` (Bench of the changed revision).

The base revision was **signed off on route-7 at commit 806d402**: one whole run of each level
gave SIGNOFF PASS (signoff-inflate-3 and signoff-top-6). Since then the bench measures the
descriptor latency exactly over every verdict, and that figure fails its goal of 24 cycles: 1,049
in latency-1, and 25 in latency-2 once the merger core reads at most one park record a verdict.
Compressed messages keep the partition's six tail cycles until its planned change. The goal is
listed in `signoff/pending`, so a whole run gives SIGNOFF OPEN at the top, and **the design is not
signed off** (`doc/specification.rst`, Descriptor latency). The second revision, with the resend-hole change
after netlist freeze, is built as an ECO of the routed partition and is not signed off. RTL freeze
is declared at commit af852a9 (`doc/specification.rst`, RTL freeze and the as-built outlines).

| Sign-off command, whole run | Verdict | Open items (`signoff/pending`) | Run |
|---|---|---|---|
| `signoff run signoff/inflate.toml` | **SIGNOFF PASS** (28 passed, 6 not applicable), 72 min | none | signoff-inflate-3 (route-7, 806d402) |
| `signoff run signoff/feed_merger.toml` | **SIGNOFF PASS** (29 passed, 5 not applicable), 3 h 56 min, on the bench of 806d402 | `goals:bench_descriptor_latency_cycles` since latency-1: 25 cycles in latency-2 (1,049 in latency-1), at most 24 | signoff-top-6 (route-7, 806d402) |
| `signoff run signoff/inflate-eco.toml` (changed partition) | no whole run; frozen, placement, macros, grid, slack and the bench (12 runs) passed alone | the whole run | eco-1 |
| changed top | no configuration yet | | |

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, routed, at both levels | sign-off's own: inflate setup +21.9 ps (SS), hold +12.1 ps (FF); feed_merger setup +15.6 ps (SS, func), hold +8.7 ps (FF), 72 of 72 items; flow's timing: inflate +17.9 ps, feed_merger +1.0 ps, hold +12.5 and +9.0 ps | signoff-inflate-3, signoff-top-6, route-7 |
| Flat timing across the hierarchy, every mode and corner | worst setup +1.0 ps (slow, func), worst hold +9.0 ps (fast) | route-7 (`make checks`) |
| One code per cycle while decoding (at least 0.99) | 1.000 codes per cycle; 1.000 with resend holes marked (changed revision) | signoff-inflate-3, eco-bench-1 |
| One copy width per cycle on long copies (at least 0.95) | 16.0 of 16 bytes | signoff-inflate-3 |
| Descriptor within 24 cycles of the message's last byte leaving the copy engine | 25 (fails): 18 to 19 uncompressed and 24 to 25 compressed at every walk depth up to 256 records (1,049 in latency-1) | latency-2 |
| SLVT at most 32% of cells per level | inflate 8.3%, feed_merger 8.5% (routed) | route-7 (`make slvt`) |
| About 290,000 placed cells and 50 SRAM macros in the block | 433,298 placed and 460,882 routed (four partitions and the top), 50 macros | route-7 |
| About 65,000 placed cells per partition | 86,947 placed, 89,919 routed at COPY_BYTES 16 | route-3 |
| About 27,000 cells of the top's own (ceiling 54,000) | 73,699 synthesized, over the ceiling (the size check passes it within its own margin of 1.5 times); 85,510 placed, 101,206 routed | signoff-top-6, route-7 |
| Outline fixed at RTL freeze | inflate 43,014 um2 (at most 43,014); feed_merger 429,550 um2, the L's bounding box (at most 429,550) | signoff-inflate-3, signoff-top-6 |
| Partition at 60% utilization, M1 to M6 | 60.3% at the floorplan | route-3 (`make check-floorplan`) |
| L outline, notch a third of the box, channels at most 12 um | notch 0.3333, widest channel 10.84 um; all 304 ingress port buffers in their channels (R8) | route-7 (`make check-floorplan`) |
| Scan chains of at most 1,500 flops, each shifting | partition 16 chains (longest 1,004; 1,005 after the ECO), top 24 of its own (longest 1,282); all 16 and 88 chains shift | route-7, eco-1 |
| No control output unknown after reset (four-state simulation) | 3 of 3 (partition) and 14 of 14 (top) known | route-7 (`make checks`) |
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | inflate VDD 0.47%, VSS 0.44%; feed_merger VDD 1.54%, VSS 1.61% | signoff-inflate-3, signoff-top-6 |
| Mutants caught (85% of 30, and 70% of 20 in control logic) | inflate 28 of 30 and 18 of 20; feed_merger 26 of 30 and 16 of 20; changed partition 28 of 30 and 18 of 20 | signoff-inflate-3, signoff-top-6, eco-mut-1 |
| Coverage of lines and branches at least 90% | inflate 99.1% and 98.0%; feed_merger 97.2% and 94.6% | signoff-inflate-3, signoff-top-6 |
| Level benches: at most 12 runs, under 40 s in Verilator | inflate 10 runs (12 in the changed revision, 4.9 s); feed_merger 12 runs, 79 s in sign-off's count at 806d402, and about 30 s more since latency-1 | signoff-top-6, latency-1 |
| ECO: at most 150 cells added and 2% moved per partition | 14 added, 0 moved, slack unchanged, proved equal to the patched RTL | eco-1 |

Closed: both levels are taken from synthesis through scan, clock trees, routing and GDS at full
size on the designed floorplan (`make flow`), with no unrouted net, router marker or negative
slack (`make check-route`); each level's whole sign-off passed on route-7 at 806d402; the
partition's abstract and one timing view a corner, each from its own session; the routed netlists
of both levels proven equal to the RTL (`make equiv-layout-inflate equiv-layout-feed_merger`);
the equivalence self-tests (3 of 3 cases and the scan case found not equivalent, equiv-1 and
scan-selftest-1); our own scan shift, four-state reset and flat timing checks (`make checks`);
the floorplan, scan and SLVT checks; the resend-hole change as an RTL patch, model, bench runs and
ECO of the routed partition.

Open, each with its figure:

* The descriptor latency fails its 24 cycles by one cycle on compressed messages (24 to 25), and
  uncompressed ones take 18 to 19 at every walk depth (latency-2). The merger core's change (a
  home row for each park record) is built in RTL but not through layout or sign-off, and the
  partition's change for the restored tail is planned, not built.
* One `make signoff` does not fit a session: with both revisions it needs about 8 h 30 min on this
  machine at best, against about 6 hours aimed at (schedule-1). It has not been run from a clean
  checkout.
* The top's bench takes 91 s in sign-off's count (latency-2), against the 40 s aimed at:
  `long_message` (2 MiB through one partition for the BYTES mutant) and the fill of one instrument
  to 256 park records, whose parks no longer walk, so `workload` ends at cycle 100,671 instead of
  221,684.
* The second revision: the changed partition has no whole sign-off run (its routing check could
  not run in the memory left beside other runs), the changed top has no configuration, bench run
  with marks on both connections of a book or flat timing run, and `make handoff` does not yet
  build views named by revision or an SDC for each mode (the func SDC only).
* Sizes against the plan: 86,947 placed cells per partition against about 65,000, the top's own
  73,699 synthesized cells over its ceiling of 54,000, and 433,298 placed cells in the block
  against about 290,000 (`doc/specification.rst`, Sizes against the plan, run units-1).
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
