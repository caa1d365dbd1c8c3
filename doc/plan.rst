abashiri-ibc design plan
========================

abashiri-ibc searches block vectors for HEVC screen-content intra block copy,
for one encode pipe at 3840x2160 and 60 pictures a second. Eight identical
search partitions (``ibc_part``, instances ``u_part0`` to ``u_part7``) each take
the CTUs of one CTU row in flight, and the top level (``ibc_top``) dispatches
CTUs, tracks which CTUs are reconstructed, fetches from the frame store and
collects the results. The block runs at 1.05 GHz on ASAP7 with LVT and RVT
cells only. The ports, registers and data formats are in the interface
document (Interface).

Search
------

Vectors may point at any reconstructed, pre-loop-filter area of the current
picture that the reach rules allow (Interface, Reach of a vector). Search is
on luma, with 64x64 CTUs and wavefront-parallel rows. Partition ``p`` searches
the CTUs of every row ``y`` with ``y mod 8 = p``, one CTU at a time.

A CTU has 84 CUs: four 32x32 CUs (the quadrants), sixteen 16x16 and sixty-four
8x8, each level in z-order. A CU that does not lie wholly inside the picture
is neither searched nor reported.

Coarse search
~~~~~~~~~~~~~

Pre-analysis keeps the source picture decimated 8:1 in each direction in the
frame store (480 x 270 bytes at 3840x2160). The top reads it band by band
(8 decimated rows a band) and broadcasts it to all partitions. The current
CTU's own 8x8 decimated block ``C`` is fetched by its partition in two beats.

* ``n`` is the number of the CTU's decimated rows inside the plane,
  ``min(8, H/8 - 8y)``. Upper quadrants compare rows 0 to ``min(4, n) - 1``
  of their 4x4, lower quadrants rows 4 to ``n - 1``. In the last row of a
  2160-row picture ``n`` is 6, so the lower quadrants compare two rows. A
  quadrant with no row to compare has no list.
* A position (px, py) is the top-left of an 8x8 decimated block. It is valid
  when ``0 <= px <= W/8 - 8`` and ``0 <= py <= H/8 - n``.
* The SAD of quadrant (qx, qy) at (px, py) is the sum of
  ``|C[r][c] - D[py + r][px + c]|`` over its compared rows ``r`` and the
  columns ``c = 4qx`` to ``4qx + 3``.
* The quadrant's reference block covers luma columns ``8(px + 4qx)`` to
  ``+31`` and the luma rows of its compared rows. The position enters the
  quadrant's list only if that block is legal.
* Each quadrant keeps its best 16 positions, ordered by SAD, then by row
  ``py``, then by column ``px``. The order of evaluation never matters.

The sweep wraps from the last band to band 0 and never stops while a
partition needs it. Once idle it starts again at band 0. A band is ``2 W_c`` beats of 4 decimated columns by 8
rows; the top sends at most one beat every ``ceil(128 / LANES)`` cycles (8 at
16 lanes). A partition joins at a band boundary and stays for ``R + 1``
bands. The first band only fills its previous-band buffer. While beat ``k`` of
band ``b`` streams, the partition completes the positions with ``px`` from
``4k - 7`` to ``4k - 4`` and ``py`` from ``8b - 7`` to ``8b``. The positions
that belong to the first band are completed when that band comes round again
as the last one, so every valid position is evaluated exactly once. Each beat
gives 32 positions, or 128 quadrant SADs of 16 absolute differences, which is
8 cycles of 16 lanes.

Refinement
~~~~~~~~~~

Each quadrant's candidates are refined at full resolution. We read the
requirement "refinement around the best 16 candidates for each CU from 8x8 to
32x32" as refinement of every CU around the best 16 candidates of its 32x32
region. Lists of their own for each 16x16 and 8x8 CU would cost 49,152
refinement cycles and about 87,000 cycles a CTU against the budget of 58,000,
and at 8:1 an 8x8 CU is a single decimated sample, which cannot rank
positions. This reading is an open point of the specification.

For each quadrant with a list, for each candidate (px, py), the coarse vector
is ``V = (8px - 64x, 8py - 64y)``. For each 16x16 block of the quadrant that
holds a CU inside the picture, in z-order, and for each offset ``dy`` from -4
to 3 (outer) and ``dx`` from -4 to 3 (inner), the vector is
``v = V + (dx, dy)``:

* the partition forms the SAD of each 8x8 sub-block at ``v``, their sum for
  the 16x16 CU, and, once the fourth block is done, the 32x32 sum at ``v``
  from 64 accumulators (one per offset),
* each CU that is inside the picture and whose reference block (the CU moved
  by ``v``) is legal is offered the vector with
  ``cost = SAD + lambda * (bits(vx - mvp_x) + bits(vy - mvp_y))``, where
  ``bits(d) = 1 + 2 * bitlen(|d|)``, ``bitlen(0) = 0`` and
  ``bitlen(m) = floor(log2 m) + 1``.

Candidates lie on an 8-sample grid and the offsets span exactly 8 samples, so
no CU is offered one vector twice. Every refined vector is checked for each CU
on its own, so a vector that is illegal for the 32x32 CU can still serve one
of its 8x8 CUs.

Each CU keeps its best four vectors, ordered by cost (19 bits, never
saturated inside), then ``vy``, then ``vx`` (signed), which is the raster
order of the reference position. Neither the join band nor refill latency can
change a result, so the reference model and the RTL agree bit for bit.

Windows
~~~~~~~

A candidate's window is the 39x39 luma area that its quadrant's 1,024 vectors
read: columns ``64x + 32qx + Vx - 4`` to ``+38`` and the rows alike. Only the
parts that lie in reachable CTUs inside the picture are fetched, because the
rest may not be reconstructed before these results are used. A vector whose
reference block is not legal for a CU is never ranked for it, so the pixels
that such a vector would read are never needed.

The frame store keeps reconstructed tiles in 8-sample strips, four rows to a
32-byte word (Interface, Frame store). A window starts at ``8i - 4`` in both
directions, so it always spans 6 strips of 10 words, 1,920 bytes.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``part_ctu_buf``
     - The current CTU in two 64x256 SRAMs (left and right 32 columns)
   * - ``part_dec_buf``
     - Two 256x64 SRAMs. In the coarse phase the previous decimated band,
       one column of 8 rows a word, even and odd columns in different SRAMs.
       In refinement the 64 accumulators of the 32x32 sums, in ping-pong
   * - ``part_tile_cache``
     - Eight 256x128 SRAM banks holding eight 64x64 tiles, with tags and a
       valid bit for each strip word
   * - ``part_fetch``
     - Turns a window's missing reachable words into refill bursts, prefetches
       the next candidate's window, and fetches the decimated block
   * - ``part_check``
     - The reach rules as a table of reachable columns for each CTU row, and
       legality queries on reference blocks
   * - ``part_coarse``
     - Sweep window, coarse positions and the four top-16 lists
   * - ``part_refine``
     - Refinement order, window requests, tile-cache and CTU-buffer addresses
   * - ``part_align``
     - The eight 128-bit bank words rotated to the vector's alignment into the
       lanes
   * - ``part_lane`` (x ``LANES``)
     - 16 absolute differences and their adder tree
   * - ``part_rank``
     - Cost, top-4 insert (one candidate a cycle), result words

A SAD lane computes 16 absolute differences and their sum. In the coarse phase
a lane computes one 4x4 quadrant SAD a cycle. In refinement a lane covers two
rows of 8 samples, so four lanes form one 8x8 sub-block and 16 lanes one
16x16 block at one offset a cycle: 64 cycles a block, 256 a candidate, 16,384
for a CTU with full lists. ``LANES`` is a parameter of the RTL package; the
RTL supports 8 and 16, and is built with 8. At 8 lanes every phase takes
twice the cycles.

The tile cache word is 8 samples by 2 rows of one strip. Bank
``(strip mod 4) + 4 * (row pair mod 2)`` at address
``slot * 32 + (row pair / 2) * 2 + strip / 4`` holds it. One read of all eight
banks then gives 4 strips by 4 rows at any strip and row-pair alignment, also
across a tile edge, and one refill beat (8 samples by 4 rows) is two words in
two banks, written in one cycle. The SRAMs have no write mask, so every write
is a whole word.

The CUs of a 16x16 block close (receive their last candidate) in order: the
four 8x8 CUs, the 16x16 CU, and after the fourth block the 32x32 CU. No two
CUs of a partition close within 4 cycles of each other, and ``part_rank``
asserts it.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``top_dispatch``
     - CTU input: descriptor and luma to partition ``y mod 8``; picture start
   * - ``top_track``
     - Done columns of each CTU row, fed by CTU-done messages
   * - ``top_fetch``
     - Fetch arbiter over the sweep and the partitions, and the refinement
       slots
   * - ``top_axi``
     - AXI4 read master, 256-bit, IDs per partition and for the sweep
   * - ``top_collect``
     - Result collector, eight partition channels to one 64-bit port
   * - ``top_regs``
     - Register port on ``reg_clk``, configuration, status and the crossings
       to ``core_clk``

The top has no SRAM. Read data goes to all partitions on one 256-bit broadcast
bus, a chain of register stages along the spine with one stage beside each
column of partitions, with a valid for each partition's own fetches and a
shared valid for sweep beats. Sweep beats are paced from a FIFO of eight beats, one beat every
``ceil(128 / LANES)`` cycles, so a partition never holds the broadcast back. A
burst of up to four beats is requested only when the FIFO has room for it,
counting the beats granted and not yet broadcast. The pace therefore holds
for a read round trip of up to (8 - 4) x 16 = 64 cycles at 8 lanes; a longer
one slows the sweep and with it the coarse search. A due sweep beat takes the
bus ahead of a fill beat, which waits in a queue of four; only a full queue
makes the sweep beat wait.

The fetch grant is a wavefront compare and a round-robin over eight partitions
and the sweep in one cycle. The compare (is the requested tile's CTU done) is
registered one cycle ahead, so the grant cycle holds only the round-robin. A
refill is granted only for a done CTU, so it may wait for the front end but
never reads stale data.

Refinement slots cap the read bandwidth. At most ``SEARCH.slots`` partitions
(default 3) refine at once, and a partition gets a slot only when every CTU
that its CTU may reference is done: the rows from ``max(tile_y0, slice_y)`` to
``y - 1`` done through column ``min(x + y - ry, tile_x1)``, and row ``y`` done
through ``x - lag``. Ready partitions are granted in turn, from the one after
the last grant. While no picture is open a CTU is granted without waiting. A
CTU with empty lists also takes a slot, for its ranking and results. A slot holder then never waits on another partition's
search. Without that condition three partitions could hold the slots while
waiting for a CTU that only the fourth, slotless partition can finish.

Budgets
-------

Cycle budget
~~~~~~~~~~~~

A picture at 60 a second lasts 17.5 M cycles of 952 ps. Partitions 0 and 1
carry five CTU rows of 60 CTUs (300 CTUs), so a CTU may take at most 58,333
cycles. We budget 58,000 at 16 lanes. Search time scales as ``16 / LANES``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Phase (16 lanes)
     - Cycles
   * - Wait for the next band boundary
     - up to 960
   * - Coarse: 35 bands x 120 beats x 8 cycles
     - 33,600
   * - Refinement, first refill to last result word
     - up to 19,500
   * - CTU load, decimated block and phase changes
     - up to 400
   * - Total, worst case
     - 54,460

The refinement and load rows are what the 16-lane RTL takes for a lone CTU
of a 3840x2160 picture with full lists (64 candidates, 256 blocks), with reads
answered in 20 cycles and the read port about a third busy. That CTU takes
about 52,950 to 53,350 cycles in all, and its refinement 18,950 to 19,350
(about 71 cycles a block against 67 at the full lane rate).

The RTL is built with ``LANES`` = 8 (see Sizing), so the coarse search takes
67,200 cycles and refinement about 33,600 (131 cycles a block, which includes
3 cycles to load the reference window), about 102,800 cycles a CTU in all, or
822,400 lane-cycles.

The locked goal for the workload run is ``ctu_lane_cycles`` (a CTU's cycles
times ``LANES``) at most 928,000, which is 58,000 cycles at 16 lanes.

Read bandwidth
~~~~~~~~~~~~~~

The port carries 32 bytes a cycle at its peak, and we plan on 80% of that
(25.6). The sweep takes 3,840 bytes a band in 960 cycles, 4 bytes a cycle.
With no tile reuse a CTU reads 64 windows of 1,920 bytes, 122,880 bytes. A
slot then gets ``(25.6 - 4) / 3 = 7.2`` bytes a cycle, and the refills of a
CTU take 17,067 cycles, just above the 16,384 of the lanes. Averaged over a
CTU, eight partitions need ``8 x 122,880 / 58,000 = 16.9`` bytes a cycle,
so the port is about 65% busy with the sweep. Screen content repeats, and
the tile cache lowers this.

When all eight partitions start a CTU in the same cycle, which the workload
run does, every partition ends its coarse search at about the same time and
refinement queues on the slots. That start-up CTU takes longer than the
steady-state budget above, because the partitions no longer overlap their
coarse and refinement phases. The workload measures it, and the runs record
gives the figure.

Result latency
~~~~~~~~~~~~~~

A CU's four words must reach the east edge within 10 cycles of its last fine
SAD. Each partition has its own result channel across the spine, and the CUs
of one partition close at least 4 cycles apart, so the only shared point is
the east port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Cost
     - 1
   * - Top-4 insert
     - 1
   * - Partition output register
     - 1
   * - Spine registers
     - up to 2
   * - Collector arbitration and output register
     - 2
   * - First word / fourth word at the east edge
     - 7 / 10

The collector serves whole CUs round-robin, so a CU that meets others at the
port waits until the CUs ahead of it have left, and the bound holds only for a
CU alone at the port. An assertion at each level checks its share.

Area
~~~~

The twelve SRAMs of a partition cover 15,752 um2: eight 256x128 of
16.72 x 84 um (11,236), two 256x64 of 16.72 x 42 um (1,404) and two 64x256 of
33.25 x 46.8 um (3,112). The first estimate of 38,000 cells is about
5,000 um2. At 62% utilization (cells, taps and macros over the core) the core
needs about 33,500 um2, so the partition starts at about 260 x 130 um and is
resized from the first synthesis.

Sizing
~~~~~~

The first synthesis gave 112,574 cells a partition at 16 lanes and 96,948
at 8, against the planned 38,000. The excess is storage that the data flow
needs: the reference window and the double-buffered current block
(7,776 flops), the 21 top-4 lists, and the exact top-16 coarse lists with
``LANES / 4`` inserts a cycle for each quadrant. Eight lanes come nearest
the plan, so ``LANES`` is 8, and after two area cuts and the third lane
stage the partition is 93,799 cells (23,167 flops). The outline grows with
it: at 62% starting utilization the partition is 308.12 x 155.25 um, and the
top 1272.54 x 332.24 um. The top logic is 37,929 cells (13,639 flops)
against 22,000.

Power and IR drop
~~~~~~~~~~~~~~~~~

By the SRAM estimates (256x128 4.0 mW, 256x64 2.5 mW, 64x256 3.0 mW) a
partition's SRAMs take 43 mW. We estimate about 100 mW a partition and 0.85 W
for the block, about 2.8 W/mm2. The 3% static drop a rail is shared as 0.6%
inside the partition, which is fed over M6 straps across its whole area, and
2.4% at the top, which carries the whole block's current from the bumps. We
assume the chip feeds M9 from bumps at a 50 um pitch a rail, each a 16 um pad
on the M9 straps, and sign-off takes those pads as the power sources.

Floorplan
---------

* Partition: a rectangle of about 1:2 (308.12 x 155.25 um), every pin on the
  long edge that faces the spine, grouped by interface. The eight tile SRAMs
  stand along the far edge as four facing pairs (MY and R0), and each pair's
  channel holds the rotation into the lanes. The CTU and decimated-buffer
  SRAMs sit at the ends of that band. Lanes, ranking and control sit between
  the macros and the pins.
* The band of the partition nearest the spine, half of its height (the
  requirements ask a third of the M6 tracks), carries no partition M6 wire
  except power straps. The top uses these bands for the read-data broadcast
  and the result buses. A band is 77.76 um high, about 1,215 M6 tracks, of
  which the partition's straps leave about 900 free. With a third, the
  buses' crossing of column 1 overflowed the spine and both bands
  (runs/2026-12-28-reserved-band.rst).
* The partition's result registers stand beside their pins, so that their
  outputs keep most of the budget the top leaves them.
* The partition's outline has a 1.08 um margin around its rows. The outer
  0.9 um of it belongs to the top on M1 to M3 at the spine edge and at the
  sides, and on M4 at the sides, and the partition routes none of its own
  wires there. On M1 to M3 its abstract obstructs everything inside the
  outline but that ring, and on M5 it leaves a window at each pin. Wires of
  the two levels then end at least the kit's line-end spacings apart
  (runs/2026-12-29-short-edges.rst).
* Top: 1272.54 x 332.24 um. Two rows of four partitions with 10 um channels.
  The upper row is mirrored (MX), so both rows face a 10 um horizontal spine
  that holds the top logic. The channels hold cells within 90 um of the
  spine, next to the partitions' pin ends, and are closed to cells further
  out. After the clock tree the top logic fills about 59% of those rows. The
  AXI pins spread over the west end of the spine and the two reserved bands.
  The CTU and CTU-done pins are on the north edge, the results on the east
  edge, and the register port, scan, clocks and resets on the south edge. The
  north and south interfaces reach the spine on M7 over the partitions, which
  never use M7.
* Layers: partitions M1 to M6, top signals to M7, M8 and M9 power.

Clocks, resets and test
-----------------------

* ``core_clk`` enters at the south centre, runs up the channel between the
  second and third partitions to the spine centre, then along the spine to
  the eight partitions. Each partition builds its own tree, its latency is
  carried in its timing model, and the top balances its own registers
  against it. A flat timing run across both levels checks the result.
* ``reg_clk`` clocks only the register port and its side of the crossings.
  The registers cross to the core by a toggle handshake that repeats
  continuously, and status bits come back through two-flop synchronizers.
* Clock gates (ASAP7 ICG cells behind a wrapper): one for each lane group of
  four lanes, the rank lists, and each SRAM's clock.
* Every flop is reset synchronously or not at all, because no ASAP7 scan flop
  has an asynchronous reset. Only the reset synchronizers use the
  asynchronous-reset flop, and they stay off the scan chains: one for
  ``reg_clk`` and four for ``core_clk``, the core's own at the centre and one
  beside each of the AXI, CTU and result ports, which gates that port's
  handshake outputs.
* Scan: flops are swapped for scan flops after the floorplan and stitched by
  location after the first global placement, at most 450 flops a chain
  against the limit of 500. The partitions' chains come out to top ports
  directly, and the ``reg_clk`` flops have chains of their own. In shift mode
  both clocks run at 10 ns with ``scan_en`` high.
* Library: a script copies the kit's ASAP7 views without any SLVT file into
  the build folder, and the flow and sign-off use only that copy. A project
  script checks that no netlist or GDS at either level holds an SLVT cell.

Critical paths
--------------

* SAD adder tree: the absolute differences are registered, then the two
  8-input half sums, then their sum (three lane stages, ``LANE_LATENCY``).
  In one stage the 16-input tree took about 790 ps of full adders.
* Fetch grant: eligibility registered one cycle ahead, round-robin and grant
  in the next.
* Top-4 insert: four comparators in parallel against the stored list, one
  insert a cycle.
* Coarse top-16 insert: ``LANES / 4`` candidates a cycle for each quadrant.
* The broadcast and result buses across 1 mm: register stages at the spine,
  at most two on the result path. The read-data broadcast is a chain of four
  stages, one beside each column of partitions (both rows), each fed by the
  one before it, so that only one copy of the bus runs along any part of the
  spine. Partition p gets its data, valids and flush (p mod 4) + 1 cycles
  after the AXI master. An earlier form (a middle stage and one copy for each
  half of the die) ran three copies of the bus side by side between the
  first and second columns, and took 28% of the top's horizontal wire demand
  (runs/2026-12-25-gatesim-shift.rst).
* The CTU broadcast: one register in the dispatcher could not reach the far
  column in the partition's 550 ps. It now has a stage beside each column:
  the inner columns' stages take the dispatcher's register, the outer
  columns' the inner ones', so a beat reaches its partition two or three
  cycles after it is sent. The partition's ready cannot come back in time and
  is not read: from free it stays high until 256 beats are in, then toggles
  every cycle until the last one, and the CTU port's ready toggles in the same
  way before a CTU's last beat. The dispatcher (now a port register and an
  output register, with no FIFO, since nothing holds a beat back) and the
  stages keep every gap between beats, so the last beat meets a high ready.
  An assertion at each partition's pins checks that no beat meets a low ready.
