Four faults at the block's ports
================================

Four faults were shown at the block's ports against the Interface and the
Design plan. Each got a bench case that failed on the RTL before the mend
and passes after it (``make bench``, all eleven runs, on the mended RTL).
All four mends are in the top's RTL; the partition's RTL and netlist are
unchanged.

Register-side reset
-------------------

The register reset set the request toggle and the sticky-clear toggles to 0,
while the core side, which that reset does not reach, acted on any change of
a synchronized toggle. With the request toggle at 1 at the assertion, the
core loaded the shadow's reset values while the reset was still held, and a
sticky bit was cleared only where its clear toggle happened to be 1.

Mend (``top_regs``): the register reset reaches the core through a two-flop
synchronizer. While it is asserted the core holds both sticky clears and
restarts its acknowledge at 0, as the register side restarts its request
toggle, and the shadow keeps its value, so the core can capture only values
it held before. The first transfer after the release brings the reset
values. Sign-off's crossing list names the new synchronizer's source,
``u_reg_reset_sync.rst_n``.

* ``registers`` run, case A: before, "sticky bits after a register reset:
  STATUS 0000000d, expected 00000001". A second reset after one STATUS_CLEAR
  write is also checked (it passed before too).
* ``crossing`` run, case B: a first register reset fixes the handshake's
  phase, then a second reset is held 40 ``reg_clk`` cycles from each of 8
  successive positions while ``CTRL.fetch_stop`` holds back a CTU's reads.
  Before, "held copy step 3: read 0002000000 while reg_rst_n was held, so the
  core took a new CTRL", and steps 4 and 5 alike (3 of the handshake's 6
  phases leak), in each of 12 seeds tried. The PIC_SIZE leak goes through the
  same handshake and is not checked on its own.
* ``make reset-x``: no control output unknown after reset.

Sweep position
--------------

The sweep's issue and broadcast positions survived from one picture to the
next, while the band count and length followed the new ``PIC_SIZE``, so a
smaller picture's sweep began outside its plane. Mend (``top_axi``): both
positions restart at band 0 whenever the sweep is idle, which it always is
when a ``pic_start`` descriptor is taken.

* The frame store now checks, in every run, that each sweep read lies in the
  plane of the last ``pic_start`` (bands 0 to R-1, words 0 to 2 W_c - 1).
  Before, it failed in the borders, glyph, late_done, edges and pic_change
  runs, for example "sweep AR 0002003000, 2 beats: band 3 words 0 to 1,
  outside the plane at 0002000000 of 1 bands of 2 words".
* ``pic_change`` run: cases ``sweep_stop`` (repeated until its sweep stops
  away from band 0) and ``sweep_restart``.

CTU with no picture
-------------------

A descriptor without ``pic_start`` while no picture was open kept its tile,
and its slot check waited for done columns that the empty table never gives,
so its partition, and every later ``pic_start``, hung. Mend
(``top_dispatch``, ``top_fetch``, ``top_track``): such a descriptor reaches its
partition with a tile of the CTU alone, so nothing is reachable, and while no
picture is open the slot check and the refill eligibility wait for nothing.
A picture closes three cycles after the port takes the message that
completes it; a descriptor taken in that cycle or the two after it is searched
in the closing picture, whose CTUs are all done, and the Interface (CTU
input order) now says so. Its sent mark is cleared with the picture's.

* ``edges`` run, cases ``no_picture`` (tile of the whole picture),
  ``lone_tile`` (tile and slice of the CTU alone) and ``pic_close`` (taken
  exactly three cycles after the closing message): each must give 336
  invalid words and free its partition. Before, "case no_picture: a CTU sent
  with no picture open hangs its partition", and the same for the other two.
* The model and the case generator take a CTU sent with no picture open (all
  words invalid) and a done gate that offers a descriptor only once listed
  done messages are in. The existing case files are unchanged.

Slot order
----------

The slot check stepped through the partitions whether or not a slot was
free, so the grant went to whichever ready partition it had reached when a
slot freed. Mend (``top_fetch``): the check stays at the partition after the
last grant while every slot is taken.

* ``late_done`` run, case ``slot_turns``: one slot, CTUs on rows 1, 3, 5, 9
  of a 1x896 picture, read latency 20; the first three grants must go to rows
  1, 3, 5. Before, "slot_turns: first refills by CTU row 1 3 9, expected 1 3
  5", in each of 8 seeds.

Weaknesses
----------

* ``slot_turns`` catches the old order at one timing only: the old RTL failed
  at read latencies 18, 19, 20, 22 and 23 and passed at 17 and 21. The case
  stops after the third grant, so its last CTU's words are not compared.
* No case sends a descriptor inside the two cycles before a picture closes,
  so searching it in the closing picture is untested.
* A CTU sent with no picture open still sweeps and reads its own block
  through the bases of the last ``pic_start`` descriptor, which are zero after
  a core reset; the Interface does not say where such a CTU may read, and no
  case sends one right after a core reset.
* The new cases add about 64,000 simulated cycles to the bench (1,575,842 to
  1,639,881, about 4%).

The top's mutant check, run alone on the mended RTL with the new cases
(``signoff run signoff/ibc_top.toml -j 4 --only mutants``, 43 minutes):
28 of 30 over all modules (93.3%) and 17 of 20 in control (85%). The five
survivors (``ibc_top.sv:373``, ``ibc_clock_gate.sv:9``, ``top_fetch.sv:81``,
``part_fetch.sv:290``, ``part_refine.sv:854``) are the five read earlier as
unable to change an output (``runs/2026-12-25-mutant-survivors.rst``), at
lines moved by the mends.
