module fbc_core #(
  parameter NUM_PREDICTORS = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire       host_sclk,
  input  wire       host_cs_n,
  input  wire [3:0] host_io,
  output wire       host_rdy,
  input  wire       ring_clk,
  input  wire       ring_in,
  input  wire       ring_latch,
  output wire       ring_out,
  output wire       hb0_ck,
  output wire       hb0_cs_n,
  output wire       hb0_rst_n,
  output wire       hb0_rwds_o,
  output wire       hb0_rwds_oe,
  input  wire       hb0_rwds_i,
  output wire [7:0] hb0_dq_o,
  output wire       hb0_dq_oe,
  input  wire [7:0] hb0_dq_i,
  output wire       hb1_ck,
  output wire       hb1_cs_n,
  output wire       hb1_rst_n,
  output wire       hb1_rwds_o,
  output wire       hb1_rwds_oe,
  input  wire       hb1_rwds_i,
  output wire [7:0] hb1_dq_o,
  output wire       hb1_dq_oe,
  input  wire [7:0] hb1_dq_i,
  output wire       panel_pclk,
  output wire       panel_de,
  output wire       panel_hsync,
  output wire       panel_vsync,
  output wire [7:0] panel_r,
  output wire [7:0] panel_g,
  output wire [7:0] panel_b
);

  // scan chains are stitched after placement; the ports stay idle until then
  assign scan_out = 4'b0000;

  // clock gates open during scan shift
  wire scan_gate_open = test_mode & scan_en;

  // clocks
  wire clk_host;
  wire clk_ring;
  wire hb0_rx_clk;
  wire hb1_rx_clk;

  test_clock_mux u_host_clock_mux (
    .func_clk  (host_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (clk_host)
  );

  test_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (clk_ring)
  );

  rx_clock_delay u_hb0_rx_delay (
    .clk         (clk),
    .delayed_clk (hb0_rx_clk)
  );

  rx_clock_delay u_hb1_rx_delay (
    .clk         (clk),
    .delayed_clk (hb1_rx_clk)
  );

  // resets
  wire core_rst_n;
  wire ctl_rst_n;
  wire ring_rst_n;
  wire hrst_n;
  wire framing_rst_n;
  wire host_idle;
  wire core_soft_reset;
  wire host_soft_reset;
  wire bist_clear;

  fbc_reset u_reset (
    .clk             (clk),
    .clk_ring        (clk_ring),
    .rst_n_pad       (rst_n),
    .test_mode       (test_mode),
    .core_soft_reset (core_soft_reset),
    .host_soft_reset (host_soft_reset),
    .bist_clear      (bist_clear),
    .host_cs_n       (host_cs_n),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ring_rst_n      (ring_rst_n),
    .hrst_n          (hrst_n),
    .framing_rst_n   (framing_rst_n),
    .host_idle       (host_idle)
  );

  // configuration ring
  wire        reg_we;
  wire [6:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        display_enable;
  wire [7:0]  burst_max;
  wire [13:0] bist_mask;
  wire        bist_start;
  wire        fifo_overflow;
  wire        bist_active;
  wire [29:0] bist_status;
  wire [31:0] underflows;
  wire [31:0] lane0_cycles;
  wire [31:0] lane1_cycles;
  wire [31:0] frame_count;
  wire [15:0] tile_count;
  wire [15:0] raw_count;

  ring_chain u_ring (
    .clk        (clk_ring),
    .rst_n      (ring_rst_n),
    .ring_in    (ring_in),
    .ring_latch (ring_latch),
    .ring_out   (ring_out),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  cfg_regs u_cfg (
    .ring_clk        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .core_soft_reset (core_soft_reset),
    .host_soft_reset (host_soft_reset),
    .display_enable  (display_enable),
    .burst_max       (burst_max),
    .bist_mask       (bist_mask),
    .bist_start      (bist_start),
    .host_rdy        (host_rdy),
    .core_in_reset   (~core_rst_n),
    .host_in_reset   (~hrst_n),
    .fifo_overflow   (fifo_overflow),
    .bist_active     (bist_active),
    .bist_status     (bist_status),
    .underflows      (underflows),
    .lane0_cycles    (lane0_cycles),
    .lane1_cycles    (lane1_cycles),
    .frame_count     (frame_count),
    .tile_count      (tile_count),
    .raw_count       (raw_count)
  );

  // memory bist
  wire        quiesce;
  wire        bist_mode;
  wire [13:0] bist_en;
  wire        bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [9:0]  bist_addr;
  wire [63:0] bist_din;
  wire [383:0] hbuf_bist_dout;
  wire [383:0] dbuf_bist_dout;
  wire [127:0] ltab_bist_dout;
  wire        hb0_idle;
  wire        hb1_idle;

  mbist u_mbist (
    .clk        (clk),
    .rst_n      (ctl_rst_n),
    .start      (bist_start),
    .mask       (bist_mask),
    .hb_idle    ({hb1_idle, hb0_idle}),
    .quiesce    (quiesce),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  ({ltab_bist_dout, dbuf_bist_dout, hbuf_bist_dout}),
    .bist_clear (bist_clear),
    .status     (bist_status)
  );

  assign bist_active = quiesce;

  // host path
  wire        fifo_wr_en;
  wire [25:0] fifo_wr_data;
  wire        fifo_full;
  wire        fifo_rd_en;
  wire        fifo_empty;
  wire [25:0] fifo_rd_data;
  wire        hbuf_we;
  wire        hbuf_wr_half;
  wire [8:0]  hbuf_wr_addr;
  wire [191:0] hbuf_wdata;
  wire        hbuf_rd_en;
  wire        hbuf_rd_half;
  wire [8:0]  hbuf_rd_addr;
  wire [191:0] hbuf_rd_data;
  wire [1:0]  half_full;
  wire [15:0] half_row;
  wire        oldest_half;
  wire [1:0]  half_release;

  host_qspi_rx u_host_rx (
    .clk          (clk_host),
    .rst_n        (framing_rst_n),
    .host_io      (host_io),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_full    (fifo_full)
  );

  host_fifo u_host_fifo (
    .wr_clk   (clk_host),
    .wr_rst_n (hrst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (hrst_n),
    .rd_en    (fifo_rd_en),
    .rd_empty (fifo_empty),
    .rd_data  (fifo_rd_data),
    .overflow (fifo_overflow)
  );

  host_band_writer u_band_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hrst_n       (hrst_n),
    .test_enable  (scan_gate_open),
    .host_idle    (host_idle),
    .fifo_empty   (fifo_empty),
    .fifo_data    (fifo_rd_data),
    .fifo_rd_en   (fifo_rd_en),
    .hbuf_we      (hbuf_we),
    .hbuf_half    (hbuf_wr_half),
    .hbuf_addr    (hbuf_wr_addr),
    .hbuf_wdata   (hbuf_wdata),
    .half_full    (half_full),
    .half_row     (half_row),
    .oldest_half  (oldest_half),
    .half_release (half_release),
    .quiesce      (quiesce),
    .host_rdy     (host_rdy)
  );

  hbuf u_hbuf (
    .clk       (clk),
    .bist_mode (bist_mode),
    .wr_en     (hbuf_we),
    .wr_half   (hbuf_wr_half),
    .wr_addr   (hbuf_wr_addr),
    .wr_data   (hbuf_wdata),
    .rd_en     (hbuf_rd_en),
    .rd_half   (hbuf_rd_half),
    .rd_addr   (hbuf_rd_addr),
    .rd_data   (hbuf_rd_data),
    .bist_en   (bist_en[5:0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (hbuf_bist_dout)
  );

  // encoder
  wire        row_req;
  wire [7:0]  row_req_row;
  wire        row_grant;
  wire        row_copy;
  wire        lt_wr_req;
  wire [7:0]  lt_wr_row;
  wire [2:0]  lt_wr_word;
  wire [59:0] lt_wr_data;
  wire        lt_wr_ack;
  wire        row_done;
  wire [7:0]  row_done_row;
  wire [1:0]  enc_wr_req;
  wire [43:0] enc_wr_addr;
  wire [13:0] enc_wr_len;
  wire [1:0]  enc_wr_ack;
  wire [1:0]  enc_wr_pull;
  wire [15:0] enc_wr_data;
  wire [1:0]  enc_wr_done;

  encoder #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_encoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_gate_open),
    .half_full     (half_full),
    .half_row      (half_row),
    .oldest_half   (oldest_half),
    .half_release  (half_release),
    .hbuf_rd_en    (hbuf_rd_en),
    .hbuf_rd_half  (hbuf_rd_half),
    .hbuf_rd_addr  (hbuf_rd_addr),
    .hbuf_rd_data  (hbuf_rd_data),
    .row_req       (row_req),
    .row_req_row   (row_req_row),
    .row_grant     (row_grant),
    .row_copy      (row_copy),
    .lt_wr_req     (lt_wr_req),
    .lt_wr_row     (lt_wr_row),
    .lt_wr_word    (lt_wr_word),
    .lt_wr_data    (lt_wr_data),
    .lt_wr_ack     (lt_wr_ack),
    .row_done      (row_done),
    .row_done_row  (row_done_row),
    .wr_req        (enc_wr_req),
    .wr_addr       (enc_wr_addr),
    .wr_len        (enc_wr_len),
    .wr_ack        (enc_wr_ack),
    .wr_pull       (enc_wr_pull),
    .wr_data       (enc_wr_data),
    .wr_done       (enc_wr_done),
    .burst_max     (burst_max),
    .tile_count    (tile_count),
    .raw_count     (raw_count)
  );

  // length table
  wire        swap;
  wire        frame_go;
  wire [1:0]  lt_rd_req;
  wire [15:0] lt_rd_row;
  wire [5:0]  lt_rd_word;
  wire [1:0]  lt_rd_ack;
  wire [119:0] lt_rd_data;
  wire [1:0]  lt_rd_row_valid;
  wire [1:0]  lt_rd_copy;

  ltab u_ltab (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_gate_open),
    .bist_mode    (bist_mode),
    .quiesce      (quiesce),
    .row_req      (row_req),
    .row_req_row  (row_req_row),
    .row_grant    (row_grant),
    .row_copy     (row_copy),
    .lt_wr_req    (lt_wr_req),
    .lt_wr_row    (lt_wr_row),
    .lt_wr_word   (lt_wr_word),
    .lt_wr_data   (lt_wr_data),
    .lt_wr_ack    (lt_wr_ack),
    .row_done     (row_done),
    .row_done_row (row_done_row),
    .swap         (swap),
    .rd_req       (lt_rd_req),
    .rd_row       (lt_rd_row),
    .rd_word      (lt_rd_word),
    .rd_ack       (lt_rd_ack),
    .rd_data      (lt_rd_data),
    .rd_row_valid (lt_rd_row_valid),
    .rd_copy      (lt_rd_copy),
    .bist_en      (bist_en[13:12]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (ltab_bist_dout)
  );

  // channel controllers
  wire [1:0]  ch_rd_req;
  wire [43:0] ch_rd_addr;
  wire [13:0] ch_rd_len;
  wire [1:0]  ch_rd_ack;
  wire [1:0]  ch_rd_valid;
  wire [15:0] ch_rd_data;
  wire [1:0]  ch_rd_done;
  wire [1:0]  lane_hold_writes;
  wire        frame_hold_writes;
  wire [1:0]  ch_hold_writes = lane_hold_writes | {2{frame_hold_writes}};

  hb_ctrl u_hb0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .delayed_clk    (hb0_rx_clk),
    .rd_req         (ch_rd_req[0]),
    .rd_addr        (ch_rd_addr[21:0]),
    .rd_len         (ch_rd_len[6:0]),
    .rd_ack         (ch_rd_ack[0]),
    .rd_valid       (ch_rd_valid[0]),
    .rd_data        (ch_rd_data[7:0]),
    .rd_done        (ch_rd_done[0]),
    .rd_hold_writes (ch_hold_writes[0]),
    .wr_req         (enc_wr_req[0]),
    .wr_addr        (enc_wr_addr[21:0]),
    .wr_len         (enc_wr_len[6:0]),
    .wr_ack         (enc_wr_ack[0]),
    .wr_pull        (enc_wr_pull[0]),
    .wr_data        (enc_wr_data[7:0]),
    .wr_done        (enc_wr_done[0]),
    .quiesce        (quiesce),
    .idle           (hb0_idle),
    .hb_ck          (hb0_ck),
    .hb_cs_n        (hb0_cs_n),
    .hb_rst_n       (hb0_rst_n),
    .hb_dq_o        (hb0_dq_o),
    .hb_dq_oe       (hb0_dq_oe),
    .hb_rwds_o      (hb0_rwds_o),
    .hb_rwds_oe     (hb0_rwds_oe),
    .hb_dq_i        (hb0_dq_i),
    .hb_rwds_i      (hb0_rwds_i)
  );

  hb_ctrl u_hb1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .delayed_clk    (hb1_rx_clk),
    .rd_req         (ch_rd_req[1]),
    .rd_addr        (ch_rd_addr[43:22]),
    .rd_len         (ch_rd_len[13:7]),
    .rd_ack         (ch_rd_ack[1]),
    .rd_valid       (ch_rd_valid[1]),
    .rd_data        (ch_rd_data[15:8]),
    .rd_done        (ch_rd_done[1]),
    .rd_hold_writes (ch_hold_writes[1]),
    .wr_req         (enc_wr_req[1]),
    .wr_addr        (enc_wr_addr[43:22]),
    .wr_len         (enc_wr_len[13:7]),
    .wr_ack         (enc_wr_ack[1]),
    .wr_pull        (enc_wr_pull[1]),
    .wr_data        (enc_wr_data[15:8]),
    .wr_done        (enc_wr_done[1]),
    .quiesce        (quiesce),
    .idle           (hb1_idle),
    .hb_ck          (hb1_ck),
    .hb_cs_n        (hb1_cs_n),
    .hb_rst_n       (hb1_rst_n),
    .hb_dq_o        (hb1_dq_o),
    .hb_dq_oe       (hb1_dq_oe),
    .hb_rwds_o      (hb1_rwds_o),
    .hb_rwds_oe     (hb1_rwds_oe),
    .hb_dq_i        (hb1_dq_i),
    .hb_rwds_i      (hb1_rwds_i)
  );

  // decode lanes
  wire [1:0]   db_wr_req;
  wire [17:0]  db_wr_addr;
  wire [383:0] db_wr_data;
  wire [1:0]   db_wr_ack;
  wire [1:0]   col_done;
  wire [13:0]  lane_band;
  wire [11:0]  col_free;

  dec_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_gate_open),
    .frame_go       (frame_go),
    .lt_req         (lt_rd_req[0]),
    .lt_row         (lt_rd_row[7:0]),
    .lt_word        (lt_rd_word[2:0]),
    .lt_ack         (lt_rd_ack[0]),
    .lt_data        (lt_rd_data[59:0]),
    .lt_row_valid   (lt_rd_row_valid[0]),
    .lt_copy        (lt_rd_copy[0]),
    .rd_req         (ch_rd_req[0]),
    .rd_addr        (ch_rd_addr[21:0]),
    .rd_len         (ch_rd_len[6:0]),
    .rd_ack         (ch_rd_ack[0]),
    .rd_valid       (ch_rd_valid[0]),
    .rd_data        (ch_rd_data[7:0]),
    .rd_done        (ch_rd_done[0]),
    .rd_hold_writes (lane_hold_writes[0]),
    .burst_max      (burst_max),
    .db_wr_req      (db_wr_req[0]),
    .db_wr_addr     (db_wr_addr[8:0]),
    .db_wr_data     (db_wr_data[191:0]),
    .db_wr_ack      (db_wr_ack[0]),
    .col_done       (col_done[0]),
    .lane_band      (lane_band[6:0]),
    .col_free       (col_free[5:0]),
    .band_cycles    (lane0_cycles)
  );

  dec_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_gate_open),
    .frame_go       (frame_go),
    .lt_req         (lt_rd_req[1]),
    .lt_row         (lt_rd_row[15:8]),
    .lt_word        (lt_rd_word[5:3]),
    .lt_ack         (lt_rd_ack[1]),
    .lt_data        (lt_rd_data[119:60]),
    .lt_row_valid   (lt_rd_row_valid[1]),
    .lt_copy        (lt_rd_copy[1]),
    .rd_req         (ch_rd_req[1]),
    .rd_addr        (ch_rd_addr[43:22]),
    .rd_len         (ch_rd_len[13:7]),
    .rd_ack         (ch_rd_ack[1]),
    .rd_valid       (ch_rd_valid[1]),
    .rd_data        (ch_rd_data[15:8]),
    .rd_done        (ch_rd_done[1]),
    .rd_hold_writes (lane_hold_writes[1]),
    .burst_max      (burst_max),
    .db_wr_req      (db_wr_req[1]),
    .db_wr_addr     (db_wr_addr[17:9]),
    .db_wr_data     (db_wr_data[383:192]),
    .db_wr_ack      (db_wr_ack[1]),
    .col_done       (col_done[1]),
    .lane_band      (lane_band[13:7]),
    .col_free       (col_free[11:6]),
    .band_cycles    (lane1_cycles)
  );

  // display band buffer and scanout
  wire         sc_rd_en;
  wire         sc_rd_half;
  wire [8:0]   sc_rd_addr;
  wire [191:0] sc_rd_data;
  wire         sc_col_shown;
  wire [7:0]   sc_band;
  wire [4:0]   sc_col;
  wire         sc_check;
  wire         sc_underflow;
  wire         vb_start;

  dbuf u_dbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .frame_go      (frame_go),
    .wr_req        (db_wr_req),
    .wr_addr       (db_wr_addr),
    .wr_data       (db_wr_data),
    .wr_ack        (db_wr_ack),
    .col_done      (col_done),
    .lane_band     (lane_band),
    .col_free      (col_free),
    .sc_rd_en      (sc_rd_en),
    .sc_rd_half    (sc_rd_half),
    .sc_rd_addr    (sc_rd_addr),
    .sc_rd_data    (sc_rd_data),
    .sc_col_shown  (sc_col_shown),
    .sc_band       (sc_band),
    .sc_col        (sc_col),
    .sc_check      (sc_check),
    .sc_underflow  (sc_underflow),
    .bist_en       (bist_en[11:6]),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout     (dbuf_bist_dout)
  );

  scanout u_scanout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pclk_rst_n     (ctl_rst_n),
    .test_enable    (scan_gate_open),
    .display_enable (display_enable),
    .quiesce        (quiesce),
    .rd_en          (sc_rd_en),
    .rd_half        (sc_rd_half),
    .rd_addr        (sc_rd_addr),
    .rd_data        (sc_rd_data),
    .col_shown      (sc_col_shown),
    .band           (sc_band),
    .col            (sc_col),
    .check          (sc_check),
    .underflow      (sc_underflow),
    .vb_start       (vb_start),
    .panel_pclk     (panel_pclk),
    .panel_de       (panel_de),
    .panel_hsync    (panel_hsync),
    .panel_vsync    (panel_vsync),
    .panel_r        (panel_r),
    .panel_g        (panel_g),
    .panel_b        (panel_b),
    .underflows     (underflows)
  );

  // frame control
  frame_ctrl u_frame (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .vb_start    (vb_start),
    .quiesce     (quiesce),
    .hold_writes (frame_hold_writes),
    .swap        (swap),
    .frame_go    (frame_go),
    .frame_count (frame_count)
  );

endmodule
