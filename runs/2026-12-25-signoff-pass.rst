Partition repair saved, top sign-off judged, three route trials at the top
========================================================================

Every figure below comes from a build at 6 threads, which repeats exactly,
and from ``signoff`` 1.6d.

Partition: the route ECO step did not save its repair
-----------------------------------------------------

The route ECO step (``flow/route_eco.tcl``) runs the layout tool's repair on
extracted wires and then a marker ECO. It wrote the routed database only
when the marker ECO ran. With no router marker left, the repair's changes
stayed in memory: the step's SPEF and reports came from the repaired design,
but ``routed.odb``, ``routed.def``, the netlist, the views, the GDS and every
sign-off check read the route from before the repair.

That explains why sign-off read the lane adder end at -8.7 ps where the
layout tool read +6.9 ps, and why it read the very same -8.746 ps and the
same 375.6 ps of slew at ``load_slew45959/A`` again in this session, after
the route stage had been set to aim at 20 ps (layout tool +25.7 ps): both
runs judged the same unrepaired route. The step now writes the database
whenever the repair or the marker ECO ran. The fix changed the partition's
Liberty views (committed again in ``views/ibc_part``); its LEF pins did not
move.

.. list-table::
   :header-rows: 1

   * - Build
     - Layout tool, routed
     - Sign-off setup at SS
     - Sign-off slew
   * - Repair aiming at 5 ps, unsaved (last session)
     - +6.9 ps, hold +8.3 ps
     - -8.7 ps
     - 1 pin, 375.6 ps
   * - Repair aiming at 20 ps with slew and load margins, unsaved
     - +25.7 ps, hold +8.5 ps
     - -8.7 ps (same route)
     - 1 pin, 375.6 ps
   * - Same, saved
     - +25.7 ps, hold +8.5 ps
     - passes (36 of 36 items)
     - 1 pin, 375.6 ps

The one pin over the slew limit is the scan enable at a clock gate's SE
pin (``load_slew45959/A``), on a 123 um net driven by a BUFx2. Case analysis
holds the enable constant in both modes, so the repairs pass the net by,
while sign-off still checks its slew and reads it at 375.6 ps where the
layout tool reads 290.9 ps. The route ECO step now walks the enable's buffer
tree and sizes up one step each driver whose loads read above the limit
less the repair's 20% margin (``flow/held_slew.tcl``; here ``rebuffer109``,
BUFx2 to BUFx4f), and routes its nets again with the marker ECO's
machinery. A scratch build with that step passed sign-off's electrical
check (13 of 13) before it went into the flow. The final route: +25.6 ps
setup, +8.5 ps hold, TNS 0, no router violation.

Sign-off's whole run on the final partition (``signoff run
signoff/ibc_part.toml -j 6 --record``, 96 minutes) signs it off:

::

   PASS  electrical   13 of 13 items passed, 1044 s
   PASS  slack        36 of 36 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 4622 s
   PASS  gatesim      22 of 22 items passed, 4730 s
   PASS  drc          3 of 3 items passed, 5060 s
   PASS  mutants      2 of 2 items passed, 5732 s
   SIGNOFF PASS ibc_part: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

The 28 are lock, rebuilt, size, placement, structure, design, grid, equiv,
crossings, lvs, coverage, parasitics, electrical, slack, corners, macros,
bench, exceptions, constrained, clocks, sdc, rtl, power, ir, gatesim,
routing, drc and mutants. The drop is 0.265% on VSS and 0.140% on VDD
(against 0.6%); the mutant check catches 27 of 30 over all modules (90%)
and 17 of 20 in control logic (85%), with the same three survivors as
before that change no output legal inputs reach.

Its figures are in ``runs/signoff.csv``. Coverage by the partition's run:
99.7% of lines and 99.0% of branches. The same build passes the project's
own checks: equivalence of the routed netlist with the RTL (``make
equiv-part``), and the scan shift of its 52 chains (``make
scan-shift-part``).

Top: where the routed setup goes
--------------------------------

This analysis reads the top built on the views from before the fix, which
came out the same as the last session's build (5,805 router violations,
-523.6 ps). Its worst path after routing
(layout tool, SS, parasitics extracted despite the router's faults) is the
CTU broadcast from ``u_dispatch.part_data[121]`` at x = 465 um to
``u_part3/ctu_data[121]`` at x = 1,000 um:

::

   launch clock at u_dispatch.part_data[121]/CLK     1043.4 ps (13 tree levels)
   data through 12 BUFx6f repeaters                  +875.3 ps  -> 1918.7
   capture clock at u_part3/core_clk                 1409.9 - 952.0 = 457.9 ps
   slack                                             -523.6 ps

Two causes add up. The data path alone needs 875 ps for about 550 um, more
than the 550 ps that the partition's input budget leaves outside it, so no
placement of a single ``part_data`` register reaches all four columns in
time. And the routed clock reaches the top's registers about 195 ps
later, against the partitions' clock pins, than the tree was balanced for:
its upper wires carry 59 to 86 ps each where they detour round the spine.
Register to register inside the top fails too (``mid_rd_data[85]`` to
``half_rd_data[1][85]``, -355.8 ps), where repeaters sized for the placed
wires now drive detoured ones with 234 to 420 ps of slew.

Failing ends after routing, grouped by start and end (5,608 ends):

===========  =====  =============================================
Worst (ps)   Ends   From -> to
===========  =====  =============================================
-523.6       819    ``u_dispatch.part_data`` -> ``u_partN/ctu_data``
-457.4       1,144  ``half_rd_data`` -> ``u_partN/rd_data``
-416.2       155    ``u_partN/res_data`` -> ``result_data_stage``
-408.4       40     ``u_regs.core_copy`` -> ``u_axi.axi_araddr``
-355.8       195    ``mid_rd_data`` -> ``half_rd_data``
-292.5       128    ``u_dispatch.part_valid`` -> ``u_dispatch.part_data``
-288.3       255    ``u_axi.beat_valid`` -> ``u_axi.rd_data``
===========  =====  =============================================

The router's 5,805 violations lie between x = 420 and 500 um: 2,323 in
420-440, 1,291 in 440-460 and 1,205 in 480-500. Column 2's partition pins
for the scan chains (x = 424 to 434 um) and the read data (491 to 515 um)
lie there, under the dispatcher's CTU FIFO (``u_dispatch.fifo_data``, 512
flops between x = 381 and 529 um). The other columns have the same pins
with 23 to 117 violations in the same 40 um. Among the sources that the
violations in that stretch name, scan port nets come 1,358 times. The global route marks the same place, 162% near
(417.2, 139.1) um, with the upper spine edge at y = 171 um asking for 35
to 36 horizontal tracks a gcell against 24.

Top: built again on the final views
-----------------------------------

Each change of the partition's views ran the top again from synthesis,
which reads the partition's slow Liberty. Two builds followed, and small
changes of that input moved the whole top:

.. list-table::
   :header-rows: 1

   * - Top build
     - Cells after synthesis
     - Clock tree (setup, hold)
     - Router violations
     - Routed WNS, TNS, hold
   * - Last session's views (also rebuilt here)
     - 38,313
     - -9.1 ps, +13.0 ps
     - 5,805
     - -523.6 ps, -710,013 ps, -118.4 ps
   * - Views after the save fix
     - 38,734
     - -25.8 ps, +18.3 ps
     - 7,968
     - -393.6 ps, -420,655 ps, -54.1 ps
   * - Views after the slew ECO (final)
     - 37,929
     - +4.2 ps, +18.2 ps
     - 24,575
     - -405.1 ps, -364,418 ps, -134.9 ps

The final build's router count went 90,210, 49,142, 38,377, 32,070, 28,502,
14,801, then back up to 24,575 over its twelve iterations, again between
x = 400 and 520 um (20,319 of them) and now also at x = 600 um (1,410).
The worst end after routing is ``u_axi.ar_queue[1][42]`` (-405.1 ps),
then the CTU broadcast into ``u_part3/ctu_data[106]`` (-349.4 ps). The
spread from one build to the next shows a route that sits at its limit: a
clean route needs less demand in the spine, not another setting.

Top: three route trials, judged at global route
-----------------------------------------------

Each trial started from the top's clock-tree database in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Verdict
   * - A: slew and load repair on the global routes, hold buffers not used as drivers
     - 28,502 buffers inserted, 15,823 cells resized; setup on the global
       routes from -923.1 ps to -2,073.6 ps; the incremental global route
       then reported an overflow of 817,786
     - stopped at global route
   * - B: as A, then setup repair
     - 5,545 more buffers; -1,375.1 ps; overflow 740,696
     - stopped at global route
   * - C: placement density 0.45 (was 0.6)
     - after the clock tree +12.4 ps setup and +20.7 ps hold (was -9.1
       and +13.0 ps); global route 12% of the die over 115%, peak 167%
       near (611.0, 214.3) um (was 11%, 162%); detailed route 80,037
       violations after the first iteration and 17,512 after the fifth
       (was 63,930 and 11,798)
     - stopped after five router iterations

None of the three goes into the flow: repairs on the global routes add
wires to a spine that is already full, and spreading the cells lengthens
the spine's nets. The top needs less wire demand from its architecture:
one ``part_data`` register per column (or per half) fed from the
dispatcher, the collector's FIFOs beside their partitions' result pins, and
the read-data copies split the same way, each a change of the RTL that the
routed reports above give a reason for.

Top: sign-off by parts on the final build
-----------------------------------------

The top was judged in parts beside the partition's whole run, since a whole
top run does not fit in memory beside it (its routing and DRC checks take
26 GB). Runs: ``signoff run signoff/ibc_top.toml --only
lock,size,placement,grid,antenna,macros,structure,crossings,equiv,rtl,clocks,sdc,constrained,exceptions,slack,electrical,parasitics,corners,goals``
and ``--only gatesim,power,ir``, then, after the partition's run, ``--only
routing,drc,lvs,levels`` alone. Condensed from their output, with each
check's words and figures as printed:

::

   PASS  lock, size, structure, placement, grid, macros, equiv, rtl, crossings,
         corners, exceptions, constrained, sdc, power, ir
   OPEN  slack        fail setup/func/SS: -0.39637 ns, u_axi.address_id[2]$_DFFE_PP_/QN to
                      u_axi.ar_queue[1][42]$_DFFE_PP_/D; 3584 of 30656 endpoints miss
                      fail hold/func/SS: -0.12807 ns, u_part6/fr_data[25] to fetch_data_spine[187]$_DFF_P_/D
                      fail hold/shift/SS: -0.53255 ns, u_regs.shadow[33]$_DFFE_PP_/QN to u_regs.core_copy[33]$_DFFE_PP_/D
   OPEN  electrical   fail slew/func/SS: 2190 pins over; worst rebuffer119527/A 0.7549 ns (at most 0.32)
                      fail capacitance/func/SS: 17 pins over; worst rebuffer123070/Y 29.89 fF (at most 23.04)
   OPEN  parasitics   fail SS: 1 of 61374 loaded nets have no or partial parasitics: net121547
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.07812 ns (at most 0.0476),
                      u_dispatch.beat_q[78]$_DFF_P_/CLK at 0.8803, mean 0.8022; 203 of 596 port registers over
   OPEN  gatesim      fail synth/test=workload,seed=1: fails from seed2, seed3: %Error: part_rank.sv:386:
                      Assertion failed in ibc_tb.dut.u_u_part4.u_rank: part_rank: list 10 of quadrant 1
                      closes out of order
   PASS  ir           drop/VDD 1.063 % (at most 2.4); drop/VSS 0.87543 % (at most 2.4)
   OPEN  routing      fail opens: 1 of 61385 signal nets open: net121547
                      fail rules/Cut_Short/V6: 404 ... (29,042 rule violations in all)

The structure and crossings checks pass now that the reserved write-data
bits (``cfg_wdata[15:12]`` and ``[31:28]``) are listed as unread inputs and
the scan ports as crossings of functional mode, each with its reason in
``signoff/ibc_top.toml``.

The gate simulation fails at time 0 of every run with a random power-up
state (seeds 2 and 3; the zero seed passes): at the top the partitions are
simulated as RTL, the top's reset synchronizer comes up at a random 1, and
``part_rank``'s order assertion judges the random close queue before the
bench's first reset. The design's behaviour after reset is not in question
there, but the check stays open: the assertions need arming only after a
reset has been seen (outside synthesis), a change of the RTL that waits for
the next run of the partition.

The project's sum of the two levels' drops (``tests/ir_sum.py`` on the
partition's whole run and the top's ``--only gatesim,power,ir`` run) gives
1.33% against 3% a rail, taking the worse rail of each level (partition
0.27%, top 1.06%).

Flat timing on the final netlists of both levels and their parasitics
(``make flat-timing``; the top's parasitics are an estimate):

======  =====  =========  ===========  =========
Corner  Mode   WNS (ps)   TNS (ps)     Hold (ps)
======  =====  =========  ===========  =========
SS      func   -566.1     -324,673.8   -65.7
SS      shift  +81.1      0            -545.0
FF      func   +49.2      0            -95.9
FF      shift  +399.4     0            -365.7
======  =====  =========  ===========  =========

What was not done
-----------------

* The last part (``routing,drc,lvs,levels`` at ``-j 3``) was stopped by the
  machine's memory limit after its routing check had reported, so drc, lvs
  and levels ran again alone at ``-j 1``: that run too took the
  machine's whole 47 GB and was stopped after 22 minutes, when the DRC deck
  had cut the top into 871 windows and finished 4. So drc and lvs are not
  judged at the top. levels then ran on its own and passes: the
  partition's whole run is PASS on the same GDS and RTL.
* No whole top run, so the top has no record in ``runs/signoff.csv``, and
  its mutant check ran only in CI (last figure 25 of 30).
* The top's route is not clean, and its timing, slew, clock spread and
  parasitics rest on a route with 24,575 violations. The next step is the
  architecture's: fewer and shorter buses along the spine.
* The gate simulation's power-up failure waits for an RTL change (arming
  the assertions after a reset), which needs a new run of the partition.
