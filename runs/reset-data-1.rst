reset-data-1: resets that fall shortly before an edge, and the synchronizers' output registers
==============================================================================================

The seven reset synchronizers of the top (``fm_reset_sync``) cleared their two stages at the
pin's fall and passed the stage straight on, so every synchronized reset fell at any point of a
cycle. The logic behind reads a reset at its registers' data inputs, over paths of different
lengths, so a fall shortly before an edge reaches some registers in time and misses others. Three
places make that visible. The AXI4-Lite slave reads ``axil_core_rst_n`` as data in Idle, in the
choice of ReadAccept and WriteAccept and in Wait's early answer, and a split there leaves a cut
read in Respond with ``rvalid`` 0, or back in Idle with ``req_level`` still 1. Neither state is
ever left, so the read gets no response and no later access is taken until ``axil_rst_n``. Under
``axil_rst_n`` alone the slave's ``req_*`` registers can split while the bridge on ``clk`` reads
them, and the bridge then writes a value that the host never sent (``CONTROL`` = 0 turns the
merger off). The bridge's ``ack_level`` and ``ack_rdata`` split the same way under the core reset,
and the slave reads them on ``axil_clk``. A simulation without delays shows none of it, since
every register sees a fall that comes before the edge.

The fix (1e576cd) ends each synchronizer in a plain register of its clock, behind the second
stage and gated off by ``test_mode`` beside the pin's bypass. Every synchronized reset now asserts
and releases on an edge of its own clock: the logic takes a fall at the second edge after the pin
falls and a rise at the fourth. The core reset is registered for the whole core and not only for
the bridge, so that the bridge and the registers it reads (the merger's read data and the bay
stages' CSR responses) are cleared at the same edge. The partition registers in ``fm_reset`` now
take the value of the one before them instead of a constant 1, because the core reset is unknown
for the first cycle of a four-state run and ``if (!X)`` released all three at time 0. All 12 runs
of the top failed on the partitions' assertions before that change, in the simulator.

The test is a bench of its own, ``axil_reset_tb`` (6e84e81, ``make sim-axil_reset``, in CI's
function step). It holds the reset block, the slave, the bridge and the merger's registers twice,
as ``dut`` and a twin whose reset falls 1 ps after the edge where ``dut``'s falls 150 ps before it.
Wherever a reset input of the slave, or the core reset of the bridge and the registers, moved
within 200 ps before the reader's edge, each register bit of ``dut`` takes its own value or the
twin's by a random mask. A reset that moves only on its reader's edges is never split, so the bench
splits the RTL before the fix and not after it.

On the RTL of 92a78dc with the bench (``+cut=rst_n``, then ``+cut=axil_rst_n``)::

    BENCH FAIL read of 0000 cut 0 cycles after its address by rst_n falling 150 ps before the axil_clk edge: OKAY with data 00000000, expected 464d0001
    ERROR: rtl/feed_merger/fm_axil_slave.sv:176: [ProcAssertFail] concurrent assertion failed
    BENCH FAIL write of 000c cut 0 cycles after its address by rst_n falling 150 ps before the axil_clk edge: no response
    BENCH FAIL 18 errors

    BENCH FAIL the merger's registers take a write of 00000000 to 004 that the host did not make
    BENCH FAIL write of 0004 cut 1 cycles after its address by axil_rst_n falling 150 ps before the axil_clk edge: CONTROL afterwards hung 0, dropped 0, answered 0, 00000000
    560 cut accesses, late edges at the slave 320 and on clk 0, 1332 register bits missed the reset
    BENCH FAIL 20 errors

After the fix::

    640 cut accesses, late edges at the slave 0 and on clk 0, 0 register bits missed the reset
    BENCH PASS

With only the two ``axil_clk`` synchronizers registered, the bridge's split answer still reaches
the slave::

    BENCH FAIL read of 0000 cut 5 cycles after its address by rst_n falling 150 ps before the next clk edge: OKAY with data 42050001, expected 464d0001
    800 cut accesses, late edges at the slave 0 and on clk 640, 2098 register bits missed the reset

.. list-table::
   :header-rows: 1

   * - Check
     - 92a78dc
     - After the fix
   * - ``make sim-axil_reset``, seeds 1, 2 and 3
     - fail (18, 14 and 18 errors)
     - pass, 640 cases, no late edge
   * - ``axil_reset_tb`` in Verilator
     - fail with ``+cut=rst_n`` (the slave's own assertion) and ``+cut=axil_rst_n`` (23 fail
       lines)
     - pass
   * - The same bench with a window of 0 ps (no split)
     - pass
     - pass
   * - ``make sim-feed_merger``
     - ``workload`` and ``resets`` pass (``tready`` after 6 cycles, 4 in test mode)
     - pass, 12 of 12 (``resets``: ``tready`` after 7 cycles, 4 in test mode)
   * - ``make sim-inflate``
     - not run (the partition is unchanged)
     - pass, 10 of 10
   * - Sign-off's bench check of the top (``--only bench``, Verilator)
     - 
     - PASS, 16 of 16 items, the runs 58 s in all
   * - ``make eco-src``, ``make eco-sim-feed_merger``
     - 
     - applies; pass, 13 of 13 in Verilator
   * - ``make model-test``
     - 
     - 121 passed
   * - ``tests/unit/reset/run.sh`` (updated)
     - fail, ``core_rst_n rose 2 clock edges after release, expected 3``
     - pass, seeds 1 to 3
   * - ``tests/unit/shell/run.sh``
     - pass
     - pass (``tb_axil`` now wants the ports cleared at the second edge)

Reset lengths on the register path, after the fix (``+cut`` each reset, the pulse changed by hand):

.. list-table::
   :header-rows: 1

   * - Low time
     - ``rst_n`` alone
     - ``axil_rst_n`` alone
   * - 0.6 ns
     - fail: a write answered SLVERR reaches the registers after the reset
     - fail: the host misses the pin, no response
   * - 0.851 ns
     - pass
     - fail, as above
   * - 1.702 and 2.553 ns
     - 
     - fail: responses and readies after the release
   * - 3.404 ns (the minimum)
     - pass
     - pass

Every other use of an asynchronously asserted reset, in ``rtl/feed_merger``, ``rtl/inflate`` and
``rtl/common``:

.. list-table::
   :header-rows: 1

   * - Use
     - Found
   * - ``fm_axil_slave``: ``core_rst_n`` as data, and ``axil_rst_n`` over the ``req_*`` registers
       that the bridge reads and the responses that the host reads
     - the fault; both copies are registered on ``axil_clk`` now
   * - ``fm_csr_bridge``: ``ack_level``, ``ack_rdata`` under the core reset, read on ``axil_clk``
     - the fault; the core reset is registered
   * - ``merger_regs`` and the bay stages, which the bridge reads on ``clk``
     - a split there reached the slave through a bridge that was reset an edge later; they now
       share the bridge's registered reset
   * - ``merger_displacement``: the core reset in 256 clock-gate enables and in the load value
     - a fall near the rising edge reached the gates' latches in their open phase; the reset now
       changes just after the rising edge. Inside ``clk``, cleared anyway.
   * - The rest of the core (streams, receivers, link stages, trailer arbiter, egress, merger core)
     - synchronous resets read only inside ``clk``, by logic in the same reset; registered now
   * - ``fm_ingress_slice``: ``port_rst_n`` with the partition's reset on ``tready``
     - one register, read outside the block; registered now, ``tready`` falls at the second edge
   * - The partitions' ``rst_n`` (``partition_rst_n``), which the core reset clears through three
       clear pins
     - not timed, so a partition can take it over two edges. Everything that reads a partition
       (bay stages, receivers, bridge) is in the core reset an edge earlier, and nothing crosses to
       ``axil_clk`` from a partition. Not changed.
   * - ``reset_sync``, ``clock_gate``, the SRAM wrappers; the assertions' ``disable iff``
     - the pin clears the stages, as it must; no reset in the others; assertions only
   * - Other paths between ``clk`` and ``axil_clk``
     - none but ``req_*`` and ``ack_*``

The change adds seven flops, one a synchronizer: five on ``clk`` (core and four ports) and two
on ``axil_clk``. Synthesis of ``fm_reset`` alone gives 82 cells against 67 (26 reset flops as
before, 7 ``DFFHQNx1``, an ``AO21`` in place of each ``OR2`` and 8 more inverters) and meets the
851 ps clock with 699 ps to spare. The new flops have no reset, so the floorplan's scan swap makes
them scan flops like any other. They join the top's chains by clock, five on chains 64 to 86 and
two on chain 87, whose longest (1,294 in route-8) stays under 1,500. In func mode the pins still
reach only the stages' reset pins and the bypass gates, which ``test_mode`` at 0 cuts, so the
``[[crossing]]`` entries of ``signoff/feed_merger_common.toml`` stand as they are. The four-state
self-test cuts the slave's reset behind the new register (``mk/checks.mk``). The damage script
found that gate (``pin A2`` of an ``AO21``) in a synthesis of the register path, and found none
behind the old name.

Timing today of the paths that the new registers take over, from each synchronizer's second stage
on a global-route layout of the top at 92a78dc (parasitics estimated from placement, slow corner):
to the core's data pins +32.6 ps (``u_merger.u_regs.read_data[7]``), to ``partition_near_n[0]``
+183.1 ps (recovery), from the slave's two copies +1,097.0 ps and +1,161.2 ps at 1.702 ns, and from
the ports' copies +481.3 and +571.5 ps. The register adds its clock-to-output and an ``AO21`` in
place of the ``NAND2`` on the core path, which is then the one to watch.

Left unchecked: the top has not been synthesized or laid out with the change, so route-8's top is
now older than the RTL, and its sign-off, equivalence, flat timing, scan shift, four-state check
and ``make checks-selftest`` were not run on it (the partition is unchanged). The top's mutants and
coverage were not run; the mutant score is at its bar with no margin, and ``fm_reset_sync`` has
new code to draw from. Synthesis warns (SV-265) that a change of ``test_mode`` reaches each
synchronized reset by two ways that act against each other, which may pulse it; the integration
notes now ask for a reset after test mode, and the tester's sequence was not checked. The bench
splits only the slave, the bridge and the merger's read data, not the partitions, and takes the
output register's own choice at a late edge only as the two whole timings (150 ps before and 1 ps
after). The 150 ps and the 200 ps window are not from a timing report.
