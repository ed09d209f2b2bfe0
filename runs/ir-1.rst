ir-1: the top's feed points under the bump pads
===============================================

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
