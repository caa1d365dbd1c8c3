First layout at both levels
===========================

These runs used the first partition netlist at 16 lanes (112,973 cells
after synthesis), before ``LANES`` was set to 8, to try the floorplan and
flow scripts on the real design.

Partition
---------

The outline was derived at 62% starting utilization: 324.76 x 163.62 um,
well above the planned 260 x 130 um because the cell area is three times
the estimate. The tile SRAMs stand as four MY/R0 pairs along the far edge
with 10.8 um pin channels, the CTU SRAMs at the left end and the
decimated-buffer SRAMs at the right end. Every pin is on the spine edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - WNS (SS)
     - TNS
     - Hold
     - Router DRC
     - Run time
   * - Placed
     - 68.6%
     - -2,294 ps (no repair)
     -
     -
     -
     - 46 s
   * - Clock tree
     -
     -
     -
     -
     -
     - 78 s
   * - Routed
     - 70.4%
     - -190 ps
     - -150 ns
     - +22 ps
     - 0
     - 27 min

The tree has 17 ps of skew and 398 to 415 ps of latency, with 998 clock
buffers and about 950 hold buffers. The worst routed paths are the SAD
adder tree (22 full-adder levels from the difference register to the sum)
and ``res_data[59]``, which has 227 ps of wire to its pin. 29 nets break
the maximum slew. The placement stage did no timing repair, which the next
run adds. The scan chains were too long (40 chains, 629 flops at most)
until ``SCAN_PART`` followed the flop count.

Top
---

The die is 1339.07 x 348.98 um, the gaps between partitions 9.94 um and
the spine 10.0 um. Placement and the clock tree ran, but global routing
stopped with GRT-0116: 28% of the die over capacity, up to 519%, around
the spine centre. The spine holds about 50% cells against the planned 27%,
and over the partitions the only horizontal capacity left to the top is
the spine and the reserved M6 bands. Changing the layer adjustments did not
help. The next run looks for the cause in the congestion map and the
buses that cross the centre.
