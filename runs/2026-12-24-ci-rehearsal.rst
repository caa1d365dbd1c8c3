CI rehearsal on the frozen RTL
==============================

``.ci/run`` ran in a fresh clone of the repository with an empty HOME on 6
threads, on the commit that froze the RTL and added coverage to CI. It ended
"36 passed, 0 failed" after 4,713 s.

* Both levels' flows gave exactly the figures of the working build: the
  partition routed with WNS +16.6 ps, TNS 0, hold +5.0 ps and no router
  violation; the top after its clock tree +2.7 ps, TNS 0, and its global
  route stopped after 116 s with the same 10,135 gcell edges short.
* Listed and open: the top's route stage, its scan shift (the whole-top
  model did not build within 20 minutes) and flat timing (no routed top).
* Equivalence passed at both levels on the last netlist (the routed
  partition, the top after its clock tree).
* The longest steps: the top's mutant check, the top's scan shift (stopped at
  its limit), early sign-off of the top (369 s) and the partition's route
  (282 s).

The top's mutant check ran beside the partition's whole sign-off run; the
machine ran out of memory and that sign-off run was lost. The mutant check
was then stopped after 1,294 s to give the partition's remaining checks the
memory, so the top's mutant figure was not measured again and its row keeps
the last one.
