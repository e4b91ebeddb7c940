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

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] FETCH = 2'd1;
  localparam [1:0] LOAD  = 2'd2;
  localparam [1:0] RUN   = 2'd3;

  // tile words
  reg [1:0]   state;
  reg [6:0]   pixel_count;
  reg [191:0] word;

  wire [3:0] pixel_word  = pixel_count[6:3];
  wire [2:0] pixel_index = pixel_count[2:0];
  wire       tile_read   = (state == FETCH) | ((state == RUN) & (pixel_index == 3'd6) & (pixel_word != 4'd15));
  wire [3:0] tile_word   = (state == RUN) ? pixel_word + 4'd1 : 4'd0;
  wire       load_word   = (state == LOAD) | ((state == RUN) & (pixel_index == 3'd7));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pixel_count <= 7'd0;
    end else if (tile_start) begin
      state <= FETCH;
    end else begin
      case (state)
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          state       <= RUN;
          pixel_count <= 7'd0;
        end
        RUN: begin
          pixel_count <= pixel_count + 7'd1;
          if (pixel_count == 7'd127) begin
            state <= IDLE;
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

  // raw stream
  // Raw bytes pass through a queue of two half words, and the next half is
  // read in any cycle that the tile words leave the port free, so the next
  // tile can be coded while this one streams.
  reg [4:0]  raw_column;
  reg [5:0]  raw_fetch;
  reg        raw_pending;
  reg        raw_pending_high;
  reg        head_valid;
  reg        queue_valid;
  reg [3:0]  head_byte;
  reg [95:0] head;
  reg [95:0] queue;

  wire raw_read    = ~queue_valid & ~raw_pending & (raw_fetch != 6'd32) & ~tile_read;
  wire head_empty  = raw_take & (head_byte == 4'd11);
  wire head_refill = queue_valid & (~head_valid | head_empty);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_column       <= 5'd0;
      raw_fetch        <= 6'd32;
      raw_pending      <= 1'b0;
      raw_pending_high <= 1'b0;
      head_valid       <= 1'b0;
      queue_valid      <= 1'b0;
      head_byte        <= 4'd0;
    end else if (raw_start) begin
      raw_column  <= column;
      raw_fetch   <= 6'd0;
      raw_pending <= 1'b0;
      head_valid  <= 1'b0;
      queue_valid <= 1'b0;
      head_byte   <= 4'd0;
    end else begin
      raw_pending      <= raw_read;
      raw_pending_high <= raw_fetch[0];
      if (raw_read) begin
        raw_fetch <= raw_fetch + 6'd1;
      end
      if (raw_pending) begin
        queue_valid <= 1'b1;
      end else if (head_refill) begin
        queue_valid <= 1'b0;
      end
      if (head_refill) begin
        head_valid <= 1'b1;
      end else if (head_empty) begin
        head_valid <= 1'b0;
      end
      if (head_refill | head_empty) begin
        head_byte <= 4'd0;
      end else if (raw_take) begin
        head_byte <= head_byte + 4'd1;
      end
    end
  end

  wire queue_clock;
  wire head_clock;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (raw_pending),
    .test_enable (test_enable),
    .gated_clk   (queue_clock)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_refill),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue <= 96'd0;
    end else begin
      queue <= raw_pending_high ? hbuf_rd_data[191:96] : hbuf_rd_data[95:0];
    end
  end

  always @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= 96'd0;
    end else begin
      head <= queue;
    end
  end

  // raw bytes in stream order R, G, B
  wire [7:0] head_bytes [0:15];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : raw_pixel
      assign head_bytes[3*slot]     = head[24*slot+16 +: 8];
      assign head_bytes[3*slot + 1] = head[24*slot+8 +: 8];
      assign head_bytes[3*slot + 2] = head[24*slot +: 8];
    end
    for (slot = 12; slot < 16; slot = slot + 1) begin : unused_index
      assign head_bytes[slot] = 8'd0;
    end
  endgenerate

  assign raw_ready = head_valid;
  assign raw_byte  = head_bytes[head_byte];

  // buffer port
  // The tile words keep a fixed schedule and the raw stream takes the cycles between.
  wire [3:0] raw_word = raw_fetch[4:1];

  assign hbuf_rd_en   = tile_read | raw_read;
  assign hbuf_rd_half = half;
  assign hbuf_rd_addr = tile_read ? {tile_word[3:2], column, tile_word[1:0]} : {raw_word[3:2], raw_column, raw_word[1:0]};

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
      select_valid <= state == RUN;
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
