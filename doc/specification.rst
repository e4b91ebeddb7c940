============================
Lindesberg-FBC specification
============================

Lindesberg-FBC is a frame-buffer compression controller for a 1024x600 industrial HMI panel on
IHP SG13G2. A host writes RGB888 bands of four lines over a DDR Quad SPI port. Each band is cut
into 32 tiles of 32x4 pixels, each tile is coded losslessly and stored in one of two 64 Mbit
HyperRAM devices, and two decode lanes read the tiles back to refresh the panel at 60 Hz. The
chip is one flat block, ``fbc_chip``, with its pad ring around the core module ``fbc_core``.

Ports, registers and protocols are specified in the interface document and the board-level
requirements in the integration notes.

Data flow
=========

A band enters on ``host_sclk``, crosses to ``clk_core`` through an asynchronous FIFO and fills
one half of the host band buffer. The encoder reads the full half tile by tile, codes each tile
with all predictor lanes in parallel, keeps the shortest code (or the raw tile) and streams it
to the channel of the band's row. When all tiles of the band and all its length words have been
written, the row is marked pending. At the start of vertical blanking each pending row swaps
its display copy. The decode lane of the row's channel then fetches the row's tiles and writes
pixels into the display band buffer, from which scanout drives the panel.

.. table:: Units

   ==================  ================================  =========  ==========================================================
   Unit                Module                            Clock      Function
   ==================  ================================  =========  ==========================================================
   Host receiver       ``host_qspi_rx``                  clk_host   Quad SPI command decode, pixel assembly, FIFO write side
   Host FIFO           ``host_fifo``                     both       16 entries of 26 bits, Gray pointers
   Host band writer    ``host_band_writer``              clk_core   packs 8 pixels a word, fills one half, drives host_rdy
   Encoder             ``encoder``                       clk_core   tile reader, predictor lanes, selector, burst streamer
   Length table        ``ltab``                          clk_core   two 1024x64 macros, row owner, pending and valid bits
   Channel controller  ``hb_ctrl``, ``hb_phy`` (x2)      clk_core   arbiter, burst engine, IO registers beside the pads
   Decode lane         ``dec_lane`` (x2)                 clk_core   fetch, input buffer, parser, inverse prediction
   Display buffer      ``dbuf``                          clk_core   six 512x64 macros, column release, port arbitration
   Scanout             ``scanout``                       clk_core   1344x620 raster at 50 MHz, panel registers
   Frame control       ``frame_ctrl``                    clk_core   swap and frame start in vertical blanking, frame count
   Ring                ``ring_chain``, ``cfg_regs``      clk_ring   40-bit daisy-chain frame, registers, crossings
   Memory BIST         ``mbist``                         clk_core   March C- on every macro through its BIST port
   Resets              ``fbc_reset``                     all        reset synchronizers and soft-reset gating
   ==================  ================================  =========  ==========================================================

Library cells are used only through wrappers: ``sram_512x64``, ``sram_1024x64``, ``clock_gate``,
``sync2``, ``reset_sync``, ``test_clock_mux``, ``rx_clock_delay`` and ``hb_ck_delay``. The pad cells are placed
in ``fbc_chip``.

Memories
========

.. table:: Memories

   ===================  ===========  ==========================================================  ==================  ==================
   Buffer               Macros       Organization                                                Written by          Read by
   ===================  ===========  ==========================================================  ==================  ==================
   Host band buffer     6 x 512x64   two halves of three macros, 512 words of 192 bits a half    host band writer    encoder
   Display band buffer  6 x 512x64   same shape, half 0 holds even bands, half 1 odd bands       lane 0, lane 1      scanout
   Length table         2 x 1024x64  macro N holds the rows of channel N, both copies            encoder             lane N
   HyperRAM (board)     2 x 64 Mbit  rows of channel N, two copies, a 384-byte slot per tile     encoder             lane N
   ===================  ===========  ==========================================================  ==================  ==================

A band buffer word holds 8 consecutive pixels of one line, pixel p at bits [24p+23:24p], and is
sliced over three macros (macro k holds bits [64k+63:64k]). The word address is
``line_in_band*128 + x/8``.

A length-table entry is 10 bits: bit 9 is the raw flag and bits 8 to 0 the length in bytes. Six
entries make a macro word (tile 6k+s at bits [10s+9:10s], bits 63 to 60 zero), six words make
a row copy, and word 5 holds tiles 30 and 31 only. The macro address of word k of row r in copy
c is ``((r>>1)*2 + c)*6 + k``.

Every tile has a fixed 384-byte slot in its HyperRAM, at word address
``((c*75 + (r>>1))*32 + column)*192``, so a lane needs only the length to fetch a tile. Tile row
r is stored on channel ``r mod 2``, decoded by lane ``r mod 2`` and written to display half
``r mod 2``.

Clocks
======

.. table:: Clocks

   ==============  ==========================  ==============================  ============
   Clock           Source                      Period                          Modes
   ==============  ==========================  ==============================  ============
   clk_core        pad ``clk``                 10 ns                           func, bist
   clk_core        pad ``clk``                 40 ns (scan shift)              shift
   clk_host        pad ``host_sclk``           20 ns (50 MHz at most)          func, bist
   clk_ring        pad ``ring_clk``            100 ns                          func, bist
   hb0_ck, hb1_ck  toggle flop, falling edge   20 ns, forwarded on the port    func, bist
   panel_pclk      toggle flop, rising edge    20 ns, forwarded on the port    func, bist
   ==============  ==========================  ==============================  ============

clk_host and clk_ring are asynchronous to clk_core. Host data crosses through the Gray-pointer
FIFO. Ring configuration crosses as a held register set with a synchronized update toggle, and
status returns as a snapshot with a toggle handshake. All core logic runs on clk_core with
enables at the 50 MHz rate. In test mode the test clock muxes put every flip-flop on ``clk``.

Resets
======

All flip-flops reset asynchronously, so no reset needs a clock edge to take effect. Each
release is synchronous to its domain. CONTROL[0] and CONTROL[1] pass a two-stage synchronizer on
clk_core before they reach the reset logic, so a soft reset is also asserted at a clk_core edge
and its paths into the data path and the macros are timed in clk_core. The minimum lengths below are those of the source. A
shorter pulse on the ``rst_n`` pad is not specified.

.. table:: Resets

   =============  =========================================  ==================  ======================================================================
   Reset          Sources                                    Minimum length      Clears
   =============  =========================================  ==================  ======================================================================
   rst_n pad      board                                      100 ns              every reset below, and the held ring registers (CONTROL, BURST,
                                                                                 BIST_CONTROL return to their reset values)
   ring_rst_n     rst_n                                      as rst_n            ring frame register, held registers, toggles, ring side of the snapshot
   ctl_rst_n      rst_n                                      as rst_n            memory BIST and BIST_STATUS, update synchronizer, BIST start detection,
                                                                                 soft-reset synchronizers, pixel clock divider, panel pin registers
   core_rst_n     rst_n, CONTROL[0], end-of-BIST clear       one ring frame      the data path: row state (owner, pending, valid of all rows),
                                                             (4.1 us) for        encoder, channel controllers, lanes, display buffer bookkeeping,
                                                             CONTROL[0],         raster, frame control, band writer, the core copy of the
                                                             16 cycles for       configuration (reloaded from the held set in the first cycle after
                                                             the BIST clear      release), the sticky FIFO overflow flag, and the host path below
   hrst_n         core_rst_n, CONTROL[1]                     one ring frame      receiver, both sides of the host FIFO, band progress of the band
                                                                                 writer, host_rdy. The full-half flags are kept.
   framing reset  hrst_n, one cycle at each host_cs_n rise   one clk_core cycle  receiver framing (state, row, counters, nibble register)
   =============  =========================================  ==================  ======================================================================

hrst_n is released only while host_cs_n is high, because host_sclk runs only during a transfer.
It needs no host_sclk edge to complete, and host_rdy rises one cycle after the release. A
channel controller in reset holds ``hb*_rst_n`` low, keeps it low for 32 cycles (320 ns, the
device needs 200 ns) after release, and starts no burst for another 64 cycles (640 ns, the device
needs 200 ns from reset high to CS# low). No port accepts a transfer while the logic behind it is in
reset. In test mode each asynchronous reset is the ``rst_n`` pad itself and the soft resets and
the BIST clear are gated off, so scan shift cannot reset a chain.

Modes
=====

The functional mode (func) is the normal operation. The shift mode runs scan shift at 25 MHz on
four chains with ``test_mode`` high and ``rst_n`` held high. The bist mode runs memory BIST at
100 MHz. It keeps all functional clocks and constraints and adds the BIST paths.

A ring write of BIST_CONTROL with bit 16 set starts BIST. The core is quiesced first: host_rdy
falls, the channels stop at a burst boundary, panel_de stays low and no swap takes place. The
selected macros are then tested one at a time with March C- (10N + 4 cycles a macro, 81,976
cycles for all 14, about 0.82 ms). A_MEN and A_BIST_MEN are low for one cycle on each side of
every change of A_BIST_EN, as the macro datasheet requires. The run ends with the end-of-BIST
clear, which resets the core for 16 cycles, because March C- leaves every macro at zero.

Frame-store ownership
=====================

Each tile row has two copies in its channel's HyperRAM and two sets of entries in its length
table. Three bits per row are kept in flip-flops of the length table unit:

* owner names the copy that the display reads. The writer always writes the other copy.
* pending is set when the row's last tile write has completed on the channel and all its length
  words are written.
* valid is set at the row's first swap. An invalid row is shown black and not fetched.

The rules follow the bank-switching scheme of Digital Signal Processor for Biomedical
Applications, Section 2.3.2: each copy belongs to exactly one side at a time, and the switch
takes place only where neither side uses it. They were model-checked before the RTL, at two tile
rows, two tiles a row and two copies, in a message-level and a cycle-level model (``make
model``). Both models check that the writer never holds or writes the display copy, that no
write burst reaches a copy that a lane is reading, that every decoded tile carries data and
lengths of the same completed band of its row, that bands of a row are shown in order and none
is lost, and that from every state the encoder, the row state and both lanes can come to rest.

Row gate
--------

The encoder asks for its band's row with ``row_req``. The length table grants it only while the
row is not pending, and returns ``row_copy = !owner`` from the row-state flip-flops of the same
cycle. The encoder keeps that copy for every burst of the band. The length table writes the
band's length words at copy ``!owner``, which is the same copy because a held row cannot swap.
A band for a pending row therefore waits until the swap, and its half of the host band buffer
stays full, so host_rdy throttles the host.

Completion and swap
-------------------

``row_done`` follows the last ``wr_done`` of the band and the last length-word acknowledge.
pending is set at the clock edge that ends the ``row_done`` cycle, without a further register,
because the encoder may ask for the same row in the next cycle. At the start of vertical
blanking frame control holds channel writes for 256 cycles, so that a write burst already under
way ends (a 192-byte burst takes at most 226 cycles) and the lanes start the new frame on idle
channels. Then every row that is pending swaps: owner is inverted, valid is set and pending is
cleared. The next value of pending is ``(pending & !swap) | row_done``, so a ``row_done`` in the
swap cycle is kept and that row swaps one frame later. A row that is being written is not
pending, so a swap leaves it alone. A partly written row keeps its owner and valid bit. The swap
is gated by quiesce in the cycle in which it is applied, because BIST can start between
vb_start and the swap.

Lanes at a swap
---------------

A lane samples ``lt_copy`` and ``lt_row_valid`` with the acknowledge of word 0 of a band and uses
that copy for every word and tile of the band. ``frame_go`` follows the swap by exactly two
cycles and aborts whatever the lanes do: a pending read request is withdrawn, a length-table
acknowledge in that cycle is ignored, and the bytes of every burst acknowledged before or in the
frame_go cycle are counted and dropped.

A late lane can still read a length word between the swap and frame_go. The length table answers
one cycle after the request, and a read issued in the swap cycle already returns the swapped
owner and valid bit, so such a word can belong to the new copy while the lane fetches tiles of
the old one. frame_go must reach the lane before a byte fetched with that word could be decoded,
which the read latency of at least 30 cycles guarantees, and a burst requested in the meantime
is dropped. The cycle-level model checks the stricter rule that no length word of the new copy
reaches a lane still at work. That rule holds when the length table answers from the row state
of the request cycle and frame_go lags the swap by two cycles, and the model shows it broken at
three. The writer cannot reach a swapped row's old display copy before frame_go either, since
its first burst needs the grant, at least 128 coding cycles and the request.

Resets and BIST
---------------

core_rst_n clears owner, pending and valid of all rows together with the encoder, channels,
lanes and frame control. A burst cut by the reset leaves a damaged slot, but the HyperRAM and
length-table contents are no longer referenced. A row becomes valid again only after a complete
band has been written to copy 1 and swapped. The end-of-BIST clear acts through core_rst_n, so it
clears pending and owner as well as valid. A row pending when BIST starts would otherwise swap
after BIST and be shown from erased length words.

A lane clamps each length to 384 bytes, moves 384 bytes for a raw entry and stops parsing at
the tile's length, so a damaged entry gives wrong pixels but no hang or overrun.

Model results
-------------

Both models pass: the message-level model explores 1.33 million states in about two minutes and
the cycle-level model 1.68 million states in under four, on two threads. ``make model`` also runs
a faulty variant for each rule that the models fixed and fails if any of them is not caught.
Each counterexample is a testbench case.

.. list-table:: Faulty variants and their counterexamples
   :header-rows: 1
   :widths: 30 40 30

   * - Variant
     - Counterexample
     - Testbench case
   * - row_done before the last length-word acknowledge
     - Row 0 is written and reported done while its length word waits at the length table; the
       word then lands after the row has been released.
     - Bands completing within a few cycles of the start of blanking; every frame shows each row
       as exactly one band.
   * - end of BIST clears only the valid bits
     - Row 1 is pending when BIST starts; after BIST the swap makes it valid with erased length
       words.
     - A band pending at BIST start; after BIST every row is black until written again.
   * - lane does not drain a burst acknowledged in the frame_go cycle
     - Lane 0's request is acknowledged in the frame_go cycle; the stale bytes arrive while the
       lane waits for its first length word.
     - A lane made late at blanking (incompressible rows, BURST = 16); bands 0 and 1 of the next
       frame are exact.
   * - the next row request is granted before row_done is applied
     - The encoder finishes row 1 and is granted row 1 again for the next band in the cycle
       before pending is set, so it writes the copy that is about to swap.
     - Two back-to-back bands for one row; the first is shown for a frame, then the second.
   * - the swap clears a row_done of the same cycle
     - Row 0's row_done falls in the swap cycle, its band is never shown and the row is granted
       again.
     - Band completion swept across the start of blanking cycle by cycle; every band appears
       within two frames.
   * - swap applied during quiesce
     - vb_start, then BIST start, then the swap while the core is quiesced.
     - BIST started around line 600; no row is shown from erased data afterwards.
   * - frame_go three cycles after the swap
     - A late lane between tile 0 and its next length word reads that word from the new copy.
     - A late lane whose row has a pending band at blanking; the next frame is exact.

What the models leave out
-------------------------

The host band buffer, the host FIFO and the host soft reset are not modelled: the encoder takes a
band for either row at any time. Scanout is replaced by a start of blanking that may come at any
point of a lane's work, so late lanes are covered but underflow is not. A tile is one burst and
a row copy has one length word. The cycle-level model leaves out the column-release stall of
the lanes to finish within five minutes, takes one cycle for coding and runs BIST as quiesce
followed by one step that erases the length table and resets the core.

Tile codec
==========

Each pixel is converted with the reversible YCoCg-R transform, with arithmetic shifts::

   Co = R - B          t = B + (Co >>> 1)
   Cg = G - t          Y = t + (Cg >>> 1)

   t = Y - (Cg >>> 1)  G = Cg + t
   B = t - (Co >>> 1)  R = B + Co

Y is 8 bits (0 to 255), Co and Cg are 9-bit signed. Each channel is predicted separately from
pixels of the same tile only, so every tile decodes alone. With x from 0 to 31 and y from 0 to 3,
L, U, UL and UR are the pixels at (x-1, y), (x, y-1), (x-1, y-1) and (x+1, y-1). At (0, 0) the
prediction is 0. In line 0 it is L and in column 0 it is U, for every predictor. Elsewhere, with
UR taken as U in column 31:

.. table:: Predictors

   =====  ================  ================================================================
   Index  Name              Prediction
   =====  ================  ================================================================
   0      left              L
   1      up                U
   2      average           (L + U) >>> 1
   3      median edge       min(L, U) if UL >= max(L, U), max(L, U) if UL <= min(L, U),
                            else L + U - UL
   4      gradient          L + U - UL, clamped to 0 to 255 (Y) or -255 to 255 (Co, Cg)
   5      average up        (U + UR) >>> 1
   =====  ================  ================================================================

Predictor lane i uses predictor i, so ``NUM_PREDICTORS`` lanes use indices 0 to N-1. The
parameter may be 2 to 6. The chip is built with two lanes (left and up), the count nearest the
planned instance estimate after trial synthesis: 51,902 cells with two lanes, 62,765 with four
and 73,275 with six. Throughput does not depend on it. The residual X - P is taken modulo 2^8 for Y and 2^9 for Co and Cg and read as a
two's-complement number. A group is four consecutive pixels in raster order (group g has y = g/8
and x = 4(g mod 8) to 4(g mod 8) + 3). The width of a channel in a group is the smallest w for
which all four residuals lie in [-2^(w-1), 2^(w-1) - 1], and 0 only if all four are 0.

The bit stream is written least significant bit first, bit k in bit k mod 8 of byte k/8. It
holds the 3-bit predictor index, then for each of the 32 groups the widths wY, wCo and wCg in
4 bits each, followed for each of the group's pixels by its Y, Co and Cg residuals in their
widths, and is padded with zeros to a byte boundary. A coded tile takes 49 to 465 bytes. The
encoder keeps the lane with the fewest bytes, the lower index on a tie. If that is 384 bytes or
more, the tile is stored raw: 384 bytes with pixel (x, y) at byte 3(32y + x) in the order R, G, B.

The decoder's bit pointer moves by the group constant wY + wCo + wCg for each pixel, and by that
constant plus 12 on a group's last pixel, where it also reads the next group's header. This is
the one-cycle loop that the requirements fix.

Refresh budget
==============

The panel runs 1344 x 620 pixel clocks a frame at 50 MHz, which gives 60.0 Hz, a line time
L = 26.88 us and a band time T = 4L = 107.52 us. Active lines are 0 to 599, vertical blanking
starts at line 600 and lasts 20 lines.

The HyperRAM parameters assumed are those of an industrial-grade 64 Mbit x8 device at 3.0 V IO
in its default configuration (HyperRAM 64 Mbit datasheet, sections on configuration register 0
and on the read and write transactions): initial latency code 6 clocks with fixed latency, so
every access waits 12 CK after the three command-address cycles, and tCSM of 4 us at or below
85 C. A burst carries at most 192 bytes (BURST register), and CS# stays low for
3 + 12 + 96 = 111 CK (2.22 us) on a write. A read keeps CS# low for half a CK more, because the
device holds its last byte only until CS# rises and that byte reaches the capture flip-flop a
little over one core period after its CK edge. With the two CK of CS# high between bursts a
192-byte write takes 113 CK (2.26 us) and a read 113.5 CK (2.27 us), so a channel moves 85.0 MB/s
of writes or 84.6 MB/s of reads back to back. A device that answers with single latency saves
6 CK a burst.

A raw band is 12,288 bytes. One band time is too short for it, so the display band buffer works
as an 8-line ring at tile-column grain. Lane r mod 2 may write tile column c of band r once
scanout has read the last pixel of column c in line 3 of band r-2, and must finish it before
scanout reads column c of band r. Each column then has 2T - 3L - 0.64 us = 133.8 us, and a whole
band spans 153.6 us from the release of column 0 to the deadline of column 31, which is 80 MB/s
for a raw band.

While its lane has a released column that is not yet fetched, or for an invalid row not yet
filled with black (``rd_hold_writes``), a channel starts no write burst, so a read waits at most
for one write burst already under way (2.26 us). A raw tile takes two 192-byte read bursts,
4.54 us. A raw band therefore ends
2.26 + 32 x 4.54 = 147.5 us after the release of column 0, 6.1 us before column 31 is due. The
testbench measures this margin on the workload run.

The lane's input buffer holds 64 words (128 bytes) and accepts a read burst when the burst fits
beside the queued words, or when the decoder is sure to drain it. A coded group of four pixels
consumes at least its 12 header bits, which is 3/16 of a 16-bit word a cycle against the
channel's 1/2 word, so a burst of L words raises the level by at most 5/8 L. A burst of up to 64
words may therefore go whatever tile is in decode, once the queued words and 5/8 L come to at
most 64. The 6 words that drain in the 36 cycles before its first word arrives cover the
decoder's 4 words of window lag. A longer burst is credited as 64 words, which holds only while
every queued word belongs to the tile in decode, or that tile is raw. Back-to-back raw bursts are
admitted, and the burst of the next coded tile of up to 96 bytes starts while the current tile
is still in decode, however its bits are spread, so the decoder keeps one pixel a cycle.

A lane's decode rate is therefore specified on compressible tiles, meaning tiles coded in at
most 96 bytes (a quarter of raw), for which the channel delivers bytes faster than the lane
consumes them. On such a band, decoded into a free half in vertical blanking, a lane writes at
least 0.95 pixels per core cycle, counted from its first fetch request to its last write
(LANE0_BAND_CYCLES). Longer codes are bound by the channel: a tile of L bytes takes about
L + 34 core cycles to fetch, so a band of 194-byte tiles decodes at about 0.64 pixels a cycle.

A device that needs 1 us bursts above 85 C would move at most 67 to 80 MB/s, which cannot hold
incompressible refresh, so the HyperRAM must stay within 85 C.

Host intake
===========

The host port runs at up to 50 MB/s (one byte per host_sclk cycle). During incompressible
refresh a raw band of one channel occupies 64 read bursts, 145.3 us of every 215 us (two band
times), which leaves 69.8 us, or about 31 write bursts of 192 bytes. The encoder works on one
band, and so on one channel, at a time, and an incompressible band needs 64 write bursts, so a
band is taken every 445 us and host intake falls to about 27 MB/s. host_rdy throttles the host between
bands. This throttled case, with both channels busy, is the peak workload for power, IR drop and
electromigration.

Timing budgets
==============

The budgets below are estimates from the kit Liberty tables of the pads
(``sg13g2_io_slow_1p08V_3p0V_125C`` and ``sg13g2_io_fast_1p32V_3p6V_m40C``) and of the standard
cells, with 5% derates on every cell delay, 0.3 ns setup and 50 ps hold uncertainty, a 1.0 ns
input transition at each input pad and a 3 pF load on the HyperBus pads. The clock tree up to a
shared leaf is common and cancels. Static timing on the routed design is the check.

.. table:: Pad delays used (ns)

   ====================================  ===========  ===========  ===========  ===========
   Arc                                   Slow rise    Slow fall    Fast rise    Fast fall
   ====================================  ===========  ===========  ===========  ===========
   IOPadIn pad to core (1.0 ns input)    0.13         1.07         0.05         0.75
   IOPadOut16mA to pad, 3 pF             3.05         2.93         1.36         0.99
   IOPadInOut16mA to pad, 3 pF           3.16         3.11         1.32         1.08
   IOPadOut16mA to pad, 5 pF             3.49         3.26         1.53         1.15
   ====================================  ===========  ===========  ===========  ===========

The input pad passes a falling edge much later than a rising one (0.94 ns at the slow corner,
0.70 ns at the fast one), so inside the chip the high phase of clk_core is longer than at the
pad by that amount.

HyperBus write
--------------

DQ, RWDS and CS# are launched on the rising clk_core edge and CK toggles on the falling edge,
both in one clock leaf beside the pads. The device needs data 4.5 ns before and 0 ns after each
CK edge at its pin. With H the high time of ``clk`` at the pad, the write setup slack without a
delay in the CK path is about H - 4.32 ns at the slow corner and H - 4.51 ns at the fast corner.
Hold has more than 2.4 ns in all cases. The clock source is specified with a duty cycle of 45% to
55% (H from 4.5 to 5.5 ns).

The CK output path therefore holds two ``sg13g2_dlygate4sd1_1`` cells (about 0.72 ns slow,
0.34 ns fast) between the toggle flip-flop and the pad, kept with dont_touch and taken from the
hold margin. With one cell the placed design missed by 34 ps at 45% duty.

One register enables all eight DQ pads of a channel, and the pads' enable arc is slower than
their data arc, so the enable reaches the pin about 0.2 ns after the data. The layout therefore
drives the eight enables from one ``sg13g2_buf_16`` at the middle of the pads, and adds a third
delay cell of the same kind beside each CK pad, which moves CK about 0.17 ns later at the fast
corner and 0.36 ns at the slow one. The read data then returns later by as much, towards the hold
side of the capture window, which has the room.

.. table:: HyperBus write slack with two CK delay cells (ns)

   ============  ==================  ==================  ==================  ==================
   Corner        Setup at 45%        Setup at 55%        Hold at 45%         Hold at 55%
   ============  ==================  ==================  ==================  ==================
   Slow          0.88                1.88                3.24                2.24
   Fast          0.32                1.32                3.84                2.84
   ============  ==================  ==================  ==================  ==================

The table is a budget from the pad and cell tables. Static timing after the clock tree is the
check, at 50% duty as sign-off runs it, and at 45% and 55% for the write by a constraint set
of its own.

The duty cycle also moves every path between a rising and a falling clk_core edge inside the
core by up to 0.5 ns, such as the HyperBus receive path from the falling-edge RWDS and DQ
registers to the rising-edge byte counters. Repair in the layout flow therefore times those
half-cycle paths with 0.8 ns of setup uncertainty, the 0.3 ns of the targets plus 0.5 ns of duty,
and keeps 0.1 ns of slack in hand on every path, so that both duty extremes keep at least 50 ps
once the flow's parasitics are replaced by extracted ones. Sign-off times the paths at 50% with
the targets' uncertainty, and the duty-cycle script at both extremes.

HyperBus read capture
---------------------

The device drives DQ and RWDS 0 to 5.5 ns after each CK edge at its pin. A byte strobed by the
CK edge launched on a falling clk_core edge F reaches the capture flip-flops about 11.5 ns after
the toggle flip-flop's clock at the slow corner and 7.9 ns at the fast corner at the latest, and
stays until the next CK edge's earliest data, about 15.4 ns and 12.0 ns after it. No clk_core
edge falls inside both windows, so DQ and RWDS are captured beside the pads on the falling edge
of a copy of clk_core delayed by a fixed chain (``rx_clock_delay``) that starts on the CK toggle
flip-flop's leaf, and are then taken onto the next falling clk_core edge (``rx_dq``,
``rx_rwds``), which the controller samples on the rising edge after it. The chain is three
``dlygate4sd3`` and four ``dlygate4sd1`` cells, about 2.5 ns at the slow corner and 1.1 ns at
the fast one, and its delay scales with the pads' between corners.

.. table:: Read capture on the routed chip (sign-off timing, extracted parasitics)

   ============  ===========================  ===========================
   Corner        Setup slack (hb0, hb1)       Hold slack (hb0, hb1)
   ============  ===========================  ===========================
   Slow          0.73, 0.81 ns                1.11, 1.04 ns
   Fast          2.40, 2.42 ns                0.17, 0.16 ns
   ============  ===========================  ===========================

A chain of two ``dlygate4sd3`` and one ``dlygate4sd1`` cells, with one CK delay cell, missed the
slow-corner setup by 1.1 ns once the tree was built, and the capture flip-flops could not be
taken onto the rising clk_core edge after a longer chain (0.83 ns short at the slow corner).

Panel
-----

Panel data and sync are launched by falling-edge registers on the clk_core edge that follows
each rising pclk edge by 5 ns, and the panel captures them on the next rising pclk edge, 15 ns
after the launch, with 9 ns needed before that edge. Both paths leave through 16 mA pads into
5 pF. With the pads' rise and fall difference and the 5% derates on two 3.9 ns paths, about
5.1 ns of setup is left at the slow corner before wire and tree skew, and hold keeps the 5 ns
between the capturing edge and the next launch.

The first plan launched the panel registers on the rising clk_core edge where pclk falls, which
left 1 ns of the window after the 9 ns output delay and about 0.1 ns after the derates. A trial
clock tree at placement missed it by 0.45 ns, so the launch moved to the falling edge.

Host port
---------

The host changes host_io up to 4 ns after each host_sclk edge and the receiver samples each
nibble on the following edge, 10 ns later. The input pad takes up to 1.13 ns at the slow corner,
which leaves about 4.4 ns of setup slack plus the host_sclk insertion delay. Hold requires the
data path to be at least as long as that insertion delay, since the host may change host_io at
the edge itself. Hold repair provides it.

Ring
----

ring_in and ring_latch arrive up to 40 ns after a ring_clk edge and are sampled on the next one,
100 ns later, which leaves about 58 ns. ring_out leaves a 4 mA pad (5.4 ns into 5 pF at the slow
corner) and must be valid 45 ns before the next edge, which leaves about 49 ns.

Floorplan
=========

The south edge carries 58 signal and supply pads in the previous part's order (see the
integration notes). At the IO cells' 80 um pitch, with a 10 um filler on each side of every
supply pad, the edge is 4,730 um long. The bond pad (70 um), the seal-ring offset (70 um) and the
pad cell (180 um) add 320 um on each side, so the die is 5,370 um wide. With a 50 um margin inside
the pad ring the core is 4,630 um wide.

The core height is a fixed setting of 1,576.26 um (417 rows of 3.78 um). The fourteen macros
cover 2.33 mm² (twelve RM_IHPSG13_1P_512x64 macros of 784.48 x 191.34 um and two
RM_IHPSG13_1P_1024x64 macros of 784.48 x 336.46 um). The floorplan script counts 1.31 mm² of
standard cells from the synthesized netlist, with the scan flip-flops' larger area. The clock
tree and the repairs add about 12% to that, as on the earlier layouts, so the routed cells cover
about 1.47 mm² and cells and macros 3.80 mm². At 52% utilization that needs 7.31 mm² of core, or
1,579 um at the core width of 4,629.6 um, which rounds to 417 rows. The die is then
5,370.0 x 2,317.14 um (12.44 mm²). A height computed from the synthesized netlist alone comes
out about 150 um short. Four macro rows, the two logic bands and the south register strip need at
least 1.13 mm, which the floorplan script also enforces.

Between the macro rows, after the 20 um stack gap and the 60 um south strip, 780 um remain for
the two logic bands. Band 1 takes 66% of it (514 um) and band 2 the rest (266 um). In the first
routed layout band 1 held about twice the standard-cell area of band 2 on a band 1.9 times as
high, and its global-route overflow lay at the top of band 1 beside the host FIFO, so the added
height goes mostly to band 1.

Each HyperBus controller is held in an inclusive placement region, the side column beside its
pads and decode lane below the host buffer rows. Left free, the placer drew both controllers to
the middle of the core, 2 mm from their pads, where the receive path from the falling-edge
registers missed its half cycle.

Every macro has its signal pins on one long edge. The macros stand in rows of three with their
pins facing a logic band:

.. code-block:: text

    north pads    VDD VSS  test   IO   clk rst_n  host   ring   VDD VSS
   +------------------------------------------------------------------+
   | LT0 (pins S) | HBUF half 0: 0 1 2 (pins S)         | LT1 (pins S) |
   |        band 1: band writer, encoder, predictor lanes, select      |
   |              | HBUF half 1: 0 1 2 (pins N)         |              |
   | HB0 control  | DBUF half 0: 0 1 2 (pins S)         | HB1 control  |
   | lane 0       |    band 2: dbuf arbitration, scanout | lane 1       |
   |              | DBUF half 1: 0 1 2 (pins N)         |              |
   |          south register strip, 60 um: panel and HyperBus IO       |
   +------------------------------------------------------------------+
    south pads   HB0   IO pair   panel 14   VDD VSS   panel 14   IO pair   HB1

A macro row is 2,353 um wide plus two 100 um channels. The channels between macros carry the
host, ring and test nets from the north pads and the panel bus to the south pads, and each
macro keeps a halo of 10 um at its sides and 20 um at its pin edge. The flip-flops that drive
or sample a pad are placed on the free site nearest their pad before global placement and held
there, the HyperBus IO registers in the west and east regions and the panel registers in the
south strip.

Clock plan
==========

The clock enters at the north-centre pad, runs down a channel to band 1 on a trunk and fans out
as a tree. The trunk from the pad to the first branch is routed at twice the minimum width or
more, for the 125 C, 15-year mission profile. The insertion delay from the pad to any clk_core
pin is at most 3.5 ns at the slow corner, measured on the rising edge. The read capture
flip-flops behind the fixed delay chain are left out of that figure, since the chain is part of
their capture window. The falling edge reaches every pin about 1.1 ns later than the rising edge
because of the input pad, which the windows above include.

The HyperBus CK toggle flip-flop, the IO registers and the input of the capture chain of one
channel hang on two buffers that share one leaf net of the tree beside the pads, so only their
own cells differ between the paths of a window. The toggle flip-flop takes the falling edge
through an inverter of its own. The clock tree stage builds these leaves after the tree, because
the tree builder would otherwise balance the chain's delay away.

The BIST comparator registers behind the two length-table macros take their clock through one
delay cell each, added after the tree. The 1024x64 macro's read takes 7.7 ns at the slow corner
and the 64-bit reduction behind it 1.2 ns, and the delay moves the registers' edge after the
macros' clock.

Power grid
==========

The core ring and grid use TopMetal1 and TopMetal2, and Metal5 and TopMetal1 carry the grid over
the macros. Metal1 rails follow the standard-cell rows.

.. table:: Power grid

   ============  ========  ================  ========  ==========================================
   Element       Layer     Width             Pitch     Purpose
   ============  ========  ================  ========  ==========================================
   Core ring     TM1, TM2  10 um, 5 um gap             connects the core pads on all four sides
   Core straps   TM1       6 um              150 um    vertical distribution
   Core straps   TM2       6 um              150 um    horizontal distribution
   Macro straps  Metal5    4 um              30 um     macro Metal4 supply pins up to TopMetal1
   Rails         Metal1    0.44 um           3.78 um   standard-cell rows
   ============  ========  ================  ========  ==========================================

The south edge is full of signal pads, so most current enters at the two north pairs and at the
west and east ends and runs along the ring. The grid is sized for 1.25 times the peak-workload
power against the technology's DC current limits derated to 70% for a 125 C, 15-year mission
(TopMetal1 15 mA/um and TopMetal2 16 mA/um become 10.5 and 11.2 mA/um). Until the workload run
gives the power, the peak is estimated at 1 uW a cell and 4 mW a macro, about 108 mW for
52,000 cells, which is 125 mA at 1.08 V and 1.25 times peak. The worst single pad is taken to
carry a third of it, 42 mA, which needs 4.0 um of ring, and a strap is taken to carry a tenth,
which needs 1.2 um. The
static IR drop must stay within 2% of the supply (21.6 mV) on each rail at the same power.

TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour over any run longer than
50 um (the kit's rule TM2.bR). The ring's 5 um gap meets it, and neighbouring TopMetal2 straps
must be placed at least 5 um apart. A project script measures the rule on the final layout.

Test
====

Four scan chains on dedicated pads shift at 25 MHz with rst_n held high and are balanced to
within one flip-flop. Flip-flops are swapped for scan flip-flops after the floorplan and stitched
by location after global placement. No chain ends on the first stage of a synchronizer. Each
chain takes its HyperBus read flip-flops first, then its other falling-edge flip-flops, then the
length table's comparator registers, which the clock tree stage clocks behind a delay cell, and
then the other rising-edge flip-flops. No falling-edge flip-flop then follows a rising-edge one,
and no delayed flip-flop follows a plain rising-edge one, so no chain needs a lockup latch.
Every chain of the current layout starts on a falling-edge flip-flop, which takes scan_in in
the same clk cycle in which the tester drives it, so the chain's scan_out shows a bit one cycle
less than its flip-flop count after it enters. Clock gates are the kit's scan-enabled cell, with
the test enable on scan_en. Memory BIST runs from the ring as described under Modes and is
shown by simulation on the final netlist.
