=============
Design review
=============

The plan went through two reviews before design work, each from the requirements and the plan
alone. Each finding below comes with a concrete failing case and has been fixed in the plan. The last column names the testbench run (``test=NAME``), the model check or the timing run
that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - HyperBus read data can be captured by no clk_core edge. With the device driving DQ up to
       5.5 ns after CK and the pad delays at 3 pF, a byte is stable at the capture flip-flop only
       in a window that no rising or falling clk_core edge reaches at both corners.
     - high
     - DQ and RWDS are captured beside the pads on the falling edge of a delayed copy of
       clk_core (fixed, dont_touch chain) and then moved onto clk_core. The specification derives
       the window and the chain at both corners.
     - Sign-off timing of hb*_dq and hb*_rwds inputs at slow and fast in func and bist;
       ``test=workload`` read traffic on both channels
   * - 2
     - The HyperBus write window leaves no room for on-chip variation unless the edges are fixed.
       CK half a core cycle after DQ leaves 0.2 ns, OCV on the unshared paths takes about 0.3 ns,
       and the slower falling edge of the clk pad costs another 0.55 ns if CK were launched from
       the rising edge.
     - medium
     - The CK toggle flip-flop runs on the falling clk_core edge, DQ, RWDS and CS# on the rising
       edge, all on one clock leaf beside the pads.
     - Sign-off timing of hb*_dq, hb*_rwds and hb*_cs_n outputs, setup and hold, at slow and fast
   * - 3
     - The host receiver cannot leave reset before the first transfer. host_sclk runs only
       while host_cs_n is low, so after a reset the receiver's synchronizer is released only by
       the second SCLK edge of the next transfer while host_rdy is already high, and the first
       three nibbles of the opcode are lost.
     - high
     - The clk_host reset is released asynchronously and only while host_cs_n is high, framing
       restarts at every rise of host_cs_n, and host_rdy stays low until the host path is out of
       reset.
     - ``test=resets``: a band in the first host cycle after rst_n and after the host-port soft
       reset
   * - 4
     - A soft reset of one side corrupts the host FIFO. An empty FIFO at pointers 5 and 5: a
       host-port reset returns the write pointer to 0 and the core packs 11 stale entries, and a
       core reset replays 5 entries.
     - high
     - Either soft reset clears both pointers, with host_rdy low throughout.
     - ``test=resets``: each soft reset alone in mid-band, then a full band checked against the
       reference model
   * - 5
     - The length table is undefined after power-up and after BIST. An entry can read as a coded
       length of 384 to 511 bytes (three bursts a tile, about 196 us against a 154 us window) or
       one too short to hold its tile, on which the parser would wait for ever. A core soft
       reset can turn owners onto writer copies, and March C- leaves every entry zero.
     - high
     - A valid bit per row, cleared by rst_n, the core soft reset and the end of BIST and set at
       the row's first swap. Invalid rows are shown black without fetching. Lengths are clamped
       to 384 bytes and parsing stops at the tile's length.
     - ``test=resets``: after each reset every row is shown black and is not fetched, and no
       lane hangs; ``test=workload``: BIST, then refresh
   * - 6
     - BIST collides with functional traffic. A ring write starts BIST while lane 0 reads length
       table 0, so A_BIST_EN changes with A_MEN high, which the macro datasheet forbids. The bist
       mode also left the host and forwarded clocks undefined, so their endpoints were
       unconstrained.
     - high
     - Starting BIST quiesces the core (host_rdy low, channels stopped at a burst boundary,
       panel_de low). A_MEN and A_BIST_MEN are low for a cycle on each side of every A_BIST_EN
       change. The bist mode keeps every functional clock and constraint. A_CLK and A_BIST_CLK
       share one clk_core net.
     - ``test=workload``: BIST started in mid-traffic, then refresh; BIST simulation of the final
       netlist; sign-off timing in bist
   * - 7
     - Write bursts exceed tCSM. Only reads were split, so a raw tile written in one burst keeps
       CS# low for 3 + 12 + 192 = 207 CK (4.14 us) against 4 us, and a read may wait for twice
       as long as budgeted.
     - medium
     - Every burst, read or write, carries at most 192 bytes.
     - ``test=workload``: the HyperRAM model flags CS# low beyond tCSM on incompressible traffic
   * - 8
     - The refresh budget assumed back-to-back reads. If writes start whenever the next read is
       not yet requested, each raw tile can take 9.04 us, and line 0 of column 16 is ready at
       148.2 us against 144.0 us needed.
     - high
     - No write burst starts while the lane has a released column not yet fetched, and the
       lane's input buffer takes a burst only when it can absorb it at the decoder's slowest
       drain (128 bytes deep).
     - ``test=workload``: incompressible host writes during incompressible refresh, ``FIGURE
       underflows 0`` and the margin reported
   * - 9
     - tCSM is 4 us only for a device at or below 85 C. Above, 1 us bursts leave a channel 67 to
       80 MB/s against the 80 MB/s that a raw band needs.
     - medium
     - The specification states the device grade, latency code and tCSM assumed, the
       integration notes keep the memories within 85 C, and the burst length is a register.
     - ``test=workload``: the HyperRAM model's tCSM is a parameter, checked at the assumed value
   * - 10
     - Scan shift fires asynchronous resets. Reset synchronizer stages and soft-reset bits are
       scanned, so a 0011 pattern drives a synchronizer output low and clears its domain, the
       chain included.
     - medium
     - In test mode every asynchronous reset comes from the rst_n pad and the soft resets are
       gated off. Shift runs with rst_n high.
     - Scan shift simulation through every chain on the final netlist
   * - 11
     - The HyperBus write setup depends on the high time of clk, which was not bounded. DQ
       leaves on the rising edge and CK on the falling edge, so at a 45% duty cycle the fast
       corner misses setup by 0.01 ns, and a lower duty cycle fails both corners.
     - high
     - The integration notes bound the duty cycle at the clk pad to 45% to 55%, and a fixed
       delay cell in each CK output path moves CK 0.17 to 0.36 ns later, taken from the hold
       margin. The read capture chain grows by the same amount.
     - Sign-off timing of the HyperBus outputs and inputs at slow and fast with the clk waveform
       at 45% and at 55% high time
   * - 12
     - A soft reset with an idle host could hold host_rdy low for ever, if clearing the FIFO
       needed a host_sclk edge that an idle host never gives.
     - high
     - The host-path reset acts asynchronously on both sides of the FIFO and is released in
       clk_core while host_cs_n is high. It needs no host_sclk edge, and host_rdy rises one
       cycle after the release.
     - ``test=resets``: host-port and core soft reset with host_sclk stopped, host_rdy high
       again within 100 ns of the bit clearing
   * - 13
     - Rows pending or partly written before BIST could become valid with erased data. A
       pending row keeps its pending bit through BIST if only the valid bits are cleared, swaps
       at the next blanking and is shown from erased length words.
     - high
     - The end-of-BIST clear acts through core_rst_n and clears pending and owner as well as
       valid. Model-checked (message-level model, faulty variant 2).
     - ``test=workload``: BIST with one row pending and one partly written, neither shown
       again; ``make model``
   * - 14
     - A host-port reset in mid-band could leave the band writer out of step with the receiver,
       packing the rest of a cut band into the next band's half.
     - high
     - The host-path reset clears the band writer's progress and packing, an incomplete half is
       discarded and reused, and a start-of-band entry is pushed only with the first pixel
       byte.
     - ``test=resets``: host-port soft reset at random points of a band, then a full band
       checked pixel by pixel
   * - 15
     - Configuration after a core soft reset could depend on the parity of earlier ring writes,
       if the core copied the held registers only on a change of the update toggle.
     - medium
     - After every core reset the core copies the held set once, whatever the toggle, and then
       follows changes. The BIST start detection sits on the pad reset only, so a core reset
       cannot start BIST.
     - ``test=resets``: core soft reset after an odd and after an even number of ring writes,
       then BURST and display enable checked at the pins
