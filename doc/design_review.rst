Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S5. Each row gives the failing case, the fix now
in the plan (Design plan) or the interface (Interface), and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Refinement block by block over all 1,024 vectors fetched each window
       four times: 233 KB a CTU, 121% of the read port.
     - Candidates are the outer loop of a quadrant, so each window is fetched
       once. The 32x32 sums use 64 accumulators.
     - ``workload``: ``refill_bytes_per_ctu`` and ``axi_busy_pct``
   * - R2
     - high
     - All partitions finish coarse search together and refine together,
       69 bytes a cycle against 28 left after the sweep.
     - At most ``SEARCH.slots`` partitions refine at once (default 3).
     - ``workload`` with all eight partitions started together: every CTU's
       cycles
   * - R3
     - high
     - The last 8x8 CU, the 16x16 CU and the 32x32 CU closed in one cycle, so
       the last of 12 words left 18 cycles after its SAD.
     - CUs of a partition close at least 4 cycles apart; the collector serves
       whole CUs round-robin.
     - Assertions in ``part_rank`` (spacing) and ``top_collect`` (latency),
       in every run
   * - R4
     - high
     - An 8x8 glyph whose match is outside its quadrant's 16 candidates is
       never refined.
     - None within 58,000 cycles a CTU. Every CU is refined around the best
       16 of its 32x32 region; the reading stays an open point.
     - ``glyph``: repeated 8x8 glyph, result against the model
   * - R5
     - high
     - A vector into the current CTU passed the order check; its refill waited
       forever. A done test during the sweep made lists depend on message
       timing.
     - Rule-based checker only; the current CTU is never reachable; refills
       wait for CTU-done.
     - ``resets`` (case ``self_pattern``): pattern repeated inside a CTU, no
       vector into it; ``late_done``: results unchanged
   * - R6
     - medium
     - Coarse ties went to the first position evaluated, which depends on the
       join band and so on read latency.
     - Ties go to lower cost, then to the raster order of the position.
     - ``axi_latency``: the same CTUs at two latencies give identical words
   * - R7
     - high
     - Partitions 0 and 1 carry 300 CTUs; at 64,000 cycles a CTU a picture
       takes 19.2 M cycles.
     - Budget 58,000 cycles a CTU at 16 lanes.
     - ``workload``: ``ctu_lane_cycles`` against 928,000
   * - R8
     - medium
     - Last CTU row: the lower quadrants had no list, and their SADs read
       decimated rows 270 and 271.
     - Lower quadrants compare only their rows inside the plane; a last-row
       CTU reports 62 CUs.
     - ``borders`` (case ``last_row``) and ``edges`` (case ``short_row``):
       word count and values
   * - R9
     - medium
     - A core reset with reads outstanding took old beats as new data.
     - The read interconnect is reset with ``core_rst_n``; ``CTRL.fetch_stop``
       and ``STATUS.axi_idle`` let software quiesce.
     - ``resets``: reads outstanding across a core reset, and after quiesce
   * - R10
     - medium
     - A 1% / 2% IR split failed at the top with point sources.
     - 0.6% partition, 2.4% top, bumps as 16 um pads at 50 um a rail.
     - Sign-off IR at both levels; the sum of both levels' drops
   * - R11
     - medium
     - A 30 um spine broke the 10 um limit on gaps between partitions.
     - 10 um spine, die 1,272.54 x 332.24 um.
     - Floorplan check: every gap at most 10 um
   * - R12
     - medium
     - Six lanes form no group of four; twenty need 1.25 inserts a cycle.
     - ``LANES`` is 8 or 16 in the RTL.
     - Synthesis and bench at the chosen value
   * - S1
     - high
     - Three partitions hold all slots and wait for CTU (1,0), whose
       partition needs a slot to finish it.
     - A slot is granted only when every CTU that the partition's CTU may
       reference is done.
     - Unit test of ``top_fetch``; ``workload``
   * - S2
     - high
     - A cached tile, or a late CTU-done message, carries over into the next
       picture.
     - A ``pic_start`` descriptor waits until every accepted CTU is done, then
       clears the tracker and every tile tag.
     - ``pic_change``: second picture with other tiles
   * - S3
     - high
     - The CTU input order was undefined; column-first order can hang the
       port and raster order serializes the partitions.
     - Input order by ascending ``K(x, y)`` (Interface, CTU input order).
     - Every run sends CTUs in that order
   * - S4
     - medium
     - A legal coarse position has a window that enters the current CTU, and
       the legality of refined vectors was open.
     - Each refined vector is checked for each CU; only reachable parts of a
       window are fetched.
     - ``glyph`` (case ``window_current``): coarse vector (-32, 0) for the
       upper-left quadrant
   * - S5
     - medium
     - Windows on a 16-sample strip grid take 2,560 bytes for even columns;
       content on a 16-sample grid misses 2160p60.
     - 8-sample strips of four rows a word; every window is 1,920 bytes. The
       tile-cache word becomes 8 samples by 2 rows, bank
       ``(strip mod 4) + 4 * (row pair mod 2)``.
     - ``workload``: ``refill_bytes_per_ctu`` of 122,880 with no reuse

The architecture changes of S1 to S5 (slot condition, picture start, input
order, per-CU legality, strip format and bank map) were checked against the
same budgets: the cycle and read budgets in the plan use the 1,920-byte window,
and the bank map keeps one read of all eight banks for 4 strips by 4 rows.

Changes after the first layout
------------------------------

The changes made for timing and routing at the top (two-stage broadcast,
three lane stages, reset synchronizers at the ports, eight-beat sweep FIFO,
late AR count, channel rows) were reviewed the same way, against the
requirements and the plan alone. Rows C4 and C5 describe what the plan did
not say and the RTL already did; their test is named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The reserved bands cannot carry the buses: a 51.75 um band holds 808
       M6 tracks before straps, the plan claimed about 1,300, and the buses
       over one row at the worst x need about 960.
     - Partly. The plan now gives the band's real capacity. The chains'
       port buffers no longer cross the spine, the scan-enable tree is
       grouped by position and the spine's M6 straps are halved, so global
       routing leaves no edge short. The detailed router still leaves
       24,575 violations (5,805 and 7,968 in two earlier builds) where
       column 2's scan and read-data pins lie under the dispatcher's CTU
       FIFO, and the routed top misses setup by 405.1 ps. Repairs on the
       global routes and a lower placement density were tried and made it
       worse; the broadcast registers need copies per column. Charged to
       the registers that drive them, the read-data broadcast takes 28% of
       the top's horizontal demand, the result channels about 18% and the
       CTU broadcast about 11%.
     - Top route, ``runs/2026-12-24-top-demand.rst``,
       ``runs/2026-12-24-closure-pass.rst``,
       ``runs/2026-12-25-signoff-pass.rst`` and
       ``runs/2026-12-25-gatesim-shift.rst``: open
   * - C2
     - low
     - The floorplan text gave the planned outlines (260 x 130 um,
       1,080 x 280 um) and not the built ones, nor the channel rows.
     - Floorplan and Sizing give the built outlines and the 90 um channel
       rows.
     - ``make floorplan-*``: the floorplan check on the placed databases
   * - C3
     - high
     - With eight beats and bursts of four, the sweep keeps its pace only for
       a read round trip of at most 64 cycles; at 100 cycles coarse search
       slows by about 37,800 cycles a CTU. Sixteen beats covered 192.
     - None in the RTL: the sixteen-beat FIFO took 4,096 registers of a spine
       that was 82% full. The plan states the 64-cycle bound.
     - ``axi_latency`` (latency 2 and 300) passes with equal results; the
       workload runs at 40 cycles. Open for integration.
   * - C4
     - high
     - A second sweep burst granted before the first is counted would
       overflow the FIFO, since the read channel is never stalled.
     - The burst is reserved in its grant cycle and the next request is
       formed only after the reservation counts (the plan now says so).
     - Assertion in ``top_axi`` that a sweep beat always finds room, in
       every run
   * - C5
     - medium
     - A fill burst holding the bus delays sweep beats, and the delay is never
       recovered.
     - A due sweep beat goes ahead of fill beats, which wait in a queue of
       four (the plan now says so).
     - ``workload``: ``ctu_cycles`` with the sweep and refills together
   * - C6
     - high
     - Sweep beats of the old picture, queued or in flight at ``pic_start``,
       reach a partition of the new picture under the new plane's band
       numbers.
     - A ``pic_start`` descriptor also waits until no sweep beat is queued
       or in flight (Interface).
     - ``pic_change`` passes with the rule; no run yet holds a sweep beat in
       flight at a picture start, so the case itself is not reproduced
   * - C7
     - low
     - A port's reset synchronizer may release one cycle after the core's; a
       gated output whose register could rise in the first cycle after the
       release would pass a handshake that the core does not see.
     - Every gated register is cleared by the core reset and needs a cycle
       after the release to rise, so the two releases meet at one edge.
     - ``resets``; the four-state reset check
   * - C8
     - medium
     - ``STATUS.axi_idle`` can read 1 before ``CTRL.fetch_stop`` has crossed
       to the core, and a read issued in that window returns after the reset.
     - None in the RTL. Software waits 16 ``reg_clk`` cycles after writing
       ``fetch_stop`` before it polls ``axi_idle`` (Interface, resets).
     - Open
   * - C9
     - low
     - The result-latency case of R3 was raised again for the 8x8 CUs of a
       16x16 block.
     - As R3: CUs of a partition close at least 4 cycles apart.
     - Assertion in ``part_rank``, in every run

Broadcast chain
---------------

The read-data and CTU broadcasts were rebuilt as chains of stages, one beside
each column of partitions, and the dispatcher stopped reading the partitions'
ready (Design plan, Critical paths). The change was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - A partition's ready toggles once 256 beats of a CTU are in. A last
       beat that comes one cycle after a gap meets a low ready and is lost,
       and the partition never finishes its load; with the ready no longer
       read back, nothing holds the beat.
     - The CTU port's ready toggles the same way before a CTU's last beat,
       and the port register, the dispatcher's output register and the
       stages keep every gap, so the last beat reaches the partition an odd
       number of cycles after the 256th. An assertion at each partition's
       pins checks that no beat meets a low ready.
     - ``edges`` gaps 1 to 3 cycles before every CTU's last beat; with the
       port's toggle removed, that run fails on the assertion
       (runs/2026-12-25-broadcast-chain.rst)
   * - B2
     - low
     - Column c now gets read data, sweep beats and the tag flush c + 1
       cycles after the AXI master, so at a picture start a sweep beat of
       the old picture can still be in the chain, and an outer column's
       flush arrives a cycle after the new CTU's descriptor.
     - None needed: at a picture start every partition is free, and a free
       partition takes no sweep beat before it has loaded its CTU
       (257 cycles) and fetched its decimated block, and allocates no tile
       before refinement.
     - ``pic_change`` passes; no run checks the exact cycle of the flush
   * - B3
     - medium
     - Along a chain the wire length hardly depends on where a stage lies
       between its neighbours, so placement left stages up to a column short
       of their own, and the routed top missed setup by 816 ps on the hop
       from read-data stage 2 to stage 3.
     - The top's placement moves every stage register that lies outside its
       column to the nearer end of it, and holds the stages there.
     - Top route (runs/2026-12-25-broadcast-chain.rst)
