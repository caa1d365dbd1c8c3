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

   * - Partition with port buffers and lane stage (2026-12-24-partition-signoff)
     - ibc_part
     - routed, GDS
     - +16.6 ps
     - 0
     - +5.0 ps
     - 0
     - 0
     - 308.12 x 155.25 um, 70%
   * - Top, frozen RTL (2026-12-24-top-routing)
     - ibc_top
     - clock tree
     - +2.7 ps
     - 0
     - +17.2 ps
     - 21% of die, 352%, 10,135 edges short
     - not reached
     - 1272.54 x 332.24 um
   * - Top, chain port buffers beside partition pins (2026-12-24-top-demand)
     - ibc_top
     - clock tree
     - +0.3 ps
     - 0
     - +21.5 ps
     - 20% of die, 180%, 270 edges short
     - not reached
     - 1272.54 x 332.24 um
   * - Partition, row end keep-outs, repair after routing (2026-12-24-closure-pass)
     - ibc_part
     - routed, GDS
     - +6.9 ps (sign-off -8.7 ps)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 308.12 x 155.25 um, 69%
   * - Top, enable tree by position, M6 straps at 5.4 um (2026-12-24-closure-pass)
     - ibc_top
     - routed, GDS
     - -523.6 ps (extraction with faults)
     - -710,013 ps
     - -118.4 ps
     - 11% of die, 162%, none short
     - 5,805
     - 1272.54 x 332.24 um
   * - Partition, repair saved, scan-enable slew ECO (2026-12-25-signoff-pass)
     - ibc_part
     - routed, GDS
     - +25.6 ps (sign-off slack passes)
     - 0
     - +8.5 ps
     - 0
     - 0
     - 308.12 x 155.25 um, 69%
   * - Top, trial A: slew repair on global routes (2026-12-25-signoff-pass)
     - ibc_top
     - global route, stopped
     - -2,073.6 ps (global routes)
     - -4,851,682 ps
     - -231.8 ps
     - incremental 817,786
     - not reached
     - 1272.54 x 332.24 um
   * - Top, trial B: as A, then setup repair (2026-12-25-signoff-pass)
     - ibc_top
     - global route, stopped
     - -1,375.1 ps (global routes)
     - -2,611,049 ps
     - -214.6 ps
     - incremental 740,696
     - not reached
     - 1272.54 x 332.24 um
   * - Top, trial C: placement density 0.45 (2026-12-25-signoff-pass)
     - ibc_top
     - detailed route, stopped at iteration 5
     - +12.4 ps (clock tree)
     - 0
     - +20.7 ps
     - 12% of die, 167%, none short
     - 17,512 at iteration 5
     - 1272.54 x 332.24 um
   * - Top, final partition views (2026-12-25-signoff-pass)
     - ibc_top
     - routed, GDS
     - -405.1 ps (extraction with faults)
     - -364,418 ps
     - -134.9 ps
     - 13% of die, 177%, none short
     - 24,575
     - 1272.54 x 332.24 um
   * - Top, read-data chain and CTU stages, placement as before
       (2026-12-25-broadcast-chain)
     - ibc_top
     - routed
     - -815.6 ps, -1,114.4 ps on the reset's recovery (extraction with
       faults)
     - -473,989 ps
     - -41.9 ps
     - 10% of die, 175%, none short
     - 7,774
     - 1272.54 x 332.24 um
   * - Top, stages held in their columns (2026-12-25-broadcast-chain)
     - ibc_top
     - routed, GDS, sign-off by parts
     - -515.1 ps (extraction with faults); sign-off -485.6 ps
     - -455,986 ps
     - -31.5 ps; sign-off -45.7 ps at FF
     - 12% of die, 176%, none short
     - 13,000; sign-off 15,446
     - 1272.54 x 332.24 um
   * - Top trial A, collector east of column 2's read-data pins
       (2026-12-25-top-route-trials)
     - ibc_top
     - routed
     - -533.8 ps (extraction with faults)
     - -509,004 ps
     - -62.3 ps
     - 11% of die, 165%, none short
     - 5,931
     - 1272.54 x 332.24 um
   * - Top trial D, stages beside their pins (2026-12-25-top-route-trials)
     - ibc_top
     - routed
     - -614.1 ps (extraction with faults)
     - -334,868 ps
     - -12.6 ps
     - 14% of die, 185%, 693 edges short
     - 41,148
     - 1272.54 x 332.24 um
   * - Top at three corners, no repair in the route stage (2026-12-26-top-corners)
     - ibc_top
     - routed
     - -561.6 ps SS, -102.0 TT, +71.0 FF (extraction with faults)
     - -354,193 ps
     - -25.2 ps SS, -50.7 TT, -67.5 FF
     - 10% of die, 173%, no edge short
     - 4,566
     - 1272.54 x 332.24 um
   * - Top at three corners, hold repair on the global route (2026-12-26-top-corners)
     - ibc_top
     - routed
     - -555.8 ps SS, -192.8 TT, -31.8 FF (extraction with faults); sign-off -538.5 ps
     - -436,617 ps
     - +32.3 ps SS, +22.6 TT, +7.6 FF; sign-off -45.0 ps FF
     - 12% of die, 181%, no edge short
     - 3,360; sign-off 4,264
     - 1272.54 x 332.24 um
   * - Top, clock nets routed first (2026-12-26-clock-first)
     - ibc_top
     - routed
     - -474.9 ps SS, -62.1 TT, +125.5 FF (extraction with faults); sign-off -473.1 ps
     - -392,753 ps
     - -17.9 ps SS, -2.9 TT, +2.7 FF; sign-off -9.2 ps SS
     - 18% of die, 179%, no edge short
     - 1,301; sign-off 1,152
     - 1272.54 x 332.24 um
   * - Top, stronger repeaters and a flavor ECO (2026-12-27-repeaters)
     - ibc_top
     - routed
     - -301.0 ps SS, +48.9 TT, +116.6 FF (extraction with faults); sign-off -291.9 ps
     - -35,843 ps
     - +24.1 ps SS, +16.7 TT, +0.1 FF; sign-off +1.4 ps FF
     - 18% of die, 178%, no edge short
     - 2,640; sign-off 3,013
     - 1272.54 x 332.24 um
   * - Top, the marked nets routed again (2026-12-28-reserved-band)
     - ibc_top
     - routed
     - -352.7 ps SS, +37.0 TT, +127.8 FF (extraction with faults)
     - -42,131 ps
     - -2.8 ps SS, -8.5 TT, -12.5 FF
     - -
     - 3,136
     - 1272.54 x 332.24 um
   * - Top, the marked nets outside x = 585 to 625 um routed again (2026-12-28-reserved-band)
     - ibc_top
     - routed
     - -295.7 ps SS, +49.3 TT, +116.1 FF (extraction with faults)
     - -36,474 ps
     - +27.8 ps SS, +17.2 TT, +0.4 FF
     - -
     - 3,631
     - 1272.54 x 332.24 um
   * - Partition, reserved band half its height (2026-12-28-reserved-band)
     - ibc_part
     - routed
     - -15.5 ps SS
     - -49.2 ps
     - +9.7 ps
     - -
     - 0
     - 308.12 x 155.25 um
   * - Top on that partition (2026-12-28-reserved-band)
     - ibc_top
     - routed
     - -285.0 ps SS, -3.8 TT, +142.0 FF (extraction with faults)
     - -48,371 ps
     - +20.0 ps SS, +12.8 TT, -0.7 FF
     - 4,763 tracks over
     - 44
     - 1272.54 x 332.24 um
   * - Partition, result registers beside their pins (2026-12-28-reserved-band)
     - ibc_part
     - routed
     - +22.6 ps SS; sign-off slack passes
     - 0
     - +8.1 ps
     - -
     - 0
     - 308.12 x 155.25 um
   * - Top on that partition (2026-12-28-reserved-band)
     - ibc_top
     - routed
     - -254.8 ps SS, +19.9 TT, +112.8 FF (extraction with faults); sign-off -245.3 ps
     - -32,913 ps
     - +26.8 ps SS, +15.5 TT, +4.5 FF; sign-off hold passes
     - 17% of die, 177%, no edge short
     - 15; sign-off routing passes
     - 1272.54 x 332.24 um
   * - Partition, power via keep-outs and outline ring (2026-12-29-short-edges)
     - ibc_part
     - routed, signed off
     - +22.4 ps SS; sign-off +32.8 ps
     - 0
     - +8.2 ps; sign-off +7.6 ps
     - -
     - 0; 214 spacing gaps (M4)
     - 308.12 x 155.25 um
   * - Top, abstract closed on M1 to M5 (2026-12-29-short-edges)
     - ibc_top
     - detailed route, stopped
     - -404.9 ps SS on the global route
     - -
     - -
     - 20% of die, 88,300 tracks over 115%
     - 4,724 after 6 rounds
     - 1272.54 x 332.24 um
   * - Top, writer's abstract with M5 pin windows (2026-12-29-short-edges)
     - ibc_top
     - routed, ECO stopped
     - -526.1 ps SS on the global route
     - -
     - -
     - 19% of die, 69,782 tracks, 31 edges short
     - 9,329
     - 1272.54 x 332.24 um
   * - Top on the partition with keep-outs (2026-12-29-short-edges)
     - ibc_top
     - routed
     - -275.2 ps SS, +64.6 TT, +144.2 FF (extraction with faults)
     - -28,783 ps
     - +34.7 ps SS, +23.8 TT, +8.8 FF
     - 17% of die, 178%, 34 edges short
     - 87; 1,793 spacing gaps (M4 to M6)
     - 1272.54 x 332.24 um
   * - Top, supply vias deduplicated, 24 router rounds, marker ECO (2026-12-29-top-markers)
     - ibc_top
     - routed
     - -275.6 ps SS, +64.3 TT, +143.5 FF (extraction with faults)
     - -28,788 ps
     - +34.7 ps SS, +23.7 TT, +9.1 FF
     - 17% of die, 178%, 48 edges short
     - 13; 1,797 spacing gaps (M4 to M6)
     - 1272.54 x 332.24 um

Other records: 2026-12-29-top-markers (the spacing check in tiles, the top's
overlapping supply vias, router rounds and marker ECO), 2026-12-29-short-edges (the manual's spacings at short edges, power
via keep-outs, the partition's outline ring and abstract, the top's synthesis in one
make), 2026-12-28-reserved-band (the top's metal spacing faults, the whole-die spacing
check, marker ECO trials, the partitions' reserved band and result registers), 2026-12-27-repeaters (the top's weak repeaters, resizing on the
global route and the flavor ECO after the router), 2026-12-26-clock-first (the top's clock trunk, trials on its
route, and the route with the clock nets first), 2026-12-26-top-corners (the top's repair and reports at every
corner, hold repair on the global route, sign-off by parts), 2026-12-26-port-faults (four faults at the block's ports, their
mends and bench cases), 2026-12-25-top-route-trials (five layout trials at the top
after the broadcast chain, and where the chain's time goes), 2026-12-25-top-ir (why sign-off's drop at the top reads
4.84%, and the top's own analysis with the partitions' current drawn along
their straps, 1.19%), 2026-12-25-broadcast-chain (the broadcast chain, its checks
and seven layout trials of the top), 2026-12-25-gatesim-shift (the top's gate simulation from
power-up, shift-mode hold between the clocks, wire demand by register, the
partition's sign-off on the changed RTL), 2026-12-25-signoff-pass (the
partition's saved repair and sign-off run, the top's sign-off by parts and
three route trials),
2026-12-24-closure-pass (the partition's drop and repair after
routing, the top's first routed pass, flat timing and the whole top's scan
shift), 2026-12-24-top-demand (the top's wire demand, the route that
passed its overflow, and the partition's drop and mutant experiments),
2026-12-23-bench (testbench and workload figures),
2026-12-23-mutant-baseline (the RTL as the mutant check reads it),
2026-12-23-coverage.

``ibc_part_routed.png`` is the routed partition from its GDS: first-metal
rails and cells (orange), M6 wiring and straps (blue) and the SRAMs (dark),
with the reserved band and the spine edge at the top. ``ibc_top_routed.png`` is
the routed top, from its DEF and the partition abstracts: M7 straps and wiring
(red), the partitions' M6 (blue) and the spine across the middle, where the
router's jogs on M7 cover it. Both are drawn by ``make pictures``.
