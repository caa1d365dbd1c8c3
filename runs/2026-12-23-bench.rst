First testbench runs on the RTL
===============================

The eleven runs of the top-level testbench were run on the whole RTL in
Verilator, as sign-off runs them (``--only design,bench``). Every result
word of every case matched the reference model.

.. list-table::
   :header-rows: 1

   * - Figure (workload run)
     - 16 lanes
     - 8 lanes
   * - ``ctu_cycles``
     - 88,988
     - 170,460
   * - ``ctu_lane_cycles``
     - 1,423,808
     - 1,363,680
   * - ``refill_bytes_per_ctu``
     - 122,496
     - 122,496
   * - ``axi_busy_pct``
     - 39.1
     - 20.4
   * - run time of all eleven runs
     - 69 s
     - 100 s

The workload misses its goal of 928,000. All eight CTUs of the diagonal
start together, end their coarse search together and then queue on the
three refinement slots. At 16 lanes the first three CTUs finished in 52,000
to 53,000 cycles, inside the budget, and the other five in 67,000 to 89,000.
The read port was only 39% busy, so the slots bind, not the bandwidth. In
steady state the partitions are staggered by the wavefront and the slots
rotate, which the plan's budget assumes; this run does not show that case.

An earlier RTL build failed the collector's latency assertion in four runs,
and one build hung in the AXI latency case. Neither is seen with the RTL
of these runs, and we did not trace which change removed them.

The runs take longer than the 40 s that sign-off suggests, so the gate
simulations and mutants take longer too.
