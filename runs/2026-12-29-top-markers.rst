The spacing check in tiles, and the top's last router markers
=============================================================

The spacing check's time
------------------------

Run as one flat process, ``flow/check_spacing.py`` took 77 minutes and
17 GB on the top's GDS, and CI stopped at its time limit in that step. The
check now cuts the die into 50 um tiles and measures them in ``THREADS``
processes. Each tile takes every shape that touches it grown by 1 um, whole
and unclipped, so the edges near the tile and their lengths are those of
the flat layer: a rule reaches at most 94 nm, and an edge cut short by the
halo is longer than the longest short-edge class (80 nm) wherever a rule
sees it. A marker counts in the tile that holds its centre.

On the GDS files of commit 0f70a43 (``python3 flow/check_spacing.py ...
--jobs 6``, ``/usr/bin/time -v``):

.. list-table::
   :header-rows: 1

   * - Level
     - Flat, one process
     - Tiles, 6 processes
     - Markers
   * - Partition, M1 to M6
     - 6 minutes
     - 51 s
     - 214, the same list
   * - Top, M1 to M9
     - 77 minutes, 17 GB
     - 8 min 35 s, 0.9 GB a process
     - 1,793, the same list

``make spacing-bad`` cuts its case into 3 um tiles, so that its gaps meet
tile edges and halos; it still reports all 17 gaps and fails. Tiles of 2.1,
2.5, 4, 7 and 100 um give the same 17.

The top's router markers
------------------------

On the layout of commit 0f70a43 the router left 87 markers after the route
stage's ECO. Read from its report:

* 43 V6 cut spacing on VDD and VSS alone, at x = 342.5, 613.0 and 1249.1 um
  and y = 77 and 256 um. Where an M6 strap of the top's grid ends inside an
  M7 strap (over the partitions, where the abstract leaves M6 open), the
  grid laid three M6-M7 arrays at one crossing: ``via6_7_333_288_4_4``
  over it and a one-column array (``via6_7_33_288_4_1``,
  ``via6_7_34_288_4_1``) at each of its edges, with cuts 1 nm apart. A scan
  of the grid database found 10 such vias, at these places only.
* 25 shorts (21 on M7, 4 on M6), 12 M6 line-end keep-outs, 3 M6 end-of-line
  spacings and 2 V6 cut shorts, at the partitions' pins on both spine edges
  (y = 161.4 to 162.0 and 171.5 to 172.1 um). The router's own diagnosis:
  more nets than tracks.
* 2 M6 spacings between a supply strap and a partition's abstract.

The main route had stopped at its round limit of 12 with 113 violations and
the count still falling (315, 271, 224, 265, 161, 189, 113 over rounds 6 to
12); the router's note named the limit as the cause.

Trial on the routed database of commit 0f70a43, in a scratch folder: the 54
signal nets that the markers name lose their wires and are routed again on
fresh guides (24 rounds at most). After 16 rounds 58 markers were left: the
42 supply cut spacings and 16 on M6 at the spine edges. No M7 short was
left.

Mends (commit 220c50a):

* The top's grid drops the smaller of two overlapping supply vias of one
  net on one cut layer (10 vias); ``check_power_grid`` finds both nets in
  one piece.
* The router's round limit at the top is 24.
* After the timing ECO, a marker ECO routes again every signal net that a
  marker names, as the partition's ECO does.

Built by make at 6 threads (route stage 53 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 0f70a43
     - Commit 220c50a
   * - Main route
     - 113 after 12 rounds (259 after its final pass)
     - 14 after 18 rounds
   * - Timing ECO
     - 87 after 6 rounds
     - 14 after 6 rounds (180 cells in another flavor, 142 hold buffers,
       274 nets routed again)
   * - Marker ECO
     - none
     - 9 nets, 13 after 5 rounds
   * - Router markers left
     - 87
     - 13
   * - Shorts among them
     - 27
     - 4 (M6)
   * - Setup SS / TT / FF
     - -275.2 / +64.6 / +144.2 ps
     - -275.6 / +64.3 / +143.5 ps
   * - Hold SS / TT / FF
     - +34.7 / +23.8 / +8.8 ps
     - +34.7 / +23.7 / +9.1 ps
   * - Spacing gaps, M1 to M9
     - 1,793 (M4 1,789, M5 1, M6 3)
     - 1,797 (M4 1,793, M5 2, M6 2)

The 13 markers left (``build/ibc_top/route_drc.rpt``):

::

   Short M6            924.789 161.664  _14208_ / _14219_
   Short M6            925.557 161.664  _14217_ / _14219_
   Short M6           1001.141 161.664  _16086_ / _16088_
   Short M6           1001.141 171.712  _16086_ / _16088_
   Cut Spacing V6      924.768 161.664  _14208_ / _14219_
   EolKeepOut M6 (4), SpacingEndOfLine M6 (2)
                       287.507 161.664 and 171.712  _13999_ / _14001_, _14387_ / _14389_
   Metal Spacing M6    353.856  23.433  VDD / u_part1 (abstract)
   Metal Spacing M6    914.099  17.937  VSS / u_part2 (abstract)

All but the two against the abstract lie on the M6 track at y = 161.68 um
or 171.73 um, the only M6 track that crosses the partitions' M5 pins at the
spine edges: each pin is 84 nm long, and pins stand 96 nm apart, so the
M6 landings of neighbouring pins meet. The spacing check finds the same two
M6 line ends at 287.524 um (34 nm). The two abstract markers have no metal
gap behind them in the GDS (no M6 least-spacing gap at the top).

Sign-off on this layout
-----------------------

The top by parts (``signoff run signoff/ibc_top.toml -j 4 --only`` every
check but design, bench, coverage, mutants, drc, lvs and record, 27
minutes beside other runs):

::

   SIGNOFF FAIL ibc_top (not signed off): 18 passed; failed: routing, levels;
     open: slack, electrical, goals; not applicable: antenna, rebuilt, faults
   OPEN  slack        41 of 42 items passed
     fail setup/func/SS: -0.2749 ns, u_core_reset_sync.rst_n$_DFF_PN0_/QN to
       u_regs.core_copy[32]$_DFFE_PP_/D; 448 of 31244 endpoints miss, by 27.04 ns in all
   OPEN  electrical   1 of 13 items passed
     fail slew/func/SS: 3063 pins over; worst remap115172/B 0.9536 ns (at most 0.32)
   FAIL  routing      4 of 9 items passed
     fail shorts: 3 shorts: _14208_ to _14219_ on M6 at 924.942 161.680 um,
       _14217_ to _14219_ on M6 at 925.758 161.680 um, _16086_ to _16088_ on M6 at 1001.278 161.680 um
   FAIL  levels       0 of 1 items passed
     fail ibc_part: no run of its own has judged this GDS
   PASS  ir           2 of 2 items passed      (ir_drop_pct 0.82)
   PASS  gatesim      22 of 22 items passed

The worst setup path runs from the core reset synchronizer through nine
buffers and an OAI221xp5 that drives 19.5 fF at 0.70 ns of slew (369 ps).
The partition's GDS was written again by this build from the same routed
database: the file differs from the one that its last whole run judged
only in the dates of its library and structure records (250 BGNSTR and 1
BGNLIB record), and ``levels`` asks for a run on this file. The
partition's whole run on it (``signoff run signoff/ibc_part.toml -j 4
--record``, 2 h 20 min beside the other runs):

::

   SIGNOFF PASS ibc_part: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
   figures: setup_slack_ns=0.03281 hold_slack_ns=0.007565 power_mw=86.654 synth_cells=93787

Its figures in ``runs/signoff.csv`` are the same as the last record's, and
its mutant check has the same six survivors. After it the top's
``--only levels`` passes.

The top's drc (``--only drc -j 5``, 6,494 s, 871 of 4,352 windows):

::

   OPEN  drc          3 of 5 items passed
     fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (287.54, 171.73),
       (287.51, 171.73), (287.54, 161.68) and 1 more
     fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (924.78, 161.68)

On the layout before the reserved band took half of the partitions' height
it found 257 markers in 9 rules.

The top's lvs, alone (``--only lvs -j 1``, address space held to 38 GB,
1,169 s):

::

   OPEN  lvs          6 of 7 items passed
     fail shorts: 2 shorts: _16086_ to _16088_, _14208_ to _14217_ to _14219_

On the layout of commit 0f70a43 it found 22 shorts.

CI, rehearsed from a fresh clone of commit 220c50a with an empty HOME at 6
threads, beside the two sign-off runs above and the partition's whole run:
44 passed, 0 failed, 8,429 s (the top's route stage 3,584 s, its spacing
check 671 s, the top's mutants 1,623 s: 28 of 30 and 17 of 20, the five
survivors argued in ``runs/2026-12-25-mutant-survivors.rst``). Its routed
DEF equals the build's byte for byte. Of its own checks on this layout:
``equiv-ibc_top`` EQUIVALENT, ``scan-shift-ibc_top`` PASS (454 chains,
199,259 flops), and flat timing FAIL:

::

   corner  mode       WNS ps      TNS ps   hold ps
   FF      func         81.9         0.0      -8.9
   FF      shift       471.0         0.0      -8.9
   SS      func       -309.2    -77438.3       5.7
   SS      shift       245.1         0.0       5.7

The FF hold misses are the outputs ``axi_araddr[8]``, ``axi_arid[0]`` and
``axi_araddr[13]`` against their output hold budget.

Not done
--------

* The pin pitch on the partitions' spine edges, which the last markers need,
  was not changed: it would lay the partition out again and repeat its whole
  sign-off run.
* The M4 line ends on a power via landing's neighbouring track stay a miss
  (1,793 at the top, 214 in each partition).
