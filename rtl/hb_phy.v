module hb_phy (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       delayed_clk,
  input  wire       cs_n_next,
  input  wire       ck_run_next,
  input  wire       device_rst_n_next,
  input  wire [7:0] dq_next,
  input  wire       dq_oe_next,
  input  wire       rwds_next,
  input  wire       rwds_oe_next,
  output reg  [7:0] rx_dq,
  output reg        rx_rwds,
  output wire       hb_ck,
  output reg        hb_cs_n,
  output reg        hb_rst_n,
  output reg  [7:0] hb_dq_o,
  output reg        hb_dq_oe,
  output reg        hb_rwds_o,
  output reg        hb_rwds_oe,
  input  wire [7:0] hb_dq_i,
  input  wire       hb_rwds_i
);

  reg       ck_run;
  reg       ck_toggle;
  reg [7:0] capture_dq;
  reg       capture_rwds;

  // output registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ck_run     <= 1'b0;
      hb_cs_n    <= 1'b1;
      hb_rst_n   <= 1'b0;
      hb_dq_o    <= 8'h00;
      hb_dq_oe   <= 1'b0;
      hb_rwds_o  <= 1'b0;
      hb_rwds_oe <= 1'b0;
    end else begin
      ck_run     <= ck_run_next;
      hb_cs_n    <= cs_n_next;
      hb_rst_n   <= device_rst_n_next;
      hb_dq_o    <= dq_next;
      hb_dq_oe   <= dq_oe_next;
      hb_rwds_o  <= rwds_next;
      hb_rwds_oe <= rwds_oe_next;
    end
  end

  // CK toggles on the falling edge, half a cycle after the data it strobes,
  // and returns low once ck_run drops after an even number of edges
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n)
      ck_toggle <= 1'b0;
    else
      ck_toggle <= ck_run & ~ck_toggle;
  end

  // A fixed delay between the toggle flop and the pad moves CK later against
  // DQ, so the write setup holds at both corners with a 45% clock duty.
  hb_ck_delay u_ck_delay (
    .ck_in  (ck_toggle),
    .ck_out (hb_ck)
  );

  // The byte strobed by a CK edge from a falling clk edge reaches these flops
  // a little over one period later, through both pads and the device, so it
  // is sampled on the next falling edge of the delayed clock.
  always @(negedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_dq   <= 8'h00;
      capture_rwds <= 1'b0;
    end else begin
      capture_dq   <= hb_dq_i;
      capture_rwds <= hb_rwds_i;
    end
  end

  // Back onto clk on its falling edge, which leaves half a cycle for the
  // delayed capture clock at the slow corner. The consumers sample rx_dq on the
  // next rising edge, as before.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_dq   <= 8'h00;
      rx_rwds <= 1'b0;
    end else begin
      rx_dq   <= capture_dq;
      rx_rwds <= capture_rwds;
    end
  end

endmodule
