Mutant check failing with no mutant on
======================================

Sign-off's mutant check first runs the testbench on the RTL as Yosys reads
it, with no mutant on. That run failed in the workload: word 0 of CTU
(30, 26) was ``v = (-546, -498)`` with cost 5012 where the model gives
``(-1338, -326)`` with cost 5372. The RTL itself passed in Verilator.

We swapped one module at a time for its Yosys-read copy. Only
``part_fetch`` brought the failure back, and a lock-step run of both copies
showed the only difference in the decimated block of the current CTU: the
Yosys copy kept byte 0 of each beat and lost the others. The write used a
part-select whose start depended on a signal, inside a loop that wrote
several such slices in one process. A 10-line module reproduces the
mis-read. Synthesis read the same code correctly.

Fix: the write is split on the beat index, and each branch writes slices at
constant positions. We also guarded a read of the rank lists that could
pass the end of the array when the queue held an index above 20, which
never happens in normal running but which a netlist or a mutant can reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Workload, RTL as Yosys reads it
     - 2,600 of 2,600 words differ
     - 0 differ
   * - Other ten runs, RTL as Yosys reads it
     - not reached
     - all pass
   * - Bench on the RTL (Verilator)
     - pass
     - pass

A four-state run in the simulator (``registers`` and ``resets``) found no
unknown value on any control output after either reset's release, nor on
the data outputs while their valid is high.

Not run here: the mutant check itself, gate-level simulation and
equivalence.
