Top-level congestion
====================

The top was placed on the new partition views (partition 307.48 x
154.98 um, die 1269.95 x 331.70 um, spine and channels 10.0 um) and its
own netlist of 42,849 cells (15,359 registers). Global routing still stops
with GRT-0116.

We counted the nets that cross a vertical cut near the die centre,
following each net through its buffers: about 1,500 against 1,309 tracks.
Over a partition only the reserved M6 band is open to horizontal top
wires, and the partition's M6 straps leave 637 of its 852 tracks free,
half of the 1,300 a row that the plan assumed.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets across the centre
   * - Read-data broadcast, two row copies
     - 512
   * - Results
     - 256
   * - Tracker to fetch arbiter
     - 204
   * - CTU broadcast
     - 128
   * - Fetch requests
     - 108

.. list-table::
   :header-rows: 1

   * - Configuration
     - Gcell edges short
     - Peak
   * - First floorplan, old views
     - 240,426
     - 519% (28% of the die)
   * - Channels open to cells near the spine, CTU pins centred,
       per-layer adjustments
     - 242,650
     - 599%
   * - Each partition's scan ports under its own column
     - 100,775
     - 437%
   * - New views and netlist
     - 194,099
     - 414% (30% of the die)

Holding the long buses on M6 and M7 made it worse and was dropped. The top
logic also needs 9,900 um2 of cells after repair, 80% of the spine's rows.
Placement gave WNS -195.6 ps and the clock tree -357 ps, on ``rd_data``
into ``u_part3`` and ``u_part7``: the row stages at the west end drive
about 1 mm in one cycle.

What would make it route, for the next run: one broadcast copy for each
half of the die instead of each row, with a middle register stage (saves
256 tracks on one side and the -357 ps); shallower sweep FIFO and result
buffers (about 1,900 um2); thinner partition M6 straps inside the band.

Not reached: detailed routing, DRC and GDS of the top.

In the CI rehearsal on these scripts (6 threads) the first global route
pass fitted with free tracks everywhere, but the following repair left an
overflow of 4,428,177, and after 37 minutes of rerouting the router
stopped with GRT-0232. CI now stops that stage after 25 minutes.
