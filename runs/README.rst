Runs
====

Every run that decided something is in the table, failed ones too, with a short record below it.
Figures are the flow's own timing at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps
of setup uncertainty and scan flops in, and hold at the fast corner. Placed rows have ideal clocks
and hold before repair. Routed rows have the built trees, parasitics extracted from the routed
wires, and hold after repair. Overflow counts gcell edges over their real capacity (edges over
the adjusted capacity with free tracks left are not counted), and DRC counts the router's markers
left and the faults of its own checker (``drt::check_drc``). Sign-off's own figures are in the
records below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells (synth / placed)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - ff1af38
     - inflate
     - detailed placement
     - 78,752 / 85,956
     - +26.1
     - 0
     - -2.1
     - n/a
     - n/a
     - die 43,014; cells 12,531
   * - place-1
     - ff1af38
     - feed_merger
     - detailed placement
     - 70,818 / 85,885
     - -316.1
     - -36,602
     - +6.0
     - n/a
     - n/a
     - cells 16,522
   * - grt-trial
     - ff1af38
     - inflate
     - global route (trial)
     - as place-1
     - about -980 (before repair)
     - 
     - 
     - 2,764 gcell edges over
     - n/a
     - 
   * - place-2
     - 1ff51f1
     - inflate
     - detailed placement
     - 79,539 / 86,947
     - +31.1
     - 0
     - -1.3
     - n/a
     - n/a
     - cells 12,669
   * - place-2
     - 1ff51f1
     - feed_merger
     - detailed placement
     - 71,353 / 83,375
     - -472.7
     - -25,162
     - +8.7
     - n/a
     - n/a
     - cells 15,656
   * - place-3
     - b5383d3
     - feed_merger
     - detailed placement
     - 70,789 / 83,288
     - -422.1
     - -15,914
     - +7.9
     - n/a
     - n/a
     - cells 15,768
   * - place-4
     - 0b6933e
     - feed_merger
     - detailed placement
     - 70,789 / 84,527
     - -302.0
     - -11,334
     - +5.6
     - n/a
     - n/a
     - cells 15,843
   * - place-5 (failed try)
     - 0b6933e with three partition reset registers
     - feed_merger
     - detailed placement
     - / 84,722
     - -529.2
     - -16,171
     - +6.4
     - n/a
     - n/a
     - cells 15,879
   * - place-6
     - 8acffbf
     - inflate
     - detailed placement
     - 79,539 / 86,947
     - +31.1
     - 0
     - -1.3
     - n/a
     - n/a
     - cells 12,669
   * - place-6
     - 8acffbf
     - feed_merger
     - detailed placement
     - 73,834 / 87,440
     - -36.6
     - -3,726
     - +6.2
     - n/a
     - n/a
     - cells 16,274
   * - route-0
     - fa87977
     - inflate
     - detailed routing
     - 79,539 / 90,981
     - +30.0
     - 0
     - +12.2
     - 0
     - 0
     - cells 13,002
   * - route-0
     - fa87977
     - feed_merger
     - detailed routing
     - 73,834 / 123,126
     - +2.3
     - 0
     - +8.2
     - 0
     - 616 (notch pins)
     - cells 19,003
   * - route-1
     - 6bd7b82
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - route-1
     - 6bd7b82
     - feed_merger
     - detailed routing
     - 73,834 / 99,633
     - +1.1
     - 0
     - +8.8
     - 0
     - 616 (notch pins)
     - cells 17,575
   * - route-2
     - b66511c
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - route-2
     - b66511c
     - feed_merger
     - detailed routing
     - 73,834 / 103,423
     - +4.7
     - 0
     - +8.7
     - 0
     - 0
     - cells 17,694
   * - route-3
     - a687aad
     - inflate
     - detailed routing
     - 79,539 / 89,919
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - cells 12,884
   * - route-3
     - a687aad
     - feed_merger
     - detailed routing
     - 73,834 / 103,423
     - +4.7
     - 0
     - +8.7
     - 0
     - 0
     - cells 17,694
   * - route-4
     - 75ffe64
     - feed_merger
     - detailed routing
     - 73,834 / 99,055
     - +2.3
     - 0
     - +7.1
     - 0
     - 0
     - cells 17,398
   * - route-5
     - 59091fe
     - feed_merger
     - detailed routing
     - 73,713 / 101,472
     - +0.5
     - 0
     - +7.4
     - 0
     - 0
     - cells 17,707

The run names are ours; each is ``make flow`` at the commit given, with ``LAYOUT_THREADS`` = 8.
The die of the top is the L outline of 424.93 x 1010.88 um with a notch of 189.0 x 757.62 um.

Copy width
----------

The copy width ``COPY_BYTES`` was set from the counted cells. Synthesis of the whole partition
(slow corner, RVT only, registers kept) gave 89,759 cells at 32 and 79,487 at 16; the flow's own
synthesis (RVT, LVT and SLVT) gave 78,752 at 16, and the first placement 85,956 at 16 against
about 96,000 at 32 (a trial placement of the same flow). Both widths lie above the 65,000 placed
cells that the plan asks for, and placement only adds cells, so 16 is the legal value nearest
65,000 and is the RTL's default. The width of 16 saves about 10,300 cells, a fifth of the copy
engine and extractor, and not the third that the plan expected: most of the partition is the
decode front (about 35,000 cells: the boundary tables of the decode loop, the 320 code-length
registers and the table builder's walk), which does not scale with the copy width.

place-1: first placement of both levels
---------------------------------------

The partition met the placed target with +26.1 ps. The top missed by 316 ps. The failing units,
from ``detail_place.failing_units.txt``::

    unit (start -> end)                                             paths   worst ps
    u_merger.g_bank[0] -> u_merger                                     90     -316.1
    u_csr_bridge -> u_merger.u_regs                                    12     -308.5
    u_merger -> u_merger                                               73     -269.5
    u_reset -> u_inflate1                                               1     -149.3
    u_link3_stage1 -> u_link3_stage2                                    1     -111.5

The tag and state SRAMs' outputs went through the hash of a move's check before any register.
The fix was a read stage in the merger core that registers the SRAM words before the compare and
forwarding (commit 998b069), with a bypass of the input buffer to keep the trailer-to-descriptor
path at 6 cycles.

The top's scan chains did not fit: 29,517 flops of its own against 8 chains of 1,500. The top
now has 24 chains of its own (commit b5383d3), and the floorplan check passes with the longest
chain at 1,247 flops.

grt-trial: global routing of the partition
------------------------------------------

A trial global route of the partition at a placement density of 0.68 left 8% of the area over
its routing capacity (up to 155%). The density was lowered to 0.60; 2,764 gcell edges in the
partition and 107 at the top are still over the adjusted capacity, all with free tracks. This was
a trial only and is not part of ``make flow``. Slack before any repair after global routing was
about -980 ps in the partition and -233 ps at the top, so the routed stages will need repair and
probably more RTL work on the partition's paths.

place-2 and place-3: the top after the shell's second pass
----------------------------------------------------------

The shell packs egress beats without rotation, and the top placed 83,375 cells. The worst path
moved to the park walk's 64-bit compare of a record with L, built as a ripple of about 30 cells::

    u_merger.record[0] -> u_merger.walk_release      -472.7 ps
    u_merger.r1_h1[6]  -> u_merger.r2_op[5]          -398.8 ps

place-3 still misses by 422 ps in the merger core. Both paths need a register stage in the RTL;
that work is open.

place-4 and place-5: reset distribution at the top
--------------------------------------------------

place-3 also showed the single reset copy for the four ingress tready registers reaching
``u_ingress0`` across the die (-101 ps). Each ingress port now has its own reset synchronizer
(commit 0b6933e), and place-4 reached -302.0 ps, with the merger core's paths left and the
partition reset register's path to ``u_inflate0`` at the arm's tip at -175.5 ps.

place-5 tried three register stages for each partition's reset. It made that path worse, -529.2
ps: the placer kept the last register beside the merger and buffered about 700 um of wire to the
partition's pin. The change was not kept until the flow placed the stages (place-6).

place-6: both levels within the placed target
----------------------------------------------

Three changes brought the top within the target of -43 ps. The merger core compares a park
record with L in four registered 16-bit pieces and builds the displacement read from two decoded
halves of h1 in 16 registered parts (commit cee12db, -422.1 to -98.8 ps in a build of its own).
Each partition's reset crosses the bay in three registers, each held to a small region on the
line from the reset pin to the partition's ``rst_n`` pin by ``flow/feed_merger/stages.tcl``
(commit f54777e): the four reset paths now meet with +82 ps at worst. The park scanner's 48-bit
deadline compare is registered in two 24-bit halves (commit 8acffbf). The trailer-to-descriptor path
of the merger core stays at 6 cycles. What is left at the top::

    unit (start -> end)                                             paths   worst ps
    u_merger -> u_merger.g_bank[0]                                     18      -36.6
    u_merger -> u_merger                                              255      -27.1
    u_merger.u_park -> u_merger.u_park                                  2      -12.3

The TNS grew from -1,422 to -3,726 ps, mostly on the trailer input buffer (``r0_data``, about
-23 ps on 30 endpoints), which is the next thing to look at. The same make flow run gave the
same figures twice.

The paths from the ``rst_n`` port through the synchronizers' test-mode bypass (-108.6 ps to
``u_merger.u_regs``) exist only in the flow, which leaves ``test_mode`` free; in mission mode
sign-off holds it at 0 and the bypass is not timed.

mut-1: mutants of both levels
-----------------------------

``signoff run --only mutants`` at commit b74cd29 (partition, 8 minutes with 4 jobs) and at
8acffbf (top, 20 minutes with 4 jobs, on a loaded machine):

.. list-table::
   :header-rows: 1

   * - Level
     - General draw
     - Control logic
     - Verdict
   * - inflate
     - 26 of 30 (1 set aside)
     - 16 of 20
     - pass
   * - feed_merger
     - 18 of 30
     - 11 of 20
     - fail, listed in signoff/pending

The partition first caught 25 of 30. An exact check of its CODES counter against the model's
count of Huffman codes, and dynamic blocks with 15-bit distance codes and every HCLEN from 5 to
19 in the blocks run, catch the survivor in the code-length-code count. Its survivors left are in
the frame unwrapper's new-connection token, the code counter's invalid-code case, the distance
boundary table's top bit, the distance table's tail placement, a final block inside a message
(which the model refuses, so no case has one) and the field extractor's tail. The top's survivors
lie mostly inside the partitions, whose outputs the top's bench sees only through the merger.

route-0: both levels routed
----------------------------

The first pass through the new stages (clock tree, global and detailed routing, final views) at
commit fa87977. The partition routed in 39 s of detailed routing with no marker, +30.0 ps at the
slow corner and +12.2 ps of hold at the fast corner on extracted parasitics.

Three attempts at the top came before it, none of them kept:

* The top's tree was first built on the abstract of the placed partition, whose clock pin carries
  the partition's whole ideal clock net. The tree reported
  ``Latency 3397.5 - 3952.5 ps, skew 555.0 ps, largest slew at a register 9461.7 ps``, and hold
  repair stopped at its buffer limit. The top is now built on the routed partition's abstract,
  whose clock pin is 2.3 fF.
* With that abstract, the tree of ``clk`` sat about 400 ps after the small tree of ``axil_clk``,
  and the register bridge missed setup by 115 ps after global routing. ``flow/clock.tcl`` now
  balances ``axil_clk`` at its root.
* The notch's ingress pins were centred on the notch edge, half outside the die: 2,373 router
  markers, all on those pins.

route-0 itself met the slow corner at the top (+2.3 ps) with no marker left by the router, but at
a price: 33,736 hold cells, and the routed top grew to 123,126 cells from 87,440 placed. Tracing
each hold cell to the pin it feeds showed that 27,000 of them sat on the scan inputs (``SI``) of
flops whose neighbours on the chain hang on another clock leaf. Delay cells at the root of
``axil_clk`` (``HB4xp67``) had also left it 47 ps early at the fast corner after global routing
(983 hold endpoints, 18,354 hold cells at that stage), because they scale between corners unlike
the tree.

route-1: chains by clock leaf, the tree's own buffers for the balance
---------------------------------------------------------------------

Commit 6bd7b82 orders every chain by clock leaf after the tree is built, evens the tree out again
after global routing (``repair_clock_tree``: skew of ``clk`` from 100 to 66 ps on the first try),
and balances ``axil_clk`` with ``BUFx4_ASAP7_75t_L``. At the top the clock tree stage needed
3,802 hold cells in place of 12,384, and the routed top has 99,633 cells, +1.1 ps at the slow
corner. ``axil_clk`` still ends about 30 ps before ``clk`` at the fast corner, because the tree of
``clk`` holds 100 mm of wire, whose delay does not scale with the cells'. Hold repair covers that
on the bridge's paths.

The router's own checker (``drt::check_drc``) still found 616 faults, a short and an end-of-line
fault at each of the 308 notch pins, which ended flush with the notch. Pins two M4 pitches inside
the notch edge (route-2) leave none.

route-3: the same build on a new machine
----------------------------------------

``make flow`` from an empty build folder at commit a687aad, after the top's SDC had gained the
false paths on its scan ports in func mode (commit 0d18361). The flow reads its own mode, so both
levels came out cell for cell as in route-2, with the same slack, hold and cell counts, and again
no router marker and no fault of the router's checker. The top's ingress port buffers all stand in
their notch channels (``make check-floorplan``, 304 of 304, review finding R8).

Our own checks on route-3 (``make checks``): every chain shifts (16 in the partition, 88 at the
top, ``SCAN SHIFT PASS``), and the four-state simulation leaves no control output unknown after
reset (3 in the partition, 14 at the top, ``XCHECK PASS``). Flat timing of the top with the four
partitions' netlists and both levels' extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ps)
     - Hold WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS fast (ps)
   * - func
     - -22.6 (ports, see below)
     - +24.1
     - +194.2
     - +8.7
   * - shift
     - +1,992.5
     - +24.1
     - +2,447.9
     - +8.7
   * - capture
     - +72.8
     - +24.1
     - +431.0
     - +8.7

The func setup miss lies on the egress output ports (``m_axis_dma_tdata``, TNS -2,699 ps), whose
budget the flat netlist measures from the mean clock arrival over all registers, the partitions'
included; sign-off judges those ports with the partition as a macro, and the flow's report of the
top reads +4.7 ps there. Register paths across the partition boundary: +48.2 ps into a partition
(a link stage's credit to ``u_inflate0``), +64.7 ps out of one (``u_inflate2``'s ``tready`` to its
ingress register).

route-4: the AXI4-Lite chain's ports on their own clock
-------------------------------------------------------

Sign-off's early run on the route-3 top failed its ``constrained`` check in func and capture mode:
``clk to axil_clk: no bound on the paths to u_axil_slave.req_wdata[16]$_DFFE_PP_/SI``. That flop
is the first of chain 87, which holds only the AXI4-Lite flops, and its port ``scan_in[87]`` was
timed from ``clk``; the func mode's false path from the scan inputs then left a crossing between
the clocks without a bound. Commit 75ffe64 times ``scan_in[87]`` and ``scan_out[87]`` from
``axil_clk``; the early run then passed ``constrained`` (26 of 26) in all three modes. The SDC is
an input of every stage, so the top was built again from synthesis: the same 73,834 cells out of
synthesis, 99,055 after routing (4,368 fewer hold and repair cells), +2.3 ps at the slow corner,
+7.1 ps of hold at the fast corner, and no router marker or checker fault.

Our own checks on route-4: every chain shifts (16 and 88), no control output is unknown after
reset (3 and 14), and the flat timing meets in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ps)
     - Hold WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS fast (ps)
   * - func
     - +1.9
     - +21.5
     - +207.4
     - +7.1
   * - shift
     - +1,947.8
     - +21.5
     - +2,456.8
     - +7.1
   * - capture
     - +145.3
     - +21.5
     - +456.9
     - +7.1

The worst func path at the slow corner runs inside the top (``u_axil_slave.req_level`` to the CSR
bridge), and the egress ports no longer miss. Across the partition boundary at the slow corner:
+123.9 ps into a partition and +38.4 ps out of one (``u_inflate1``'s ``tready`` to its ingress
register); hold at the fast corner +73.4 ps into and +24.1 ps out of one.

mut-2: coverage and mutants of both levels
------------------------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on each level, as CI runs it, in a
clean clone of commit 75ffe64 (started by hand on this machine, beside the partition's whole
sign-off):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - General draw
     - Control logic
   * - inflate
     - 99.07%
     - 98.00%
     - 28 of 30, pass (13 set aside by the command's own rule)
     - 18 of 20, pass
   * - feed_merger
     - 97.20% (3,088 of 3,177)
     - 94.46% (1,278 of 1,353)
     - 24 of 30, open (26 needed)
     - 16 of 20, pass

The top caught six more mutants than in mut-1, from the races and streams runs and the order
and counter checks. Its six survivors in the general draw lie in the partitions (the field
extractor's identifier shift, the decoder's stored-block count, the copy engine's slot merge,
a symbol table's enable), in the reset synchronizer's ``test_mode`` bypass, which every run holds
at 0, and in bit 21 of a partition's ``BYTES`` counter, which no run reaches. The command could
not try them for equivalence here: its proof was stopped by the machine running out of memory,
because the partition's sign-off ran beside it. The top's bench took 45 s in all on the loaded
machine (37.9 s alone), over the 40 s aimed at.

ci-1: continuous integration from a clean clone
-----------------------------------------------

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 75ffe64, on this machine beside the
partition's whole sign-off. The function step (both levels' benches, coverage and mutants, run
mut-2), the flow from synthesis to GDS at both levels, ``make check-route`` and the equivalence of
both routed netlists (``EQUIVALENT``, exit 0, 47 s and 41 s) passed in 49 minutes; the early run
then stopped with ``there is no file build/inflate/placed.def``, because nothing in CI made the
placed DEFs once the flow went on to GDS. Commit 3daba76 makes them first; the rest of CI (both
early runs and the floorplan, scan and SLVT checks) then passed on the same clone in 13 minutes.
An earlier attempt at commit 3d180bd never ended: the model tests looped in the zlib reference on
a final block (fixed in commit 67bfe7e).

signoff-inflate-1: whole sign-off of the partition
--------------------------------------------------

``signoff run signoff/inflate.toml --record -j 3`` at commit 7b4a388 on the route-3 partition,
with nothing else heavy on the machine for most of it: **SIGNOFF PASS inflate**, 28 checks
passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record), in 101 minutes and
about 18 GB. Three earlier whole runs of the partition were stopped by the machine running out
of memory while other runs went on beside them, and none of them reached a verdict. Excerpts:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack (func and shift, SS, TT, FF)
     - setup +21.9 ps at SS (``u_extract.first_partial[128]`` to ``u_link.link_data[151]``), hold
       +12.1 ps at FF; shift +2,551 ps setup
   * - ir
     - VDD 0.469% (3.28 mV), VSS 0.438% (3.07 mV), at most 1.0%
   * - power
     - 92.0 mW at TT on the ``workload_codes`` run, 54.9 mW of it in the macros
   * - coverage
     - lines 99.07% (1,803 of 1,820), branches 98.00% (782 of 798)
   * - mutants
     - 28 of 30 (93.3%, 1 set aside) and 18 of 20 in control logic (90%)
   * - drc, routing, lvs
     - 0 deck violations (258 rules), 0 opens, 0 shorts, 0 router violations; LVS by tracing
       the GDS to the cells' pins (the kit has no LVS deck)
   * - electrical
     - worst slew 0.206 ns (at most 0.32), worst load 12.92 fF (at most 23.04), every port
       buffered
   * - figures recorded (runs/signoff.csv)
     - 79,529 synthesized cells, die 43,014 um2, cell area 12,884 um2, wire 806,141 um

signoff-top-1: whole sign-off of the top
----------------------------------------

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

route-5: the reset change at the top
------------------------------------

The top's whole sign-off (signoff-top-1, below) failed two checks for two faults of
``fm_reset``. In the random-start gate simulation the partitions' assertions fired at 1 to 3 ns
(``inflate_front.sv:407``, ``decode_output.sv:225``, ``link_transmitter.sv:211``), because the
three bay registers that carry the core reset to each partition had no reset, so a partition could
see ``rst_n`` released before the top's reset reached it. The crossing check found ``rst_n`` on
2,065 flops past the core synchronizer, because synthesis had merged the test-mode select
(``test_mode ? rst_n : synchronized``) into the logic behind it, leaving ``rst_n`` on gates such
as ``OA222x2 _080824_`` that a constant ``test_mode`` does not cut off.

Commit af852a9 clears each bay register from the one before it, so a partition enters reset with
the core and still leaves it three ``clk`` edges after the core, and builds the bypass in
``fm_reset_sync`` as ``test_mode AND rst_n`` on a ``dont_touch`` net of its own, ORed with the
synchronized reset. Synthesis then gives each of the seven synchronizers one ``AND2x2``, and the
reset-stage script (commit 59091fe) marks those nets and gates do-not-touch for the layout. The
reset unit test checks the asynchronous assertion and the bypass, and failed on each change
undone (``rst_n low did not reset core_rst_n, axil_core_rst_n and partition_rst_n at once``;
``test mode: a synchronized reset did not rise with the pins``).

Only the top was built again (the partition's files are unchanged, and its GDS, netlist, LEF and
views compared equal). Synthesis gave 73,713 cells (121 fewer; the twelve bay registers are no
longer scan flops), routing 101,472 (+2,417 hold and repair cells), +0.5 ps at the slow corner and
+7.4 ps of hold at the fast one, no overflow, no router marker and no checker fault. Our own
checks on route-5: every chain shifts (16 and 88 chains), no control output is unknown after reset
(3 and 14), and flat timing meets in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ps)
     - Hold WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS fast (ps)
   * - func
     - +0.7
     - +22.0
     - +209.6
     - +7.4
   * - shift
     - +1,753.6
     - +22.0
     - +2,344.0
     - +7.4
   * - capture
     - +158.9
     - +22.0
     - +449.5
     - +7.4

The routed top's netlist is equivalent to the RTL (equivalence check of ``detail_route`` with
``scan_en`` at 0, 42 s), the floorplan and scan check passes (24 chains of the top, 64 through the
partitions, 29,567 scan flops, ingress buffers 304 of 304 in their notch channels), and the SLVT
share of the routed top is 12.0% (limit 32%). The pictures ``doc/feed_merger_layout.png`` and
``doc/feed_merger_placement.png`` are of route-5.

mut-3: the top's mutants after the reset change
-----------------------------------------------

``signoff run signoff/feed_merger.toml --only mutants -j 4`` at commit 59091fe drew the same 30
mutants and the same 20 in control logic as mut-2, and caught the same 25 and 16 (1,707 s). The
survivors are unchanged: the field extractor's identifier shift (``extract_fields.sv:407``) and
the copy engine's slot merge (``inflate_copy.sv:739``) in ``u_inflate0``, bit 21 of
``u_inflate0``'s BYTES counter, and in ``u_inflate3`` a symbol table enable held at 1
(``inflate_front.sv:309``) and the stored-block count's zero test (``decode_control.sv:228``).

signoff-top-2: whole sign-off of the rebuilt top
------------------------------------------------

``signoff run signoff/feed_merger.toml --record -j 14`` from commit 05c77d9 on the route-5 top,
with the route-3 partition as its four macros, started at 12:11 and was stopped at 15:26 (3 h 15
min in) to land, before its end. At that time DRC had ended 569 of its 878 windows, and the
timing runs (three modes at three corners, one after the other, about 12 minutes each) had one
left. Checks as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``structure``, ``design``
     - PASS (2, 2, 7 and 14 items)
     - 0 to 122
   * - ``bench``
     - PASS: 15 of 15, the runs took 42 s in all
     - 173
   * - ``equiv``, ``coverage``
     - PASS: 6 of 6, 3 of 3
     - 324, 383
   * - ``gatesim``
     - PASS: 22 of 22 (0 of 22 in signoff-top-1)
     - 783
   * - ``rtl``
     - PASS: 7 of 7, 96 of 91,623 compare points on 20,000 random cycles
     - 1,211
   * - ``mutants``
     - OPEN: 25 of 30 (26 needed), control logic 16 of 20
     - 1,392
   * - ``crossings``
     - PASS: 7 of 7 (the reset and the scan inputs, which failed in signoff-top-1)
     - 8,339
   * - ``power``
     - PASS: 4 of 4
     - 9,025
   * - ``lvs``, ``placement``
     - PASS: 7 of 7, 4 of 4
     - 11,363, 11,397

Not reached: drc, routing, ir, grid, macros, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults and record. The two reset changes did what they
were for: the gate simulation and the crossing check pass.

The IR-drop step had written its VDD report before the stop, and it reads well over the limit,
so the ``ir`` check will fail. From ``ir/VDD.log`` of this run:

.. code-block:: text

   Total power      : 4.58e-01 W
   Worstcase IR drop: 5.18e-02 V
   Percentage drop  : 7.40 %

The limit is 3% per rail, of which 2.0% is the top's share. The feed points are one point per
bump on the nearest M9 strap (``signoff/feed_merger_bumps.toml``), and M9 is thin, so each bump
feeds its strap through a single point. The next step is to give each bump the points that a pad
of its width covers on its strap, and to read the drop map for where the worst drop lies; the
VSS report and the check's own figures were not reached. The item is in ``signoff/pending``.

The DRC windows that ended (569) hold markers in their raw reports beyond the rules that stock
blocks break: GCUT.AUX.1 (1,951), M4.S.2 (1,054), M2.A.1 (219), M4.W.5, M5.W.5 and M6.W.5 (76, 78
and 8), ACTIVE.AUX.1 (16) and a few on M3. Each window is cut with a margin, and the check counts
only markers that it places in the window. Whether these lie there was not established, since the
check did not report, so they are only a lead for the next run.

Its DRC ran at about seven windows a minute on 13 cores, so the whole run needs about five hours
on this machine. The next one starts first in a session, with nothing else running beside it.

ir-1: the top's feed points under the bump pads
-----------------------------------------------

signoff-top-2's VDD report put the worst drop of the top at 51.8 mV (7.40%). Its segment currents
showed why: each bump fed its M9 strap through one 1.6 um point, and 12.7 mA ran along a single
M9 segment from that point to the nearest M8 crossing. ``scripts/bump_sources.py`` now puts each
bump on the nearest crossing of its net's M8 and M9 straps and feeds the strap along the bump's
16 um pad, nine points a bump (``doc/specification.rst``, Layers and power grid). Nothing in the
layout changed.

``signoff run signoff/feed_merger.toml --only ir -j 2`` at commit c44d548 on the route-5 top:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2937 s
           fail drop/VDD: 4.3346 % (at most 2), 30.3 mV at u_inflate3 (325.026, 121.341)
           fail drop/VSS: 4.416 % (at most 2), 30.9 mV at u_inflate3 (325.026, 120.957)

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD worst
     - VDD mean drop
     - Run
   * - One point a bump
     - 51.8 mV (7.40%)
     - 15.6 mV
     - signoff-top-2
   * - Nine points along each pad
     - 30.3 mV (4.33%)
     - 3.1 mV
     - ir-1

The worst nodes are now the four partitions' own, all near 30 mV, while the top's own cells drop
at most 13 mV (1.9%). The IR step loads a partition's whole 92 mW on 45 nodes, one on each of
its M6 pin straps along the column through the partition's centre, and the M7 strap next to that
column with its vias carries most of it (in ``u_inflate3``, 81% of the 114 mA that flows
through M6 to M7 vias in the partition's area passes within 30 um of that column, in ir-1's
segment currents). A partition's real
current is spread over its whole area.

Two trials ran the IR step's own script from signoff-top-2 by hand on the route-5 database with
these feed points and the straps widened in memory only (no spacing or via rule was applied, and
nothing was written back): M8 and M9 straps of 4 um in place of 1.6 read 2.84% for VDD, and with
M7 straps of 1.5 um in place of 0.544 as well, 2.53%. Wider straps alone therefore do not reach
2.0% while each partition is loaded on one column.

A third trial, the same way, split each of the partition's 45 VDD pin straps into 17 pieces of
10.8 um (one M7 pitch), each its own pin shape of the same metal. The IR step then loads the
partition on 765 nodes across its area, and VDD reads 11.5 mV (1.64%) with a mean drop of 3.9 mV,
within the top's 2.0%. So the miss comes from where the IR step puts a partition's current, not
from the grid between the bumps and the partitions. The item stays in ``signoff/pending`` until a
sign-off run shows it. The next step is to write the partition's abstract with each supply strap
as pieces of one M7 pitch, rebuild the top on it (its grid's vias land inside one piece each, so
the layout is expected to stay the same, which the rebuild must show) and run the whole sign-off
again. VSS was not tried this way.

mut-4: the top's mutants with the long_message run
--------------------------------------------------

``signoff run signoff/feed_merger.toml --only mutants -j 3`` at commit 3cea490, with the
``long_message`` run added to the bench and the rest of the project as in signoff-top-3, drew the
same 30 and 20 mutants:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   fail pending/*: nothing fails under the pending row feed_merger:mutants: remove the row

Bit 21 of ``u_inflate0``'s ``BYTES`` is now caught, by ``long_message``. The row is off
``signoff/pending``. The four survivors of the general draw are the identifier mutant on input A
of lane 7's OR and the slot mutant on byte lane 21 in ``u_inflate0``, and the symbol table enable
and the stored-block count test in ``u_inflate3``. By reading the RTL none of the four changes an
output (``doc/verification.rst``, Mutants of the top); none was proved. The check's own search for
differences that no output uses did not run: its synthesis was ended by the kernel's
out-of-memory killer while the whole top sign-off ran beside it (the note reads "yosys exited with
-9"), so the four stay counted as survivors.

signoff-top-3: whole sign-off of the top, third try
---------------------------------------------------

``signoff run signoff/feed_merger.toml --record -j 13`` from commit 0581c1e (a clean checkout
beside the project, with the same build folder) on the route-5 top, with the route-3 partition as
its four macros, started at 17:06 and was stopped at 00:28 the next day to land, before
its end. Checks as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Ended after (s)
   * - ``lock``, ``size``, ``design``, ``structure``
     - PASS (2, 2, 14 and 7 items)
     - 0 to 135
   * - ``bench``, ``coverage``, ``equiv``
     - PASS: 15 of 15 (the runs took 51 s in all), 3 of 3, 6 of 6
     - 189, 344, 398
   * - ``placement``, ``gatesim``, ``rtl``
     - PASS: 4 of 4, 22 of 22, 7 of 7
     - 571, 884, 1,251
   * - ``mutants``
     - OPEN: 25 of 30 (before the ``long_message`` run; mut-4 has 26 of 30), control 16 of 20
     - 1,466
   * - ``grid``, ``lvs``, ``power``
     - PASS: 7 of 7, 7 of 7, 4 of 4
     - 8,251, 9,052, 10,595
   * - ``electrical``
     - FAIL: 18 of 19, ``port_buffers``: axil_rst_n meets logic with no buffer
     - 11,447
   * - ``parasitics``, ``slack``, ``corners``
     - PASS: 3 of 3, 72 of 72, 14 of 14
     - 11,452 to 11,471
   * - ``drc``
     - PASS: 3 of 3, on 878 of the die's 4,386 windows
     - 12,522
   * - ``crossings``
     - PASS: 7 of 7
     - 16,695
   * - ``macros``
     - PASS: 15 of 15
     - 22,100

Not reached: routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and
record. The timing audits took 82 minutes for capture mode and 80 for shift mode (ended 23:06),
and func mode's audit, started at 23:16, was still running at the stop. Sign-off's worst slack, from the ``setup.rpt`` and ``hold.rpt`` of
each mode and corner of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ns)
     - Hold at FF (ns)
   * - func
     - +0.0049
     - +0.0074
   * - shift
     - +1.7706
     - +0.0074
   * - capture
     - +0.1704
     - +0.0074

DRC passes, with the note that 397,020 markers lie in 16 rules that stock blocks break too and
are not judged. The raw markers that signoff-top-2 left as a lead are therefore of those rules.
The electrical miss is in ``signoff/pending``: the port buffering step of detailed placement left
both reset inputs unbuffered, and rst_n passes only because electrical repair buffered its loads.

The run took this long because sign-off lets its OpenROAD steps run side by side only while their
estimated memory fits, and it expects itself to grow to 60 times the routed database's size. The
top's database (633 MB) holds 2,379,527 instances, 2,315,955 of them the kit's two filler cells
(``FILLER`` and ``FILLERxp5``), so the estimate alone exceeds the machine and every OpenROAD step
ran alone: nine timing runs of about 12 minutes, then a timing audit for each mode, the first of
which took 82 minutes. Wider cells in place of most fillers (the kit's decap cells) would shrink
the database and let these steps share the machine. That is a layout change at both levels and
has not been made.

route-6: split supply pins in the abstract, and a buffer on every input that reaches logic
-----------------------------------------------------------------------------------------

``make flow`` at commit 3297e01 in a clean checkout beside the project, with a build folder of its
own, from synthesis. Two changes: the partition's abstract gives its M6 supply pins as pieces of
10.8 um (``scripts/split_supply_pins.py``, after ir-1), and detailed placement puts a buffer on each
input other than the clocks that still reaches logic after port buffering (after signoff-top-3's
electrical miss). Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Partition's DEF, GDS and timing views
     - route-3
     - byte for byte the same as route-3's
   * - Top's grid (supply wires and vias of the grid stage)
     - 
     - the same, by checksum of the DEF's special nets
   * - Top's routed cells
     - 101,472
     - 101,206
   * - Slow setup, fast hold (flow's timing on extracted parasitics)
     - +0.5 ps, +7.4 ps
     - +1.1 ps, +9.0 ps
   * - Unrouted nets, wiring faults, router markers (``make check-route``)
     - 0, 0, 0
     - 0, 0, 0
   * - Routed netlist against the RTL (``make eqcheck-layout-feed_merger``)
     - EQUIVALENT
     - EQUIVALENT (42 s)
   * - Floorplan and scan check, SLVT share
     - all pass, 12.0%
     - all pass (24 chains, longest 1,282; 304 of 304 ingress buffers in their channels), 8.5%
   * - Scan shift, four-state reset (``make checks``)
     - 16 and 88 chains, 3 and 14 outputs
     - 16 and 88 chains, 3 and 14 outputs
   * - Flat timing, worst setup and hold over func, shift and capture
     - +0.7 ps (slow, func), +7.4 ps (fast)
     - +1.1 ps (slow, func), +9.0 ps (fast)

Port buffering gave ``axil_rst_n`` its buffer (``axil_rst_n_input``) and no other input. The
project's ``build/`` still holds route-5, on which signoff-top-3 ran; route-6 has had no sign-off
run of its own yet.

ir-2: the IR step on route-6
----------------------------

``signoff run signoff/feed_merger.toml --only ir -j 2`` at commit 3297e01 on route-6, in its own
checkout and build folder:

.. code-block:: text

   drop/VDD pass 1.5366 % (at most 2), 10.8 mV at clkbuf_leaf_7__032451_ (74.25, 96.93)
   drop/VSS pass 1.6019 % (at most 2), 11.2 mV at clkbuf_leaf_22_clk (101.736, 114.48)
   fail pending/*: nothing fails under the pending row feed_merger:ir: remove the row

With the partition's supply pins in pieces, the worst nodes are now the top's own cells, within
the top's 2.0%. The ``ir`` row is off ``signoff/pending``. The whole sign-off has not run on
route-6.

route-7: the top filled with decap cells first, built on a new machine
----------------------------------------------------------------------

``make flow`` at commit c72dfdc on a new machine, with an empty build folder, from synthesis at both
levels (the partition about 5 minutes, the top about 10, layout at 8 threads). The only change from
route-6 is the top's fill list: the kit's decap cells, widest first, then its two fillers
(``flow/feed_merger/settings.tcl``, ``fill_masters``). The partition keeps the two fillers. Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Top's instances in the routed DEF
     - 2,379,527 (2,315,955 fillers)
     - 550,563: 214,657 decap cells (168,455 ``DECAPx10``, 12,362 ``DECAPx6``, 7,422
       ``DECAPx4``, 17,492 ``DECAPx2``, 8,926 ``DECAPx1``), 209,146 fillers of both widths,
       25,540 taps, 101,206 cells and 14 macros
   * - Top's database as read from the DEF by OpenROAD (``read_def``, ``write_db``)
     - 633 MB (in signoff-top-3's count)
     - 230 MB
   * - Top's routed cells (no fill, decap or tap), SLVT share
     - 101,206, 8.5%
     - 101,206, 8.5%
   * - Slow setup, fast hold (flow's timing on extracted parasitics)
     - +1.1 ps, +9.0 ps
     - +1.0 ps (``make check-route``), +9.0 ps
   * - Unrouted nets, wiring faults, router markers after the fill (``make check-route``)
     - 0, 0, 0
     - 0, 0, 0 at both levels
   * - Routed netlist against the RTL (``make eqcheck-layout-feed_merger``)
     - EQUIVALENT (42 s)
     - EQUIVALENT (48 s)
   * - Floorplan and scan check (``make check-floorplan``)
     - all pass
     - all pass (24 chains, longest 1,282 of 1,500; 304 of 304 ingress buffers in their channels)
   * - Scan shift, four-state reset (``make checks``)
     - 16 and 88 chains, 3 and 14 outputs
     - PASS: 16 and 88 chains; 3 and 14 control outputs known
   * - Flat timing, worst setup and hold over func, shift and capture (``make checks``)
     - +1.1 ps (slow, func), +9.0 ps (fast)
     - +1.0 ps (slow, func), +9.0 ps (fast); slow capture +119.1 ps, slow shift +1,693.7 ps

Two runs of the sign-off command limited to the top's routing, DRC and LVS (``--only``, beside
signoff-inflate-2) were ended by the kernel's out-of-memory killer, their own process at 12.6 and
15.0 GB; they gave no result. The fill's effect on those checks is judged by signoff-top-4.

signoff-inflate-2: whole sign-off of the partition on the new machine
---------------------------------------------------------------------

``signoff run signoff/inflate.toml --record -j 6`` at commit c72dfdc on the route-7 partition,
03:34 to 04:37: **SIGNOFF PASS inflate**, 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record), in 63 minutes. Every figure equals signoff-inflate-1's: setup
+21.9 ps at SS, hold +12.1 ps at FF, 92.0 mW, IR drop 0.469% (VDD) and 0.438% (VSS) against 1.0%,
lines 99.07% and branches 98.00%, mutants 28 of 30 (93.3%) and 18 of 20 in control logic (90%),
0 deck violations on 90 of the die's 450 windows (44,393 markers in 11 rules that stock blocks break
too, not judged), 0 opens, 0 shorts, 0 router violations, every port buffered; ``runs/signoff.csv``
was written again with the same 16 figures. This is the run that the top's ``levels`` check reads.
