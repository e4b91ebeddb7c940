module dec_parser (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        tile_valid,
  input  wire        tile_raw,
  input  wire [7:0]  tile_words,
  input  wire        tile_odd,
  output wire        tile_take,
  input  wire [15:0] fifo_head,
  input  wire [15:0] fifo_second,
  input  wire [6:0]  fifo_level,
  output wire [1:0]  fifo_pop,
  input  wire        room,
  output wire        emit,
  output reg         raw_busy,
  output reg         pixel_valid,
  output reg         pixel_raw,
  output reg  [2:0]  pixel_predictor,
  output reg  [4:0]  pixel_x,
  output reg  [1:0]  pixel_y,
  output reg  [7:0]  residual_y,
  output reg  [8:0]  residual_co,
  output reg  [8:0]  residual_cg
);

  localparam IDLE   = 2'd0;
  localparam HEADER = 2'd1;
  localparam PIXELS = 2'd2;
  localparam SKIP   = 2'd3;

  reg [1:0]  state;
  reg        raw;
  reg        odd;
  reg [7:0]  words_left;
  reg [6:0]  index;
  reg        group_end;
  reg        last_pixel;
  reg [63:0] window;
  reg [6:0]  fill;
  reg [2:0]  predictor;
  reg [3:0]  width_y;
  reg [3:0]  width_co;
  reg [3:0]  width_cg;
  reg [4:0]  offset_cg;
  reg [4:0]  step;
  reg [5:0]  step_header;

  // bits needed this cycle
  // the last pixel of a group also takes the next group's width header, so
  // the pointer moves by one of two per-group constants; group_end and
  // last_pixel follow index one pixel ahead
  wire [5:0] need = (state == HEADER) ? 6'd15 :
                    raw ? 6'd24 :
                    group_end ? step_header : {1'b0, step};

  // a tile whose words are all loaded reads zeros past its end
  wire exhausted   = (words_left == 8'd0);
  wire have        = (fill >= {1'b0, need}) | exhausted;
  wire header_now  = (state == HEADER) & have;
  assign emit      = (state == PIXELS) & have & room;
  wire consume     = header_now | emit;
  wire tile_end    = emit & last_pixel;

  // bit window
  wire [63:0] window_shifted = window >> need;
  wire [6:0]  fill_shifted   = (fill > {1'b0, need}) ? fill - {1'b0, need} : 7'd0;
  wire [63:0] window_after   = consume ? window_shifted : window;
  wire [6:0]  fill_after     = consume ? fill_shifted : fill;

  // words taken from the buffer, up to two a cycle: into the window while
  // pixels remain, and dropped once the last pixel is out
  wire [1:0] buffered  = (fifo_level >= 7'd2) ? 2'd2 : fifo_level[1:0];
  wire [1:0] remaining = (words_left >= 8'd2) ? 2'd2 : words_left[1:0];
  wire [1:0] available = (buffered < remaining) ? buffered : remaining;
  wire [1:0] space     = (fill_after <= 7'd32) ? 2'd2 : (fill_after <= 7'd48) ? 2'd1 : 2'd0;
  wire       dropping  = (state == SKIP) | tile_end;
  wire       decoding  = (state == HEADER) | (state == PIXELS);
  wire [1:0] loaded    = (~decoding | dropping) ? 2'd0 : (available < space) ? available : space;
  wire [1:0] dropped   = dropping ? available : 2'd0;
  wire [7:0] words_next = words_left - {6'd0, loaded} - {6'd0, dropped};

  // tile sequencing
  wire finished  = tile_end | ((state == SKIP) & (words_next == 8'd0));
  wire free      = (state == IDLE) | (finished & (words_next == 8'd0));
  assign tile_take = free & tile_valid;

  // a new tile starts with its first words already in the window when the
  // buffer port is not busy with the old one
  wire [1:0] first_words = (tile_words >= 8'd2) ? 2'd2 : tile_words[1:0];
  wire [1:0] preloaded   = (dropped != 2'd0) ? 2'd0 : (buffered < first_words) ? buffered : first_words;

  assign fifo_pop = loaded | dropped | (tile_take ? preloaded : 2'd0);

  // the high byte of an odd tile's last word is outside the tile
  wire [1:0]  count      = tile_take ? preloaded : loaded;
  wire        last_odd   = tile_take ? tile_odd : odd;
  wire [7:0]  words_held    = tile_take ? tile_words : words_left;
  wire        cut_head   = last_odd & (words_held == 8'd1);
  wire        cut_second = last_odd & (words_held == 8'd2);
  wire [15:0] word_head   = {cut_head ? 8'd0 : fifo_head[15:8], fifo_head[7:0]};
  wire [15:0] word_second = (count == 2'd2) ? {cut_second ? 8'd0 : fifo_second[15:8], fifo_second[7:0]} : 16'd0;
  wire [31:0] pair        = (count == 2'd0) ? 32'd0 : {word_second, word_head};
  wire [63:0] placed      = {32'd0, pair} << fill_after;

  // width headers
  wire [11:0] header       = (state == HEADER) ? window[14:3] : window[{1'b0, step} +: 12];
  wire        new_widths   = header_now | (emit & group_end & ~raw);
  wire [3:0]  next_y       = (header[3:0] > 4'd8) ? 4'd8 : header[3:0];
  wire [3:0]  next_co      = (header[7:4] > 4'd9) ? 4'd9 : header[7:4];
  wire [3:0]  next_cg      = (header[11:8] > 4'd9) ? 4'd9 : header[11:8];
  wire [4:0]  next_offset  = {1'b0, next_y} + {1'b0, next_co};
  wire [4:0]  next_step    = next_offset + {1'b0, next_cg};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      raw <= 1'b0;
      odd <= 1'b0;
      words_left <= 8'd0;
      index <= 7'd0;
      group_end <= 1'b0;
      last_pixel <= 1'b0;
      window <= 64'd0;
      fill <= 7'd0;
      raw_busy <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      words_left <= 8'd0;
      window <= 64'd0;
      fill <= 7'd0;
      raw_busy <= 1'b0;
    end else if (tile_take) begin
      state <= tile_raw ? PIXELS : HEADER;
      raw <= tile_raw;
      odd <= tile_odd;
      words_left <= tile_words - {6'd0, preloaded};
      index <= 7'd0;
      group_end <= 1'b0;
      last_pixel <= 1'b0;
      window <= {32'd0, pair};
      fill <= {1'b0, preloaded, 4'd0};
      raw_busy <= tile_raw & (tile_words != 8'd0);
    end else if (finished) begin
      state <= (words_next != 8'd0) ? SKIP : IDLE;
      words_left <= words_next;
      window <= 64'd0;
      fill <= 7'd0;
      raw_busy <= 1'b0;
    end else begin
      if (header_now)
        state <= PIXELS;
      words_left <= words_next;
      window <= window_after | placed;
      fill <= fill_after + {1'b0, loaded, 4'd0};
      if (emit) begin
        index <= index + 7'd1;
        group_end <= (index[1:0] == 2'd2) & (index[6:2] != 5'd31);
        last_pixel <= (index == 7'd126);
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor <= 3'd0;
      width_y <= 4'd0;
      width_co <= 4'd0;
      width_cg <= 4'd0;
      offset_cg <= 5'd0;
      step <= 5'd0;
      step_header <= 6'd12;
    end else if (new_widths) begin
      if (header_now)
        predictor <= window[2:0];
      width_y <= next_y;
      width_co <= next_co;
      width_cg <= next_cg;
      offset_cg <= next_offset;
      step <= next_step;
      step_header <= {1'b0, next_step} + 6'd12;
    end
  end

  // residual fields, sign-extended from their widths
  wire [7:0] mask_y  = ~(8'hff << width_y);
  wire [8:0] mask_co = ~(9'h1ff << width_co);
  wire [8:0] mask_cg = ~(9'h1ff << width_cg);
  wire [7:0] sign_y  = mask_y ^ (mask_y >> 1);
  wire [8:0] sign_co = mask_co ^ (mask_co >> 1);
  wire [8:0] sign_cg = mask_cg ^ (mask_cg >> 1);

  wire [7:0] field_y  = window[7:0] & mask_y;
  wire [8:0] field_co = window[{2'd0, width_y} +: 9] & mask_co;
  wire [8:0] field_cg = window[{1'b0, offset_cg} +: 9] & mask_cg;

  wire [7:0] value_y  = (|(field_y & sign_y)) ? (field_y | ~mask_y) : field_y;
  wire [8:0] value_co = (|(field_co & sign_co)) ? (field_co | ~mask_co) : field_co;
  wire [8:0] value_cg = (|(field_cg & sign_cg)) ? (field_cg | ~mask_cg) : field_cg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= emit & ~flush;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_raw <= 1'b0;
      pixel_predictor <= 3'd0;
      pixel_x <= 5'd0;
      pixel_y <= 2'd0;
      residual_y <= 8'd0;
      residual_co <= 9'd0;
      residual_cg <= 9'd0;
    end else begin
      pixel_raw <= raw;
      pixel_predictor <= predictor;
      pixel_x <= index[4:0];
      pixel_y <= index[6:5];
      residual_y <= raw ? window[7:0] : value_y;
      residual_co <= raw ? {1'b0, window[15:8]} : value_co;
      residual_cg <= raw ? {1'b0, window[23:16]} : value_cg;
    end
  end

endmodule
