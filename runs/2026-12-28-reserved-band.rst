Metal spacing at the top and the partitions' reserved band
==========================================================

The faults
----------

The top's GDS held gaps below the kit's least metal spacing, among them
M3 at (43.965, 169.425), (607.329, 163.521) and (609.273, 165.681) um and
M2 at (609.795, 163.539) um. Sign-off's drc check judges a sample of the
die's windows, and its deck measures the 18 nm spacing of M1 to M3 only
between polygons that have no edge shorter than 36 nm, so a gap at a line
end passes unseen.

``flow/check_spacing.py`` (``make spacing-part``, ``make spacing-top``)
measures every gap on each metal against the kit's least spacing (18 nm on
M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9), with
the Euclidean metric, at long and short edges and at corners, over the whole
GDS and its cell hierarchy. ``make spacing-bad`` builds a small layout with
five planted gaps, two of them inside a cell placed twice, and the check
reports all five and fails.

On the layout of runs/2026-12-27-repeaters.rst, rebuilt from commit 447c7ed
(same router count and slacks as that record):

* partition: no gap on M1 to M6 (3.5 minutes);
* top: 203 gaps (M2 13, M3 4, M4 25, M5 16, M6 114, M7 31; none on M1, M8,
  M9), least gap 2 nm (8.7 minutes at 6 threads). Every one lies within
  0.1 um of a marker of the router's own report: the four places above are
  the router's metal spacing markers between nets ``_04984_`` and
  ``_05475_`` (M3), ``_20132_`` and ``_20217_`` (M3), ``_00310_`` and
  ``_17339_`` (M3), and ``_17231_`` and ``_17246_`` (M2). 199 of the 203 lie
  at x = 585 to 625 um, 68 in the spine and 131 over partitions 1 and 5.

So the gaps are the router's unresolved violations (2,640, 2,494 of them
at x = 585 to 625 um), not a fault of the GDS merge or of a view.

The cause
---------

The global route's congestion report after the hold repair had 8,732
tracks of horizontal overflow, 5,378 of them at x = 580 to 625 um. There
the spine's gcells held 36 wires on 24 tracks, and the partitions' reserved
M6 bands were full over their whole height (y = 110 to 220 um, capacity 1
to 9 a gcell, each over by one). The read-data chain's hop from column 1 to
column 2, the CTU chain into column 2, the result buses of partitions 0, 1,
4 and 5 to the collector and the AXI master's buses all cross x = 600 um,
on the spine's M2, M4 and M6 and the bands' M6, the only horizontal layers
the top may use there.

Trials on the routed top
------------------------

Each from the routed database, in a scratch folder, 6 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router violations
     - SS setup
     - FF hold
   * - as built
     - 2,640
     - -301.0 ps
     - +0.1 ps
   * - every net a marker names loses its wires (1,704 nets, 9 cells given
       room), routed again
     - 3,136
     - -352.7 ps
     - -12.5 ps
   * - the same for markers outside x = 585 to 625 um (697 nets, 3 cells)
     - 3,631
     - -295.7 ps
     - +0.4 ps

A new route of the marked nets does not converge in the spine, and both
trials left more violations than they began with; neither is kept.

The change
----------

The partition's reserved M6 band, closed to its own signal wires, now takes
half of its height next to the spine instead of a third (``reserved_fraction``
0.5). The requirements ask a third of the M6 tracks; half keeps that third
free and more. The partition then routes with no violation, but its result
outputs, whose registers placement had left 220 um from their pins, missed
the output budget by up to 15.5 ps (9 ends, layout tool, SS). The
partition's placement now puts each register that drives a result output,
alone or through two gates, beside its pin, dealt out eight to a row
inwards from the edge (``output_register_ports``, ``flow/port_registers.tcl``),
and the layout tool then reads +22.6 ps of setup slack after routing
(+25.6 ps before the band changed). Two of the 64 registers, which reach
their pins through more gates once the placer has buffered them, stay
where placement put them.

On the top, with the band but still the old placement of the partition:
horizontal overflow 4,763 tracks, 800 of them at x = 580 to 625 um; the
router's iterations fell to 5 violations, 44 were reported after the ECO
step (34 of them cut spacing of the supply grid's V6 vias); the spacing
check found no gap on M1 to M9.

Results
-------

Built by ``make`` from the committed sources (``make gds-top``, 6 threads),
the partition first, then the top synthesized again on the partition's new
timing model:

* Partition: no router violation; setup +22.6 ps, hold +8.1 ps (layout
  tool, over SS, TT and FF). Its floorplan check passes with the new band.
* Top: 15 router markers (2,640 before), all metal spacing against a
  partition's abstract: 14 on M5 where top wires meet the pins of
  partitions 0 to 7 (at partition x = 80, 102 and 107 um), 1 on M6 beside
  the top's VDD strap over partition 1. The global route has 0 gcell edges
  short (17% of the die above 115% of what detailed routing can fill, up to
  177%). After the ECO step: setup -254.8 ps at SS (TNS -32,913 ps, was
  -35,843 ps), +19.9 ps at TT, +112.8 ps at FF; hold +26.8, +15.5 and
  +4.5 ps.
* ``make spacing-top`` on this GDS: no gap below the kit's least spacing on
  M1 to M9 (the four places named above included), so the router's 15
  markers are against the abstracts' obstructions, which cover more than the
  partition's own shapes. ``make spacing-part``: none on M1 to M6.

Sign-off on this layout
-----------------------

Top, ``signoff run signoff/ibc_top.toml -j 2 --only lock, size, design,
structure, placement, grid, macros, parasitics, corners, power, ir, routing,
slack, electrical, clocks, sdc, constrained, exceptions``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 3752 pins over; worst _50833_/A3 0.9188 ns (at most 0.32)
         fail capacitance/func/SS: 4 pins over; worst rebuffer114667/Y 28.06 fF (at most 23.04)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.24528 ns (at least 0), u_axi.beat_id[3]$_DFF_P_/QN to
         u_axi.rd_data[0]$_DFFE_PP_/D; 448 of 31244 endpoints miss, by 30.2 ns in all
   PASS  corners      17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: nothing fails under the pending row ibc_top:ir in signoff 1.6d: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row ibc_top:routing: remove the row

The ir check now reads 0.82% on VDD and on VSS against the top's 2.4%
share (4.84% before), and routing finds no rule violation; both pending
rows are removed. A second run (``--only lock,equiv,rtl,crossings,rebuilt,
frozen,goals,faults``) passes equiv (6 of 6), rtl (6 of 6) and crossings
(7 of 7) on the new top netlist; goals stays open on its pending row. A
third (``--only lock,gatesim``) passes gatesim, 22 of 22. Not run on this
layout: drc, lvs, mutants, bench and coverage (the RTL and
bench are unchanged), nor the project's flat timing, scan shift and
equivalence runs.

Partition, ``signoff run signoff/ibc_part.toml -j 3 --record`` on the new
partition: when this record was written (2 h 40 min into the run) 25 checks
had passed, among them slack (36 of 36), electrical, ir (0.17% on VDD, 0.18% on VSS),
lvs (7 of 7), routing, equiv, rtl, crossings, macros, clocks, bench and
coverage, and none had failed; gatesim, drc and mutants had not reported.
The partition is therefore not signed off again on this layout.
