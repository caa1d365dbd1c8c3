The top's repair and reports at every corner
============================================

The top set no ``timing_corners``, so its layout sessions loaded SS alone.
The clock tree stage repaired setup and hold at SS only, the route stage
reported SS only, and CI's route-slack step judged the SS figure, while
sign-off times hold at SS, TT and FF. Sign-off by parts on the previous
layout read hold -21.2 ps at SS, -37.3 ps at TT and -45.7 ps at FF, and the
FF miss never showed in the flow.

Changes:

* ``flow/ibc_top/settings.tcl`` sets ``timing_corners {SS TT FF}``, as the
  partition does, so the tree stage repairs hold at every corner and the
  route stage times every corner.
* The tree and route stages print each corner's worst setup and hold slack
  and setup TNS (``corner SS worst slack max ...``).
* ``flow/route_result.py --slack`` takes the corners from the level's
  settings, judges each corner's figures, and fails when the log reports a
  corner that the settings do not load, or when the session's worst setup
  slack is not the worst of the corners'.
* The route stage repairs hold again on the global route's parasitics at
  every corner and routes the new buffers incrementally (below).

Runs
----

All on the RTL with the four port mends (``runs/2026-12-26-port-faults.rst``),
from the same clock tree database, 6 threads.

After the clock tree with the three corners: setup +1.8 ps (SS), +113.7 ps
(TT), +176.7 ps (FF); hold +14.8, +16.0 and +8.9 ps; TNS 0.

The first route, with no repair in the route stage, ended at 4,566 router
violations and missed hold at every corner, worst at FF. The skews after
routing were not those of the tree's estimate. On the global route the
estimate read hold -178.5 ps (SS), -174.1 ps (TT) and -172.0 ps (FF).
A hold repair there at every corner, followed by an incremental global
route, added 3,763 cells (3,679 hold buffers in its first pass) and left no
gcell edge short (12% of the die over 115% against 10% before). The repair
also won back setup that its buffers took, and the global route's setup
estimate at SS went from -1,056.4 to -800.4 ps. It is now part of the route
stage.

.. list-table::
   :header-rows: 1

   * - Route stage
     - DRC
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - SS TNS
   * - no repair (first route)
     - 4,566
     - -561.6 / -25.2 ps
     - -102.0 / -50.7 ps
     - +71.0 / -67.5 ps
     - -354,193 ps
   * - hold repair on the global route
     - 3,360
     - -555.8 / +32.3 ps
     - -192.8 / +22.6 ps
     - -31.8 / +7.6 ps
     - -436,617 ps

The router's count fell through its iterations in both (68,145 to 4,566;
69,002 to 3,182, then 3,360 at the last). Of the 3,360, 1,982 lie between
x = 600 and 640 um, at the die's centre where the dispatcher's CTU bus and
the read-data chain meet in the spine, and 465 at the AXI port on the west
edge (422 M6 shorts, 330 M6, 300 M4 and 280 M2 end-of-line keep-outs, 232 V6
cut spacings). The previous layout's violations sat under column 2's
read-data pins instead (x = 800 to 840 um). The hold buffers sit in the
spine, and the setup misses are still the read-data chain's hop from column
2 to 3 and the collector's spine register (``result_data_spine``), on nets
that detour round the crowded spine. TT and FF setup lost what the hold
buffers added to the chain's hops.

A build of the partition and the top at 4 threads was started by mistake
during this work and discarded; the partition rebuilt at 6 threads gives
timing views equal byte for byte to those in ``views/ibc_part``.

Sign-off by parts
-----------------

``signoff run signoff/ibc_top.toml -j 4 --only`` every check but drc, lvs and
mutants, on this layout: 19 pass (lock, size, placement, structure, grid,
design, crossings, equiv, macros, rtl, corners, coverage, power, ir, bench,
exceptions, constrained, sdc, gatesim 22 of 22). Open or failed, with the
previous layout in brackets:

* slack: setup at SS -538.5 ps over 3,612 of 31,244 ends, the read-data
  chain's hop from column 1 to 2 [-485.6 ps over 4,845]; at TT -198.8 ps and
  at FF -39.5 ps on the sweep's burst-size compare in the AXI master [TT
  -168.5 ps, FF met]; output setup at ``ctu_ready`` -327.8 ps at SS [none
  there; res_data -74.6 ps]; recovery -79.8 ps from ``core_rst_n`` to
  ``u_axi_reset_sync`` through 28 slew buffers; hold -26.5 ps (SS), -36.3 ps
  (TT) and -45.0 ps (FF) from AXI inputs to their port registers [-21.2,
  -37.3, -45.7 ps on internal result stages].
* clocks: 565 of 596 port registers spread over the bound, worst 88.1 ps
  against 47.6 ps, at a mean arrival of 891.2 ps at SS [1 of 596, 69.0 ps, at
  767.0 ps]. The tree stage now loads three corners, and its tree reaches the
  port registers later and wider. After routing, the tree's second level
  (``clkbuf_2_0_0_core_clk``, at x = 492.5 um) is reached through 323 ps of
  clock wire at SS; whether the routed wire or the tree's build changed was
  not traced.
* electrical: 3,374 slew pins at SS, 294 at TT, 107 at FF, 43 load pins
  [4,223, 382, 51; 38 to 41].
* routing: 4,264 rule violations [15,446] and one open net, which also fails
  parasitics.
* levels: the partition's whole run had not finished when this ran.
* record: runs/signoff.csv has no top row (needs a whole run).
* goals: ``ctu_lane_cycles`` 1,347,824 [1,345,736].

The ``ctu_ready`` miss comes from the hold repairs. The layout tool's path
report on the routed top shows seven hold buffers, about 560 ps, between
``u_dispatch.ready_q`` and the port's output buffer: the output's hold budget
(minimum 0 ps from the mean arrival) was met at FF by spending the port's
setup budget at SS. The AXI inputs' hold misses at sign-off come from port
registers whose clock arrives up to 88 ps after the mean arrival from which
the input budgets count; the flow's own session reads hold met on its
extraction.

Sign-off's ir check passed in this run, but it drew 28.7 mW, the top's own
cells alone, against 713 mW with the partitions in the previous layout's
run. The partition's whole run had not finished in this build, so no
partition current was drawn, the pass says nothing of the partitions'
currents, and ``ibc_top:ir`` stays a 'tool:' row.

Flat timing (``make flat-timing``) on the routed netlists and parasitics of
both levels fails as before: SS func WNS -684.9 ps, hold +11.8 ps; SS shift
hold -95.1 ps; FF func WNS -31.8 ps, hold +3.0 ps; FF shift hold -194.0 ps
[-52.9 ps], from ``scan_in[45]`` into partition 0, whose clock arrives behind
that slow second tree level. The route stage's hold repair times the
functional mode only.

The top's own drop analysis (``make ir-top``) on this layout, with this run's
per-instance power and the partition's recorded 85.6 mW drawn along its
straps: 1.23% on VDD and 1.12% on VSS against 2.4%; with the partition's own
run, 1.50% and 1.38% against 3% (``make ir-sum``). The partition's whole
sign-off run on this build: SIGNOFF PASS, 29 checks (setup +34.5 ps, ir
0.27% on VSS, coverage 99.7% and 99.0%, mutants 27 of 30 and 17 of 20), and
the top's levels check then passes.

``make handoff`` on this build writes both levels' hand-off folders, and
each of the four written SDC files reads on its own from its folder at SS,
TT and FF (12 of 12 checks, about 1 s each).
