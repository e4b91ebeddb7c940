`timescale 1ns / 1ps

module four_state_reset_tb;

  localparam realtime UNKNOWN_NS = 20.0;
  localparam realtime RESET_NS = 100.0;
  // the first check comes once the asynchronous reset has had time to act without a clock edge
  localparam realtime SETTLE_NS = 2.0;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'bx;
  wire        host_rdy;
  wire        ring_out;
  wire  [3:0] scan_out;
  wire        hb0_ck;
  wire        hb0_cs_n;
  wire        hb0_rst_n;
  wire        hb0_rwds;
  wire  [7:0] hb0_dq;
  wire        hb1_ck;
  wire        hb1_cs_n;
  wire        hb1_rst_n;
  wire        hb1_rwds;
  wire  [7:0] hb1_dq;
  wire        panel_pclk;
  wire        panel_de;
  wire        panel_hsync;
  wire        panel_vsync;
  wire  [7:0] panel_r;
  wire  [7:0] panel_g;
  wire  [7:0] panel_b;

  // an idle host (host_cs_n high, host_sclk low), a silent ring master and no HyperRAM, so the
  // HyperBus pins float whenever the chip releases them
  fbc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_sclk(1'b0),
    .host_cs_n(1'b1),
    .host_io(4'h0),
    .host_rdy(host_rdy),
    .ring_clk(ring_clk),
    .ring_in(1'b0),
    .ring_latch(1'b0),
    .ring_out(ring_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .hb0_ck(hb0_ck),
    .hb0_cs_n(hb0_cs_n),
    .hb0_rst_n(hb0_rst_n),
    .hb0_rwds(hb0_rwds),
    .hb0_dq(hb0_dq),
    .hb1_ck(hb1_ck),
    .hb1_cs_n(hb1_cs_n),
    .hb1_rst_n(hb1_rst_n),
    .hb1_rwds(hb1_rwds),
    .hb1_dq(hb1_dq),
    .panel_pclk(panel_pclk),
    .panel_de(panel_de),
    .panel_hsync(panel_hsync),
    .panel_vsync(panel_vsync),
    .panel_r(panel_r),
    .panel_g(panel_g),
    .panel_b(panel_b)
  );

  always #5.0 clk = ~clk;
  always #50.0 ring_clk = ~ring_clk;

`ifdef NETLIST
  localparam string VIEW = "netlist";
`else
  localparam string VIEW = "RTL";
`endif

  // control pins, which must be 0 or 1
  localparam int CONTROLS = 16;
  wire [CONTROLS-1:0] control = {host_rdy, ring_out, scan_out, hb0_ck, hb0_cs_n, hb0_rst_n, hb1_ck, hb1_cs_n,
                                 hb1_rst_n, panel_pclk, panel_de, panel_hsync, panel_vsync};
  string control_name [CONTROLS] = '{"panel_vsync", "panel_hsync", "panel_de", "panel_pclk", "hb1_rst_n",
                                     "hb1_cs_n", "hb1_ck", "hb0_rst_n", "hb0_cs_n", "hb0_ck", "scan_out[0]",
                                     "scan_out[1]", "scan_out[2]", "scan_out[3]", "ring_out", "host_rdy"};

  // HyperBus pins, which may also be released
  wire [17:0] bus = {hb1_rwds, hb1_dq, hb0_rwds, hb0_dq};

  // panel data, zero while panel_de is low
  wire [23:0] data = {panel_r, panel_g, panel_b};

  function automatic string bus_name(int index);
    return index % 9 == 8 ? $sformatf("hb%0d_rwds", index / 9) : $sformatf("hb%0d_dq[%0d]", index / 9, index % 9);
  endfunction

  function automatic string data_name(int index);
    return $sformatf("panel_%s[%0d]", index >= 16 ? "r" : index >= 8 ? "g" : "b", index % 8);
  endfunction

  // long enough for the first active line, 20 lines after the frame that starts at the release
  int window_us = 600;
  int samples = 0;
  int active_samples = 0;
  int control_unknown [CONTROLS];
  realtime control_first [CONTROLS];
  int bus_unknown [18];
  int bus_driven = 0;
  int data_unknown [24];
  bit checking = 1'b0;

  // Every pin is sampled 1 ns after each clk edge. A HyperBus pin that is neither released (z)
  // nor driven to 0 or 1 has an unknown output enable or unknown data.
  always @(clk) begin
    if (checking) begin
      #1.0;
      samples++;
      if (panel_de === 1'b1)
        active_samples++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index]) && control_unknown[index]++ == 0)
          control_first[index] = $realtime;
      for (int index = 0; index < 18; index++) begin
        if (bus[index] === 1'bx)
          bus_unknown[index]++;
        else if (bus[index] !== 1'bz)
          bus_driven++;
      end
      for (int index = 0; index < 24; index++)
        if ($isunknown(data[index]))
          data_unknown[index]++;
    end
  end

  initial begin
    int faults;
    string unknown_pins;

    void'($value$plusargs("window_us=%d", window_us));

    // power-up with an unknown reset pin, then the shortest reset of the specification
    #(UNKNOWN_NS);
    rst_n = 1'b0;
    #(SETTLE_NS);
    checking = 1'b1;
    #(RESET_NS - SETTLE_NS);
    rst_n = 1'b1;
    #(window_us * 1000.0);
    checking = 1'b0;

    faults = 0;
    unknown_pins = "";
    for (int index = CONTROLS - 1; index >= 0; index--)
      if (control_unknown[index] > 0) begin
        $display("unknown: %s in %0d of %0d samples, first at %0.1f ns, last value %b", control_name[index],
                 control_unknown[index], samples, control_first[index], control[index]);
        unknown_pins = {unknown_pins, " ", control_name[index]};
        faults++;
      end
    for (int index = 0; index < 18; index++)
      if (bus_unknown[index] > 0) begin
        $display("unknown: %s in %0d of %0d samples", bus_name(index), bus_unknown[index], samples);
        unknown_pins = {unknown_pins, " ", bus_name(index)};
        faults++;
      end
    for (int index = 23; index >= 0; index--)
      if (data_unknown[index] > 0) begin
        $display("unknown: %s in %0d of %0d samples", data_name(index), data_unknown[index], samples);
        unknown_pins = {unknown_pins, " ", data_name(index)};
        faults++;
      end
    if (bus_driven > 0)
      $display("note: HyperBus pins driven in %0d pin samples", bus_driven);

    if (active_samples == 0) begin
      $display("no active pixel in the window");
      faults++;
    end

    if (faults > 0) begin
      $display("four_state_reset FAIL (%s): %0d pins unknown after reset:%s", VIEW, faults, unknown_pins);
      $fatal(1);
    end
    $display("four_state_reset PASS (%s): %0d control, 18 HyperBus and 24 panel data pins known in %0d samples up to %0d us after reset, %0d of them with panel_de high",
             VIEW, CONTROLS, samples, window_us, active_samples);
    $finish;
  end

endmodule
