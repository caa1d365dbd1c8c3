Coverage of the RTL by the testbench
====================================

Sign-off's coverage check ran the eleven bench runs on the RTL at
``LANES`` = 8 (commit "Write the decimated block at constant slice
positions").

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - Lines
     - 99.8% (1,876 of 1,880)
     - 90%
   * - Branches
     - 99.2% (786 of 792)
     - 90%

The lines not reached are two in ``part_fetch`` and two in
``part_refine``. The branches not reached include an else branch in
``ibc_part``, a condition in ``part_check`` and two in ``part_fetch``. No
exclusion is used, and no pragma switches coverage off.
