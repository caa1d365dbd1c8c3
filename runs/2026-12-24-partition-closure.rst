Partition closure at 8 lanes
============================

The partition was rebuilt from the ``LANES`` = 8 netlist (92,658 cells,
22,903 registers, 28,310 um2) with the outline derived again at 62%
starting utilization: core 305.32 x 152.82 um, die 307.48 x 154.98 um. All
figures are at the slow corner with scan flops, clock gates, 5% OCV and the
30/8 ps uncertainty, on 6 threads.

The first placement missed by 2.3 ns on ``scan_in`` into the scan input
of a rank register. The functional SDC still timed the chain inputs for
setup, although the scan enable is held low there, so we cut setup from
``scan_in`` in func mode and kept hold, which shift mode needs. The next
worst path, -239 ps, ran from ``u_refine.land_valid`` into the reference
window; timing repair in the placement stage, which the first layout did
not run, fixed it and the fan-out of ``u_refine.active``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS
     - TNS
     - Hold
   * - Placed, before repair
     -
     -
     - -251.7 ps
     - -161.7 ns
     -
   * - Placed
     - 106,840
     - 68%
     - +45.9 ps
     - 0
     - -9.6 ps (ideal clock)
   * - Clock tree
     - 111,954
     - 69%
     - +17.2 ps
     -
     - +7.9 ps
   * - Routed
     - 118,297
     - 70%
     - -11.4 ps
     - -213 ps
     - +7.1 ps at FF

The tree has 882 buffers, 15.7 ps of skew and 384 to 399 ps of latency.
The SRAM clock pins are taken off the clock net before the tree is built
and hung on their clock gates afterwards, so each SRAM sits on the register
tree (212.8 ps at FF against a register mean of 206.2 ps). The twelve SRAM
gates are ICGx8DC, because ICGx1 drove the 25 fF clock pin at about 400 ps
of slew. Routing left no router violation and no antenna violation.

A partial sign-off run (``slack``, ``electrical``) on the routed layout
gave:

::

   OPEN  electrical   10 of 13 items passed, 367 s
     fail slew/func/SS and slew/shift/SS: u_rank_gate.u_icg/SE 0.3534 ns (at most 0.32)
     fail port_buffers: 3 ports meet logic with no buffer: fr_ready, fr_slot_grant, res_ready
   OPEN  slack        35 of 36 items passed, 368 s
     fail setup/func/SS: -0.020251 ns, rd_data[186] to rd_data_q[186]; 124 of 47487 endpoints, 1.101 ns in all

Setup is -20.3 ps at SS and +121.0 and +163.5 ps at TT and FF; hold is
+30.3, +19.2 and +5.8 ps. The remaining setup misses are the SAD adder tree
(about 790 ps of full adders between the difference and sum registers of
``part_lane``) and the ``rd_data`` input registers, whose hold padding at
FF costs about 100 ps at SS. The fixes are a register between the two
8-sample half sums of the lane, and an earlier clock on ``rd_data_q``
listed as a timing offset. The SE pin of the rank list's clock gate hangs
on a scan-enable buffer 156 um away, and three inputs need a port buffer.

Not run: the rest of sign-off (``clocks``, ``sdc``, ``constrained`` and
``exceptions`` were still running when this was written), DRC, LVS,
power and IR drop. The GDS was written by the layout tool itself and not
merged with an open tool.
