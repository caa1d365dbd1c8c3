Interface
=========

The block has five interfaces at the top level, all on ``core_clk`` except the
register port, which runs on ``reg_clk``. Every handshake is valid/ready unless
stated otherwise: a transfer takes place in a cycle in which both are high, and
a source keeps its valid and data stable until that cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - Search clock, 1.05 GHz (952 ps)
   * - ``core_rst_n``
     - in
     - 1
     - Reset of the ``core_clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Reset of the ``reg_clk`` domain, active low
   * - ``ctu_valid`` / ``ctu_ready``
     - in / out
     - 1
     - CTU input handshake (north edge)
   * - ``ctu_data``
     - in
     - 128
     - Descriptor beat, then 256 luma beats
   * - ``ctu_done_valid`` / ``ctu_done_ready``
     - in / out
     - 1
     - CTU-done messages from the front end (north edge)
   * - ``ctu_done_x``, ``ctu_done_y``
     - in
     - 6, 6
     - Column and row of the reconstructed CTU
   * - ``res_valid`` / ``res_ready``
     - out / in
     - 1
     - Result words to mode decision (east edge)
   * - ``res_data``
     - out
     - 64
     - Result word
   * - ``axi_arvalid`` / ``axi_arready``
     - out / in
     - 1
     - AXI4 read address (west edge)
   * - ``axi_araddr``
     - out
     - 40
     - Byte address, 32-byte aligned
   * - ``axi_arid``
     - out
     - 4
     - 0 to 7 the partitions' fetches, 8 the decimated-plane sweep
   * - ``axi_arlen``
     - out
     - 8
     - Beats minus one, at most 15
   * - ``axi_rvalid`` / ``axi_rready``
     - in / out
     - 1
     - AXI4 read data; ``axi_rready`` is low only in reset
   * - ``axi_rdata``
     - in
     - 256
     - Read data
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in
     - 4, 2, 1
     - A non-zero response sets ``STATUS.axi_error``; the data is used as it is
   * - ``cfg_req`` / ``cfg_ack``
     - in / out
     - 1
     - Register port, four-phase request/acknowledge (south edge)
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 6
     - Word address
   * - ``cfg_wdata`` / ``cfg_rdata``
     - in / out
     - 32
     - ``cfg_rdata`` is valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable (south edge)
   * - ``scan_in`` / ``scan_out``
     - in / out
     - ``SCAN_TOP``
     - Scan chains: the top's ``core_clk`` chains, its ``reg_clk`` chains, then
       the chains of ``u_part0`` to ``u_part7``

The read channel uses fixed attributes: 32-byte beats (``arsize`` = 5) and
incrementing bursts. The chip ties them at the interconnect (see the
integration notes).

Picture and coordinates
-----------------------

The picture is ``64 * W_c`` luma samples wide and ``H`` rows high, set by the
``PIC_SIZE`` register (3840x2160 by default: ``W_c`` = 60, ``H`` = 2160). ``H`` is
a multiple of 16. CTUs are 64x64 and are named (column, row) = (x, y). There
are ``R = ceil(H/64)`` CTU rows, so the last row of a 2160-row picture has 48
rows inside the picture.

CTU descriptor
--------------

The first beat of every CTU on ``ctu_data`` is a descriptor.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``ctu_x``
     - CTU column
   * - 11:6
     - ``ctu_y``
     - CTU row
   * - 12
     - ``pic_start``
     - First CTU of a picture
   * - 18:13
     - ``tile_x0``
     - First CTU column of the CTU's tile
   * - 24:19
     - ``tile_x1``
     - Last CTU column of the tile
   * - 30:25
     - ``tile_y0``
     - First CTU row of the tile
   * - 36:31
     - ``tile_y1``
     - Last CTU row of the tile
   * - 42:37
     - ``slice_x``
     - Column of the first CTU of the current slice, or of the tile when the
       slice began in an earlier tile
   * - 48:43
     - ``slice_y``
     - Row of that CTU
   * - 56:49
     - ``lambda``
     - Weight of the vector bits in the cost, unsigned
   * - 69:57
     - ``mvp_x``
     - Predictor, horizontal, signed, luma samples
   * - 82:70
     - ``mvp_y``
     - Predictor, vertical, signed
   * - 102:83
     - ``recon_base``
     - Bits 31:12 of the reconstructed luma plane's base address
   * - 122:103
     - ``dec_base``
     - Bits 31:12 of the decimated source plane's base address
   * - 127:123
     - reserved
     - Zero

Address bits 39:32 come from ``ADDR_HI``. The bases are taken from the
``pic_start`` descriptor and hold for the whole picture; the base fields of
other descriptors are ignored.

The 256 luma beats follow the descriptor in raster order. Beat ``k`` holds row
``k/4``, columns ``16*(k mod 4)`` to ``16*(k mod 4) + 15``, with column
``16*(k mod 4) + i`` in bits ``8i+7:8i``.

Frame store
-----------

The block reads two planes of the current picture. Their bases come from the
``pic_start`` descriptor, with bits 39:32 from ``ADDR_HI``.

* Reconstructed luma, before the loop filters, stored as 64x64 tiles of
  4 KB. Tile (tx, ty) starts at ``recon_base + (ty * W_c + tx) * 4096``. A
  tile is 8 strips of 8 columns, strip ``s`` at ``+ s * 512``. A strip is 16
  words of 32 bytes, word ``w`` holding rows ``4w`` to ``4w + 3``, and byte
  ``8i + j`` of the word is the sample at column ``8s + j`` and row ``4w + i``.
  A refill is one burst within one strip of one tile.
* The decimated source plane, 8:1 in each direction, stored band by band.
  Band ``b`` (decimated rows ``8b`` to ``8b + 7``) starts at
  ``dec_base + b * 4096`` and holds ``2 W_c`` words in column order. Byte
  ``8j + r`` of word ``k`` is the sample at decimated column ``4k + j`` and row
  ``8b + r``. The rows of the last band beyond ``H/8`` are padding and are
  never compared.

The block never writes to the frame store.

CTU input order
---------------

The front end must send CTUs in ascending order of

    K(x, y) = S * floor(y/8) + x + 2 * (y mod 8),   S = max(W_c, 16)

CTUs with equal keys may come in any order. CTU (x, y) is searched by partition
``y mod 8``, which holds one CTU at a time, and ``ctu_ready`` stays low until
that partition is free. The order keeps every CTU that a CTU may reference, and
its CTU-done message, ahead of it, so the port never waits on a CTU that stands
behind it. Raster order would serialize the partitions. A column-first order
over eight rows can hang the port, because a CTU at its head may wait for a
partition whose search needs a CTU that is still queued behind it.

A descriptor with ``pic_start`` is accepted only once every partition is free
and every CTU accepted since the previous ``pic_start`` has had its CTU-done
message (in each CTU row, the done columns reach past the last column sent in
that row), and no sweep beat of the decimated plane is queued or in flight.
When it is accepted the
tracker is cleared and every partition drops its cached tiles. A CTU-done
message that arrives late therefore never marks a CTU of the next picture as
done, and no partition ever reads a tile or a sweep beat of the previous
picture. A descriptor
without ``pic_start`` while no picture is open is searched with nothing done, so
it finds no vectors. A picture closes (``STATUS.pic_open`` falls and the tracker
is cleared) when all ``W_c * R`` of its CTUs are done, three cycles after the
port takes the message that completes it. A descriptor taken in the same cycle
as that message or in the two cycles after it is still searched in that picture.

The port takes a CTU's 257 beats back to back when the partition is free, and
``ctu_ready`` is low for at least one cycle after the last beat of a CTU.

CTU-done messages
-----------------

The port takes a message at most every other cycle. A message taken in the
cycle in which a ``pic_start`` descriptor is accepted, or later, counts in the
new picture. The front end sends one message for every CTU once its reconstructed luma
(before the loop filters) is in the frame store. Within a CTU row the messages
must come in column order. The tracker keeps, for each row, the number of
leading columns done. A message whose column is not that number is ignored and
sets ``STATUS.done_order_error``. Messages for CTUs that were never sent to the
block are legal, so reconstructed rows from another source can be announced.

Reach of a vector
-----------------

A reference CTU (rx, ry) can be used by the current CTU (x, y) when all of the
following hold:

* it is inside the picture,
* it is inside the current CTU's tile,
* it is not before the first CTU of the current slice, comparing (row, column),
* it is in an earlier row, or in the same row at least ``lag`` columns to the
  left (``SEARCH.lag``, default 1, never less than 1),
* ``rx - x <= y - ry`` (wavefront reach).

The current CTU is never reachable, because its reconstruction exists only
after mode decision has used these results. A reference block is legal when it
lies inside the picture and every CTU that it touches is reachable. The rules
depend only on the descriptor and the registers, never on which CTU-done
messages have arrived. A refill waits for its CTU-done message instead.

Results
-------

Every CU that lies wholly inside the picture gets four result words, rank 0
(best) to rank 3.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - ``ctu_x``
     - CTU column
   * - 57:52
     - ``ctu_y``
     - CTU row
   * - 51:45
     - ``cu``
     - CU index: 32x32 CU ``q`` is ``q``; 16x16 CU ``b`` of quadrant ``q`` is
       ``4 + 4q + b``; 8x8 CU ``s`` of that block is ``20 + 16q + 4b + s``
       (each level in z-order)
   * - 44:43
     - ``rank``
     - 0 to 3
   * - 42
     - ``valid``
     - 0 when the CU has fewer legal vectors than ``rank + 1``
   * - 41:29
     - ``vx``
     - Block vector, horizontal, signed, luma samples
   * - 28:16
     - ``vy``
     - Block vector, vertical, signed
   * - 15:0
     - ``cost``
     - SAD plus weighted vector bits, saturating at 65535

An invalid word has ``vx`` = ``vy`` = 0 and ``cost`` = 65535.

Within one CTU the words leave in a fixed order: for each quadrant ``q`` in
z-order, for each of its 16x16 blocks ``b``, the four 8x8 CUs then the 16x16
CU; after the fourth block, the 32x32 CU. A CU's four words are adjacent on
the port, with no other word between them, although ``res_valid`` may fall
between them. A full CTU gives 336 words, and a last-row CTU of a 2160-row
picture gives 248.
Words of CTUs on different partitions interleave in whole CUs; the order
between partitions is free.

When no other partition's CU is at the port and ``res_ready`` is high, a CU's
first word is on ``res_data`` within 7 cycles of its last fine SAD and its
fourth within 10. When ``res_ready`` is low the partitions stop, and no word is
lost.

Register port
-------------

A transfer starts when ``cfg_req`` rises, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable. The block raises ``cfg_ack`` when the access is done,
with ``cfg_rdata`` valid for a read. The master then drops ``cfg_req``, and the
block drops ``cfg_ack``. ``cfg_ack`` is low while ``reg_rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 14 10 16

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
     - Notes
   * - 0
     - ``ID``
     - 31:0
     - 0x1BC0_0100
     - RO
     -
   * - 1
     - ``CTRL``
     - 0 ``fetch_stop``
     - 0
     - RW
     - No new read requests
   * - 2
     - ``PIC_SIZE``
     - 5:0 ``pic_width_ctus``, 27:16 ``pic_height_rows``
     - 60, 2160
     - RW
     - Width 1 to 60, height a multiple of 16 up to 2160
   * - 3
     - ``SEARCH``
     - 5:0 ``lag``, 11:8 ``slots``
     - 1, 3
     - RW
     - ``lag`` 0 acts as 1; ``slots`` 0 acts as 1, above 8 as 8
   * - 4
     - ``ADDR_HI``
     - 7:0
     - 0
     - RW
     - Address bits 39:32
   * - 5
     - ``STATUS``
     - 0 ``axi_idle``, 1 ``pic_open``, 2 ``done_order_error``,
       3 ``axi_error``, 15:8 partition busy, 23:16 partition holds a
       refinement slot
     -
     - RO
     - Bits 2 and 3 are sticky
   * - 6
     - ``STATUS_CLEAR``
     - 2, 3
     -
     - WO
     - Writing 1 clears the sticky bit, reads as zero

Other addresses read as zero and ignore writes. Reserved bits read as zero.
``STATUS.axi_idle`` is 1 when no read request waits at the port and no burst is
outstanding. A request held back by ``CTRL.fetch_stop`` does not count. The
sticky bits are also cleared by ``reg_rst_n``.

The core works on its own copy of ``CTRL``, ``PIC_SIZE``, ``SEARCH`` and
``ADDR_HI``. The register side sends its values across continuously, one
toggle handshake after another, so a write reaches the core within about
eight ``reg_clk`` cycles, and the last write wins. Software changes
``PIC_SIZE``, ``SEARCH`` and ``ADDR_HI`` only while no picture is in flight.
The status bits cross one by one through two-flop synchronizers, so bits read
together may come from cycles up to two ``reg_clk`` cycles apart. STATUS
reads 0 while ``core_rst_n`` is asserted, once three ``reg_clk`` cycles have
passed since the assertion.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Where requests meet
     - Outcome
   * - Results of several partitions at the east port
     - Whole CUs, round-robin over the partitions
   * - Fetches of several partitions and the sweep on the read channel
     - Round-robin; the order of their beats is free
   * - A refill and a search read on one tile-cache bank
     - The refill goes first and the search read waits a cycle
   * - Two refills of one tile slot
     - Impossible: a slot in use by the current or the next window is never
       replaced
   * - A register write and the copy in the core
     - The last write wins
   * - Two CTU-done messages for one row
     - Column order required; a message out of order is ignored
   * - More partitions ready to refine than ``SEARCH.slots``
     - Round-robin; a slot is granted only when every CTU that the
       partition's CTU may reference is done

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every ``core_clk`` unit returns to reset: partitions, dispatcher,
       tracker, fetch arbiter, read master and collector. It also clears the
       sticky STATUS bits. Outstanding reads are dropped. ``ctu_ready``,
       ``ctu_done_ready``, ``res_valid``, ``axi_arvalid`` and ``axi_rready``
       are low from the assertion until the release has passed the
       synchronizer. The registers keep their values, and the core's copy is
       refreshed from them within one handshake. A CTU accepted right after
       the release is searched with the registers' values.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The registers return to their reset values and ``cfg_ack`` is low. The
       core keeps working on its copy, which takes the reset values once the
       crossing resumes.

A reset of ``core_clk`` alone cannot tell old read beats from new ones, so the
read channel's interconnect must be reset with ``core_rst_n``. To reset
without that, software sets ``CTRL.fetch_stop``, waits 16 ``reg_clk`` cycles
so that the core has taken it (``STATUS.axi_idle`` can read 1 before then),
waits for ``STATUS.axi_idle`` and only then asserts ``core_rst_n``.
