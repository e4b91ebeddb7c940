module dec_predict #(
  parameter WIDTH  = 8,
  parameter SIGNED = 0
) (
  input  wire [2:0]       predictor,
  input  wire             first_row,
  input  wire             first_column,
  input  wire             last_column,
  input  wire [WIDTH-1:0] left,
  input  wire [WIDTH-1:0] up,
  input  wire [WIDTH-1:0] up_left,
  input  wire [WIDTH-1:0] up_right,
  input  wire [WIDTH-1:0] residual,
  output wire [WIDTH-1:0] value
);

  localparam EXTEND = 12 - WIDTH;
  localparam [0:0] SIGN = (SIGNED != 0);
  localparam [11:0] LOW  = SIGNED ? 12'hf01 : 12'h000;
  localparam [11:0] HIGH = 12'h0ff;

  wire [11:0] l  = {{EXTEND{SIGN & left[WIDTH-1]}}, left};
  wire [11:0] u  = {{EXTEND{SIGN & up[WIDTH-1]}}, up};
  wire [11:0] ul = {{EXTEND{SIGN & up_left[WIDTH-1]}}, up_left};
  wire [11:0] ur = last_column ? u : {{EXTEND{SIGN & up_right[WIDTH-1]}}, up_right};
  wire [11:0] d  = {{EXTEND{residual[WIDTH-1]}}, residual};

  // terms without the left neighbour
  wire [11:0] up_d       = u + d;
  wire [11:0] average_up = ($signed(u + ur) >>> 1) + d;
  wire [11:0] low_d      = LOW + d;
  wire [11:0] high_d     = HIGH + d;

  // candidates
  // left is the pixel decoded in the previous cycle; each candidate is one
  // sum, so that synthesis can reduce its operands ahead of a single carry
  wire [11:0] left_d     = l + d;
  wire [11:0] average    = $signed(l + u + {d[10:0], 1'b0}) >>> 1;
  wire [11:0] gradient   = l + u - ul;
  wire [11:0] plane_d    = l + u - ul + d;

  wire left_le_up   = $signed(l) <= $signed(u);
  wire corner_ge_l  = $signed(ul) >= $signed(l);
  wire corner_ge_u  = $signed(ul) >= $signed(u);
  wire corner_le_l  = $signed(ul) <= $signed(l);
  wire corner_le_u  = $signed(ul) <= $signed(u);

  wire [11:0] median = (corner_ge_l & corner_ge_u) ? (left_le_up ? left_d : up_d) :
                       (corner_le_l & corner_le_u) ? (left_le_up ? up_d : left_d) :
                       plane_d;

  wire [11:0] clamped = ($signed(gradient) < $signed(LOW))  ? low_d :
                        ($signed(gradient) > $signed(HIGH)) ? high_d :
                        plane_d;

  reg [11:0] result;

  always @(*) begin
    if (first_row & first_column)
      result = d;
    else if (first_row)
      result = left_d;
    else if (first_column)
      result = up_d;
    else begin
      case (predictor)
        3'd1:    result = up_d;
        3'd2:    result = average;
        3'd3:    result = median;
        3'd4:    result = clamped;
        3'd5:    result = average_up;
        default: result = left_d;
      endcase
    end
  end

  // the result wraps to the channel width, as the residual was taken modulo it
  wire unused_high = ^result[11:WIDTH];

  assign value = result[WIDTH-1:0];

endmodule
