`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam int MACROS = 14;
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] BIST_CONTROL = 7'h03;
  localparam bit [6:0] BIST_STATUS = 7'h04;
  localparam bit [31:0] ID_VALUE = 32'h46424301;
  localparam bit [31:0] START = 32'h0001_0000;
  localparam realtime RESET_NS = 200.0;
  // march c- takes 10 accesses a word, on 12 macros of 512 words and 2 of 1024
  localparam realtime RUN_NS = 10.0 * (12 * 512 + 2 * 1024) * 10.0;
  localparam int FAULT_BIT = 37;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        ring_clk;
  wire        ring_in;
  wire        ring_latch;
  wire        ring_out;
  wire        host_rdy;
  wire        hb0_rwds;
  wire  [7:0] hb0_dq;
  wire        hb1_rwds;
  wire  [7:0] hb1_dq;
  wire        panel_de;

  fbc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_sclk(1'b0),
    .host_cs_n(1'b1),
    .host_io(4'h0),
    .host_rdy(host_rdy),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_latch(ring_latch),
    .ring_out(ring_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(),
    .hb0_ck(),
    .hb0_cs_n(),
    .hb0_rst_n(),
    .hb0_rwds(hb0_rwds),
    .hb0_dq(hb0_dq),
    .hb1_ck(),
    .hb1_cs_n(),
    .hb1_rst_n(),
    .hb1_rwds(hb1_rwds),
    .hb1_dq(hb1_dq),
    .panel_pclk(),
    .panel_de(panel_de),
    .panel_hsync(),
    .panel_vsync(),
    .panel_r(),
    .panel_g(),
    .panel_b()
  );

  ring_host ring (.ring_clk(ring_clk), .ring_in(ring_in), .ring_latch(ring_latch), .ring_out(ring_out));

  always #5.0 clk = ~clk;

  // Stuck-at-1 fault on one read data bit of the macro named by +fault_macro, with the BIST
  // numbering: host band buffer 0 to 5, display band buffer 6 to 11, length table 12 and 13.
  int fault_macro = -1;

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
`ifdef NETLIST
    case (fault_macro)
      0: force dut.\u_core.u_hbuf.macro[0].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      1: force dut.\u_core.u_hbuf.macro[1].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      2: force dut.\u_core.u_hbuf.macro[2].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      3: force dut.\u_core.u_hbuf.macro[3].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      4: force dut.\u_core.u_hbuf.macro[4].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      5: force dut.\u_core.u_hbuf.macro[5].u_sram.macro .A_DOUT[FAULT_BIT] = 1'b1;
      6: force dut.\u_core.u_dbuf.u_ram_a0.macro .A_DOUT[FAULT_BIT] = 1'b1;
      7: force dut.\u_core.u_dbuf.u_ram_a1.macro .A_DOUT[FAULT_BIT] = 1'b1;
      8: force dut.\u_core.u_dbuf.u_ram_a2.macro .A_DOUT[FAULT_BIT] = 1'b1;
      9: force dut.\u_core.u_dbuf.u_ram_b0.macro .A_DOUT[FAULT_BIT] = 1'b1;
      10: force dut.\u_core.u_dbuf.u_ram_b1.macro .A_DOUT[FAULT_BIT] = 1'b1;
      11: force dut.\u_core.u_dbuf.u_ram_b2.macro .A_DOUT[FAULT_BIT] = 1'b1;
      12: force dut.\u_core.u_ltab.channel[0].u_macro.macro .A_DOUT[FAULT_BIT] = 1'b1;
      13: force dut.\u_core.u_ltab.channel[1].u_macro.macro .A_DOUT[FAULT_BIT] = 1'b1;
      default: ;
    endcase
`else
    case (fault_macro)
      0: force dut.u_core.u_hbuf.macro[0].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      1: force dut.u_core.u_hbuf.macro[1].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      2: force dut.u_core.u_hbuf.macro[2].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      3: force dut.u_core.u_hbuf.macro[3].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      4: force dut.u_core.u_hbuf.macro[4].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      5: force dut.u_core.u_hbuf.macro[5].u_sram.macro.A_DOUT[FAULT_BIT] = 1'b1;
      6: force dut.u_core.u_dbuf.u_ram_a0.macro.A_DOUT[FAULT_BIT] = 1'b1;
      7: force dut.u_core.u_dbuf.u_ram_a1.macro.A_DOUT[FAULT_BIT] = 1'b1;
      8: force dut.u_core.u_dbuf.u_ram_a2.macro.A_DOUT[FAULT_BIT] = 1'b1;
      9: force dut.u_core.u_dbuf.u_ram_b0.macro.A_DOUT[FAULT_BIT] = 1'b1;
      10: force dut.u_core.u_dbuf.u_ram_b1.macro.A_DOUT[FAULT_BIT] = 1'b1;
      11: force dut.u_core.u_dbuf.u_ram_b2.macro.A_DOUT[FAULT_BIT] = 1'b1;
      12: force dut.u_core.u_ltab.channel[0].u_macro.macro.A_DOUT[FAULT_BIT] = 1'b1;
      13: force dut.u_core.u_ltab.channel[1].u_macro.macro.A_DOUT[FAULT_BIT] = 1'b1;
      default: ;
    endcase
`endif
  end

  // The ring master reads ring_out as a two-state value, so an unknown bit of a register would
  // read as 0. ring_out is therefore watched here on every falling ring_clk edge.
  int ring_unknown = 0;

  always @(negedge ring_clk)
    if (rst_n === 1'b1 && $isunknown(ring_out))
      ring_unknown++;

  // the run
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%s", message);
  endtask

  initial begin
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] expected;
    bit [13:0] expected_fail;
    realtime started;
    realtime finished_at;
    string run_name;

    run_name = fault_macro >= 0 ? $sformatf("fault on macro %0d", fault_macro) : "no fault";
    ring.running = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    // the ring takes a frame from its third edge after the release
    #(4 * ring.period_ns);

    ring.read(ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    ring.read(BIST_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("BIST_STATUS reads %h before the run, expected 0", value));

    // start every macro, then poll until the run has finished
    ring.write(BIST_CONTROL, START | 32'h3fff);
    started = $realtime;
    #(RUN_NS);
    do begin
      ring.read(BIST_STATUS, status);
    end while (!status[29] && $realtime - started < 2.0 * RUN_NS);
    finished_at = $realtime;

    expected_fail = (fault_macro >= 0 && fault_macro < MACROS) ? 14'd1 << fault_macro : 14'd0;
    expected = {2'b00, 1'b1, 1'b0, expected_fail, 14'h3fff};
    if (!status[29])
      fail($sformatf("BIST not finished after %0.0f us, BIST_STATUS %h", (finished_at - started) / 1000.0, status));
    else if (status !== expected)
      fail($sformatf("BIST_STATUS %h, expected %h (done %h, fail %h)", status, expected, status[13:0], status[27:14]));

    // the core leaves quiesce with the end-of-BIST clear
    #(2000.0);
    if (host_rdy !== 1'b1)
      fail($sformatf("host_rdy is %b after BIST", host_rdy));
    ring.read(BIST_CONTROL, value);
    if (value !== 32'h3fff)
      fail($sformatf("BIST_CONTROL reads %h after BIST, expected 00003fff", value));

    if (ring_unknown > 0)
      fail($sformatf("ring_out unknown on %0d ring_clk edges", ring_unknown));

    if (errors > 0 || ring.errors > 0) begin
      $display("bist_netlist_sim FAIL (%s): %0d faults, BIST_STATUS %h", run_name, errors + ring.errors, status);
      $fatal(1);
    end
    $display("bist_netlist_sim PASS (%s): BIST_STATUS %h, done %h, fail %h, %0d macros in %0.0f us at 100 MHz",
             run_name, status, status[13:0], status[27:14], MACROS, (finished_at - started) / 1000.0);
    $finish;
  end

endmodule
