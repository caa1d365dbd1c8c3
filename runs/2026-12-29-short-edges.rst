Metal spacing at short edges, and the top's synthesis in one make
==================================================================

The faults
----------

The project's spacing check held every gap to the least spacing of its
metal. The ASAP7 design rule manual asks more where an edge is short: on M1
to M3 25 nm from an edge of at most 36 nm to a longer one, 27 nm between two
edges of 24 to 36 nm, 31 nm where an edge is under 24 nm and 20 nm corner to
corner; on M4 to M7 40 nm between line ends, on one track and on
neighbouring tracks; on M8 and M9 43 and 46 nm at edges under 80 nm. The
kit's deck reports its M1 to M3 rules only where no edge of the other length
class touches the marker, and sign-off's drc judges a sample of the top's
windows, so neither showed these gaps.

``flow/check_spacing.py`` now measures every one of these rules over the
flattened metal of each level's whole GDS (``make spacing-part``, ``make
spacing-top``). On M4 to M7 the neighbouring-track rule grows the metal by
48 nm across the track, as the kit's deck does, and counts a pair only where
the gap between the line ends meets drawn metal along a length. ``make
spacing-bad`` plants a gap of every kind, and the check reports all 17 and
fails. Run flat, the partition takes 6 minutes; the hierarchical form of the
first draft took over 40 minutes on M1 alone.

On the partition of commit 1349f99, rebuilt here (setup +22.6 ps, no router
violation):

.. list-table::
   :header-rows: 1

   * - Rule
     - Gaps
     - Least
   * - M3 tip to side (25 nm)
     - 10,338
     - 21 nm
   * - M4 line end to line end, one track (40 nm)
     - 34
     - 36 nm
   * - M4 line end to line end, neighbouring tracks (40 nm)
     - 170
     - 15 nm
   * - every other rule on M1 to M6
     - 0
     -

The causes
----------

* M3 tip to side. The power grid's M2 to M5 via stacks leave a landing on
  M3 90 nm wide and 34 nm tall. Its 34 nm ends count as short edges, and the
  router keeps a signal wire on the next track only 18 nm from it (21 nm
  drawn), its own end-of-line rule.
* M4, one track. The 34 places lie at x = 133.750 um, 2.304 um apart: where
  an M5 strap crosses an SRAM's supply bar beside the SRAM's right pin edge,
  the via's M4 landing ends 36 nm from the wire that leaves the pin (for
  example ``rd_out[0]`` of ``u_tile_cache.g_bank[2]``).
* M4, neighbouring tracks. The stacks' M4 landings sit on the M2 rails,
  which lie off the M4 track grid by a varying fraction of a pitch. Where a
  track passes 42 to 47 nm from the landing, the router ends signal wires
  on it 15 to 39 nm short of the landing's end. All 170 lie within 60 nm of
  a landing.
* Top. The partition's abstract obstructed only a bloated copy of the
  partition's shapes, with gaps near its outline (none on M2 within 1.296 um
  of the edge) and between its macros, and on M5 its obstructions covered
  the pins. The top's router laid wires in those gaps, up to 1 um inside the
  outline, whose ends came 20 to 26 nm from the partition's own.

The mends
---------

* Before the detailed route, every power via landing on M3 and M4 gets an
  obstruction grown by the difference between the router's spacing and the
  manual's: on M3 13 nm across the track and 7 nm along it, on M4 16 nm
  along it (``flow/route_keepouts.tcl``, both levels). They go in after the
  global route. Put in with the power grid, they closed whole tracks in the
  global route's tiles, and the partition's setup fell to -24 ps at two
  lane adders.
* The partition's grid leaves out the 34 SRAM supply vias whose M4 landing
  ends within 40 nm of an SRAM pin; each bar keeps its other vias, and
  ``check_power_grid`` finds both nets connected.
* The partition's router keeps a ring inside its outline: 0.9 um on M1 to
  M3 along the spine edge and the sides, and on M4 along the sides, and
  20 nm on M5, on M4 along the spine edge and on every layer along the far
  edge, open at the pins. The top routes in the outer 0.9 um of the
  partition's 1.08 um margin, as it did before through the gaps of the
  abstract, and finds no partition wire there.

Trials not kept
---------------

.. list-table::
   :header-rows: 1

   * - Partition trial
     - Router
     - Setup SS
   * - Keep-outs added with the power grid, 50 nm ring on M1 to M5
     - 18 (M5 spacing at pins)
     - -24.0 ps
   * - Keep-outs after the global route, 50 nm ring
     - 18 (M5 spacing at pins: a 50 nm ring is wide metal, 72 nm)
     - +21.0 ps
   * - M4 keep-outs grown 24 nm across the track as well, for the
       neighbouring-track rule
     - over 50,000 in the detailed route (M2 shorts, V3 cut spacing),
       stopped
     -
   * - 20 nm ring, no margin for the top
     - 0
     - +21.5 ps
   * - 0.9 um ring on M1 to M4 along every edge
     - 361 at the pins along the top edge, extraction refused
     -
   * - the same, 20 nm on M4 along the top edge
     - 68 below the SRAMs along the bottom edge, extraction refused
     -
   * - 0.9 um ring but 20 nm on M4 along the top edge and on every layer
       along the bottom edge (kept)
     - 0
     - +22.4 ps, hold +8.2 ps

Top trials, each built by make from the partition's views and stopped in
the detailed route:

.. list-table::
   :header-rows: 1

   * - Partition abstract
     - Global route
     - Setup SS, global route
     - Router violations
   * - M1 to M5 obstructed over the whole outline, 20 nm ring
     - 20% of the die over 115%, 88,300 tracks
     - -404.9 ps
     - 4,724 after 6 rounds (M6 and M7 shorts and spacing, V6 cut spacing)
   * - M1 to M4 over the whole outline less the 0.9 um margin, M5 less
       pin windows
     - 20%, 88,879 tracks
     - -445.9 ps
     - 17,566 after 5 rounds (M6 and M7)
   * - M1 to M3 over the whole outline less the 0.9 um margin, the writer's
       obstructions on M4 and M5
     - 17%, 67,906 tracks
     - -442.9 ps
     - 13,780 after 7 rounds (9,240 M7 shorts, 4,316 V6 cut spacing)
   * - The writer's obstructions, M5 less pin windows
     - 19%, 69,782 tracks, 31 gcell edges short
     - -526.1 ps
     - 9,329 after 12 rounds, 1,389 of them on M6 at y = 162 um, where the
       top reached each pin of the lower partitions through its own M6
       landing and V5

Closing the gaps of the writer's obstructions below M4 takes tracks that
the top's buses had been using, and their detours crowd M6 and M7 over the
partitions, where the top's straps drop V6 vias onto the partitions' M6
straps. Windows at the M5 pins invite a V5 from M6 onto every pin, and the
M6 landings of neighbouring pins, 96 nm apart, break each other's line-end
rules. The abstract kept is the writer's own, as before, over the partition
whose ring now keeps its own wires off the outer margin.
``flow/abstract_obs.py``, which rewrites the abstract's obstructions, stays
in the tree outside the build; it runs in the views stage of commit 13cea45.

The top's synthesis
-------------------

The Makefile named the partition's slow model by a wildcard, which make
expands when it reads the Makefile, so a single make from a clean checkout
synthesized the top with the partitions at area 0. The model is now named
by its path, and the top's synthesis fails unless its log shows the eight
partitions with their area (``tools/check_block_area.py``). ``make
synth-blackbox-bad`` synthesizes the top without the model, as that make
did: 38,233 cells, ``8 0.000 ibc_part``, and the check fails
(``check_block_area: FAIL ... 8 ibc_part with area 0.000``). With the model
it passes: 8 ``ibc_part`` with area 257,393.3.

Results
-------

Built by make at 6 threads from commit b199e5c (the partition's layout and
the top's are those of the commit's sources; the partition's abstract
settings left in ``flow/ibc_part/settings.tcl`` by earlier commits were
unused and are gone):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1349f99)
     - After
   * - Partition router violations
     - 0
     - 0
   * - Partition setup / hold, SS (layout tool)
     - +22.6 / +8.1 ps
     - +22.4 / +8.2 ps
   * - Partition spacing gaps, M1 to M6
     - 10,542 (M3 tip to side 10,338, M4 34 + 170)
     - 214 (M4, neighbouring tracks)
   * - Top synthesis
     - 38,347 cells
     - 38,317 cells (new partition model)
   * - Top router markers
     - 15
     - 87
   * - Top setup SS / TT / FF
     - -254.8 / +19.9 / +112.8 ps
     - -275.2 / +64.6 / +144.2 ps
   * - Top hold SS / TT / FF
     - +26.8 / +15.5 / +4.5 ps
     - +34.7 / +23.8 / +8.8 ps
   * - Top spacing gaps, M1 to M9
     - not measured with these rules (a run on it was stopped for memory)
     - 1,793 (M4 1,789, M5 1, M6 3)

The top's spacing check, run as three processes by layer (M1 30 minutes,
M2 and M3 32 minutes at 17 GB, M4 to M9 15 minutes):

::

   M1 to M3, M7 to M9: no gap
   M4 line end to line end, neighbouring tracks: FAIL, 1789 gaps below 40 nm, least gap 15.00 nm
   M5 line end to line end, neighbouring tracks: FAIL, 1 gap below 40 nm, least gap 17.00 nm
     at (567.552, 161.323) um
   M6 line end to line end: FAIL, 3 gaps below 40 nm, least gap 34.00 nm
     at (287.524, 161.680), (287.524, 171.728), (609.316, 172.048) um

The partition's whole sign-off run on this layout (``signoff run
signoff/ibc_part.toml -j 4 --record``, 2 h 35 min):

::

   SIGNOFF PASS ibc_part: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed

It ran on the partition's layout as built from commit 13cea45; its views
were written again from the same routed database at b199e5c, with the
writer's abstract. Sign-off's slack check reads setup +32.8 ps and hold
+7.6 ps. Mutants: 27 of 30 caught over all modules and 17 of 20 in control
logic. Its six survivors have no better test yet:
``part_tile_cache.sv:101``, ``part_coarse.sv:389``, ``part_fetch.sv:134``
(all modules) and ``part_fetch.sv:604``, ``part_check.sv:69``,
``part_fetch.sv:377`` (control).

Not done
--------

* The neighbouring-track rule on M4 stays a miss at both levels, as do the
  top's M5 and M6 line ends and its 87 router markers.
* Sign-off's drc was not run on the top's new layout (about 2.5 hours).
  Its lvs ran alone (``signoff run signoff/ibc_top.toml --only lvs -j 1``,
  address space held to 38 GB, 915 s): 6 of 7 items pass, and it finds 22
  shorts where the router left 27 short markers (M7, M6, V6)::

     OPEN  lvs          6 of 7 items passed, 915 s
             fail shorts: 22 shorts: net98720 to scan_in[153], net90370 to scan_in[168], ...
* The top's other sign-off checks, flat timing, ``make equiv-top``,
  ``make scan-shift-top`` and ``make ir-top`` were not run on this layout.
* CI was not rehearsed; its spacing step of the top takes about 77 minutes
  as one process.
