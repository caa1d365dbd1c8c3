The top's clock trunk and a route with the clock nets first
=========================================================

CI stopped the top's route stage at its 4,200 s limit. Here the stage had
taken about 54 minutes at 6 threads (the router's own 3,207 s and about
2 minutes for the global route and its hold repair), and the CI host is
slower. The limit is now 7,200 s, the default of the other stages.

The trunk
---------

Sign-off's clock arrivals at SS on the previous layout fell into two groups:
the registers of the west half (``u_axi``, ``u_dispatch``, the read-data
chain's west stages) at 950 to 1,008 ps, and those of the east half
(``u_collect``, the result stages) at 811 to 876 ps. The tree builder had
put the west half's second level (``clkbuf_2_0_0_core_clk``, x = 492.5 um)
and the east half's (x = 733.7 um) 133 and 109 um from the first level at
the spine's centre. The router gave the net to the west 645 um of wire for
a 241 um span. Its global route left the spine at the centre, went up the
channel beside column 2 to the die's north margin, west along the margin on
M4 and down over partition 5 on M7 to x = 492.5 um, because every
horizontal layer of the spine is over its capacity from x = 400 to 800 um.
The layout tool's clock report on that route reads 583 ps of slew on that
net against a high pulse of 475 ps.

The same global route estimated 600 ps of clock skew and -1,056.4 ps of
setup at SS, and the hold repair that followed added 3,763 cells to the
spine. The port registers' spread (565 of 596 over sign-off's bound) and
the setup loss on the read-data chain's hop from column 1 to 2 (launched
in the late half, captured in the early one) follow from it.

Trials on the previous clock tree database, judged at the global route
(guide length of the trunk net, the estimate's setup and hold at SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk wire
     - SS setup / hold
     - Kept
   * - as committed
     - 645 um
     - -1,056.4 / -178.5 ps
     -
   * - each trunk net given a longest length of 1.2 times its span plus
       20 um (a routing limit of the layout tool)
     - 645 um, the guides unchanged
     - -1,056.4 / -178.5 ps
     - no
   * - trunk nets held to M4 and M5
     - 362 um
     - -822.7 / -162.3 ps
     - no
   * - trunk nets held to M6 and M7
     - 455 um
     - -1,030.2 / -103.6 ps
     - no
   * - the tree evened out by the layout tool after the global route
     - 645 um
     - -839.1 / -171.4 ps (skew 501 ps)
     - no
   * - clock nets routed alone first, the other nets incrementally after
     - 242 um
     - -751.6 / -21.6 ps (skew 412 ps)
     - yes

The same evening-out of the tree on the routed database (two rounds, each
routed again) read setup -613.9 ps at SS, -238.3 ps at TT and -44.1 ps at
FF, worse than the route it started from, and was dropped.

The route stage now routes the clock nets alone, with every other net held
back, and then routes the others incrementally round them
(``flow/ibc_top/route.tcl``, CLOCK NETS FIRST). Their global route ends
with 18% of the die over 115% of its tracks, against 10% when all nets
route together, but the hold repair that follows adds 1,600 cells in place
of 3,763.

Routed results
--------------

Both from the same clock tree database, 6 threads.

.. list-table::
   :header-rows: 1

   * - Route stage
     - DRC
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - SS TNS
     - Router time
   * - all nets together
     - 3,360
     - -555.8 / +32.3 ps
     - -192.8 / +22.6 ps
     - -31.8 / +7.6 ps
     - -436,617 ps
     - 3,207 s
   * - clock nets first
     - 1,301
     - -474.9 / -17.9 ps
     - -62.1 / -2.9 ps
     - +125.5 / +2.7 ps
     - -392,753 ps
     - 3,553 s

The router's count fell from 81,915 to 878 and ended at 1,301 after 11
rounds; most of what is left lies at x = 604 to 611 um in the spine, under
the result pins of partitions 1 and 5 (312 dead ends, 135 M4 and 122 M6
end-of-line keep-outs, 134 M6 shorts). The hold misses are two CTU input
registers, ``u_dispatch.beat_q[80]`` (-17.9 ps) and ``beat_q[112]``
(-16.3 ps); the top's route has no repair after routing.

The build's route was copied from the trial's folder, whose stage script
equals the committed one, and the stage's content stamp was written for
it; the GDS and the routed netlist were then made by ``make``. CI's steps,
run in a fresh clone with an empty HOME at 6 threads, routed the top again
from the sources in 4,619 s with other runs beside it, and wrote the same
routed DEF and router report byte for byte.

Sign-off by parts
-----------------

``signoff run signoff/ibc_top.toml -j 4 --only`` every check but mutants,
drc and lvs, on this layout (46 minutes): 19 pass, among them clocks, which
failed before, and gatesim (22 of 22), equiv, crossings, sdc, constrained,
exceptions, corners, power, bench and coverage. The tree now reaches the
port registers at a mean of 673.2 ps at SS (891.2 ps before), and their
spread is 41.6 ps against the bound of 47.6 ps (88.1 ps, 565 of 596 over,
before).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - Clock nets first
   * - setup SS / TT / FF
     - -538.5 / -198.8 / -39.5 ps
     - -473.1 / -55.6 / +154.2 ps
   * - hold SS / TT / FF
     - -26.5 / -36.3 / -45.0 ps
     - -9.2 / -2.0 / +0.4 ps
   * - worst output setup (SS)
     - -327.8 ps, ``ctu_ready``
     - -108.0 ps, ``res_data[63]``
   * - recovery, ``core_rst_n`` to ``u_axi_reset_sync`` (SS)
     - -79.8 ps
     - -87.0 ps
   * - port registers over the spread bound (SS)
     - 565 of 596
     - 0 of 596
   * - slew pins over the limit (SS)
     - 3,374
     - 5,092
   * - rule violations, open nets
     - 4,264, 1
     - 1,152, 3
   * - static drop VDD / VSS (sign-off's own, 'tool:' row)
     - 4.84 / 4.82%
     - 4.84 / 4.82%

The setup miss at SS is now the collector's hop along the spine
(``result_data_stage[0][53]`` to ``result_data_spine[53]``, 3,971 ends) and
at TT five ends of the read-data chain's hop from column 2 to 3. The hold
misses are the two CTU input registers above. The electrical check also
finds five register-port inputs (``cfg_wdata[16]`` to ``[19]`` and
``[23]``) that reach a gate with no buffer between; so did the previous
layout's run, whose pending row did not name them. More pins break the slew
limit than before; the route stage still repairs nothing after routing.

Own checks on this layout: ``make equiv-top`` EQUIVALENT, ``make ir-top``
1.23% on VDD and 1.12% on VSS, ``make ir-sum`` 1.50% and 1.38%, ``make
handoff`` passes, and ``make scan-shift-top`` shifts every one of the 454
chains (199,259 flops). Flat timing still fails, by less:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Before
     - Clock nets first
   * - SS func WNS / hold
     - -684.9 / +11.8 ps
     - -527.7 / +0.8 ps
   * - SS shift WNS / hold
     - -75.7 / -95.1 ps
     - -81.5 / +0.8 ps
   * - FF func WNS / hold
     - -31.8 / +3.0 ps
     - +84.6 / +7.6 ps
   * - FF shift hold
     - -194.0 ps
     - -14.5 ps (output ``scan_out[37]``)

'tool:' rows tried again
------------------------

* drc, on this layout, ``--only drc -j 5`` beside other runs: it finished
  in 154 minutes on 871 of the die's 4,352 windows (the deck's sample) and
  found 257 markers in 9 judged rules (116 M4.S.2, 76 M6.S.2, 32
  V6.S.1-2-3, 12 M5.S.2, 8 M7.S.2, 7 V5, 3 V4, 2 M4.W.5, 1 M2.S.6); 911,234
  markers of 16 rules that stock blocks also break are not judged. 202 of
  the 257 lie at x = 600 to 616 um in the spine, with the router's own
  violations. The row is no longer a 'tool:' row: the check runs, and the
  route fails it.
* lvs, on the layout before this route, with the address space held to
  38 GB: five of its six items pass in 15 minutes (``gds/wires``,
  ``gds/cells``, ``wells``, ``devices``, ``ports``), then its trace of
  metal to the pins stops with a MemoryError on an array of 197 million
  contacts, so opens and shorts are not judged. It stays a 'tool:' row.
* ir, after the partition's whole run: 4.84% on VDD and 4.82% on VSS on
  both layouts, as on the one before; it still draws each partition's
  current at its straps' centre line, and stays a 'tool:' row.

CI run
------

``.ci/run`` in a fresh clone of the route change, with an empty HOME at 6
threads and beside the drc run: every step passed or was listed but the
top's mutant step, which was stopped at its start when free memory fell
under 4 GB beside the drc run. Run again alone afterwards with CI's own
command and time limit, it caught 28 of 30 over all modules and 17 of 20
in control (2,281 s), with the five survivors of
``runs/2026-12-25-mutant-survivors.rst``. The top's route stage took
4,619 s of its 7,200.

Not done
--------

* The route stage repairs nothing after routing, so the hold misses at the
  two CTU input registers, the slew pins and the output and recovery misses
  stay.
* The five register-port inputs without a buffer: the placement's
  port-buffer command left them out, and why was not traced.
* No whole top sign-off run, so no record row; the partition was not run
  again (its whole run on this build gave SIGNOFF PASS, 29 checks).
