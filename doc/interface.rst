========================
Lindesberg-FBC interface
========================

``fbc_chip`` has 75 signal pads and 16 supply pads. A host writes bands of four lines over a
DDR Quad SPI port, a ring master configures the chip and reads its status, two HyperBus channels
hold the frame store and a parallel RGB port drives the panel. What a testbench sees at these
pins and in the ring registers is specified here, with the outcome wherever two requests meet
on one address or resource.

Ports
=====

All signal pads are 3.3 V IO cells of the kit. Inputs use ``sg13g2_IOPadIn``, the HyperBus and
panel outputs 16 mA cells and the slow outputs 4 mA cells. Vectors are listed once.

.. table:: Signal ports

   ====================  =========  ==================  ============  ===============================================================
   Port                  Direction  Pad cell            Clock         Description
   ====================  =========  ==================  ============  ===============================================================
   clk                   in         IOPadIn             (clk_core)    core clock, 100 MHz
   rst_n                 in         IOPadIn             async         chip reset, active low, at least 100 ns
   host_sclk             in         IOPadIn             (clk_host)    host port clock, up to 50 MHz, runs only while host_cs_n is low
   host_cs_n             in         IOPadIn             clk_host      host transfer select, active low
   host_io[3:0]          in         IOPadIn             clk_host      host nibble on each host_sclk edge, bit 3 most significant
   host_rdy              out        IOPadOut4mA         async         the host may start a band
   ring_clk              in         IOPadIn             (clk_ring)    configuration ring clock, 10 MHz
   ring_in               in         IOPadIn             clk_ring      ring data in
   ring_latch            in         IOPadIn             clk_ring      executes the frame in the shift register
   ring_out              out        IOPadOut4mA         clk_ring      ring data out, bit 39 of the shift register
   test_mode             in         IOPadIn             static        scan test mode, low in operation
   scan_en               in         IOPadIn             clk_core      scan shift enable, low in operation
   scan_in[3:0]          in         IOPadIn             clk_core      scan chain inputs, held low in operation
   scan_out[3:0]         out        IOPadOut4mA         clk_core      scan chain outputs
   hb0_ck, hb1_ck        out        IOPadOut16mA        clk_core / 2  HyperBus CK, toggles only during a burst, low otherwise
   hb0_cs_n, hb1_cs_n    out        IOPadOut16mA        hb*_ck        HyperBus CS#
   hb0_rst_n, hb1_rst_n  out        IOPadOut16mA        async         HyperBus device reset, active low
   hb0_rwds, hb1_rwds    inout      IOPadInOut16mA      hb*_ck        RWDS: write mask (driven low) or read strobe from the device
   hb0_dq, hb1_dq [7:0]  inout      IOPadInOut16mA      hb*_ck        HyperBus data
   panel_pclk            out        IOPadOut16mA        clk_core / 2  pixel clock, 50 MHz, free running
   panel_de              out        IOPadOut16mA        panel_pclk    data enable, high for active pixels
   panel_hsync           out        IOPadOut16mA        panel_pclk    horizontal sync, active low
   panel_vsync           out        IOPadOut16mA        panel_pclk    vertical sync, active low
   panel_r, g, b [7:0]   out        IOPadOut16mA        panel_pclk    pixel data, zero whenever panel_de is low
   ====================  =========  ==================  ============  ===============================================================

The supply pads are five VDD and five VSS core pads (two pairs on the north edge, one pair on
each short edge and one pair on the south edge between the two halves of the panel bus) and three
pairs of IOVDD and IOVSS (two on the south edge, one on the north edge). Their order on the ring
is given in the integration notes.

Host port
=========

The host port is a DDR Quad SPI receiver. host_sclk runs only while host_cs_n is low and is low
otherwise. One nibble is taken on every host_sclk edge, rising edge first, and a byte is the
high nibble on a rising edge followed by the low nibble on the next falling edge. host_io[3] is
the most significant bit of a nibble.

A transfer is an opcode byte, a row byte and the pixel bytes. Opcode 0x5B (WRITE_BAND) with a row
from 0 to 149 carries 12,288 bytes: the four lines of the band in order, each line from pixel 0
to pixel 1023, each pixel as R, G and B. Row r holds lines 4r to 4r + 3 of the panel.

.. table:: Host transfer outcomes

   =========================================================  =========================================================
   Case                                                       Outcome
   =========================================================  =========================================================
   WRITE_BAND, row 0 to 149, 12,288 bytes                     band accepted, shown as described under Display latency
   any other opcode, or a row above 149                       transfer ignored
   bytes after the 12,288th                                   ignored
   host_cs_n rises before the 12,288th byte                   band discarded, not coded
   band started while host_rdy is low, both halves full       band dropped and its bytes drained, no FIFO overflow
   band started while a reset of the host path is asserted    nothing is received, host_rdy is low
   =========================================================  =========================================================

host_cs_n must stay high for at least 100 ns between transfers, and its fall must come at least
10 ns before the first host_sclk rising edge. The host may start a band only while host_rdy is
high, sampled after host_cs_n has been high for 100 ns. A started band always completes at full
port rate, without flow control inside the band. host_rdy is low in every reset of the host path
or the core, during BIST, and while no half of the host band buffer would be free for the next
band. It rises one clk_core cycle after the host path leaves reset, which needs no host_sclk
edge, at most about 120 ns after the reset source goes away with host_cs_n high.

host_io changes at most 4 ns after each host_sclk edge, measured at the pins.

Display latency
---------------

A band whose last tile write has started by the start of vertical blanking (line 600) is shown
from the next frame on, because channel writes are held for 2.56 us from that point and the swap
follows. Completion takes the coding and streaming of 32 tiles after the last byte reaches the
band buffer. A band for a row that is already complete but not yet swapped waits at the row gate
until that swap, holding its half full, so the second band is shown one frame after the first. Two bands for the same row are never mixed in one frame, and
every accepted band is shown for at least one frame unless a reset discards it.

Configuration ring
==================

The ring is a 40-bit shift register clocked on the rising edge of ring_clk. While ring_latch is
low, each edge shifts ring_in into bit 0 and the register moves toward bit 39. ring_out is bit 39,
registered. A frame is shifted in with bit 39 first: bit 39 is the write flag, bits 38 to 32 the
register address and bits 31 to 0 the data.

An edge with ring_latch high executes the frame. A write (bit 39 set) updates the register, and
then bits 31 to 0 are loaded with the register's read value, the new one after a write, while
bits 39 to 32 stay as they were. A read is therefore a frame with bit 39 clear, a latch edge,
and 40 shift edges during which the value leaves on ring_out while the next frame enters. If
ring_latch is high for two edges, the frame is executed twice.

Read-only registers are sampled in the core and moved to the ring domain by a snapshot with a
toggle handshake. A read returns a value at most about 0.5 us old. A testbench waits at least
10 us after an event before it reads its effect.

.. table:: Ring registers (32 bits, unlisted bits and addresses read 0)

   ====  ==================  ======  ==========  ========================================================================
   Addr  Name                Access  Reset       Fields
   ====  ==================  ======  ==========  ========================================================================
   0x00  ID                  RO      0x46424301
   0x01  CONTROL             RW      0x00000004  [0] core soft reset, [1] host-port soft reset, [2] display enable
   0x02  BURST               RW      0x000000C0  [7:0] largest burst in bytes. A write stores bits 7 to 0 with bit 0
                                                 cleared and clamped to 16 to 192, and the stored value reads back. Bits
                                                 31 to 8 are ignored. A change applies to writes from the next tile that
                                                 the encoder finishes coding, and to reads from the next burst. Refresh
                                                 of incompressible content is guaranteed only at 192.
   0x03  BIST_CONTROL        RW      0x00003FFF  [13:0] macro select mask. [16] start: a write with bit 16 set starts
                                                 BIST, the bit reads 0. A start with an empty mask tests no macro but
                                                 quiesces the core and ends with the end-of-BIST clear.
   0x04  BIST_STATUS         RO      0           [13:0] done per macro, [27:14] fail per macro, [28] busy, [29] finished
                                                 (set at the end of a run, cleared at a start)
   0x05  STATUS              RO                  [0] host_rdy, [1] core in reset, [2] host port in reset, [3] host FIFO
                                                 overflow (sticky until a core reset), [4] BIST active
   0x06  UNDERFLOWS          RO      0           pixels shown before their tile column was decoded, since core reset,
                                                 in steps of 8, saturating
   0x07  LANE0_BAND_CYCLES   RO      0           core cycles lane 0 took for the band it decoded in the last vertical
                                                 blanking, from its first fetch request to its last buffer write, 24
                                                 bits. The value after a band of an invalid row has no meaning.
   0x08  LANE1_BAND_CYCLES   RO      0           the same for lane 1
   0x09  FRAME_COUNT         RO      0           frames started since core reset, counted 2.6 us after each start
                                                 of vertical blanking, none during BIST
   0x0A  TILE_COUNT          RO      0           [15:0] tiles coded, [31:16] of which raw, since core reset, wrapping
   ====  ==================  ======  ==========  ========================================================================

BIST macro numbers are 0 to 5 for the host band buffer (half 0 macros 0 to 2, then half 1), 6 to
11 for the display band buffer in the same order, 12 for length table 0 and 13 for length
table 1.

The read-write registers live in the ring domain. Each write toggles an update bit that the core
synchronizes before it copies the set. After every core reset the core copies the held set once,
in the first cycle after the release. The soft-reset bits reach the core through a two-stage
synchronizer on clk_core, so a soft reset is asserted two or three core cycles after the latch
edge and lasts as long as the bit stays set, at least one ring frame (about 4.1 us). The
configuration that follows it does not depend on how many writes came before.

HyperBus
========

Each channel drives one 64 Mbit x8 HyperRAM. Only the features below are used, and the device
keeps its default configuration.

.. table:: Command-address word (48 bits, CA[47:40] first on the bus)

   ===========  ===============================================
   Bits         Value
   ===========  ===============================================
   CA[47]       1 read, 0 write
   CA[46]       0, memory space
   CA[45]       1, linear burst
   CA[44:16]    word address [31:3]
   CA[15:3]     0
   CA[2:0]      word address [2:0]
   ===========  ===============================================

A burst begins with CS# falling and three CK cycles of command address, two bytes a cycle
(rising edge, then falling edge). Every access waits 12 CK (fixed latency 6, doubled) after the
command address, so data word 0 starts on CK cycle 15, counting the first command-address cycle
as 0. Within a 16-bit word, the byte at the even address moves on the CK rising edge and the odd
byte on the falling edge. CK is low whenever CS# is high, and CS# stays high for at least 2 CK
between bursts.

On a write the controller drives DQ and RWDS from the first data edge, with RWDS low on every
byte, and does not drive RWDS during the command address. On a read the device drives RWDS as a
strobe edge-aligned with DQ, high with the even byte and low with the odd byte.

A burst moves at most BURST bytes, always whole 16-bit words from an even offset in a tile's
slot. An odd tile length is rounded up to a whole word, and the pad byte carries no meaning. CS#
is therefore low for at most 111 CK (2.22 us) on a write and 111.5 CK (2.23 us) on a read, within
the device's tCSM of 4 us. A read keeps CS# low for one clk_core cycle after its last CK edge so
that the last byte is captured.

hb*_rst_n is low while the channel is in reset and for at least 32 clk_core cycles after. The first CS#
falls no earlier than 64 clk_core cycles after hb*_rst_n rises.

.. table:: HyperBus pin timing (at the chip pins, against CK at its pin)

   ====================  ======================================================================
   Direction             Requirement
   ====================  ======================================================================
   DQ, RWDS, CS# out     valid from 4.5 ns before to 0 ns after every CK edge
   DQ, RWDS in           the device changes them 0 to 5.5 ns after every CK edge
   ====================  ======================================================================

Each tile has a fixed 384-byte slot at word address ``((copy*75 + row/2)*32 + column)*192`` in
the device of channel ``row mod 2``. The copy written is the one not shown for that row.

Panel
=====

.. table:: Raster (pixel clocks and lines)

   ==================  ============  ============================================
   Interval            Length        Signals
   ==================  ============  ============================================
   active pixels       1024          panel_de high on active lines
   front porch         24
   horizontal sync     136           panel_hsync low
   back porch          160
   line                1344          26.88 us
   active lines        600           lines 0 to 599
   front porch         3             lines 600 to 602
   vertical sync       6             lines 603 to 608, panel_vsync low
   back porch          11            lines 609 to 619
   frame               620 lines     16.666 ms, 60.0 Hz
   ==================  ============  ============================================

panel_pclk is clk_core divided by two. It runs from the release of rst_n on, and no other reset
stops it. Data, DE and the syncs change 5 ns after each rising edge of panel_pclk (on the falling
clk_core edge), so the panel captures them on the following rising edge of panel_pclk. The
panel needs them 9 ns before that edge. During a core reset the pins show blanking (panel_de
low, syncs high, data zero) from the second such change after its assertion on. After every core reset the raster
starts at the last pixel of line 599, so a frame (swap and frame start) begins two or three
cycles after the release, by the phase of panel_pclk, and the first active line follows 20 lines
later.

With CONTROL[2] low, or during BIST, the raster keeps running with panel_de low and the data
zero. panel_de drops at once when the display is switched off. When it is switched on, panel_de
rises at the first line that begins after the next start of horizontal blanking (pixel 1024), so
no line is shown in part. An invalid row (not written since the last core reset
or BIST) is shown black. A pixel whose tile column was not decoded in time shows what the
display buffer holds and is counted in UNDERFLOWS. On the peak workload the count stays zero.

Test ports
==========

In operation test_mode, scan_en and scan_in[3:0] are held low. With test_mode high every
flip-flop runs on ``clk``, every asynchronous reset follows the ``rst_n`` pad alone, and the soft
resets and the end-of-BIST clear are disabled. scan_en high then shifts the four chains, which
are balanced to within one flip-flop, from scan_in[n] to scan_out[n] at up to 25 MHz with rst_n
held high. A clk edge with scan_en low captures, timed at the same 40 ns period. Memory BIST is
run from the ring (BIST_CONTROL and BIST_STATUS) and needs no test pin.

With test_mode high the host receiver takes one nibble at each clk edge from the first rising clk
edge after rst_n rises, and only rst_n restarts its framing.

Requests that meet
==================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - both lanes and scanout on the display buffer
     - Scanout is not stalled. A lane write to the half that scanout reads in that cycle waits one cycle. The two lanes write different halves. A lane writes tile column c of band r only after scanout has read column c of line 3 of band r-2, so a pixel is overwritten only after it has been shown.
   * - encoder writes and refresh reads on one channel
     - Arbitration takes place at burst boundaries only, and a burst is not cut. A read request wins. No write burst starts while the lane has a released column not yet fetched, so a read waits for at most one write burst.
   * - host band for a row that is pending swap
     - The encoder holds the band at the row gate until the next start of vertical blanking, and host_rdy falls once both halves are full. The earlier band is shown for one frame, then the new one.
   * - lane read and length write on one length-table macro in one cycle
     - The lane read is served in that cycle and the write is taken in the next one. Neither is lost, and the lane reads the entry as it stood before the write.
   * - band completion at the start of blanking
     - A band whose last write completes in the cycle of the swap is shown one frame later. None is lost.
   * - tile slot that holds no valid code
     - The lane fetches exactly the entry's length rounded up to even, decodes undefined pixels in that tile only, and decodes the next tile correctly. It decodes every predictor index 0 to 5 of the tile format, whatever number of predictor lanes the encoder is built with, and drops the bytes after the 32nd group up to the tile's length.
   * - lane late at the start of blanking
     - The frame start aborts the lane. Tiles not decoded were counted as underflows, and the next frame starts from band 0 with the new copies.
   * - ring write during BIST
     - Writes take effect as in operation, but the panel stays dark until BIST ends whatever CONTROL[2] says. A BIST start while BIST is busy is ignored. A core soft reset during BIST resets the data path but not the BIST run.
   * - core soft reset in mid-transfer
     - Every burst in flight is cut (CS# high, hb*_rst_n low), the host band in progress and the full halves are discarded, and every row turns invalid, so the panel shows black until new bands are written. The ring is unaffected.
   * - host-port soft reset in mid-band
     - The band is discarded and the FIFO is emptied. Full halves are kept and still coded. host_rdy stays low until the bit is cleared and host_cs_n is high.
   * - rst_n in mid-transfer
     - All of the above, and the held ring registers return to their reset values.
   * - rows pending or partly written at BIST
     - They turn invalid at the end of BIST and are shown black. Their bands must be sent again.
   * - access in the first cycle after a reset
     - The host port accepts a band as soon as host_rdy is high. The ring accepts a frame from the third ring_clk edge after rst_n rises.

The order of two bands for different rows, and of the two lanes' accesses to their own halves,
is free: each row's outcome depends only on its own bands.
