signoff-inflate-1: whole sign-off of the partition
==================================================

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
