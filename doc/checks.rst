Checks of the layouts
=====================

Own layout checks
-----------------

Besides the sign-off command, we run three checks of our own on the layouts of both levels. The
scan shift check clocks a pattern through every scan chain of a netlist and looks for it at the
chain's end. The four-state check resets a netlist that starts from unknown values and checks
that every control output is 0 or 1 afterwards. The flat timing check times the top with the
partition's netlist linked under each of its four copies, so that paths across a partition's
boundary are timed cell by cell rather than through the abstract's timing view.

Each check is a make target in ``mk/checks.mk``. The command lines of the layout tool and the
simulator are in ``tools/checks.mk``, and ``tools/README.rst`` says which tool runs each step.
Everything is built in ``build/chk/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Result in ``build/chk/``
   * - ``make scan-shift-inflate``
     - the 16 chains of the partition
     - ``scan_shift_inflate/scan_shift.txt``
   * - ``make scan-shift-feed_merger``
     - the 88 chains of the top, chains 0 to 63 through the partitions' netlists
     - ``scan_shift_feed_merger/scan_shift.txt``
   * - ``make xcheck-inflate``
     - the partition's control outputs after reset
     - ``xcheck_inflate/simulation.log``
   * - ``make xcheck-feed_merger``
     - the top's control outputs after both resets
     - ``xcheck_feed_merger/simulation.log``
   * - ``make flat-timing CORNER=slow MODE=func``
     - setup and hold of the whole top at one corner (``slow`` or ``fast``) in one mode
       (``func`` or ``shift``)
     - ``flat_timing/flat_timing_CORNER_MODE.txt``
   * - ``make checks``
     - all of the above, flat timing at both corners in both modes
     -
   * - ``make checks-selftest``
     - that each check fails on a damaged layout (below)
     - ``selftest/``

Netlists
~~~~~~~~

Every target works on a level's netlist. By default it is written from the placed database
(``build/LEVEL/layout/detail_place.odb``) by ``scripts/scan_shift_netlist.tcl``, which leaves out
the taps, fill and decap cells, since they have no function. The same session writes the
parasitics estimated from placement as SPEF. ``DB=`` takes another database of the target's level
(the top for ``feed_merger`` and ``flat-timing``), and ``PARTITION_DB=`` one of the partition
under the top. ``NETLIST=`` and ``PARTITION_NETLIST=`` take netlists as they are, which must not
hold physical-only cells. ``CHAINS=`` and ``PARTITION_CHAINS=`` give the chain lists, by default
``build/LEVEL/layout/scan_chains.txt``. Once the routed databases exist, for example::

    make scan-shift-feed_merger DB=build/feed_merger/layout/detail_route.odb \
        PARTITION_DB=build/inflate/layout/detail_route.odb

The simulations run in four states with the kit's cell models of ``verilog/stdcell``, renamed for
the LVT and SLVT flavours into ``build/chk/cells/``, and without specify blocks. The fakerams and
the clock gate take the models in ``models/``, so the kit's ``ICGx1`` is left out of the cell
models. Memories start unknown like every register.

The benches are ``tb/checks/inflate_checks_tb.sv`` and ``tb/checks/feed_merger_checks_tb.sv``, with
``tb/checks/scan_shift_trace.sv`` for the scan pins. They hold every input that the check does not
drive at its idle value: no valid ingress, no AXI4-Lite request, no CSR request, no link credit,
and ``m_axis_dma_tready``, ``s_axil_bready`` and ``s_axil_rready`` high. Both benches pass
Verilator's lint (``--lint-only --timing``), the top's with the partition as a module of ports
only, since the lint of the flat top had not finished after half an hour and 9 GB. They were not
built and run in Verilator as part of these checks, because the partition's netlist alone took 26
minutes to build.

Scan shift
~~~~~~~~~~

With ``scan_en`` and ``test_mode`` at 1, the bench drives each ``scan_in`` pin with the low bit of
a xorshift32 sequence seeded by the chain's number, and records ``scan_in`` and ``scan_out`` once a
cycle. ``axil_clk`` pulses with ``clk`` in this mode, so that chain 87, whose flops are on
``axil_clk``, shifts at the same rate as the others. The run lasts the longest chain's length plus
200 cycles.

``scripts/scan_shift.py`` then takes each chain's length L from the chain lists. At the top,
chains 0 to 63 take the partition's lengths (partition k on chains 16k to 16k+15) and chains 64 to
87 the top's. A chain passes when ``scan_out`` equals ``scan_in`` delayed by exactly L cycles,
inverted when L is odd, in every cycle from cycle L to the end. The scan flop ``SDFHx*`` has only
QN, so every flop inverts. An unknown bit counts as a mismatch. A chain that fails is searched for
the delay and polarity that it does show over at least 100 cycles, and the report gives that
delay, or says that none fits. A trace line that does not parse, a chain missing from the lists
or a simulation that ends without its closing line fails the check.

Four-state reset
~~~~~~~~~~~~~~~~

With ``scan_en`` and ``test_mode`` at 0, the bench holds each reset low for its minimum length
from :doc:`interface` and releases it on a falling edge: ``rst_n`` for 4 rising edges of ``clk``
(0.851 ns), and at the top ``axil_rst_n`` for 2 rising edges of ``axil_clk`` (1.702 ns, rising
with every other edge of ``clk``). For 400 cycles of ``clk`` after release, the control outputs
below are sampled on every falling edge of ``clk``. The first unknown value of each output is an
error, and the run ends with ``XCHECK PASS`` or ``XCHECK FAIL``. The check passes when the
simulator exits with 0 and the log holds ``XCHECK PASS`` and no ``XCHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs checked
   * - ``inflate``
     - ``s_axis_tready``, ``link_valid``, ``csr_rsp_valid``
   * - ``feed_merger``
     - ``s_axis_in0_tready`` to ``s_axis_in3_tready``, ``m_axis_dma_tvalid``, ``m_axis_dma_tlast``,
       ``m_axis_dma_tuser``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_rresp``

Data buses and the fields that only a valid qualifies are not checked. Note that with idle inputs
an unknown register only shows when it reaches one of these outputs, so a register that is not
reset and never reaches them unqualified passes unseen.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in the layout tool, one corner a session, and also runs
unchanged in OpenSTA's ``sta`` (3.4 minutes against 8 seconds, with the same slacks). It reads
the Liberty of one corner (``slow`` SS or ``fast`` FF) for the flavours in ``FLOW_VT`` and the four
fakerams, but not the partition's abstract, so that ``inflate`` resolves to the partition's
netlist. The top must link with no black box. The constraints are ``constraints/feed_merger.sdc``
with ``SIGNOFF_MODE`` set to ``MODE``. The top's SPEF is read at the top and the partition's SPEF
once for each of ``u_inflate0`` to ``u_inflate3`` (``read_spef -path``).

``TOP_SPEF=`` and ``PARTITION_SPEF=`` take extracted parasitics, for example those that the
sign-off command writes to ``parasitics/CORNER.spef`` in its output folder. Clocks are then
propagated. Without them, the parasitics are the estimates from placement that were written with
the netlists, the clocks stay ideal because the placed layouts have no tree, and the summary says
so in capitals. A run fails when more than 1% of the nets have no parasitics, since a SPEF that
belongs to another netlist shows that way. Tie cells, unloaded adder outputs and the unused
address bits 1:0 leave about 550 nets without parasitics in the placed layouts.

The summary gives setup and hold WNS and TNS, the worst path of each, and the ten worst setup
and hold paths through the partitions' input pins and through their output pins. Paths from
register to register are listed apart from those that start or end at a top port, because the
latter depend on the port budgets of the SDC. The log holds the worst crossing path of each side
in full.

Note that the partition's own SDC is not read, so the partition's fakerams (``fakeram7_64x256``
and ``fakeram7_256x32``) take the top's 5% cell derate instead of the 10% that the partition's SDC
gives them.

Self-test
~~~~~~~~~

``make checks-selftest`` writes both placed netlists into ``build/chk/selftest/``, damages copies
of them with ``scripts/scan_shift_damage.py`` and ``scripts/xcheck_damage.py``, and runs each check
on them. A case passes only when the check fails and its log holds the expected line.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Expected failure
   * - ``scan_shift_short_chain``
     - the last flop of the partition's first listed chain takes the scan input of the flop before
       it
     - ``FAIL, delay`` (chain 8 showed delay 1002 for 1003 flops)
   * - ``scan_shift_crossed_chain``
     - the first flop of the top's chain 70 takes ``scan_in[71]``
     - ``at no delay``
   * - ``xcheck_inflate_no_reset``
     - the gate input that resets ``u_regs.enable`` (the CONTROL enable) takes an undriven net
     - ``XCHECK s_axis_tready``
   * - ``xcheck_feed_merger_no_reset``
     - the gate input that resets ``u_axil_slave.s_axil_bvalid`` takes an undriven net
     - ``XCHECK s_axil_bvalid``
   * - ``flat_timing_cut_spef``
     - the top's SPEF cut after its first 1,000 nets
     - ``nets have no parasitics``
   * - ``flat_timing_unlinked``
     - a partition netlist without ``inflate``
     - ``does not link``

``scripts/xcheck_damage.py`` finds the reset input by following the reset net (or the output of a
reset synchronizer and its test-mode bypass) through buffers, and searching back from the
register's D input for the nearest gate that it reaches.

The sign-off target's verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` judges each run of the sign-off command by its last verdict line, since the
command exits 0 on SIGNOFF OPEN too (``mk/handoff.mk``, ``step``): only SIGNOFF PASS passes, and
any other verdict, or none, marks the step FAILED in ``build/signoff-summary.txt`` with the
level's rows in ``signoff/pending``. ``tests/make/test_signoff_step.py`` (``make ci-script``, part
of ``make ci``) runs the step through the Makefile with stand-in commands in place of the sign-off
command: a last verdict of OPEN, PARTIAL or FAIL, no verdict, and a non-zero exit must each give
FAILED, the OPEN case naming each of the level's pending rows, and a last SIGNOFF PASS with exit 0
must pass. Against ``mk/handoff.mk`` as it was before that rule (the parent of commit 4b32efe),
four of its eight cases fail: OPEN, PARTIAL and FAIL verdicts and the missing verdict were passed.

Results on the placed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs used the placed databases of both levels, with three threads. Times include writing
the netlists.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - ``scan-shift-inflate``
     - 2.5 s
     - pass, 16 chains of 1,003 and 1,004 flops, 1,204 cycles
   * - ``scan-shift-feed_merger``
     - 6.2 s
     - pass, 88 chains, 1,482 cycles
   * - ``xcheck-inflate``
     - 1.3 s
     - pass, 3 outputs
   * - ``xcheck-feed_merger``
     - 3.9 s
     - pass, 14 outputs
   * - ``flat-timing`` (each corner and mode)
     - 7 s
     - see below
   * - ``checks-selftest``
     - 20 s
     - all six cases fail as expected

Flat timing with estimated parasitics and ideal clocks, in ps:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Worst crossing setup, register to register
   * - slow, func
     - -633.4
     - -22,227
     - 24.1
     - 0
     - 35.5
   * - fast, func
     - -131.7
     - -895
     - -1.3
     - -14.7
     - 385.8
   * - slow, shift
     - 108.5
     - 0
     - 24.1
     - 0
     - 4,186
   * - fast, shift
     - 338.7
     - 0
     - -1.3
     - -14.7
     - 4,535

In the func mode every failing setup path starts or ends at a scan pin. The worst runs from
``u_inflate0`` to ``scan_out[8]`` through a string of repeaters, and the SDC times these pins in
that mode against the 0.851 ns clock with 340 ps port budgets, where the flow's own mode gives
them five cycles. The hold failure at the fast corner lies inside the partitions, into a history
bank's ``wd_in``. Both need the clock tree and extraction before they mean much.

Not yet checked
~~~~~~~~~~~~~~~

The routed databases and the final netlists did not exist yet, so every result above is on the
placed layouts. Flat timing with extracted SPEF and propagated clocks has not been run. Only the
fallback of estimated parasitics has.
