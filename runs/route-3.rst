route-3: the same build on a new machine
========================================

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
