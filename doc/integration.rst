Integration notes
=================

abashiri-ibc is a hard macro of 1,272.54 x 332.24 um with its pins on all four
edges. It needs the following from the chip.

Clocks and resets
-----------------

* ``core_clk`` at 1.05 GHz and ``reg_clk`` at 100 MHz, asynchronous to each
  other. Both enter at the south edge, near the centre.
* ``core_rst_n`` and ``reg_rst_n``, active low, may be asserted
  asynchronously. Each is released through a synchronizer inside the block.
  Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
  ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks running.
* The AXI interconnect behind the read port must be reset with
  ``core_rst_n``. After a reset of the core alone, beats of reads issued
  before it could not be told from new ones.
* To reset the core without resetting the interconnect, set
  ``CTRL.fetch_stop``, wait until ``STATUS.axi_idle`` reads 1, then assert
  ``core_rst_n``.

Read port
---------

* AXI4 read only, 256 bits, 40-bit addresses, 4-bit IDs (0 to 8 in use).
  The block issues INCR bursts of 32-byte beats (``arsize`` = 5) of at most
  16 beats, and no other attribute. Tie ``arsize``, ``arburst``, ``arlock``,
  ``arcache``, ``arprot`` and ``arqos`` at the interconnect.
* Beats of one ID must return in order. Beats of different IDs may
  interleave.
* Reads never cross a 4 KB boundary.
* The block takes every beat as it arrives. ``axi_rready`` is low only in
  reset.
* The sweep of the decimated plane keeps its pace at 8 lanes only for a
  read round trip of at most 64 ``core_clk`` cycles. A longer round trip
  slows the coarse search, by about 37,800 cycles a CTU at 100 cycles.

Frame store
-----------

The front end and pre-analysis must keep two planes in the formats given in
the interface document (Interface, Frame store):

* the reconstructed luma, before the loop filters, as 64x64 tiles of 4 KB in
  8-sample strips with four rows to a 32-byte word,
* the 8:1 decimated source plane, band by band, each band on a 4 KB
  boundary.

Both bases travel in the ``pic_start`` descriptor, and ``ADDR_HI`` gives the
upper address bits. A CTU-done message must follow the write of the CTU's
reconstructed luma, so that a refill granted after the message reads the new
data.

CTU input and CTU-done messages
-------------------------------

* CTUs must arrive in ascending order of
  ``K(x, y) = S * floor(y/8) + x + 2 * (y mod 8)`` with
  ``S = max(W_c, 16)`` (Interface, CTU input order).
* Every CTU gets a CTU-done message, in column order within each row.
* The first CTU of a picture carries ``pic_start``. It is accepted only after
  the CTU-done messages of every CTU sent before it.
* ``SEARCH.lag`` (default 1) sets how far behind the current CTU a CTU of the
  same row must be to serve as a reference. Mode decision and reconstruction
  of CTU (x - 1, y) must finish before (x, y) can refine, so the front end's
  latency from the last result word to the CTU-done message adds to the
  search time of each CTU.

Power
-----

* VDD and VSS on M9 straps. We assume bumps at a 50 um pitch a rail, each a
  16 um pad on the M9 straps. The block's static drop limit is 2.4% at the
  top and 0.6% inside each partition, 3% a rail in all.
* Estimated power is about 0.85 W at full load, of which the 96 SRAMs take
  about 0.35 W.

Test
----

* Scan shift runs at 10 ns on both clocks with ``scan_en`` high. Chains have
  at most 450 flops. ``scan_in`` and ``scan_out`` are ``SCAN_TOP`` bits wide:
  the top's ``core_clk`` chains, then its ``reg_clk`` chains, then the chains
  of each partition in instance order.
* Clock gates pass the clock while ``scan_en`` is high.
