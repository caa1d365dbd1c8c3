Top: where the spine's wires come from
======================================

The top's global route had stopped with 10,135 gcell edges short, 95% of the
overflow horizontal in the spine's rows (``2026-12-24-top-routing``). We
measured the horizontal wire that the placed netlist asks for, by the unit or
partition pin that drives each net through its buffers
(``make wire-demand``, ``flow/wire_demand.py``). For each 10 um column it
counts the nets with pins on both sides, so the total is the nets' horizontal
half-perimeter, a lower bound on their horizontal wire.

Demand
------

After the clock tree of the frozen RTL, 1,175,620 um in all, up to 2,146 nets
across one column (x = 640 um, the centre channel). The spine and the two
reserved M6 bands offer about 330 and 2 x 450 horizontal tracks after the
router's adjustments, about 1,550,000 um of track over the die's length, so
the buses alone use three quarters of it before any detour.

::

   114,550 um   9.7%  partition res_data        (eight result channels to the east)
   101,240 um   8.6%  u_dispatch.part_data      (CTU broadcast to eight partitions)
    92,240 um   7.8%  u_collect.fifo            (4,096 flops at the east end)
    79,830 um   6.8%  u_axi.rd_data             (AXI to the middle broadcast stage)
    78,860 um   6.7%  u_fetch.queue
    70,540 um   6.0%  to partition rd_data      (half-die copies to the partitions)
    70,510 um   6.0%  partition scan_out
    59,940 um   5.1%  port scan_en
    37,230 um   3.2%  port scan_in

The partitions' chains took 15% of the demand, although they need none: their
ports lie on the south edge right below the partitions' scan pins. The south
edge has no rows, so each port buffer was legalized into the nearest row, up
to 200 um aside in a channel, and placement had strung buffers along the net
after it:

::

   u_part1 scan_out[30] (432.3, 161.7) -> rebuffer (428.9, 163.5)
     -> load_slew (349.5, 163.5) -> port buffer (321.0, 73.0) -> scan_out[120] (433.0, 0.0)

Fix
---

Before the port buffers go in, the placement buffers on nets that run from a
port to a partition pin are removed (434). Each port buffer then goes into the
spine beside its partition pin, and its nets are kept from repair, so both run
straight across the partitions on M7 (598 buffers; the rest have a register or
an inverter on the way).

.. list-table::
   :header-rows: 1

   * - Build
     - Demand
     - Placed WNS
     - Global route on the placement
     - Clock tree WNS, hold
     - Global route after the tree
   * - Frozen RTL, previous flow
     - 1,175,620 um (after the tree)
     - +67.8 ps
     - not run
     - +2.7 ps, +17.2 ps
     - 10,135 edges short, peak 352%
   * - Port buffers of 178 chain ports moved, placement buffers kept
     - 1,183,950 um (placed)
     - +21.4 ps
     - 8,436 edges short, peak 303%
     - not read
     - stopped (below)
   * - Placement buffers removed, 598 port buffers moved
     - 1,109,330 um (placed)
     - +55.0 ps
     - 1,399 edges short, peak 179%
     - +0.3 ps, +21.5 ps, TNS 0
     - 270 edges short, peak 180%

The demand at placement includes the clock net before its tree (59,150 um);
without it the chain fix took about 75,000 um off. The first row was counted
by an earlier form of the script, which left out clock nets by name rather
than by type; on one database the two forms differ by 30 um. The placed and clock-tree
figures are the flow's at 6 threads and repeat exactly.

Letting the global route pass its overflow
------------------------------------------

Two builds ran global routing with ``-allow_congestion`` and went on to the
repair on global routes. Neither reached the detailed router, and the flow
keeps stopping at the overflow.

* With the partial fix (8,436 edges short on the placement) and three rounds
  of setup repair, the repair's incremental route left 60% of the die over
  capacity, 2,422,127 gcell edges short and a peak of 8,754%. The run was
  stopped at the start of detailed routing, about 2 h 50 min into the stage.
* With the fix (337 edges short), the routes' parasitics put setup at
  -1,052 ps and hold at -480 ps. Setup repair ended at -875 ps and
  -1,272.7 ns over 5,715 ends, on the CTU broadcast
  (``u_dispatch.part_data[18]`` to ``u_part0/ctu_data[18]``, which needs
  1,827 ps); hold repair met hold with 1,690 buffers (+5.2 ps). The
  incremental route after the repair then reported an overflow of 4,642,795
  and was stopped 17 minutes into the stage.

The clock suffers as much as the buses. On the database after the clock tree,
with global routes of 200 congestion rounds (339 edges short), the clock
reaches the leaf buffer of ``half_fill_valid[1][0]`` at 1,505 ps, against
715 ps with the placement's estimate; the router had dropped the tree's
non-default rules to save room. With the clock held to M5 to M7 the same leaf
came at 1,173 ps, setup read -931 ps and hold -220 ps (-1,063 and -466 ps
before), with 503 edges short. The next steps are fewer or shorter buses
along the spine and a clock tree whose trunk is routed first, on M6 and M7,
not a longer repair.

Partition experiments of the day
--------------------------------

* Static drop. The partition's worst VSS point (4.47 mV, 0.639%) is two clock
  buffers in adjacent rows at the start of a row beside tile SRAM 7. The
  nearest straps of both supplies lie in the macro halo, left of the row
  start, so those rails are fed from one side only. An M5 strap of each
  supply just inside every such row end (15 straps) gave 1.40 mV (0.20%) in
  the drop solver on the routed layout with the straps added. The partition
  routed with the straps from the floorplan on missed setup by 4.2 ps
  (u_refine.mvcost3[13]), so the change is not in the flow. VDD was not
  measured with it.
* Mutants. Of the five survivors of the all-modules draw, three change no
  output that legal inputs reach, by reading the RTL: pos_ok1's signed
  compare with zero reads only the sign bit (the check's proof did not
  finish at this size), match_y1 serves only an odd refill row pair, which
  part_refine never asks for, and two_cols stuck at 1 names the same tile in
  both queries when the window has one tile column. The other two (the row
  compare in part_check and a coarse list key bit) each need a one-CTU case
  that places a match where only the correct design keeps it. The first is
  written (``tile_rows``, a 384 x 336 picture with an exact copy of the
  current quadrant at an odd coarse column in the fifth CTU row): with
  mutant 4 on, the ``tiles`` run fails with 40 of 80 words wrong, and it
  passes on the plain design, adding about 1 s. The mutant check itself has
  not run again.
