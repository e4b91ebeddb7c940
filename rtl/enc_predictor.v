module enc_predictor #(
  parameter PREDICTOR     = 0,
  parameter WIDTH         = 8,
  parameter SIGNED_VALUES = 0
) (
  input  wire             first_row,
  input  wire             first_column,
  input  wire             last_column,
  input  wire [WIDTH-1:0] left,
  input  wire [WIDTH-1:0] up,
  input  wire [WIDTH-1:0] up_left,
  input  wire [WIDTH-1:0] up_right,
  output wire [WIDTH-1:0] prediction
);

  localparam signed [10:0] LOWEST  = SIGNED_VALUES ? -11'sd255 : 11'sd0;
  localparam signed [10:0] HIGHEST = 11'sd255;

  wire extend_left     = SIGNED_VALUES ? left[WIDTH-1]     : 1'b0;
  wire extend_up       = SIGNED_VALUES ? up[WIDTH-1]       : 1'b0;
  wire extend_up_left  = SIGNED_VALUES ? up_left[WIDTH-1]  : 1'b0;
  wire extend_up_right = SIGNED_VALUES ? up_right[WIDTH-1] : 1'b0;

  wire signed [10:0] l  = {{(11-WIDTH){extend_left}}, left};
  wire signed [10:0] u  = {{(11-WIDTH){extend_up}}, up};
  wire signed [10:0] ul = {{(11-WIDTH){extend_up_left}}, up_left};
  wire signed [10:0] ur = {{(11-WIDTH){extend_up_right}}, up_right};

  wire signed [10:0] general;

  generate
    if (PREDICTOR == 0) begin : left_predictor
      assign general = l;
    end else if (PREDICTOR == 1) begin : up_predictor
      assign general = u;
    end else if (PREDICTOR == 2) begin : average_predictor
      wire signed [10:0] sum = l + u;
      assign general = sum >>> 1;
    end else if (PREDICTOR == 3) begin : median_predictor
      wire signed [10:0] gradient = l + u - ul;
      wire left_not_below = l >= u;
      wire signed [10:0] larger  = left_not_below ? l : u;
      wire signed [10:0] smaller = left_not_below ? u : l;
      wire corner_high = (ul >= l) & (ul >= u);
      wire corner_low  = (ul <= l) & (ul <= u);
      assign general = corner_high ? smaller : (corner_low ? larger : gradient);
    end else if (PREDICTOR == 4) begin : gradient_predictor
      wire signed [10:0] gradient = l + u - ul;
      assign general = (gradient > HIGHEST) ? HIGHEST : ((gradient < LOWEST) ? LOWEST : gradient);
    end else begin : up_average_predictor
      // UR falls outside the tile in its last column and is replaced by U
      wire signed [10:0] right = last_column ? u : ur;
      wire signed [10:0] sum = u + right;
      assign general = sum >>> 1;
    end
  endgenerate

  // tile edges
  wire signed [10:0] edge_value = first_row ? (first_column ? 11'sd0 : l) : u;
  wire signed [10:0] selected   = (first_row | first_column) ? edge_value : general;

  // each predictor reads only some of the neighbours
  wire unused_inputs = ^{last_column, ul, ur, selected[10:WIDTH]};

  assign prediction = selected[WIDTH-1:0];

endmodule
