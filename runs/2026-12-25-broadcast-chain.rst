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

In every routed trial most of the router's violations lie between x = 800 and
840 um, under column 2's read-data pins (256 pins within 25 um in each row),
where the collector's registers reach into the spine: 5,270 of 7,774 with
placement as before, 7,529 of 13,000 with the stages held in their columns.
Keeping the rows under the pins free of cells did not lower the count. The
router's count falls for two or three iterations and then rises again in
every trial (7,833 to 13,000; 11,501 to 24,582), so a single count says
little about a placement; the timing after routing differs by more than the
noise (the stage hops).

The flow keeps the stages held in their columns: ``make route-top``
reproduced that trial exactly (13,000 violations, -515.1 ps setup, -31.5 ps
hold, TNS -455,985.9 ps at SS).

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
