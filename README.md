# Saaremaa-FH feed merger

The feed merger inflates four WebSocket feeds with permessage-deflate compression, extracts the
stream name and update-identifier range of every message, and merges the two instrument books
that the four connections carry, for the host DMA of a market-data NIC. It is built in ASAP7 at
1.175 GHz as one partition, `inflate` (frame unwrapper, DEFLATE table builder, a decoder of one
Huffman code per cycle, copy engine over a 16 KB history, field extractor, message link), placed
four times, and the top, `feed_merger` (link receivers, beat-interleaved 512-bit egress with a
descriptor after each message, an instrument table of 1,024 slots with a perfect hash, the update
sequencer, park buffers and an AXI4-Lite register file).

![Placement of the top (run place-6)](doc/feed_merger_placement.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the benches in
`doc/verification.rst`.

## Status

Figures come from commit 8acffbf and the runs named beside them (`runs/README.rst`). The design is
**not signed off**: it is placed at full size at both levels, and nothing is routed yet.

| Target (Saaremaa-FH implementation specification) | Measured | Run |
|---|---|---|
| Core clock 0.851 ns at SS with OCV, placed WNS no worse than -0.043 ns | inflate +31.1 ps; feed_merger -36.6 ps (both met) | place-6 |
| One code per cycle while decoding (at least 0.99) | 1.000 codes per cycle | inflate_tb workload_codes |
| One copy width per cycle on long copies (at least 0.95) | 31.1 of 32 bytes (0.97) at COPY_BYTES 32; the build uses 16 | inflate_tb workload_copies |
| Descriptor within 24 cycles of the message's last byte leaving the copy engine | at most 49, measured from the last ingress beat (an upper bound) | feed_merger_tb workload |
| SLVT at most 32% of cells per level | inflate 6.6%, feed_merger 11.0% | place-6 (`make slvt`) |
| About 65,000 placed cells per partition | 86,947 at COPY_BYTES 16 | place-2 |
| About 27,000 cells of the top's own (ceiling 54,000) | 73,834 synthesized, 87,440 placed | place-6 |
| Partition at 60% utilization, M1 to M6 | 60.1% at the floorplan, 60.9% placed | place-2 (`make check-floorplan`) |
| L outline, notch a third of the box, channels at most 12 um | notch 0.3333, widest channel 10.84 um | place-6 (`make check-floorplan`) |
| Scan chains of at most 1,500 flops | partition 16 chains (longest 1,004), top 24 of its own (longest 1,282) | place-6 |
| Static IR drop at most 3% per rail | not run | |
| Mutants caught (the sign-off command's bar: 26 of 30, and 14 of 20 in control logic) | inflate 26 and 16; feed_merger 18 and 11 | mut-1 (runs/README.rst) |

Closed: both levels synthesize and place at full size on the designed floorplan within the
placed timing target; both level benches pass every run against the reference model in
Verilator (`signoff run --only lock,design,bench`) and in the four-state simulator (`make sim`);
the partition's benches meet the mutant bars; the protocol models pass (`make model`); the early
constraint checks pass at both levels; the floorplan and scan check passes.

Open, each with its figure in `signoff/pending` or `runs/README.rst`: the descriptor latency,
the top's mutants, clock trees, routing, GDS, equivalence, coverage and the whole sign-off, and
the sizes of both levels against their plan. The reference model is not cycle-exact at the
partition's ports (`doc/model.rst`).

## Use

The tools the project needs: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator and Python 3.11 with pytest. `rumur` (Debian package) runs
the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it needs and calls it) |
| `make flow` | synthesis and placement of both levels, and the partition's abstract |
| `make check-floorplan slvt` | the floorplan, scan and SLVT checks on the placed layouts |
| `make early` | the sign-off command's early checks on both placed layouts |
| `make sim` | every bench run in the simulator |
| `make cases vectors` | the test cases and the bench vectors from the reference model |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. Tools are described in `tools/README.rst`.
