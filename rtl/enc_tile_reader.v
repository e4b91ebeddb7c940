module enc_tile_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         tile_start,
  input  wire         raw_start,
  input  wire         half,
  input  wire [4:0]   column,
  output wire         raw_ready,
  input  wire         raw_take,
  output wire [7:0]   raw_byte,
  output wire         hbuf_rd_en,
  output wire         hbuf_rd_half,
  output wire [8:0]   hbuf_rd_addr,
  input  wire [191:0] hbuf_rd_data,
  output wire         pixel_valid,
  output wire [4:0]   pixel_x,
  output wire [1:0]   pixel_y,
  output wire [25:0]  pixel_current,
  output wire [25:0]  pixel_left,
  output wire [25:0]  pixel_up,
  output wire [25:0]  pixel_up_left,
  output wire [25:0]  pixel_up_right
);

  localparam [2:0] IDLE       = 3'd0;
  localparam [2:0] TILE_FETCH = 3'd1;
  localparam [2:0] TILE_LOAD  = 3'd2;
  localparam [2:0] TILE_RUN   = 3'd3;
  localparam [2:0] RAW_FETCH  = 3'd4;
  localparam [2:0] RAW_LOAD   = 3'd5;
  localparam [2:0] RAW_RUN    = 3'd6;

  reg [2:0]   state;
  reg [6:0]   pixel_count;
  reg [4:0]   raw_byte_index;
  reg [3:0]   raw_word_index;
  reg [191:0] word;

  // word reads
  // In the raw stream the next word is read again in every cycle while one of
  // the last two bytes is pending, because the read data is not held by the
  // buffer and the pull that ends the word can come at any later cycle.
  wire [3:0] pixel_word  = pixel_count[6:3];
  wire [2:0] pixel_index = pixel_count[2:0];
  wire       tile_read   = (state == TILE_RUN) & (pixel_index == 3'd6) & (pixel_word != 4'd15);
  wire       raw_read    = (state == RAW_RUN) & (raw_byte_index[4:1] == 4'd11) & (raw_word_index != 4'd15);
  wire [3:0] read_word   = (state == TILE_RUN) ? pixel_word + 4'd1 :
                           (state == RAW_RUN) ? raw_word_index + 4'd1 : 4'd0;

  assign hbuf_rd_en   = tile_read | raw_read | (state == TILE_FETCH) | (state == RAW_FETCH);
  assign hbuf_rd_half = half;
  assign hbuf_rd_addr = {read_word[3:2], column, read_word[1:0]};

  wire raw_word_end = (state == RAW_RUN) & raw_take & (raw_byte_index == 5'd23);
  wire load_word    = (state == TILE_LOAD) | (state == RAW_LOAD) |
                      ((state == TILE_RUN) & (pixel_index == 3'd7)) | raw_word_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      pixel_count    <= 7'd0;
      raw_byte_index <= 5'd0;
      raw_word_index <= 4'd0;
    end else if (tile_start) begin
      state <= TILE_FETCH;
    end else if (raw_start) begin
      state <= RAW_FETCH;
    end else begin
      case (state)
        TILE_FETCH: begin
          state <= TILE_LOAD;
        end
        TILE_LOAD: begin
          state       <= TILE_RUN;
          pixel_count <= 7'd0;
        end
        TILE_RUN: begin
          pixel_count <= pixel_count + 7'd1;
          if (pixel_count == 7'd127) begin
            state <= IDLE;
          end
        end
        RAW_FETCH: begin
          state <= RAW_LOAD;
        end
        RAW_LOAD: begin
          state          <= RAW_RUN;
          raw_byte_index <= 5'd0;
          raw_word_index <= 4'd0;
        end
        RAW_RUN: begin
          if (raw_take) begin
            if (raw_byte_index == 5'd23) begin
              raw_byte_index <= 5'd0;
              raw_word_index <= raw_word_index + 4'd1;
            end else begin
              raw_byte_index <= raw_byte_index + 5'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  wire word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= 192'd0;
    end else begin
      word <= hbuf_rd_data;
    end
  end

  // raw bytes in stream order R, G, B
  wire [7:0] stream_bytes [0:31];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : raw_pixel
      assign stream_bytes[3*slot]     = word[24*slot+16 +: 8];
      assign stream_bytes[3*slot + 1] = word[24*slot+8 +: 8];
      assign stream_bytes[3*slot + 2] = word[24*slot +: 8];
    end
    for (slot = 24; slot < 32; slot = slot + 1) begin : unused_index
      assign stream_bytes[slot] = 8'd0;
    end
  endgenerate

  assign raw_ready = state == RAW_RUN;
  assign raw_byte  = stream_bytes[raw_byte_index];

  // pixel select
  reg        select_valid;
  reg [4:0]  select_x;
  reg [1:0]  select_y;
  reg [23:0] select_pixel;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_x     <= 5'd0;
      select_y     <= 2'd0;
      select_pixel <= 24'd0;
    end else begin
      select_valid <= state == TILE_RUN;
      select_x     <= {pixel_word[1:0], pixel_index};
      select_y     <= pixel_word[3:2];
      select_pixel <= word[24*pixel_index +: 24];
    end
  end

  // colour transform
  wire [8:0] chroma_orange = {1'b0, select_pixel[23:16]} - {1'b0, select_pixel[7:0]};

  reg        orange_valid;
  reg [4:0]  orange_x;
  reg [1:0]  orange_y;
  reg [8:0]  orange;
  reg [7:0]  orange_green;
  reg [7:0]  orange_blue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orange_valid <= 1'b0;
      orange_x     <= 5'd0;
      orange_y     <= 2'd0;
      orange       <= 9'd0;
      orange_green <= 8'd0;
      orange_blue  <= 8'd0;
    end else begin
      orange_valid <= select_valid;
      orange_x     <= select_x;
      orange_y     <= select_y;
      orange       <= chroma_orange;
      orange_green <= select_pixel[15:8];
      orange_blue  <= select_pixel[7:0];
    end
  end

  wire [7:0] base         = orange_blue + orange[8:1];
  wire [8:0] chroma_green = {1'b0, orange_green} - {1'b0, base};

  reg        green_valid;
  reg [4:0]  green_x;
  reg [1:0]  green_y;
  reg [8:0]  green_orange;
  reg [8:0]  green;
  reg [7:0]  green_base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_valid  <= 1'b0;
      green_x      <= 5'd0;
      green_y      <= 2'd0;
      green_orange <= 9'd0;
      green        <= 9'd0;
      green_base   <= 8'd0;
    end else begin
      green_valid  <= orange_valid;
      green_x      <= orange_x;
      green_y      <= orange_y;
      green_orange <= orange;
      green        <= chroma_green;
      green_base   <= base;
    end
  end

  wire [7:0] luma = green_base + green[8:1];

  reg        current_valid;
  reg [4:0]  current_x;
  reg [1:0]  current_y;
  reg [25:0] current;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_x     <= 5'd0;
      current_y     <= 2'd0;
      current       <= 26'd0;
    end else begin
      current_valid <= green_valid;
      current_x     <= green_x;
      current_y     <= green_y;
      current       <= {green, green_orange, luma};
    end
  end

  // neighbours
  // The stream has no gaps inside a tile, so the pixel k places back in the
  // shift register is always the one k + 1 places back in raster order.
  reg [25:0] history [0:32];

  integer position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (position = 0; position < 33; position = position + 1) begin
        history[position] <= 26'd0;
      end
    end else begin
      history[0] <= current;
      for (position = 1; position < 33; position = position + 1) begin
        history[position] <= history[position-1];
      end
    end
  end

  assign pixel_valid    = current_valid;
  assign pixel_x        = current_x;
  assign pixel_y        = current_y;
  assign pixel_current  = current;
  assign pixel_left     = history[0];
  assign pixel_up_right = history[30];
  assign pixel_up       = history[31];
  assign pixel_up_left  = history[32];

endmodule
