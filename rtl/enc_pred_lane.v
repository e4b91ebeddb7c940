module enc_pred_lane #(
  parameter PREDICTOR = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        tile_start,
  input  wire        pixel_valid,
  input  wire [4:0]  pixel_x,
  input  wire [1:0]  pixel_y,
  input  wire [25:0] pixel_current,
  input  wire [25:0] pixel_left,
  input  wire [25:0] pixel_up,
  input  wire [25:0] pixel_up_left,
  input  wire [25:0] pixel_up_right,
  output wire        ready,
  output wire [8:0]  length,
  input  wire        take,
  input  wire [3:0]  take_byte,
  output wire [7:0]  byte_out
);

  localparam [2:0] INDEX = PREDICTOR;

  function [3:0] residual_width;
    input [8:0] value;
    reg   [7:0] magnitude;
    begin
      magnitude = value[7:0] ^ {8{value[8]}};
      casez (magnitude)
        8'b1???????: residual_width = 4'd9;
        8'b01??????: residual_width = 4'd8;
        8'b001?????: residual_width = 4'd7;
        8'b0001????: residual_width = 4'd6;
        8'b00001???: residual_width = 4'd5;
        8'b000001??: residual_width = 4'd4;
        8'b0000001?: residual_width = 4'd3;
        8'b00000001: residual_width = 4'd2;
        default:     residual_width = {3'b000, value[8]};
      endcase
    end
  endfunction

  function [3:0] larger;
    input [3:0] first;
    input [3:0] second;
    begin
      larger = (first > second) ? first : second;
    end
  endfunction

  function [8:0] low_mask;
    input [3:0] width;
    begin
      low_mask = ~(9'h1FF << width);
    end
  endfunction

  // tile start
  // Each lane takes its own copy of the start pulse to keep the fan-out of the
  // shared one small, and hides its old ready while the copy is pending.
  reg starting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= tile_start;
    end
  end

  // prediction
  wire first_row    = pixel_y == 2'd0;
  wire first_column = pixel_x == 5'd0;
  wire last_column  = pixel_x == 5'd31;
  wire [25:0] prediction;

  enc_predictor #(.PREDICTOR(PREDICTOR), .WIDTH(8), .SIGNED_VALUES(0)) u_predict_y (
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (pixel_left[7:0]),
    .up           (pixel_up[7:0]),
    .up_left      (pixel_up_left[7:0]),
    .up_right     (pixel_up_right[7:0]),
    .prediction   (prediction[7:0])
  );

  enc_predictor #(.PREDICTOR(PREDICTOR), .WIDTH(9), .SIGNED_VALUES(1)) u_predict_co (
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (pixel_left[16:8]),
    .up           (pixel_up[16:8]),
    .up_left      (pixel_up_left[16:8]),
    .up_right     (pixel_up_right[16:8]),
    .prediction   (prediction[16:8])
  );

  enc_predictor #(.PREDICTOR(PREDICTOR), .WIDTH(9), .SIGNED_VALUES(1)) u_predict_cg (
    .first_row    (first_row),
    .first_column (first_column),
    .last_column  (last_column),
    .left         (pixel_left[25:17]),
    .up           (pixel_up[25:17]),
    .up_left      (pixel_up_left[25:17]),
    .up_right     (pixel_up_right[25:17]),
    .prediction   (prediction[25:17])
  );

  reg        predict_valid;
  reg [1:0]  predict_phase;
  reg        predict_last;
  reg [25:0] predict_current;
  reg [25:0] predict_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid   <= 1'b0;
      predict_phase   <= 2'd0;
      predict_last    <= 1'b0;
      predict_current <= 26'd0;
      predict_value   <= 26'd0;
    end else begin
      predict_valid   <= pixel_valid;
      predict_phase   <= pixel_x[1:0];
      predict_last    <= pixel_valid & last_column & (pixel_y == 2'd3);
      predict_current <= pixel_current;
      predict_value   <= prediction;
    end
  end

  // residuals and their widths
  wire [7:0] residual_y  = predict_current[7:0]   - predict_value[7:0];
  wire [8:0] residual_co = predict_current[16:8]  - predict_value[16:8];
  wire [8:0] residual_cg = predict_current[25:17] - predict_value[25:17];

  reg        residual_valid;
  reg [1:0]  residual_phase;
  reg        residual_last;
  reg [25:0] residual;
  reg [3:0]  width_y;
  reg [3:0]  width_co;
  reg [3:0]  width_cg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_phase <= 2'd0;
      residual_last  <= 1'b0;
      residual       <= 26'd0;
      width_y        <= 4'd0;
      width_co       <= 4'd0;
      width_cg       <= 4'd0;
    end else begin
      residual_valid <= predict_valid;
      residual_phase <= predict_phase;
      residual_last  <= predict_last;
      residual       <= {residual_cg, residual_co, residual_y};
      width_y        <= residual_width({residual_y[7], residual_y});
      width_co       <= residual_width(residual_co);
      width_cg       <= residual_width(residual_cg);
    end
  end

  // group widths
  // The residuals wait four cycles in the delay line, so the packer sees the
  // first pixel of a group exactly when the group's widths are final.
  reg [3:0]  running_y;
  reg [3:0]  running_co;
  reg [3:0]  running_cg;
  reg [3:0]  group_y;
  reg [3:0]  group_co;
  reg [3:0]  group_cg;
  reg [4:0]  offset_cg;
  reg [4:0]  pixel_bits;
  reg [28:0] delay [0:3];

  wire [3:0] running_y_next  = (residual_phase == 2'd0) ? width_y  : larger(running_y, width_y);
  wire [3:0] running_co_next = (residual_phase == 2'd0) ? width_co : larger(running_co, width_co);
  wire [3:0] running_cg_next = (residual_phase == 2'd0) ? width_cg : larger(running_cg, width_cg);
  wire       group_complete  = residual_valid & (residual_phase == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_y  <= 4'd0;
      running_co <= 4'd0;
      running_cg <= 4'd0;
      group_y    <= 4'd0;
      group_co   <= 4'd0;
      group_cg   <= 4'd0;
      offset_cg  <= 5'd0;
      pixel_bits <= 5'd0;
      delay[0]   <= 29'd0;
      delay[1]   <= 29'd0;
      delay[2]   <= 29'd0;
      delay[3]   <= 29'd0;
    end else begin
      running_y  <= running_y_next;
      running_co <= running_co_next;
      running_cg <= running_cg_next;
      if (group_complete) begin
        group_y    <= running_y_next;
        group_co   <= running_co_next;
        group_cg   <= running_cg_next;
        offset_cg  <= {1'b0, running_y_next} + {1'b0, running_co_next};
        pixel_bits <= {1'b0, running_y_next} + {1'b0, running_co_next} + {1'b0, running_cg_next};
      end
      delay[0] <= {residual_valid, residual_phase == 2'd0, residual_last, residual};
      delay[1] <= delay[0];
      delay[2] <= delay[1];
      delay[3] <= delay[2];
    end
  end

  // pixel fields
  wire        field_valid_next = delay[3][28];
  wire        field_first_next = delay[3][27];
  wire        field_last_next  = delay[3][26];
  wire [8:0]  masked_y  = {1'b0, delay[3][7:0]} & low_mask(group_y);
  wire [8:0]  masked_co = delay[3][16:8]  & low_mask(group_co);
  wire [8:0]  masked_cg = delay[3][25:17] & low_mask(group_cg);
  wire [25:0] placed_co = {17'd0, masked_co} << group_y;
  wire [25:0] placed_cg = {17'd0, masked_cg} << offset_cg;
  wire [25:0] pixel_field = {17'd0, masked_y} | placed_co | placed_cg;
  wire [11:0] header = {group_cg, group_co, group_y};

  // fill of the packer
  // The fill count and the word decision run a stage ahead of the data, so
  // the 69-bit shifter below sees only registered controls.
  reg        field_valid;
  reg        field_last;
  reg [37:0] field;
  reg [5:0]  field_offset;
  reg        field_emit;
  reg [5:0]  fill;

  wire [5:0] next_bits  = field_first_next ? {1'b0, pixel_bits} + 6'd12 : {1'b0, pixel_bits};
  wire [6:0] fill_total = {1'b0, fill} + {1'b0, next_bits};
  wire       fill_emit  = fill_total >= 7'd32;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid  <= 1'b0;
      field_last   <= 1'b0;
      field        <= 38'd0;
      field_offset <= 6'd0;
      field_emit   <= 1'b0;
      fill         <= 6'd0;
    end else begin
      field_valid <= field_valid_next;
      field_last  <= field_last_next;
      field       <= field_first_next ? {pixel_field, header} : {12'd0, pixel_field};
      if (starting) begin
        fill <= 6'd3;
      end else if (field_valid_next) begin
        field_offset <= fill;
        field_emit   <= fill_emit;
        fill         <= fill_total[5:0] - (fill_emit ? 6'd32 : 6'd0);
      end
    end
  end

  // bit packer
  // A header cycle adds up to 38 bits to at most 31 waiting, so the
  // accumulator holds 69 bits and keeps up to 37 after emitting a word.
  reg [68:0] pack_accumulator;
  reg        flush;
  reg [6:0]  word_count;
  reg [8:0]  length_bytes;

  wire [68:0] pack_merged = pack_accumulator | ({31'd0, field} << field_offset);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_accumulator <= 69'd0;
      flush            <= 1'b0;
      word_count       <= 7'd0;
      length_bytes     <= 9'd0;
    end else if (starting) begin
      pack_accumulator <= {66'd0, INDEX};
      flush            <= 1'b0;
      word_count       <= 7'd0;
    end else if (field_valid) begin
      flush            <= field_last;
      pack_accumulator <= field_emit ? pack_merged >> 32 : pack_merged;
      word_count       <= word_count + {6'd0, field_emit};
    end else if (flush) begin
      // the last group leaves at most 31 bits behind, so one word flushes it
      flush            <= 1'b0;
      pack_accumulator <= 69'd0;
      length_bytes     <= {word_count, 2'b00} + {6'd0, fill[4:3]} + {8'd0, fill[2:0] != 3'd0};
    end
  end

  // code buffer
  // Words enter the top row in quarters and the rows move down as a block,
  // so after alignment the first row is at the bottom and reads out in order.
  reg [2943:0] lower_rows;
  wire [127:0] top_row;
  reg [4:0]    first_row_position;
  reg          aligning;

  wire        store         = (field_valid & field_emit) | (flush & (fill != 6'd0));
  wire [31:0] store_word    = flush ? pack_accumulator[31:0] : pack_merged[31:0];
  wire        in_buffer     = word_count < 7'd96;
  wire        write_advance = store & in_buffer & (word_count[1:0] == 2'd0) & (word_count != 7'd0);
  wire        align_advance = aligning & (first_row_position != 5'd0);
  wire        read_advance  = take & (take_byte == 4'd15);
  wire        advance       = write_advance | align_advance | read_advance;

  // The rows hold their code for hundreds of cycles, so they sit behind clock
  // gates instead of a hold multiplexer on every bit.
  wire rows_clock;

  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (rows_clock)
  );

  always @(posedge rows_clock or negedge rst_n) begin
    if (!rst_n) begin
      lower_rows <= 2944'd0;
    end else begin
      lower_rows <= {top_row, lower_rows[2943:128]};
    end
  end

  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : top_quarter
      wire       quarter_clock;
      reg [31:0] quarter_word;

      clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (store & in_buffer & (word_count[1:0] == quarter)),
        .test_enable (test_enable),
        .gated_clk   (quarter_clock)
      );

      always @(posedge quarter_clock or negedge rst_n) begin
        if (!rst_n) begin
          quarter_word <= 32'd0;
        end else begin
          quarter_word <= store_word;
        end
      end

      assign top_row[32*quarter +: 32] = quarter_word;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row_position <= 5'd0;
      aligning           <= 1'b0;
    end else if (starting) begin
      first_row_position <= 5'd23;
      aligning           <= 1'b0;
    end else begin
      if (advance & (first_row_position != 5'd0)) begin
        first_row_position <= first_row_position - 5'd1;
      end
      if (flush) begin
        aligning <= 1'b1;
      end
    end
  end

  wire [127:0] bottom_row = lower_rows[127:0];

  assign ready    = aligning & (first_row_position == 5'd0) & ~starting;
  assign length   = length_bytes;
  assign byte_out = bottom_row[{take_byte, 3'b000} +: 8];

endmodule
