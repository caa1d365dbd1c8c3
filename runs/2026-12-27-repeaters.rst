Repeaters on the top's late hops
================================

The cause
---------

The layout tool's failing-path report on the routed top of
runs/2026-12-26-clock-first.rst (``report_failing_paths``, SS, on the
route's extracted parasitics) puts the worst path, the collector's hop from
``result_data_stage[0][53]`` to ``result_data_spine[53]``, at 368 um of wire
for 368 um of distance: no detour. Its 1,250 ps went to 793 ps in five
repeaters and 339 ps in wire (135 ps on the best layers). The repeaters
were the kit's hold buffer ``HB1xp67`` (226 and 238 ps, each driving 25 fF)
and ``BUFx3`` (136 to 173 ps): one of the two hold buffers was a ``BUFx3``
after placement, and the clock tree stage's repairs, on placement's
estimate, had turned it into the hold buffer. The next 40 paths read alike: 250 to 600 um hops whose
buffers take 360 to 800 ps.

On that routed database, with its parasitics read back:

* the layout tool's setup repair (sizing only at two prices of speed, all
  moves, or a few cells at a time) changed nothing: every row was taken
  back ("further steps gained less than they cost");
* the path's five repeaters made ``BUFx6f`` in the low threshold flavor and
  its inverter ``INVx3``, by hand, took its slack from -474.9 ps to
  +198.7 ps at SS; its hold at FF stayed over +290 ps.

The change
----------

``flow/upsize.tcl`` does this for every path that misses setup at SS: each
buffer weaker than ``BUFx6f`` and each inverter weaker than ``INVx3`` on the
worst path to each failing end becomes ``BUFx6f`` or ``INVx3`` (low
threshold flavor), four rounds; then every other cell on the worst path of
each end that still misses tries its low threshold flavor and the stronger
drives of its kind (a register only its flavor), timed at the path's end,
three rounds. Clock nets and the port buffers are left. On the routed
database above, in the timer alone (same wires):

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup / TNS
     - TT setup
     - FF setup
     - Hold SS / TT / FF
     - Cells changed
   * - routed, as committed
     - -474.9 / -392,753 ps
     - -62.1 ps
     - +125.4 ps
     - -17.9 / -2.9 / +2.7 ps
     - -
   * - repeaters (4 rounds)
     - -379.9 / -80,936 ps
     - +2.4 ps
     - +137.0 ps
     - unchanged
     - 5,810
   * - and other cells (3 rounds)
     - -280.9 / -35,485 ps
     - +26.5 ps
     - +162.0 ps
     - unchanged
     - 1,823 more

The route stage now runs it on the global route's parasitics, ahead of the
hold repair, which runs with the resized cells held so that it adds its own
buffers rather than weakening them again; the rows are legalized and the
changed nets routed incrementally before the detailed route
(``flow/ibc_top/route.tcl``).

The placement also gives a buffer to every input that still reaches a gate
after its repairs (seven inputs, among them ``cfg_wdata[16]`` to ``[19]``
and ``[23]``): the port buffer command leaves out an input that already has
a buffer, and the later repairs had taken some of those out again. On the
scan database alone, the same command buffers ``cfg_wdata[16]``.

Trials on the previous routed database
--------------------------------------

An ECO after the router was tried on the previous routed database (same
commands as the flow's ECO step, 6 threads):

.. list-table::
   :header-rows: 1

   * - ECO
     - Cells changed
     - Nets routed again
     - Router violations
     - SS setup / hold
   * - none (as committed)
     -
     -
     - 1,301
     - -474.9 / -17.9 ps
   * - resizing as on the global route, then hold
     - 7,836
     - 12,430
     - 15,573 after 6 rounds, stopped
     - not reached
   * - low threshold flavor only (same layout), then hold
     - 6,511 flavors, 45 new or resized
     - 71
     - 1,320
     - -403.1 / +25.3 ps (TT -32.0 / +16.1, FF +129.3 / +8.1 ps)

The flow's ECO step takes the second form. A route with ``BUFx4f`` in place
of ``BUFx6f`` and flavors only on the global route read -579.5 ps at SS
after the hold repair on the global route, against -502.2 ps with the
flow's choice, and was stopped in the detailed route (6,747 violations
after three rounds).

The routed top
--------------

``make route-top`` from the floorplan (the placement changed), 6 threads.
On the global route 8,894 ends missed setup at SS; 9,426 repeaters were
made stronger and 7,328 other cells took another flavor or size; the hold
repair then added 2,118 cells.

.. list-table::
   :header-rows: 1

   * - Global route (SS / TT / FF setup; SS / TT / FF hold)
     - Before
     - This route
   * - after the global route
     - -751.6 / -280.7 / -32.2; -21.6 / -18.7 / -20.9 ps
     - -835.5 / -333.3 / -58.4; -34.5 / -39.1 / -40.3 ps
   * - after resizing
     - -
     - -536.7 / -137.1 / +11.7 ps
   * - after the hold repair
     - -704.9 / -190.6 / +33.7; +26.6 / +21.4 / +6.2 ps
     - -502.2 / -177.8 / -66.9; +4.2 / +1.9 / -3.5 ps

The router ran 4,586 s (3,553 s before) and ended with 2,174 violations.

The ECO step after it (``flow/ibc_top/route_eco.tcl``), on the router's
extracted wires:

* the result port's registers behind one branch of the tree
  (``clkbuf_12_11__f_core_clk`` and its eight leaves) reached their clock
  55 ps after the port registers' mean in sign-off's reading of the first
  form of this ECO (45 of 596 over its 47.6 ps bound), which also cost
  ``res_data`` 19.6 ps of output setup; the step now finds the registers
  within four cells of a port, times their clock pins per clock, and gives
  the two buffers above each register more than 38 ps after its clock's
  mean the low threshold flavor (nine buffers, the same layout);
* 672 ends missed setup at SS; 389 cells took the low threshold flavor;
* the hold repair found 23 ends and inserted 265 buffers; the first form,
  without the fill removed, found no room for any ("no room was found in
  the rows"), and with it but without the clock step, 50 ends and 362
  buffers (the scan inputs of collector FIFO registers, whose chain
  neighbours' repeaters are now faster);
* 474 nets were routed again (629 s).

.. list-table::
   :header-rows: 1

   * - Routed, flow's figures
     - Before
     - Router
     - After the ECO
   * - setup SS (TNS)
     - -474.9 ps (-392,753 ps)
     - -424.3 ps (-42,209 ps)
     - -301.0 ps (-35,843 ps)
   * - setup TT / FF
     - -62.1 / +125.5 ps
     - -26.9 / +93.2 ps
     - +48.9 / +116.6 ps
   * - hold SS / TT / FF
     - -17.9 / -2.9 / +2.7 ps
     - -2.6 / -21.4 / -34.1 ps
     - +24.1 / +16.7 / +0.1 ps
   * - router violations
     - 1,301
     - 2,174
     - 2,640
   * - design area (with the partitions)
     - 392,007 um2
     - 392,765 um2
     - 392,781 um2

The worst setup path is now the AXI master's address (``u_axi.address[26]``
from ``u_dispatch.dec_base[11]``, 200 um, eight gates: the register's
output drives 25 fF, an ``OAI22xp5`` 12 fF, a ``BUFx2`` 61 fF); it met
setup on the global route's estimate, so its repeaters were not made
stronger there, and the ECO changes only flavors. Next come the collector's
read multiplexer (-232 ps before the ECO) and the AXI read data behind
``u_axi.beat_valid``, a control net that runs 500 um for a 40 um span to
the FIFO registers along the spine.

The build's route step ran before two comments changed, before
``upsize_late_gates`` took its third, optional argument (the route step
does not give it) and before the ECO's clock step came into
``flow/upsize.tcl``; the ECO step was then run by hand on the route step's
output with the stage's own command, and the stage's stamp written for the
committed scripts. The floorplan, placement and clock tree stages ran again
after the settings changed and wrote a clock tree database byte for byte
the same as the one the route step read.

Sign-off by parts
-----------------

``signoff run signoff/ibc_top.toml -j 4 --only`` every check but mutants,
drc and lvs, on this layout (50 minutes, beside other runs): 20 pass, among
them clocks (port registers' spread 28.7 ps against 47.6 ps), gatesim
(22 of 22), equiv, structure, crossings, sdc, constrained, exceptions,
corners, power, bench and coverage. parasitics finds no fault (no open
net) and failed only on its pending row; with the row removed,
``--only lock,parasitics`` passes both (parasitics 3 of 3, 631 s).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - This layout
   * - setup SS / TT / FF
     - -473.1 / -55.6 / +154.2 ps
     - -291.9 / +41.1 / +105.1 ps
   * - ends missing setup at SS
     - 3,971 of 31,244
     - 546 of 31,244
   * - hold SS / TT / FF
     - -9.2 / -2.0 / +0.4 ps
     - +15.6 / +10.9 / +1.4 ps
   * - worst output setup (SS)
     - -108.0 ps, ``res_data[63]``
     - met
   * - recovery, ``core_rst_n`` to ``u_axi_reset_sync`` (SS)
     - -87.0 ps
     - met
   * - shift mode
     - setup met, hold as func
     - setup and hold met
   * - port registers' clock spread (SS)
     - 41.6 ps
     - 28.7 ps
   * - slew pins over the limit SS / TT / FF
     - 5,092 / 532 / 167
     - 3,278 / 295 / 90
   * - pins over the load limit
     - 60 to 67
     - 16
   * - inputs that reach a gate with no buffer
     - 5
     - none
   * - rule violations, open nets
     - 1,152, 3
     - 3,013, 0
   * - static drop VDD / VSS (sign-off's own, 'tool:' row)
     - 4.84 / 4.82%
     - 4.84 / 4.82%

Excerpt of the run's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 1057 s
   PASS  rtl          6 of 6 items passed, 1332 s
   PASS  coverage     3 of 3 items passed, 1419 s
   PASS  bench        15 of 15 items passed, 1464 s
   FAIL  parasitics   3 of 4 items passed, 1476 s
   OPEN  electrical   1 of 13 items passed, 1476 s
   OPEN  slack        41 of 42 items passed, 1481 s
   PASS  corners      17 of 17 items passed, 1483 s
   PASS  macros       7 of 7 items passed, 1820 s
   PASS  power        4 of 4 items passed, 2148 s
   PASS  exceptions   3 of 3 items passed, 2723 s
   PASS  clocks       16 of 16 items passed, 2724 s
   PASS  constrained  19 of 19 items passed, 2724 s
   PASS  sdc          21 of 21 items passed, 2726 s
   OPEN  ir           0 of 2 items passed, 2845 s
   OPEN  routing      4 of 42 items passed, 2999 s
   PASS  gatesim      22 of 22 items passed, 3016 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ibc_top (not signed off): 20 passed; failed: parasitics; open: routing, ir, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc, lvs

The first form of the ECO (without the clock step) read, in the same
checks, setup -304.0 ps at SS, output setup -19.6 ps at ``res_data[30]``
and a clocks failure: 45 of 596 port registers over the spread bound, the
result port's registers at 767.9 ps against a mean of 713.5 ps. The clock
step was written from that run.

The worst path at SS is the AXI master's address
(``u_dispatch.recon_base[3]`` to ``u_axi.address[26]``). The worst slew
(1.087 ns against 0.32 ns) is on the net from partition 4's result pin to
``result_data_stage[4][24]``, which flat timing also finds worst.

Own checks on this layout
-------------------------

* ``make equiv-top``: EQUIVALENT, RTL to the synthesized and to the routed
  netlist.
* ``make scan-shift-top``: PASS, 454 chains, 199,259 scan flops.
* ``make ir-top``: 1.22% on VDD, 1.19% on VSS; ``make ir-sum``: 1.49% and
  1.45% against 3%.
* ``make handoff``: passes.
* ``make flat-timing``: FAIL. SS func WNS -333.7 ps (TNS -69,689.2 ps) at
  ``result_data_stage[4][24]``, hold +1.7 ps; SS shift WNS +249.1 ps, hold
  -106.1 ps at ``scan_out[37]``; FF func +35.5 / +0.1 ps; FF shift hold
  -74.4 ps at ``scan_out[37]``. That output ends a reg_clk chain and is timed
  against a budget that counts from the core_clk tree's mean arrival, which
  is about 40 ps later than on the previous layout; sign-off's shift mode,
  which reads the partition by its views, passes.
* The ECO step, run again in a scratch folder from the router's database,
  wrote the same routed DEF and SPEF byte for byte. It also restored the
  router's report of the build (2,640 violations), which a route stage
  started by mistake and stopped had overwritten; the routed database, DEF
  and parasitics were not touched by it.

lvs tried again
---------------

``signoff run signoff/ibc_top.toml -j 1 --only lvs``, its address space
held to 38 GB, on this layout: it ran to its end in 1,297 s, where the runs
on the previous layouts stopped with a MemoryError in its trace of metal to
the pins or were killed by the memory limit. 6 of its 7 items pass (gds
wires and cells, wells, devices, ports, and opens: none of 61,843 nets
open); shorts fails with 202 shorts between nets (for example ``net109497``
to ``scan_in[272]``), against 547 shorts in the router's own report. The
``ibc_top:lvs`` row is now a miss of the route, not a 'tool:' row.

Not done
--------

* Sign-off's drc check was started on the first form of the ECO and
  stopped when the ECO changed; it was not run on this layout. The top's
  mutant check was not run (the RTL and bench are unchanged since its last
  run).
* No whole top sign-off run and no record row.
* The router's violations rose from 1,301 to 2,640 with the larger cells
  and the hold buffers; nothing was done for them.
* CI's steps were not rehearsed in a fresh clone on this change; the route
  stage's time here was about 83 minutes for the route step and 15 minutes
  for the ECO step at 6 threads.
