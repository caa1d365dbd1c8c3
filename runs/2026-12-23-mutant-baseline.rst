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

Mutant check
------------

With the fix in, the mutant check of the top ran whole (2,329 s on 6
cores, commit "Drop the partition's router DRC row"):

::

   FAIL  mutants      1 of 2 items passed, 2329 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw met its bar. The survivors of the draw over all modules
were ``u_axi.outstanding[3]`` stuck at 0, ``fr_slot_req`` of a partition
dropped at the start of refinement, a clock-gate enable of the decimated
buffer stuck at 1, the first stage of the core reset synchronizer stuck
at 1, and one key bit of a coarse list. The proof that would set aside
equivalent mutants did not finish in 15 minutes.

The slot mutant changes no result, only how many partitions refill at
once. The frame store now fails a refill request that makes more
partitions refill at once than ``SEARCH.slots``; with that mutant planted
by hand the workload run fails at cycle 70,507 ("refill AR id 7 makes 4
partitions refill at once with 3 slots"), and the unchanged RTL passes.
The whole check has not been run again since; the control survivors
(``top_track`` sent-column row select, the fetch arbiter's write pointer
reset, a ``part_fetch`` state test and ``part_refine``'s active flag)
still need tests of their own.
