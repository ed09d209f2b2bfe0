route-5: the reset change at the top
====================================

The top's whole sign-off (`signoff-top-1 <signoff-top-1.rst>`__) failed two checks for two faults of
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
