module fbc_chip #(
  parameter NUM_PREDICTORS = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       host_sclk,
  input  wire       host_cs_n,
  input  wire [3:0] host_io,
  output wire       host_rdy,
  input  wire       ring_clk,
  input  wire       ring_in,
  input  wire       ring_latch,
  output wire       ring_out,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  output wire       hb0_ck,
  output wire       hb0_cs_n,
  output wire       hb0_rst_n,
  inout  wire       hb0_rwds,
  inout  wire [7:0] hb0_dq,
  output wire       hb1_ck,
  output wire       hb1_cs_n,
  output wire       hb1_rst_n,
  inout  wire       hb1_rwds,
  inout  wire [7:0] hb1_dq,
  output wire       panel_pclk,
  output wire       panel_de,
  output wire       panel_hsync,
  output wire       panel_vsync,
  output wire [7:0] panel_r,
  output wire [7:0] panel_g,
  output wire [7:0] panel_b
);

  wire       clk_core;
  wire       rst_n_core;
  wire       host_sclk_core;
  wire       host_cs_n_core;
  wire [3:0] host_io_core;
  wire       host_rdy_core;
  wire       ring_clk_core;
  wire       ring_in_core;
  wire       ring_latch_core;
  wire       ring_out_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  wire       hb0_ck_core;
  wire       hb0_cs_n_core;
  wire       hb0_rst_n_core;
  wire       hb0_rwds_o;
  wire       hb0_rwds_oe;
  wire       hb0_rwds_i;
  wire [7:0] hb0_dq_o;
  wire       hb0_dq_oe;
  wire [7:0] hb0_dq_i;
  wire       hb1_ck_core;
  wire       hb1_cs_n_core;
  wire       hb1_rst_n_core;
  wire       hb1_rwds_o;
  wire       hb1_rwds_oe;
  wire       hb1_rwds_i;
  wire [7:0] hb1_dq_o;
  wire       hb1_dq_oe;
  wire [7:0] hb1_dq_i;

  wire       panel_pclk_core;
  wire       panel_de_core;
  wire       panel_hsync_core;
  wire       panel_vsync_core;
  wire [7:0] panel_r_core;
  wire [7:0] panel_g_core;
  wire [7:0] panel_b_core;

  genvar i;

  // north: clock, reset, host, ring, test
  sg13g2_IOPadIn pad_clk        (.pad(clk),        .p2c(clk_core));
  sg13g2_IOPadIn pad_rst_n      (.pad(rst_n),      .p2c(rst_n_core));
  sg13g2_IOPadIn pad_host_sclk  (.pad(host_sclk),  .p2c(host_sclk_core));
  sg13g2_IOPadIn pad_host_cs_n  (.pad(host_cs_n),  .p2c(host_cs_n_core));
  sg13g2_IOPadIn pad_ring_clk   (.pad(ring_clk),   .p2c(ring_clk_core));
  sg13g2_IOPadIn pad_ring_in    (.pad(ring_in),    .p2c(ring_in_core));
  sg13g2_IOPadIn pad_ring_latch (.pad(ring_latch), .p2c(ring_latch_core));
  sg13g2_IOPadIn pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en    (.pad(scan_en),    .p2c(scan_en_core));

  sg13g2_IOPadOut4mA pad_host_rdy (.pad(host_rdy), .c2p(host_rdy_core));
  sg13g2_IOPadOut4mA pad_ring_out (.pad(ring_out), .c2p(ring_out_core));

  generate
    for (i = 0; i < 4; i = i + 1) begin : pad_host_io
      sg13g2_IOPadIn io (.pad(host_io[i]), .p2c(host_io_core[i]));
    end
    for (i = 0; i < 4; i = i + 1) begin : pad_scan_in
      sg13g2_IOPadIn io (.pad(scan_in[i]), .p2c(scan_in_core[i]));
    end
    for (i = 0; i < 4; i = i + 1) begin : pad_scan_out
      sg13g2_IOPadOut4mA io (.pad(scan_out[i]), .c2p(scan_out_core[i]));
    end
  endgenerate

  // south: hyperbus channels
  sg13g2_IOPadOut16mA pad_hb0_ck    (.pad(hb0_ck),    .c2p(hb0_ck_core));
  sg13g2_IOPadOut16mA pad_hb0_cs_n  (.pad(hb0_cs_n),  .c2p(hb0_cs_n_core));
  sg13g2_IOPadOut16mA pad_hb0_rst_n (.pad(hb0_rst_n), .c2p(hb0_rst_n_core));
  sg13g2_IOPadInOut16mA pad_hb0_rwds (.pad(hb0_rwds), .c2p(hb0_rwds_o), .c2p_en(hb0_rwds_oe), .p2c(hb0_rwds_i));
  sg13g2_IOPadOut16mA pad_hb1_ck    (.pad(hb1_ck),    .c2p(hb1_ck_core));
  sg13g2_IOPadOut16mA pad_hb1_cs_n  (.pad(hb1_cs_n),  .c2p(hb1_cs_n_core));
  sg13g2_IOPadOut16mA pad_hb1_rst_n (.pad(hb1_rst_n), .c2p(hb1_rst_n_core));
  sg13g2_IOPadInOut16mA pad_hb1_rwds (.pad(hb1_rwds), .c2p(hb1_rwds_o), .c2p_en(hb1_rwds_oe), .p2c(hb1_rwds_i));

  generate
    for (i = 0; i < 8; i = i + 1) begin : pad_hb0_dq
      sg13g2_IOPadInOut16mA io (.pad(hb0_dq[i]), .c2p(hb0_dq_o[i]), .c2p_en(hb0_dq_oe), .p2c(hb0_dq_i[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : pad_hb1_dq
      sg13g2_IOPadInOut16mA io (.pad(hb1_dq[i]), .c2p(hb1_dq_o[i]), .c2p_en(hb1_dq_oe), .p2c(hb1_dq_i[i]));
    end
  endgenerate

  // south: panel
  sg13g2_IOPadOut16mA pad_panel_pclk  (.pad(panel_pclk),  .c2p(panel_pclk_core));
  sg13g2_IOPadOut16mA pad_panel_de    (.pad(panel_de),    .c2p(panel_de_core));
  sg13g2_IOPadOut16mA pad_panel_hsync (.pad(panel_hsync), .c2p(panel_hsync_core));
  sg13g2_IOPadOut16mA pad_panel_vsync (.pad(panel_vsync), .c2p(panel_vsync_core));

  generate
    for (i = 0; i < 8; i = i + 1) begin : pad_panel_r
      sg13g2_IOPadOut16mA io (.pad(panel_r[i]), .c2p(panel_r_core[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : pad_panel_g
      sg13g2_IOPadOut16mA io (.pad(panel_g[i]), .c2p(panel_g_core[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : pad_panel_b
      sg13g2_IOPadOut16mA io (.pad(panel_b[i]), .c2p(panel_b_core[i]));
    end
  endgenerate

  // supplies, joined by the flow
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n0   ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n1   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n1   ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w    ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w    ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_e    ();
  (* keep *) sg13g2_IOPadVss   pad_vss_e    ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_s    ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s    ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n  ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n  ();

  fbc_core #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_core (
    .clk         (clk_core),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .scan_out    (scan_out_core),
    .host_sclk   (host_sclk_core),
    .host_cs_n   (host_cs_n_core),
    .host_io     (host_io_core),
    .host_rdy    (host_rdy_core),
    .ring_clk    (ring_clk_core),
    .ring_in     (ring_in_core),
    .ring_latch  (ring_latch_core),
    .ring_out    (ring_out_core),
    .hb0_ck      (hb0_ck_core),
    .hb0_cs_n    (hb0_cs_n_core),
    .hb0_rst_n   (hb0_rst_n_core),
    .hb0_rwds_o  (hb0_rwds_o),
    .hb0_rwds_oe (hb0_rwds_oe),
    .hb0_rwds_i  (hb0_rwds_i),
    .hb0_dq_o    (hb0_dq_o),
    .hb0_dq_oe   (hb0_dq_oe),
    .hb0_dq_i    (hb0_dq_i),
    .hb1_ck      (hb1_ck_core),
    .hb1_cs_n    (hb1_cs_n_core),
    .hb1_rst_n   (hb1_rst_n_core),
    .hb1_rwds_o  (hb1_rwds_o),
    .hb1_rwds_oe (hb1_rwds_oe),
    .hb1_rwds_i  (hb1_rwds_i),
    .hb1_dq_o    (hb1_dq_o),
    .hb1_dq_oe   (hb1_dq_oe),
    .hb1_dq_i    (hb1_dq_i),
    .panel_pclk  (panel_pclk_core),
    .panel_de    (panel_de_core),
    .panel_hsync (panel_hsync_core),
    .panel_vsync (panel_vsync_core),
    .panel_r     (panel_r_core),
    .panel_g     (panel_g_core),
    .panel_b     (panel_b_core)
  );

endmodule
