route-4: the AXI4-Lite chain's ports on their own clock
=======================================================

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
