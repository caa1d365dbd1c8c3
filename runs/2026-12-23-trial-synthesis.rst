Trial synthesis and the choice of LANES
=======================================

We synthesized the partition at the slow corner (LVT and RVT only, 952 ps)
with the hierarchy kept, once at ``LANES`` = 16 and once at 8, to set the
sizing parameter from the first cell counts as the plan asks.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, 16 lanes
     - Cells, 8 lanes
   * - ``part_align``
     - 32,355
     - 28,981
   * - ``part_coarse``
     - 29,476
     - 19,705
   * - ``part_rank``
     - 22,140
     - 22,334
   * - ``part_lane`` (all)
     - 14,911
     - 8,597
   * - ``part_refine``
     - 4,629
     - 4,726
   * - ``part_fetch``, ``part_tile_cache``, ``part_check``
     - 11,284
     - 10,206
   * - ``ibc_part`` own logic, ``part_ctu_buf``, ``part_dec_buf``
     - 2,170
     - 2,369
   * - ``ibc_part``
     - 117,168 (112,574 flat)
     - 96,948

Both are far above the planned 38,000. Eight lanes come nearest, so
``LANES`` is 8. The excess is storage that the plan's data flow needs: the
reference window and the double-buffered current block of ``part_align``
(7,776 flops), the 21 top-4 lists of ``part_rank`` (3,864 flops), and the
exact top-16 coarse lists, which take ``LANES / 4`` inserts a cycle for each
quadrant (about 4,900 cells a quadrant at 16 lanes). We cut no function.

After the choice we restructured the lane select of ``part_align`` (phase
rows first, then a three-stage shifter on the lanes that exist) and narrowed
the stored cost fields of the 8x8 and 16x16 lists, both proved equivalent to
the earlier RTL. At 8 lanes the partition then came to 92,707 cells
(22,629 registers), with the clock met by 7 ps in the synthesis estimate.
The worst path runs from the refinement phase through the lane select into
a lane's absolute-difference register.

The top level, with the partitions as black boxes, synthesized to 31,585
cells at first and 43,497 with the register policy that keeps every
register (15,359 registers), against a plan of 22,000. The sweep FIFO
(16 beats of 256 bits), the eight result channel buffers and the spine
stages hold most of it.

Not run here: placement, so these counts carry no repair buffers.
