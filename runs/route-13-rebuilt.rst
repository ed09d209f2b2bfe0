route-13-rebuilt: both levels from an empty build folder on a new machine
=========================================================================

``make flow LAYOUT_THREADS=8`` at commit e7d1253, on a machine of the same kind (15 cores, 47 GB)
that held no build folder, so every stage of both levels ran from synthesis: the partition, its
abstract and three timing views (one session a corner), then the top. Since route-13 (251b544) the
flow's inputs changed only in comments (the header comments of two RTL files, commit 1924072).
The stages' own times add up to 757 s (12.6 min from the first synthesis at 20:26 to the top's
final files at 20:39); the largest stage, the top's detailed routing, took 111 s and 4.5 GB.

``make check-route`` then read the route-9 and route-13 figures again:

.. list-table::
   :header-rows: 1

   * - Level
     - Unrouted nets, wiring faults, router markers
     - Slow setup WNS, TNS
     - Fast hold WNS
   * - ``inflate``
     - 0, 0, 0
     - +22.8 ps, 0
     - +10.3 ps
   * - ``feed_merger``
     - 0, 0, 0
     - +5.9 ps, 0
     - +7.1 ps

No SHA-256 of route-13's files was kept, so byte-for-byte equality with route-13 was not checked;
the figures above are equal to the last digit. For later rebuilds, the routed DEFs of this run are
``a0602a8c...a9d35f20b`` (``build/inflate/layout/detail_route.def``) and ``454fd1e7...85a9689d``
(``build/feed_merger/layout/detail_route.def``), each equal to its level's ``final`` DEF.
