module dec_pixel (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        flush,
  input  wire        pixel_valid,
  input  wire        pixel_raw,
  input  wire [2:0]  pixel_predictor,
  input  wire [4:0]  pixel_x,
  input  wire [1:0]  pixel_y,
  input  wire [7:0]  residual_y,
  input  wire [8:0]  residual_co,
  input  wire [8:0]  residual_cg,
  output reg         rgb_valid,
  output reg  [23:0] rgb
);

  // previous 33 pixels of the tile in raster order, newest at the top,
  // so up-left, up and up-right sit at fixed places at the bottom
  reg [263:0] row_y;
  reg [296:0] row_co;
  reg [296:0] row_cg;

  wire first_row    = (pixel_y == 2'd0);
  wire first_column = (pixel_x == 5'd0);
  wire last_column  = (pixel_x == 5'd31);

  wire [7:0] value_y;
  wire [8:0] value_co;
  wire [8:0] value_cg;

  dec_predict #(
    .WIDTH  (8),
    .SIGNED (0)
  ) u_predict_y (
    .predictor    (pixel_predictor),
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (row_y[263:256]),
    .up           (row_y[15:8]),
    .up_left      (row_y[7:0]),
    .up_right     (row_y[23:16]),
    .residual     (residual_y),
    .value        (value_y)
  );

  dec_predict #(
    .WIDTH  (9),
    .SIGNED (1)
  ) u_predict_co (
    .predictor    (pixel_predictor),
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (row_co[296:288]),
    .up           (row_co[17:9]),
    .up_left      (row_co[8:0]),
    .up_right     (row_co[26:18]),
    .residual     (residual_co),
    .value        (value_co)
  );

  dec_predict #(
    .WIDTH  (9),
    .SIGNED (1)
  ) u_predict_cg (
    .predictor    (pixel_predictor),
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (row_cg[296:288]),
    .up           (row_cg[17:9]),
    .up_left      (row_cg[8:0]),
    .up_right     (row_cg[26:18]),
    .residual     (residual_cg),
    .value        (value_cg)
  );

  // raw pixels pass through the row unchanged as R, G, B
  wire [7:0] next_y  = pixel_raw ? residual_y : value_y;
  wire [8:0] next_co = pixel_raw ? residual_co : value_co;
  wire [8:0] next_cg = pixel_raw ? residual_cg : value_cg;

  // the row shifts through a clock gate instead of a hold multiplexer on
  // every bit
  wire row_clock;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_enable),
    .gated_clk   (row_clock)
  );

  always @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_y <= 264'd0;
      row_co <= 297'd0;
      row_cg <= 297'd0;
    end else begin
      row_y <= {next_y, row_y[263:8]};
      row_co <= {next_co, row_co[296:9]};
      row_cg <= {next_cg, row_cg[296:9]};
    end
  end

  // inverse color transform
  reg decoded_valid;
  reg decoded_raw;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_raw <= 1'b0;
    end else begin
      decoded_valid <= pixel_valid & ~flush;
      decoded_raw <= pixel_raw;
    end
  end

  wire [7:0] luma          = row_y[263:256];
  wire [8:0] chroma_orange = row_co[296:288];
  wire [8:0] chroma_green  = row_cg[296:288];
  wire [7:0] base          = luma - chroma_green[8:1];
  wire [7:0] green         = chroma_green[7:0] + base;
  wire [7:0] blue          = base - chroma_orange[8:1];
  wire [7:0] red           = blue + chroma_orange[7:0];

  wire [23:0] color = decoded_raw ? {luma, chroma_orange[7:0], chroma_green[7:0]} : {red, green, blue};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rgb_valid <= 1'b0;
      rgb <= 24'd0;
    end else begin
      rgb_valid <= decoded_valid & ~flush;
      rgb <= color;
    end
  end

endmodule
