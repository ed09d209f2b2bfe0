units-1: cell count of each unit
================================

``make unit-cells`` at commit 3f0ab67, with ``UNITS_FLAT`` naming the flat netlists of the route-7
build: the flow's synthesis of both levels once more with every module kept, about 20 s and
0.7 GB a level. Each module is built on its own, so the totals lie above those of the flow.

.. list-table::
   :header-rows: 1

   * - Level
     - Flat netlist of the flow
     - Every module kept
   * - ``inflate``
     - 79,529
     - 79,584 (+0.07%)
   * - ``feed_merger``
     - 73,699
     - 74,567 (+1.2%)

A trial that optimized across the module borders matched the flat totals exactly, but it left
7,854 of the top's cells in no unit, so the counts are taken from the run with the borders kept.
The units and their reasons are in ``doc/specification.rst`` (Sizes against the plan).
