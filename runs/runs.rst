Runs
====

All timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 30/8 ps uncertainty, from the layout tool unless marked as sign-off.
SRAM figures rest on the kit's typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - Trial synthesis, 16 lanes (2026-12-23-trial-synthesis)
     - ibc_part
     - synthesis
     - +33 ps (estimate)
     -
     -
     -
     -
     - 112,574 cells
   * - Trial synthesis, 8 lanes (2026-12-23-trial-synthesis)
     - ibc_part
     - synthesis
     - +7 ps (estimate)
     -
     -
     -
     -
     - 92,707 cells
   * - First layout, 16 lanes (2026-12-23-first-layout)
     - ibc_part
     - routed
     - -190 ps
     - -150 ns
     - +22 ps
     - 0
     - 0
     - 324.76 x 163.62 um, 70.4%
   * - First layout, 16 lanes (2026-12-23-first-layout)
     - ibc_top
     - clock tree
     -
     -
     -
     - 28% of die, 519%
     - not reached
     - 1339.07 x 348.98 um
   * - Partition closure, 8 lanes (2026-12-24-partition-closure)
     - ibc_part
     - placed
     - +45.9 ps
     - 0
     - -9.6 ps (ideal)
     -
     -
     - 307.48 x 154.98 um, 68%
   * - Partition closure, 8 lanes (2026-12-24-partition-closure)
     - ibc_part
     - routed
     - -11.4 ps
     - -213 ps
     - +7.1 ps (FF)
     - 0
     - 0
     - 118,297 cells, 70%
   * - Partition closure, sign-off slack (2026-12-24-partition-closure)
     - ibc_part
     - routed
     - -20.3 ps (sign-off)
     - -1.10 ns
     - +5.8 ps (FF)
     -
     -
     -
   * - Top on new views (2026-12-24-top-congestion)
     - ibc_top
     - clock tree
     - -357 ps
     - -210.6 ns
     - +8.7 ps
     - 30% of die, 414%
     - not reached
     - 1269.95 x 331.70 um

Other records: 2026-12-23-bench (testbench and workload figures),
2026-12-23-mutant-baseline (the RTL as the mutant check reads it),
2026-12-23-coverage.

``ibc_part_routed.png`` is the routed partition: standard-cell area
(orange) and the SRAMs under the M6 straps (cyan), with the spine edge at
the top.
