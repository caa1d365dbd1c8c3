Partition drop, repair after routing, and the top's first routed pass
======================================================================

We closed the partition's static drop, added a repair on extracted wires to
its route stage, and took the top through global and detailed routing for
the first time. Every figure below comes from a build at 6 threads, which
repeats exactly.

Partition: rows fed from one side
---------------------------------

The worst VSS point (0.639%) lay at two clock buffers at the start of a row
beside tile SRAM 7. A row that starts at a macro halo reaches its first M5
strap pair up to one strap pitch (2.7 um) inside, so a cell between the row's
end and that pair draws its current through a rail fed from one side.

After the clock tree, each row end now gets a hard placement blockage up to
the first strap of the later supply (``flow/row_end_keepout.tcl``), and the
legalizer moves the cells out of it. On the partition that is 4,294 row ends,
1,560 um2 of rows and 5,250 cells, none moved more than 3.7 um. The
blockages are taken away before the fill. An earlier try with extra M5 straps
at every row end (0.20% in the drop solver) had cost setup wherever the
straps crossed SRAM pin access, and is not used.

Routing then left three lane adder ends late by up to 16.2 ps. The route
ECO step now runs the layout tool's repair on extracted parasitics (a hook in
``tools/hooks``, at a price of 20 area units for 1% of the period, since at
the default the repair set those ends apart as out of reach).

.. list-table::
   :header-rows: 1

   * - Build
     - Routed WNS
     - TNS
     - Hold
     - Router DRC
     - VSS drop (sign-off)
     - VDD drop (sign-off)
   * - Previous flow
     - +16.6 ps
     - 0
     - +5.0 ps
     - 0
     - 0.639%
     - passed
   * - Keep-outs, no repair after routing
     - -16.2 ps
     - -22.5 ps
     - +5.5 ps
     - 0
     - not run
     - not run
   * - Keep-outs and the repair, aiming at 5 ps
     - +6.9 ps
     - 0
     - +8.3 ps
     - 0
     - 0.27%
     - 0.14%

Sign-off's whole run on the last build (``signoff run signoff/ibc_part.toml
-j 3 --record``) passed lock, rebuilt, size, structure, design, equiv, lvs,
placement, crossings, grid, parasitics, corners, bench, rtl, coverage,
macros, power, exceptions, constrained, clocks, sdc, routing, gatesim and
drc. The ir, mutants and record checks pass but for asking that their pending
rows go: the drop is 0.27% on VSS and 0.14% on VDD, the mutant check catches
27 of 30 over all modules (90%, bar 85%) and 17 of 20 in control logic
(85%, bar 70%), with the tile_rows and coarse_rank cases in the bench, and the
run wrote ``runs/signoff.csv``. The survivors are the three that change no
output legal inputs reach (``match_y1``, ``pos_ok1``, ``two_cols``). Two
checks fail:

::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew45959/A 0.3756 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.008746 ns (at least 0), g_group[1].g_lane[7].u_lane.diff[89]$_DFF_P_/QN
           to g_group[1].g_lane[7].u_lane.half_sum[20]$_DFF_P_/D; 1 of 48015 endpoints miss

Sign-off reads that lane end 15.6 ps later than the layout tool, and the
repair after routing had aimed at only 5 ps, without the slew margin that the
repair on global routes keeps. A trial of the route stage that aims at 20 ps
and passes the slew and load margins to that repair gave +25.7 ps setup,
+8.5 ps hold and TNS 0 in the layout tool. It is not in the flow yet, since
the top had been built from the views of this build, and sign-off has not
judged it.

Top: global routing without overflow
------------------------------------

Two changes took the global route after the clock tree from 270 gcell edges
short to none:

* The scan-enable tree groups the buffers of its upper levels by position.
  In chain order, consecutive chains of the top lie far apart along the
  1.3 mm spine, and the enable took 60,000 to 98,000 um of horizontal wire.
* The spine's M6 straps go from a pair every 2.7 um to one every 5.4 um,
  which gives about an eighth more M6 tracks to the buses in the spine.

The global route now reports 11% of the die above 115% of the detailed
router's capacity, up to 162%, and no edge short. Two other tries went back
out. A column of rows at each end of the core for the AXI master and the
collector made the die 40.6 um wider and raised the overflow to 34,683 edges,
since the AXI's read data then crossed the west half twice. Rows over the
whole length of the channels (150 um beside the spine, not 90) left 43 edges
short and setup at -89.7 ps after the clock tree.

Top: detailed routing
---------------------

Setup and hold repair on the global routes had multiplied the overflow in the
previous runs, so the route stage goes straight to the detailed router, with
12 iterations, and keeps the extraction despite connection faults (a hook).
Its parasitics are therefore an estimate.

::

   [INFO DRT-0199]   Number of violations = 63930.   (first iteration)
   [INFO DRT-0199]   Number of violations = 5805.    (last)
   Violations left: 630 Short on M6, 560 Lef58EolKeepOut on M4, 549 Short on M7,
   496 Lef58EolKeepOut on M2, 437 Cut Spacing on V6, 414 Lef58EolKeepOut on M6,
   340 DeadEnd, 254 Lef58SpacingEndOfLine on M2.
     63 at ( 491.08 164.15 ) - ( 492.38 165.58 ): more nets than tracks
     59 at ( 426.49 167.08 ) - ( 427.46 168.46 ): more nets than tracks

The violations gather where more nets than tracks meet in the spine between
x = 420 and 500 um, over the fetch unit's queues. Twelve more iterations on
the routed database went from 6,088 to 6,600 violations and were stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - Placed
     - -31.4 ps
     - -61.0 ps
     - +33.7 ps
   * - Clock tree
     - -9.1 ps
     - -9.1 ps
     - +13.0 ps
   * - Global routes (estimate)
     - -923.1 ps
     - -107,094 ps
     - -298.5 ps
   * - Routed, extraction with faults
     - -523.6 ps
     - -710,013 ps
     - -118.4 ps

Flat timing on the routed netlists of both levels and their parasitics
(``make flat-timing``; the top's parasitics are the estimate above):

======  =====  =========  ===========  =========
Corner  Mode   WNS (ps)   TNS (ps)     Hold (ps)
======  =====  =========  ===========  =========
SS      func   -687.0     -601,672.3   -81.0
SS      shift  +12.4      0            -688.0
FF      func   +13.3      0            -89.7
FF      shift  +463.8     0            -461.9
======  =====  =========  ===========  =========

The project's sum of the two levels' drops (``tests/ir_sum.py`` on both
sign-off reports) gives 1.19% against 3% on each rail, taking the worse rail
of each level (partition 0.27%, top 0.92%); the top's figure comes from
``signoff run --only ir`` with the bump sources of ``flow/bump_sources.py``
(VDD 0.80%, VSS 0.92%, against its 2.4% share).

The scan shift of the whole routed top (``make scan-shift-top``), with the
partition built once for its eight instances, passes: 454 chains, 198,965
scan flops, 1,064 shift cycles, built in 256 s.

Top: first sign-off pass
------------------------

``signoff run signoff/ibc_top.toml -j 2`` on the routed top and its merged GDS,
with gate simulation and the mutant check left out for time:

::

   PASS  lock, size
   pass  antenna, placement, equiv, grid, macros, rtl, power, ir
         (each fails only on asking that its pending row go)
   OPEN  structure    fail unread_input: 8 unread inputs ... cfg_wdata[12], cfg_wdata[13] ...
   OPEN  crossings    fail unlisted/func: 416 crossings with no [[crossing]] entry:
                      scan_in[453] (asynchronous) to u_part7.scan_in[51] (core_clk)

The bump sources of the configuration had been laid for the plan's die and
lay 2.2 um off the M9 straps, so the first pass could not start the drop
check; ``flow/bump_sources.py`` now writes them from the routed DEF. The run
was then stopped by the machine's memory limit (a 26 GB process) in its
routing and DRC checks, beside the partition's whole run, so routing, drc
and lvs are not judged.

A second pass took the timing checks alone (``--only
slack,electrical,parasitics,corners,clocks,sdc,constrained,exceptions``):

::

   fail setup/func/SS: -0.51186 ns, u_dispatch.part_data[121]$_DFFE_PP_/QN to u_part3/ctu_data[121];
        5034 of 30656 endpoints miss
   fail hold/func/SS: -0.10787 ns, u_part1/fr_slot_req to slot_req_spine[1]$_DFF_P_/D; 472 of 30630 miss
   fail hold/shift/SS: -0.66779 ns, u_regs.request_toggle$_DFFE_PP_/QN to u_regs.u_request_sync.meta$_DFF_P_/D
   fail slew/func/SS: 1649 pins over; worst scan_enable_buffer_0_225/A 1.138 ns (at most 0.32)
   fail capacitance/func/SS: 36 pins over; worst rebuffer94590/Y 31.73 fF (at most 23.04)
   fail SS: 2 of 60757 loaded nets have no or partial parasitics (unrouted or open?): net82624, net85405

Setup at TT reads -191.7 ps and at FF -0.1 ps. The slew and load misses
follow from the route stage's lack of any repair, which the overflow had
forced; with a clean spine the repair on global routes can come back.

What was not done
-----------------

* The top's route is not clean, so its GDS, parasitics, flat timing and the
  sign-off verdicts that rest on them are a first pass. The spine needs fewer
  horizontal wires near the fetch unit and the broadcast stages.
* The partition's trial with a 20 ps aim after routing is not in the flow.
* The mutant check was not rerun to completion at the top: one attempt next
  to other runs was stopped when a proof took 28 GB.
