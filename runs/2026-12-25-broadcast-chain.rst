Broadcast chain at the top
==========================

The top's route did not close on the old broadcast: the read-data bus ran as a
middle stage and two half-die copies, three copies side by side between the
first and second columns (28% of the top's horizontal wire demand), and the
CTU broadcast left one register in the dispatcher that could not reach the far
column in the partition's 550 ps, with the partition's ready read back across
the die in the same cycle (runs/2026-12-25-gatesim-shift.rst).

RTL change
----------

* Read data: a chain of four stages, one beside each column of partitions.
  Stage 0 takes the AXI master's outputs and stage c takes stage c - 1's;
  column c's two partitions read stage c, (p mod 4) + 1 cycles after the AXI
  master.
* CTU broadcast: a stage beside each column; the inner columns' stages take
  the dispatcher's register and the outer ones the inner ones', so a beat
  reaches its partition two or three cycles after it is sent.
* The partition's ready is no longer read back. From free it stays high until
  256 beats of a CTU are in, then toggles every cycle until the last one; the
  CTU port's ready already toggled the same way before a CTU's last beat, and
  the port register, the dispatcher's output register and the stages keep
  every gap between beats, so the last beat meets a high ready. The
  dispatcher's four-beat FIFO, which only held beats while a partition's
  ready was low, went with it (512 registers). An assertion at each
  partition's pins checks that no beat meets a low ready.
* Bench: the ``edges`` test now gaps 1 to 3 cycles before every CTU's last
  beat, and ``make bench`` builds with assertions on (it had not).

Checks of the change
--------------------

* ``make bench``: 11 of 11 runs pass; ``workload`` gives 168,217 cycles for
  the worst CTU (1,345,736 lane cycles; 1,350,000 before).
* The same bench built with Verilator's assertions, in a scratch folder: 11 of
  11 pass.
* A first form kept a replica of the partition's ready in the dispatcher and
  sent only while it was high. With the replica's gating taken out, all 11
  runs still passed, also with the gaps before the last beat: the port's own
  toggle already gives the parity, so the replica was logic that no input
  reaches, and it was removed. With the port's toggle removed instead
  (``ready_next = 1`` for the last beat), ``edges`` fails: "Assertion failed
  in ibc_tb.dut.g_ctu_check[0]: CTU beat at partition 0 while its ready is
  low" at 1,061 ns.
* ``signoff run signoff/ibc_top.toml --only lock,design,bench,coverage``:
  4 of 4 pass (lock 2/2, design 14/14, bench 15/15, coverage 3/3).
* Top synthesis: 37,887 cells (37,929 before), 13,931 registers.

The partition's stages were rebuilt once by mistake with another thread
count, which changes their stamps; rebuilt again at 6 threads, the partition's
GDS from the new routed DEF equals the committed one except for date stamps
(record digests compared with those fields zeroed), and its views are
byte-identical to views/ibc_part, so its sign-off run stands.

Layout trials
-------------

All on the same synthesized netlist, 6 to 8 threads. Global-route figures are
the layout tool's estimate on global routes; routed figures use parasitics
extracted despite the router's faults.

.. list-table::
   :header-rows: 1

   * - Trial
     - After clock tree
     - Global route
     - Detailed route
     - Routed setup / hold (SS)
   * - Before the change (committed layout)
     - +4.2 / +18.2 ps
     - 13% of the die over 115%, 51,769 tracks, -1,026 ps
     - 24,575 after 12 iterations
     - -405.1 / -134.9 ps, TNS -364,418 ps
   * - First form (dispatcher FIFO and replica kept)
     - +3.0 / +21.0 ps
     - 9%, 34,062 tracks, -794 ps
     - stopped at 61,264 (iteration 0)
     - not reached
   * - New RTL, placement as before
     - -17.3 ps (core), -350.3 ps (reset recovery) / +11.2 ps
     - 10%, 33,559 tracks, -1,372 ps
     - 7,774 after 6 rounds (the router stopped: "the count falls too
       slowly")
     - -815.6 ps (core_clk), -1,114.4 ps (reset recovery) / -41.9 ps,
       TNS -473,989 ps
   * - Registers at partition pins (2,500 moved to their pins' x)
     - -16.6 / +18.4 ps
     - 13%, 52,749 tracks, -1,052 ps
     - stopped at 29,795 (iteration 2; 17,210 for the row above)
     - not reached
   * - As "placement as before", global-route adjustments of 0.25 on M6 and
       M7 (0.1)
     - as that row
     - 7%, 22,367 tracks, 1 edge short, -1,412 ps
     - 7,838 after 6 rounds
     - -1,123.5 / -62.2 ps, TNS -384,481 ps
   * - Stages dealt out over their column's width
     - -14.3 / +20.2 ps
     - 15%, 85,765 tracks, 35 edges short, -961 ps
     - stopped
     - not reached
   * - Stages outside their column moved to its nearer end (807 of 1,724)
     - -22.9 / +19.3 ps
     - 12%, 40,820 tracks, -836 ps
     - 7,833 at iteration 2, 13,000 after 6 rounds
     - -515.1 / -31.5 ps, TNS -455,986 ps; reset recovery met (+19.4 ps)
   * - As the row above, with the spine's rows under each column's
       read-data pins (35 um) blocked for placement
     - -90.6 / +17.6 ps
     - 11%, 45,046 tracks, 2 edges short, -888 ps
     - 11,501 at iteration 3, 24,582 at iteration 6; stopped
     - not reached
   * - Stages held in their columns, and the result port's reset
       synchronizer moved beside its port on the east edge (after the
       clocks check below)
     - -0.8 / +20.3 ps
     - 11%, 49,575 tracks, 1 edge short, -823 ps
     - 12,155 at iteration 3, 20,349 after 8 rounds
     - -519.5 / -56.4 ps, TNS -472,262 ps

In every routed trial most of the router's violations lie between x = 800 and
840 um, under column 2's read-data pins (256 pins within 25 um in each row),
where the collector's registers reach into the spine: 5,270 of 7,774 with
placement as before, 7,529 of 13,000 with the stages held in their columns.
Keeping the rows under the pins free of cells did not lower the count. The
router's count falls for two or three iterations and then rises again in
most trials (7,833 to 13,000; 11,501 to 24,582; 12,155 to 20,349), so a
single count says little about a placement; the timing after routing differs
by more than that noise (the stage hops).

The flow keeps the stages held in their columns: ``make route-top``
reproduced that trial exactly (13,000 violations, -515.1 ps setup, -31.5 ps
hold, TNS -455,985.9 ps at SS). Moving the result port's reset synchronizer
as well was tried after the sign-off run below: the clock tree improved
(-0.8 ps against -22.9 ps), but the routed layout came out worse on every
count (20,349 violations, -56.4 ps hold, TNS -472,262 ps), so the flow does
not move it, and the layout that sign-off judged was built again.

Worst paths after routing, placement as before (layout tool, SS):

* ``core_rst_n`` to ``u_axi_reset_sync`` (recovery, bounded by one period):
  2,092 ps through 35 buffers strung along the spine from the south centre to
  the west edge, -1,114.4 ps.
* ``col_rd_data[2][83]`` to ``col_rd_data[3][83]``: the stages placed at
  x = 508 and 1,092 um, 1,190 ps of data path through seven buffers with
  slews of 150 to 350 ps, and a launch clock 252 ps later than the capture
  clock (1,057.8 against 805.5 ps), -815.6 ps. After the clock tree the same
  path met by 59.3 ps with 100 ps between the two clocks: the routed clock
  wires detour as the signals do.
* ``ctu_col_data[2][19]`` into ``u_part6``: -627.4 ps, five buffers and a
  launch clock at 1,058.3 ps.

The routed top of the flow
--------------------------

``make THREADS=6 route-top gds-top netlist-top equiv-top scan-shift-top
flat-timing``:

* Equivalence of the routed netlist with the RTL: PASS (eqcheck, synthesis
  and layout steps).
* Scan shift of the whole top: 454 chains, 199,257 scan flops, longest 446,
  PASS. The top's own chains are 38, at most 383 flops (floorplan check).
* Flat timing over both levels' routed netlists and parasitics (the top's an
  estimate):

  ======  =====  =========  ===========  =========
  Corner  Mode   WNS (ps)   TNS (ps)     Hold (ps)
  ======  =====  =========  ===========  =========
  SS      func   -564.3     -437,010.8   -14.5
  SS      shift  +19.4      0            -14.5
  FF      func   +16.4      0            -48.6
  FF      shift  +421.7     0            -52.9
  ======  =====  =========  ===========  =========

  On the old broadcast: SS func -566.1 ps, TNS -324,673.8 ps, hold -65.7 ps;
  hold at FF -95.9 ps (func) and -138.0 ps (shift).

Sign-off by parts (``signoff run signoff/ibc_top.toml -j 4 --only`` every
check but drc, lvs and mutants, 24.6 minutes): 18 pass (lock, size,
placement, structure, design, grid, crossings, equiv, macros, rtl,
coverage, corners, power, bench, gatesim 22 of 22, constrained, exceptions,
sdc), N/A rebuilt, frozen, antenna and faults. Open or failed, with the
layout before in brackets:

* slack: setup at SS -485.6 ps over 4,845 of 31,240 ends
  (col_rd_data[2][116] to col_rd_data[3][116]) [-396.4 ps over 3,584]; at
  TT -168.5 ps over 18 ends [-105.4 ps]; FF met; res_data output setup
  -74.6 ps [res_valid -26.3 ps]; hold -21.2 ps at SS, -37.3 ps at TT and
  -45.7 ps at FF, the same in shift mode (u_part2/res_data[0] to
  result_data_stage[2][0]) [-128.1 ps]; the scan_out output hold miss is
  gone.
* electrical: 4,223 slew pins at SS, 382 at TT, 51 at FF, 38 to 41 load
  pins [2,190, 377, 179; 17].
* clocks: one port register over the bound, u_res_reset_sync.rst_n at
  836.1 ps against a mean of 767.0 ps (69.0 ps against 47.6 ps) [203 of 596
  over, 78.1 ps]. That synchronizer lies at x = 780 um: only the AXI and
  CTU ports' registers are moved to their pins.
* routing: 15,446 violations, no open net, 8,786 of them between x = 800
  and 840 um [29,042 and one open net]. parasitics now passes (its pending
  row goes).
* ir: 4.84% on VDD and 4.82% on VSS against 2.4% [1.06% and 0.88%], at
  power_mw = 713.34, the worst points at the partitions' centres (u_part3,
  u_part1); the top's own cells see 3.1%. The rise does not come from this
  change: the previous session's layout, rebuilt in a scratch clone from its
  commit (c8b64bf, make route-top at 4 threads) and judged by the same check
  (``--only ir``), reads 4.8371% and 4.8196% with 714 mW, and the same again
  with the partition's sign-off report taken away. The previous session's run
  of the check read 1.06% and 0.88%; its power figure was not kept, and the
  cause of the difference was not found.
* levels: the partition's whole run is older than the top's RTL change
  (rtl/top_dispatch.sv, rtl/ibc_top.sv), so it no longer vouches for the
  partition.
* goals: ctu_lane_cycles 1,345,736 against 928,000.

CI rehearsal
------------

``.ci/run`` in a fresh clone of the commit with the column stages held in
placement, with an empty HOME and 6 threads: 38 passed, 0 failed, 3,579 s.
The top's route repeated the flow's (13,000 violations, -515.1 ps); the open
steps are the listed route-drc-ibc_top, route-slack-ibc_top and flat-timing.
The top's mutant check (signoff run --only mutants) caught 28 of 30 over all
modules (93.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%), in
1,422 s. Its search for equivalent survivors did not finish: the machine's
memory limit killed its Yosys run (39.6 GB) while a layout run and a second
top route were also running, so the six survivors are listed without that
search: rtl/ibc_clock_gate.sv:9 (u_part4.u_dec_buf.u_gate_odd.enable stuck
at 1), rtl/part_coarse.sv:571 (a key bit stuck at 1 in u_part5's coarse
list), rtl/top_track.sv:135 (the row compare of sent_column inverted),
rtl/top_fetch.sv:80 (the reset of u_fetch.write_pointer stuck inactive),
rtl/part_fetch.sv:290 ('state == W_SCAN' stuck at 1 for item_tile_x) and
rtl/part_refine.sv:854 ('!run_busy' stuck at 1 for active).

The survivors, read against the bench (no new test was written for them in
this session):

* ``top_track.sv:135`` (sent_column of the other rows updated): the bench's
  front end waits for every CTU of a picture to be done before it offers a
  ``pic_start`` descriptor, so the port's hold of such a descriptor, which
  sent_column decides, is never exercised. A scratch bench that offered the
  descriptor at once in ``pic_change`` and checked the rule when it was
  taken passed with and without the mutant (138,525 cycles both): there the
  partitions' busy flags, not the done messages, held the descriptor. A case
  whose last done messages come after the partitions are free would test it.
* ``top_fetch.sv:80`` (the fetch queue's write pointer not reset): after a
  core reset the queue then hands out the entry written some places before
  the new one. The ``resets`` test launches the same case again after each
  reset, so the partitions ask for the same requests in the same order and a
  stale entry can equal the one due. A different case after the reset would
  test it.
* ``ibc_clock_gate.sv:9`` (a decimated-buffer SRAM's clock gate always
  enabled): the SRAM's own enable still selects its cycles, so the mutant
  changes power, not function, as far as the RTL shows.
* ``part_coarse.sv:571``, ``part_fetch.sv:290`` and ``part_refine.sv:854``:
  not read yet.

The partition's whole run, again
--------------------------------

The top's sign-off ``levels`` check no longer took the partition's whole run,
since that run predates the top's RTL change. ``signoff run
signoff/ibc_part.toml -j 6 --record`` (75.6 minutes) on the unchanged
partition layout: SIGNOFF PASS, 28 checks pass (slack 36 of 36, setup
+34.5 ps, hold +8.9 ps; ir; drc; lvs; gatesim 22 of 22; coverage 99.7% of
lines, 99.0% of branches; mutants 27 of 30 over all modules, 17 of 20 in
control). runs/signoff.csv takes the new bench figures (worst CTU 168,217
cycles). The top's ``--only levels`` then passes.

The top's drc and lvs checks, tried again
-----------------------------------------

Both are 'tool:' rows in signoff/pending. Each ran alone on the present
layout, with nothing else on the machine:

* ``signoff run signoff/ibc_top.toml -j 1 --only drc``: the top was cut into
  871 windows in about 3 minutes, and 10 windows were checked in the next 12
  minutes (about 1.2 minutes a window, 5.1 GB), which puts the whole check at
  some 17 hours at one job. It was stopped. The two earlier runs had been
  stopped by the memory limit after 4 windows.
* ``signoff run signoff/ibc_top.toml -j 1 --only lvs``: sign-off's process
  held about 7 GB for 10 minutes, grew to 43.6 GB in the next 3 and was
  killed by the memory limit at 49.0 GB (exit 137), as in the run before.
