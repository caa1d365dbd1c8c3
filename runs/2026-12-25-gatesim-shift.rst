Top gate simulation from power-up, shift-mode hold between the clocks, wire demand by register
==============================================================================================

Every figure below comes from ``signoff`` 1.6d and from builds at 6 threads.
The top was not built again: its netlist after synthesis is byte for byte the
one that the last session's sign-off judged (sha256 ``932ac22e...``), and its
routed DEF and GDS are that session's, so the checks below read the same
layout as ``runs/2026-12-25-signoff-pass.rst``. The top's route stage, whose
input stamp changed with the RTL, ran again at the end of the session
(``make THREADS=6 route-top gds-top netlist-top``, 12.7 minutes): the routed
DEF and netlist came out byte for byte the same, and the GDS differs only in
1,716 bytes of its structures' date stamps.

Gate simulation of the top from random power-up state
-----------------------------------------------------

The last sign-off of the top failed all 22 gate-level runs from the random
starts 2 and 3 at their first clock edge, with ``part_rank``'s order
assertion in ``u_part4``. A scratch build of the simulator on sign-off's own
flattened netlist, with a probe in ``part_rank``, showed the cause:

::

   PROBE edge ibc_tb.dut.u_u_part1.u_rank t=476 rst_n=0 start=0 push=1
   PROBE edge ibc_tb.dut.u_u_part2.u_rank t=476 rst_n=0 start=0 push=1
   PROBE edge ibc_tb.dut.u_u_part4.u_rank t=476 rst_n=1 start=0 push=1
   [0] %Error: part_rank.sv:388: Assertion failed in ibc_tb.dut.u_u_part4.u_rank

The bench asserts the reset at 0.1 ns, before the first edge at 476 ps, and
the top's synchronizer clears at once, so every partition's reset pin is low
at that edge. But the partition registers its reset twice (one flop at the
pin, one driving its tree), and those two flops come up at any value: for
the first two edges ``rst_n`` inside a partition may read high while its pin
is low, and the assertions judged the random state of the close queue.

Fix (RTL, reason: the failing gate simulation): the assertions of
``part_rank``, ``part_refine`` and ``part_coarse`` now also need the
partition's reset pin high (``check_en``, which no logic reads). The
partition's netlist after synthesis is unchanged byte for byte, so its
layout and views did not change.

* Scratch build on the top's synthesized netlist: 33 of 33 runs pass (11
  bench runs from random starts 1, 2 and 3).
* ``signoff run signoff/ibc_top.toml --only gatesim``: 22 of 22 runs pass
  (synthesized and final netlists, random starts and all ones); the check
  failed only on its pending row, which is now removed.

Hold between the two clocks in shift mode
-----------------------------------------

In shift mode the tester drives both clocks in phase, so the shift
constraints time ``reg_clk`` and ``core_clk`` together. The worst hold miss
of the top was ``u_regs.shadow[33]`` (``reg_clk``) to
``u_regs.core_copy[33]`` (``core_clk``), -532.6 ps at SS: the ``reg_clk``
tree is about 0.3 ns deep and the ``core_clk`` tree about 1 ns. Of the 197
ends that missed hold in shift mode at SS, 40 were such paths between the
clocks (37 into ``core_copy``, three into synchronizers' first stages).

While shifting, ``scan_en`` selects the scan input of every scan flop, and
each chain holds flops of one clock only, so none of these paths captures
anything. The shift constraints now drop their hold check, from the
registers of each clock to those of the other; setup stays. A first form,
from clock to clock, also cut the hold check of the ``reg_clk`` chains' scan
ports, which are timed against ``core_clk``; sign-off's constraint check
failed it (``port_hold: 4 ports are timed against a clock for setup, with
hold cut``), and the exception now names registers.

``signoff run signoff/ibc_top.toml --only slack,constrained,exceptions,sdc``
on the same layout:

======================  ===================  ==================
Shift-mode hold         Before               After
======================  ===================  ==================
SS                      -532.6 ps, 197 ends  -128.1 ps, 157 ends
TT                      -425.2 ps, 488 ends  -134.3 ps, 448 ends
FF                      -359.7 ps, 673 ends  -133.6 ps, 633 ends
======================  ===================  ==================

The worst shift-mode hold miss is now the functional one,
``u_part6/fr_data[25]`` to ``fetch_data_spine[187]``, the same as in
functional mode. Flat timing of the shift mode on both levels' final
netlists (``flow/flat_timing.tcl``, run by hand on the existing netlists):
hold at SS -545.0 ps before, -80.0 ps after; at FF -365.7 ps before,
-138.0 ps after; setup unchanged (+81.1 ps SS, +399.4 ps FF).

Wire demand by register
-----------------------

``flow/wire_demand.py`` charged each net to the register or partition pin
that drives it, through buffers. Registers of the top level itself have no
hierarchical name, so the script traced them through their first input pin,
which for a scan flop is its scan enable: 7.6% of the demand stood under
``port scan_en``. A net driven from Q or QN is now charged to its register.
On the top after its clock tree (1,129,480 um of horizontal half-perimeter,
1,676 nets across x = 320 um):

===============================================  ==========  =====
Source                                           um          Share
===============================================  ==========  =====
read-data half copies (``half_rd_data``)         133,740     11.8%
partition result pins (``res_data``)             113,580     10.1%
read-data middle stage (``mid_rd_data``)         95,300      8.4%
CTU broadcast (``u_dispatch.part_data``)         88,350      7.8%
nets into partition ``rd_data`` pins             68,720      6.1%
collector FIFOs                                  59,250      5.2%
AXI beat register                                54,760      4.8%
first result stage (``result_data_spine``)       52,270      4.6%
scan enable tree                                 6,050       0.5%
===============================================  ==========  =====

The read-data broadcast from the west edge to all eight partitions takes
28% of the demand, near the 256 x 1,100 um that any tree from the west edge
needs; the result channels to the east edge take about 18%, the CTU
broadcast about 11%. The crowded columns are x = 320 um (AXI sweep FIFO
and read queue reaching east over the trunk) and x = 600 to 640 um (CTU
port, fetch queues and result channels).

A stale unit bench
------------------

``tests/unit/tb_part_coarse.sv``, which no make target or CI step runs,
fails at this commit and at the one before it: 940 of 1,050 list entries
differ from its exhaustive search (equal sums, other positions). The bench
dates from the first RTL; the sign-off bench, whose result words all equal
the reference model's, passes. It is listed as a miss in the README and not
changed here. ``tests/unit/tb_part_refine.sv`` passes.

Partition sign-off on the changed RTL
-------------------------------------

``signoff run signoff/ibc_part.toml -j 6 --record`` (87 minutes) on the
same layout and the new RTL: SIGNOFF PASS, 28 checks pass (slack 36 of 36,
worst setup +34.5 ps at SS and hold +8.9 ps at FF; ir VSS 0.27%; drc;
lvs; gatesim 22 of 22; equiv; rtl; coverage 99.7% of lines and 99.0% of
branches; mutants 90% over all modules and 85% in control logic, the
survivors those of the last run). ``runs/signoff.csv`` came out unchanged.

The top's lvs check alone
-------------------------

``signoff run signoff/ibc_top.toml --only lvs -j 1``, with nothing else
running, under ``/usr/bin/time -v``: sign-off's own process grew from 2 GB
to 49.0 GB (maximum resident set 48,984,900 kB) in 17 minutes 52 seconds,
while it held the top's GDS to its database, and was killed by the memory
limit (signal 9) before it reported. With the drc check's two failed tries
of the last session, neither deck can judge the top on this machine; both
stand in ``signoff/pending`` as 'tool:' rows. In their place stand the
project's own checks: the router's rule check (24,575 violations, 1 open
net) and the equivalence proof of the routed netlist against the RTL.

The top's mutant check alone
----------------------------

``signoff run signoff/ibc_top.toml --only mutants -j 4``, alone on the
machine (34 minutes): 27 of 30 caught over all modules (90%, bar 85%) and 16
of 20 in control logic (80%, bar 70%), so both bars pass; the check failed
only on its pending row, which is removed, with the CI step's row. Its
search for survivors that no output can see did not finish: one Yosys run
grew to 42 GB and was killed, and the other had not finished after 15
minutes, so the seven survivors count as survivors. They are: a constant
bit of ``half_pic_height`` into ``u_part0`` (``rtl/ibc_top.sv`` line 426), a
decimated buffer's clock-gate enable stuck at 1 (``u_part4``), a coarse-list
sum bit (``u_part5``), the tracker's ``accept_y`` compare
(``rtl/top_track.sv`` line 135), the fetch queue's reset
(``rtl/top_fetch.sv`` line 80), a fetch state compare in ``u_part6`` and
``part_refine``'s ``!run_busy`` in ``u_part7``. Each needs a better test,
not a change of the design. The last figure, 25 of 30, was measured before
the frame store checked the slot count.

Next steps for the top, from the reports above
----------------------------------------------

No RTL or flow change for the top's route went in this session. What the
reports point to, for the next one:

* CTU broadcast. One ``part_data`` register cannot reach the far column in
  a cycle (875 ps of wire against the partition's 550 ps budget), and the
  partition's ready is read back across the die in the same cycle. A scheme
  with no long single-cycle path: per-partition valid and ready registers
  beside each partition, ``part_data`` held still for a multicycle path of
  three cycles (with an assertion in the dispatcher that it never changes
  while a valid is on its way), and one beat every few cycles. The
  partition's ready counts every cycle with ready high as a possible
  transfer, so once 256 beats are in it toggles every cycle until the last
  one; a sender that learns the outcome late must therefore retry after an
  odd number of cycles, or it can miss the last beat for ever. The
  interface specification's "257 beats back to back" would change to the
  new pace (257 beats of a CTU against some 168,000 cycles of search).
* Read data. The broadcast from the west edge takes 28% of the horizontal
  demand; the half copies and the middle stage overlap between x = 360 and
  600 um. Per-column copies fed along one trunk would cut the overlap.
* Hold. The remaining hold misses (partition outputs into the spine's first
  stage, -128.1 ps) come from the routed clock reaching the top's
  registers later than the tree was balanced for; the route stage has no
  repair on extracted wires yet. A scratch run of the layout tool's repair
  after routing (the partition's route ECO step, setup, hold and limits) on
  the top's routed database declined to act: "The route is far from
  closing, so nothing is repaired on it". It needs a cleaner route first.

CI rehearsal
------------

``.ci/run`` in a fresh clone with an empty HOME at 6 threads (the commit
before the README's last edit): 38 passed, 0 failed, 4,470 s. The top's
route repeated (24,575 router violations, -405.1 ps, -134.9 ps hold), flat
timing gave the shift-mode hold above (-80.0 ps at SS), and the top's
mutant step passed in 1,361 s.
