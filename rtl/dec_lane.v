module dec_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         frame_go,
  output wire         lt_req,
  output wire [7:0]   lt_row,
  output wire [2:0]   lt_word,
  input  wire         lt_ack,
  input  wire [59:0]  lt_data,
  input  wire         lt_row_valid,
  input  wire         lt_copy,
  output wire         rd_req,
  output wire [21:0]  rd_addr,
  output wire [6:0]   rd_len,
  input  wire         rd_ack,
  input  wire         rd_valid,
  input  wire [7:0]   rd_data,
  input  wire         rd_done,
  output wire         rd_hold_writes,
  input  wire [7:0]   burst_max,
  output wire         db_wr_req,
  output wire [8:0]   db_wr_addr,
  output wire [191:0] db_wr_data,
  input  wire         db_wr_ack,
  output wire         col_done,
  output wire [6:0]   lane_band,
  input  wire [5:0]   col_free,
  output wire [31:0]  band_cycles
);

  wire        unused_done = rd_done;
  wire        band_done;
  wire [6:0]  fifo_level;
  wire [7:0]  fifo_pending;
  wire        raw_busy;
  wire        burst_live;
  wire        burst_dead;
  wire        tile_valid;
  wire        tile_raw;
  wire [7:0]  tile_words;
  wire        tile_odd;
  wire        tile_take;
  wire [15:0] fifo_head;
  wire [15:0] fifo_second;
  wire [1:0]  fifo_pop;
  wire        room;
  wire        emit;
  wire        pixel_valid;
  wire        pixel_raw;
  wire [2:0]  pixel_predictor;
  wire [4:0]  pixel_x;
  wire [1:0]  pixel_y;
  wire [7:0]  residual_y;
  wire [8:0]  residual_co;
  wire [8:0]  residual_cg;
  wire        rgb_valid;
  wire [23:0] rgb;
  wire        written;
  wire        band_written;

  dec_fetch #(
    .LANE (LANE)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_go       (frame_go),
    .lt_req         (lt_req),
    .lt_row         (lt_row),
    .lt_word        (lt_word),
    .lt_ack         (lt_ack),
    .lt_data        (lt_data),
    .lt_row_valid   (lt_row_valid),
    .lt_copy        (lt_copy),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_len         (rd_len),
    .rd_ack         (rd_ack),
    .rd_hold_writes (rd_hold_writes),
    .burst_max      (burst_max),
    .col_free       (col_free),
    .lane_band      (lane_band),
    .band_done      (band_done),
    .fifo_level     (fifo_level),
    .fifo_pending   (fifo_pending),
    .raw_busy       (raw_busy),
    .burst_live     (burst_live),
    .burst_dead     (burst_dead),
    .tile_valid     (tile_valid),
    .tile_raw       (tile_raw),
    .tile_words     (tile_words),
    .tile_odd       (tile_odd),
    .tile_take      (tile_take)
  );

  dec_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (frame_go),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .burst_live  (burst_live),
    .burst_dead  (burst_dead),
    .burst_words (rd_len),
    .pop         (fifo_pop),
    .head        (fifo_head),
    .second      (fifo_second),
    .level       (fifo_level),
    .pending     (fifo_pending)
  );

  dec_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (frame_go),
    .tile_valid      (tile_valid),
    .tile_raw        (tile_raw),
    .tile_words      (tile_words),
    .tile_odd        (tile_odd),
    .tile_take       (tile_take),
    .fifo_head       (fifo_head),
    .fifo_second     (fifo_second),
    .fifo_level      (fifo_level),
    .fifo_pop        (fifo_pop),
    .room            (room),
    .emit            (emit),
    .raw_busy        (raw_busy),
    .pixel_valid     (pixel_valid),
    .pixel_raw       (pixel_raw),
    .pixel_predictor (pixel_predictor),
    .pixel_x         (pixel_x),
    .pixel_y         (pixel_y),
    .residual_y      (residual_y),
    .residual_co     (residual_co),
    .residual_cg     (residual_cg)
  );

  dec_pixel u_pixel (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .flush           (frame_go),
    .pixel_valid     (pixel_valid),
    .pixel_raw       (pixel_raw),
    .pixel_predictor (pixel_predictor),
    .pixel_x         (pixel_x),
    .pixel_y         (pixel_y),
    .residual_y      (residual_y),
    .residual_co     (residual_co),
    .residual_cg     (residual_cg),
    .rgb_valid       (rgb_valid),
    .rgb             (rgb)
  );

  dec_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .flush        (frame_go),
    .emit         (emit),
    .room         (room),
    .rgb_valid    (rgb_valid),
    .rgb          (rgb),
    .db_wr_req    (db_wr_req),
    .db_wr_addr   (db_wr_addr),
    .db_wr_data   (db_wr_data),
    .db_wr_ack    (db_wr_ack),
    .written      (written),
    .band_written (band_written),
    .col_done     (col_done),
    .band_done    (band_done)
  );

  // band cycle count
  // the band decoded in vertical blanking is local band 0; the count runs
  // from its first fetch request (first write on an invalid row) to its last
  // write, both cycles included. 24 bits hold more than a frame.
  reg        armed;
  reg        counting;
  reg [23:0] cycles;
  reg [23:0] last_count;

  assign band_cycles = {8'd0, last_count};

  wire band_zero = (lane_band == 7'd0);
  wire starting  = armed & ~counting & band_zero & (rd_req | written);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      counting <= 1'b0;
      cycles <= 24'd0;
      last_count <= 24'd0;
    end else if (frame_go) begin
      armed <= 1'b1;
      counting <= 1'b0;
      cycles <= 24'd0;
    end else begin
      if (starting) begin
        counting <= 1'b1;
        cycles <= 24'd1;
      end else if (counting) begin
        cycles <= cycles + 24'd1;
      end

      if (armed & band_zero & band_written) begin
        armed <= 1'b0;
        counting <= 1'b0;
        last_count <= counting ? cycles + 24'd1 : 24'd1;
      end
    end
  end

endmodule
