Top: timing after the clock tree, global route still short
============================================================

The top was rebuilt several times on this day, each time from synthesis, on
6 threads and the partition views of the day. Its die is 1272.54 x 332.24 um
with the 10 um spine and channels of the plan. All slacks are the layout
tool's, at SS with OCV and the 30/8 ps uncertainty.

Timing
------

The first placement on the two-stage broadcast missed by far on the AXI
master. Its port registers lay by the fetch arbiter at the centre, up to
460 um from the west pins, and the tile index held a multiplier and a carry
chain in one stage:

::

   u_axi.index_offset[11]  -184.1 ps  (grant_req -> 6x6 product + tile_x, 920 ps of logic)
   u_axi.outstanding[7]    -172.1 ps  (axi_arready -> 470 um of repeaters -> counter)
   axi_araddr[17]          -120.7 ps  (register at x = 467 um, pin at x = 0)

We tried holding the AXI master in a region at the west end of the spine.
Only its registers carry the unit's name in the flat netlist, so its logic
was pushed out of the region and the worst path fell to -693 ps; the region
was dropped. What fixed it:

* RTL: the index product is registered and ``tile_x`` joins the address sum;
  the outstanding count takes each AR handshake one cycle late.
* Layout: after a first global placement that leaves the netlist alone, every
  register on an AXI or CTU port moves into the spine beside its pin, and an
  incremental placement repairs around it (467 registers).
* RTL: the CTU, AXI and result ports gate their handshake outputs with their
  own reset synchronizers (``res_valid`` was -121 ps, ``ctu_ready`` -40 ps,
  through the core synchronizer's buffer tree).
* Port buffers keep their cell; repair had made ``ctu_ready``'s buffer a
  226 ps hold buffer.

The next misses came from legalization. The repair left 2,202 um2 of the rows
free (82% full) and lost about 100 ps when the cells were legalized. The sweep
FIFO went from 16 to 8 beats (2,048 registers), and the channel rows now reach
90 um from the spine. Two paths of pure logic remained, which the RTL now
shortens: the fetch arbiter's row check (about 900 ps of logic) and the
collector's word select, whose encoded choice was decoded again for a 64-bit
mux.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells (synthesis)
     - Placed WNS
     - Clock tree WNS, TNS
   * - Previous record (row copies)
     - 42,849
     - -195.6 ps
     - -357 ps, -210.6 ns
   * - Two-stage broadcast, free placement
     - 43,073
     - -184.1 ps
     -
   * - Port registers beside their pins
     - 43,073
     - -40.6 ps
     -
   * - Sweep FIFO of 8, channel rows to 90 um
     - 38,787
     - -98.0 ps
     -
   * - Row check and one-hot collector
     - 37,586
     - -38.5 ps
     - -13.4 ps, -37 ps
   * - Same, on the final partition views
     - 37,586
     -
     - -7.4 ps, -24 ps
   * - Frozen RTL (sweep drained before a picture start)
     - 38,678
     - +67.8 ps
     - +2.7 ps, 0

With the frozen RTL the top meets setup and hold after its clock tree (hold
+17.2 ps).

Routing
-------

Global routing still stops with GRT-0116:

::

   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill,
   up to 352% near (385.3, 102.6) um. With 136984 tracks over 115% and 10135 gcell
   edges short of free tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Build
     - Gcell edges short
     - Peak
   * - Previous record (row copies)
     - 194,099
     - 414%
   * - Row check and one-hot collector
     - 28,691
     - 316%
   * - Same, with the layer adjustments roughly halved
     - 25,948
     - 327%
   * - Same, on the final partition views
     - 18,530
     - 339%
   * - Frozen RTL
     - 10,135
     - 352%

Of the overflow in the congestion report, 93% is horizontal and 95% lies in
the spine's own rows (y from 160 to 172 um), in every build of the day. It is worst between x = 300 and
500 um, where the dispatcher, the register block and the west broadcast copy
sit, and again between 600 and 800 um and near the collector. The reserved
M6 bands over the partitions carry little of it, although their straps leave
about 600 of 808 tracks free in each. Halving the layer adjustments changed the
overflow by 10%, so the shortage is not a margin setting.

A run that let global routing finish with its overflow (``-allow_congestion``)
went on to the repair on global routes: the detoured routes put setup at
-861 ps, and the repair stayed between -454 and -587 ps. It was stopped
before the detailed router, since it was not converging.

A spine gcell of 0.57 um offers about 22 horizontal tracks on M2, M4 and M6,
the spine about 390. Every partition pin (634 a partition, all on the
spine-facing edge) and every long bus enters those rows; the bands are
reached only by a climb to M7 over the partition and back. We read this as
the plan's limit: with channels and spine held to 10 um and no top signal
above M7, the spine cannot carry the buses and the pin fan-in together. The
fixes that remain are architectural: fewer bits across the spine (results
merged per half before they cross, a narrower CTU broadcast), partition pins
for the long buses moved into the reserved band where the top can reach
them on M6, or a wider spine, which the channel limit of the requirements
rules out.

Not reached: detailed routing, router DRC, GDS, flat timing and sign-off of
the top. The top's picture (``ibc_top_cts.png``) is of the database after
its clock tree.
