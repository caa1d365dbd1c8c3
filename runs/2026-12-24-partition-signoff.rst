Partition: closure and the first whole sign-off run
===================================================

The partition was built again from synthesis on 6 threads with three lane
stages (93,799 cells, 23,167 registers) and run through sign-off. Die
308.12 x 155.25 um, core 305.96 x 153.09 um, 62% at the start.

Closure
-------

The previous record left sign-off setup at -20.3 ps (``rd_data`` inputs and
the SAD adder tree), a clock-gate SE pin at 353 ps of slew and three inputs
without a port buffer. The changes, each for one of those lines:

* The lane registers its two 8-sample half sums (``LANE_LATENCY`` 3), so no
  stage holds more than three adder levels.
* ``rd_*`` inputs: 500 ps outside and a least outside delay of 20 ps, since
  the top's half-die copy drives them from close by; their hold padding then
  lies in the top's short leg.
* Every port gets a BUFx2 (the tool's own choice was a hold buffer), kept as
  inserted, since hold repair had resized ``scan_out[40]``'s to a hold buffer
  whose input then read 400 ps of slew at sign-off.
* Each clock gate joins the scan-enable tree beside its nearest flop.
* The repair on global routes keeps 20% of each slew limit and 10% of each
  load limit in hand (a flop input in ``part_refine`` had read 338 ps).
* The route stage ends with an ECO step that moves each cell a router
  marker names by one site, with every other cell locked, and routes its
  nets again. One build left three markers at one flop (M2 end-of-line keep
  out); the step cleared them. Mirroring the cell in place shut in a
  neighbour's pin and was dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - Placed
     - +23.3 ps
     - 0
     -
   * - Clock tree
     - +2.3 ps
     - 0
     - +8.1 ps
   * - Routed (layout tool, SS)
     - +16.6 ps
     - 0
     - +5.0 ps

Routing left no router violation. The run repeats exactly: the CI rehearsal
in a fresh clone gave the same WNS, TNS, hold and DRC count.

Sign-off
--------

``signoff run signoff/ibc_part.toml -j 4`` on the routed layout and the GDS
merged by KLayout:

::

   PASS  rebuilt      4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       15 of 15 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.63914 % (at most 0.6), 4.47 mV at clkbuf_5_28_0_core_clk (253.422, 45.36)
   PASS  routing      6 of 6 items passed

The run was then stopped by the machine's memory limit (a second sign-off
run, the top's mutant check in a CI rehearsal, was going at the same time),
before ``drc``, ``gatesim``, ``mutants``, ``goals`` and ``record`` and
before it wrote its report.

The VSS drop is 0.64% against the partition's share of 0.6%, at a clock
buffer in the lower third, the part furthest from where the top feeds the
M6 straps from M7. VDD passed. The fix for the next layout is a wider or
denser M6 strap set below the reserved band, where the partition's own
wiring leaves room; it changes the abstract, so the top follows.

The checks that the lost run had not reached, run again with ``--only``:

::

   PASS  gatesim      22 of 22 items passed, 4104 s
   PASS  drc          3 of 3 items passed, 4478 s
   FAIL  mutants      1 of 2 items passed, 5398 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

The control-logic bar is met. The five survivors of the draw over all
modules: a bit of the tile-row compare in ``part_check``, the next-row tag
match in ``part_tile_cache``, the row bound and a list key bit in
``part_coarse``, and ``two_cols`` in ``part_fetch``; three control
mutants survived too (``dec_done``, ``part_check``'s ready, a ``part_fetch``
state). None has a better test yet; they stay listed.

Not run or not judged: ``record`` (no whole run finished to write
``runs/signoff.csv``), and the SRAM power and timing, which rest on
typical-only views and are estimates.
