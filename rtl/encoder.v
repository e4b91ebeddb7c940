module encoder #(
  parameter NUM_PREDICTORS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire [1:0]   half_full,
  input  wire [15:0]  half_row,
  input  wire         oldest_half,
  output wire [1:0]   half_release,
  output wire         hbuf_rd_en,
  output wire         hbuf_rd_half,
  output wire [8:0]   hbuf_rd_addr,
  input  wire [191:0] hbuf_rd_data,
  output wire         row_req,
  output wire [7:0]   row_req_row,
  input  wire         row_grant,
  input  wire         row_copy,
  output wire         lt_wr_req,
  output wire [7:0]   lt_wr_row,
  output wire [2:0]   lt_wr_word,
  output wire [59:0]  lt_wr_data,
  input  wire         lt_wr_ack,
  output wire         row_done,
  output wire [7:0]   row_done_row,
  output wire [1:0]   wr_req,
  output wire [43:0]  wr_addr,
  output wire [13:0]  wr_len,
  input  wire [1:0]   wr_ack,
  input  wire [1:0]   wr_pull,
  output wire [15:0]  wr_data,
  input  wire [1:0]   wr_done,
  input  wire [7:0]   burst_max,
  output wire [15:0]  tile_count,
  output wire [15:0]  raw_count
);

  wire        tile_start;
  wire        raw_start;
  wire        tile_half;
  wire [4:0]  tile_column;
  wire        raw_ready;
  wire [7:0]  raw_byte;
  wire        pixel_valid;
  wire [4:0]  pixel_x;
  wire [1:0]  pixel_y;
  wire [25:0] pixel_current;
  wire [25:0] pixel_left;
  wire [25:0] pixel_up;
  wire [25:0] pixel_up_left;
  wire [25:0] pixel_up_right;

  wire [NUM_PREDICTORS-1:0]   lane_ready;
  wire [9*NUM_PREDICTORS-1:0] lane_length;
  wire [8*NUM_PREDICTORS-1:0] lane_byte;
  wire [2:0]                  winner;
  wire                        raw;

  wire        stream_start;
  wire        stream_channel;
  wire [21:0] stream_slot;
  wire [8:0]  stream_length;
  wire        stream_done;
  wire        bursts_idle;
  wire        take;
  wire [3:0]  take_byte;

  // tile reader
  enc_tile_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .tile_start     (tile_start),
    .raw_start      (raw_start),
    .half           (tile_half),
    .column         (tile_column),
    .raw_ready      (raw_ready),
    .raw_take       (take & raw),
    .raw_byte       (raw_byte),
    .hbuf_rd_en     (hbuf_rd_en),
    .hbuf_rd_half   (hbuf_rd_half),
    .hbuf_rd_addr   (hbuf_rd_addr),
    .hbuf_rd_data   (hbuf_rd_data),
    .pixel_valid    (pixel_valid),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .pixel_current  (pixel_current),
    .pixel_left     (pixel_left),
    .pixel_up       (pixel_up),
    .pixel_up_left  (pixel_up_left),
    .pixel_up_right (pixel_up_right)
  );

  // predictor lanes
  genvar lane;
  generate
    for (lane = 0; lane < NUM_PREDICTORS; lane = lane + 1) begin : predictor
      enc_pred_lane #(
        .PREDICTOR (lane)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .tile_start     (tile_start),
        .pixel_valid    (pixel_valid),
        .pixel_x        (pixel_x),
        .pixel_y        (pixel_y),
        .pixel_current  (pixel_current),
        .pixel_left     (pixel_left),
        .pixel_up       (pixel_up),
        .pixel_up_left  (pixel_up_left),
        .pixel_up_right (pixel_up_right),
        .ready          (lane_ready[lane]),
        .length         (lane_length[9*lane +: 9]),
        .take           (take & ~raw & (winner == lane)),
        .take_byte      (take_byte),
        .byte_out       (lane_byte[8*lane +: 8])
      );
    end
  endgenerate

  // selection and length table
  enc_select #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .half_full      (half_full),
    .half_row       (half_row),
    .oldest_half    (oldest_half),
    .half_release   (half_release),
    .row_req        (row_req),
    .row_req_row    (row_req_row),
    .row_grant      (row_grant),
    .row_copy       (row_copy),
    .lt_wr_req      (lt_wr_req),
    .lt_wr_row      (lt_wr_row),
    .lt_wr_word     (lt_wr_word),
    .lt_wr_data     (lt_wr_data),
    .lt_wr_ack      (lt_wr_ack),
    .row_done       (row_done),
    .row_done_row   (row_done_row),
    .tile_start     (tile_start),
    .raw_start      (raw_start),
    .tile_half      (tile_half),
    .tile_column    (tile_column),
    .raw_ready      (raw_ready),
    .lane_ready     (lane_ready),
    .lane_length    (lane_length),
    .winner         (winner),
    .raw            (raw),
    .stream_start   (stream_start),
    .stream_channel (stream_channel),
    .stream_slot    (stream_slot),
    .stream_length  (stream_length),
    .stream_done    (stream_done),
    .bursts_idle    (bursts_idle),
    .tile_count     (tile_count),
    .raw_count      (raw_count)
  );

  // channel write bursts
  wire [63:0] lane_bytes = {{(64-8*NUM_PREDICTORS){1'b0}}, lane_byte};
  wire [7:0]  take_data  = raw ? raw_byte : lane_bytes[8*winner +: 8];

  enc_burst u_burst (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (stream_start),
    .channel   (stream_channel),
    .slot      (stream_slot),
    .length    (stream_length),
    .burst_max (burst_max),
    .done      (stream_done),
    .idle      (bursts_idle),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_len    (wr_len),
    .wr_ack    (wr_ack),
    .wr_pull   (wr_pull),
    .wr_done   (wr_done),
    .take      (take),
    .take_byte (take_byte),
    .take_data (take_data),
    .wr_data   (wr_data)
  );

endmodule
