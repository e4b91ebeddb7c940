==========================
Lindesberg-FBC integration
==========================

The chip needs a 100 MHz clock, a host that writes bands over a DDR Quad SPI port, a
configuration ring master, two HyperRAM devices and a 1024x600 parallel RGB panel. The board and
the system software must meet the requirements below, and the board follows the pad plan.

Supplies
========

The core runs from 1.2 V and is timed from 1.08 V at 125 C to 1.32 V at -40 C. The IO ring runs
from 3.3 V and is timed from 3.0 V to 3.6 V. The core supply enters through five VDD and five VSS
pads: two pairs on the north edge, one pair on each short edge and one pair on the south edge
between the two halves of the panel bus. The IO supply enters through three pairs of IOVDD and
IOVSS pads, one on each side of the panel bus on the south edge and one on the north edge. The
south edge carries only one core pair, so most of the core current enters from the north and the
ends. Every core pad must be bonded and connected on the board.

Clock
=====

.. table:: Clock source at the clk pad

   ======================  ===================================
   Parameter               Requirement
   ======================  ===================================
   Frequency               100 MHz
   Duty cycle              45% to 55%
   Period jitter           within 100 ps
   Transition at the pad   1.0 ns or less
   ======================  ===================================

The duty cycle is part of the HyperBus write budget, because the data leaves on the rising edge
and CK on the falling edge. Within 45% to 55% the write setup slack is at least 0.067 ns at the
fast corner and 0.187 ns at the slow one, on the layout of the flow at commit 7a3b951. The HyperBus CK and the panel pixel clock are derived in
the chip and forwarded.

host_sclk may run at up to 50 MHz and only while host_cs_n is low. ring_clk runs at 10 MHz. Both
are asynchronous to clk.

Board loads and timing
======================

.. table:: Board assumptions

   ==============================  =============================================================
   Interface                       Assumption
   ==============================  =============================================================
   HyperBus pads                   one device a channel, 3 pF or less at each pad, CK, CS#, DQ
                                   and RWDS routed as one matched group
   HyperBus device                 DQ and RWDS change 0 to 5.5 ns after each CK edge at the chip
                                   pins, and need data 4.5 ns before each CK edge there
   Panel pads                      5 pF or less, data and syncs sampled on the rising pixel
                                   clock edge with 9 ns setup, board included
   host_rdy, ring_out, scan_out    5 pF or less
   Host port                       host_io changes at most 4 ns after each host_sclk edge
   Ring                            ring_in and ring_latch change at most 40 ns after a ring_clk
                                   edge, and ring_out is needed 45 ns before the next one
   Scan tester                     shift at 25 MHz on clk, every input changing at most 10 ns
                                   after a clk edge and every output strobed 10 ns before the
                                   next one
   Input transitions               1.0 ns or less at every input pad
   ==============================  =============================================================

HyperRAM devices
================

Each channel drives one 64 Mbit x8 HyperRAM with 3.0 V IO, used in its default configuration:
initial latency 6 clocks with fixed latency, linear bursts, and a refresh interval that allows
CS# low for up to tCSM = 4 us. The devices must be of the industrial grade and must stay at or
below 85 C case temperature, because above 85 C the device shortens tCSM to 1 us and the
channels can no longer refresh an incompressible screen at 50 MHz CK. The chip keeps CS# low for
at most 2.23 us and does not reprogram the device. The sources for these figures are the sections
on configuration register 0, on the read and write transactions and on the distributed refresh
interval of the device's HyperRAM 64 Mbit datasheet.

Pad plan
========

The south edge keeps the order of the previous part, so its board carries over. From west to
east it holds HyperBus 0, an IO supply pair, the first half of the panel bus, the core supply
pair, the second half of the panel bus, an IO supply pair and HyperBus 1. Pads are 80 um wide,
with a 10 um gap on each side of every supply pad, and the die is 5,370 um wide. The positions
are the pad centres measured from the west die edge.

.. table:: South edge, west to east

   ====  ============  ========
   No.   Pad           x (um)
   ====  ============  ========
   1     hb0_ck           360.0
   2     hb0_cs_n         440.0
   3     hb0_rst_n        520.0
   4     hb0_rwds         600.0
   5     hb0_dq[0]        680.0
   6     hb0_dq[1]        760.0
   7     hb0_dq[2]        840.0
   8     hb0_dq[3]        920.0
   9     hb0_dq[4]       1000.0
   10    hb0_dq[5]       1080.0
   11    hb0_dq[6]       1160.0
   12    hb0_dq[7]       1240.0
   13    IOVDD           1330.0
   14    IOVSS           1420.0
   15    panel_pclk      1510.0
   16    panel_de        1590.0
   17    panel_hsync     1670.0
   18    panel_vsync     1750.0
   19    panel_r[0]      1830.0
   20    panel_r[1]      1910.0
   21    panel_r[2]      1990.0
   22    panel_r[3]      2070.0
   23    panel_r[4]      2150.0
   24    panel_r[5]      2230.0
   25    panel_r[6]      2310.0
   26    panel_r[7]      2390.0
   27    panel_g[0]      2470.0
   28    panel_g[1]      2550.0
   29    VDD             2640.0
   30    VSS             2730.0
   31    panel_g[2]      2820.0
   32    panel_g[3]      2900.0
   33    panel_g[4]      2980.0
   34    panel_g[5]      3060.0
   35    panel_g[6]      3140.0
   36    panel_g[7]      3220.0
   37    panel_b[0]      3300.0
   38    panel_b[1]      3380.0
   39    panel_b[2]      3460.0
   40    panel_b[3]      3540.0
   41    panel_b[4]      3620.0
   42    panel_b[5]      3700.0
   43    panel_b[6]      3780.0
   44    panel_b[7]      3860.0
   45    IOVDD           3950.0
   46    IOVSS           4040.0
   47    hb1_ck          4130.0
   48    hb1_cs_n        4210.0
   49    hb1_rst_n       4290.0
   50    hb1_rwds        4370.0
   51    hb1_dq[0]       4450.0
   52    hb1_dq[1]       4530.0
   53    hb1_dq[2]       4610.0
   54    hb1_dq[3]       4690.0
   55    hb1_dq[4]       4770.0
   56    hb1_dq[5]       4850.0
   57    hb1_dq[6]       4930.0
   58    hb1_dq[7]       5010.0
   ====  ============  ========

The north edge holds, from west to east: a core supply pair, test_mode, scan_en, scan_in[0] to
scan_in[3], scan_out[0] to scan_out[3], an IO supply pair, clk, rst_n, host_sclk, host_cs_n,
host_io[0] to host_io[3], host_rdy, ring_clk, ring_in, ring_latch, ring_out and a core supply
pair. clk and rst_n sit over the channel between the first two host-buffer macros, so that the
clock trunk runs straight down to the first logic band, the ring pads over the channel east of the
host buffers, and the other pads pack around them. The west and east edges each hold one core
supply pair at mid-height.

Reset sequence
==============

1. Hold rst_n low for at least 100 ns after the supplies and clk are stable.
2. Release rst_n. The core leaves reset after two clk edges, and the ring accepts frames from the
   third ring_clk edge. Each HyperRAM reset stays low for at least 320 ns and the first access
   follows at least 640 ns later.
3. Every row is invalid, so the panel receives the full raster with black pixels. CONTROL resets
   with the display enabled. The first frame starts three clk cycles after the release.
4. Configure BURST over the ring if another burst length is wanted, and wait 10 us before reading
   back any status.
5. Write the screen: one WRITE_BAND transfer per row, each started while host_rdy is high. A row
   is shown from the first frame whose vertical blanking starts after its band is stored.

A core soft reset is a ring write of CONTROL with bit 0 set, followed by a write that clears it.
It discards the bands in flight and turns every row black, so the screen must be written again.
A host-port soft reset (bit 1) discards only the band in progress. rst_n returns the ring
registers to their reset values as well.

BIST sequence
=============

1. Finish the host band in progress, if any. The band that BIST interrupts is dropped.
2. Write BIST_CONTROL with the macro mask in bits 13 to 0 and bit 16 set. The core stops
   accepting bands (host_rdy low), the panel stays dark and the channels stop after their
   current burst.
3. Poll BIST_STATUS until bit 29 (finished) is set. All 14 macros take about 0.82 ms.
4. Check that bits 27 to 14 (fail) are zero and bits 13 to 0 (done) match the mask.
5. The end of BIST resets the core, because the test leaves every macro at zero. Every row is
   invalid again, so write the screen again as in step 5 of the reset sequence.
