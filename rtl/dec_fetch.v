module dec_fetch #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_go,
  output reg         lt_req,
  output wire [7:0]  lt_row,
  output wire [2:0]  lt_word,
  input  wire        lt_ack,
  input  wire [59:0] lt_data,
  input  wire        lt_row_valid,
  input  wire        lt_copy,
  output reg         rd_req,
  output wire [21:0] rd_addr,
  output reg  [6:0]  rd_len,
  input  wire        rd_ack,
  output reg         rd_hold_writes,
  input  wire [7:0]  burst_max,
  input  wire [5:0]  col_free,
  output reg  [6:0]  lane_band,
  input  wire        band_done,
  input  wire [6:0]  fifo_level,
  input  wire [7:0]  fifo_pending,
  input  wire        raw_busy,
  output wire        burst_live,
  output wire        burst_dead,
  output reg         tile_valid,
  output reg         tile_raw,
  output reg  [7:0]  tile_words,
  output reg         tile_odd,
  input  wire        tile_take
);

  localparam IDLE   = 3'd0;
  localparam SETTLE = 3'd1;
  localparam TABLE  = 3'd2;
  localparam TILE   = 3'd3;
  localparam BURST  = 3'd4;
  localparam DRAIN  = 3'd5;

  reg [2:0]  state;
  reg [1:0]  settle;
  reg [5:0]  tile;
  reg [2:0]  slot;
  reg [2:0]  table_word;
  reg [59:0] entries;
  reg        row_valid;
  reg [21:0] tile_base;
  reg [21:0] address;
  reg [7:0]  words_left;
  reg        band_finished;

  assign lt_row  = {lane_band, LANE[0]};
  assign rd_addr = address;
  assign lt_word = table_word;

  // accepted bursts
  // an acknowledge that meets frame_go, or arrives for a withdrawn request,
  // still brings bytes, which the input buffer drops
  assign burst_live = rd_ack & rd_req & ~frame_go;
  assign burst_dead = rd_ack & (~rd_req | frame_go);

  // length entry of the current tile
  reg [9:0] entry;

  always @(*) begin
    case (slot)
      3'd0:    entry = entries[9:0];
      3'd1:    entry = entries[19:10];
      3'd2:    entry = entries[29:20];
      3'd3:    entry = entries[39:30];
      3'd4:    entry = entries[49:40];
      default: entry = entries[59:50];
    endcase
  end

  // raw tiles always move 384 bytes, coded lengths are clamped to 384 and
  // rounded up to whole words, and an invalid row is fetched as nothing
  wire [8:0] clamped     = (entry[8:0] > 9'd384) ? 9'd384 : entry[8:0];
  wire [7:0] coded_words = clamped[8:1] + {7'd0, clamped[0]};
  wire [7:0] next_words  = ~row_valid ? 8'd0 : entry[9] ? 8'd192 : coded_words;
  wire       next_raw    = ~row_valid | entry[9];
  wire       next_odd    = row_valid & ~entry[9] & clamped[0];

  wire released = ({1'b0, tile} < {1'b0, col_free}) & (tile != 6'd32);

  // burst length
  wire unused_burst_bit = burst_max[0];
  reg [6:0] limit_words;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      limit_words <= 7'd96;
    else
      limit_words <= (burst_max[7:1] > 7'd96) ? 7'd96 :
                     (burst_max[7:1] == 7'd0) ? 7'd1 : burst_max[7:1];
  end

  wire [6:0] burst_words = (words_left > {1'b0, limit_words}) ? limit_words : words_left[6:0];

  // request rule
  // a burst that does not fit beside the queued words may still go while the
  // decoder is sure to drain, at 12 header bits per 4 pixels at least, and the
  // level then rises by no more than 5/8 L. A burst of up to 64 words may go
  // whatever tile is in decode, so that the next tile's burst does not wait
  // for the dense end of the current one. A longer burst is credited as 64
  // words, which holds only while every queued word belongs to the tile in
  // decode, or that tile is raw. The margin is the 6 words drained in the 36
  // cycles before the first word of a burst arrives.
  wire [8:0]  queued      = {2'd0, fifo_level} + {1'b0, fifo_pending};
  wire [9:0]  fits        = {1'b0, queued} + {3'd0, burst_words};
  wire        long_burst  = (burst_words > 7'd64);
  wire [6:0]  credited    = long_burst ? 7'd64 : burst_words;
  wire [11:0] growth      = {queued, 3'd0} + {3'd0, credited, 2'd0} + {5'd0, credited};
  wire        draining    = ~tile_valid | raw_busy | ~long_burst;
  wire        may_request = (fits <= 10'd64) | (draining & (growth <= 12'd512));

  // band base: slot of tile 0 of row 2j + LANE in the display copy
  wire [7:0]  row_pair  = (lt_copy ? 8'd75 : 8'd0) + {1'b0, lane_band};
  wire [9:0]  row_three = {2'd0, row_pair} + {1'b0, row_pair, 1'b0};
  wire [21:0] band_base = {1'b0, row_three, 11'd0};

  wire last_tile = (tile == 6'd31);
  wire last_slot = (slot == 3'd5);
  wire pushing   = (state == TILE) & released & ~tile_valid;
  wire accepted  = (state == BURST) & rd_req & rd_ack;
  wire advance   = (pushing & (next_words == 8'd0)) |
                   (accepted & ({1'b0, rd_len} == words_left));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= 2'd0;
      lane_band <= 7'd0;
      tile <= 6'd0;
      slot <= 3'd0;
      table_word <= 3'd0;
      entries <= 60'd0;
      row_valid <= 1'b0;
      tile_base <= 22'd0;
      address <= 22'd0;
      words_left <= 8'd0;
      lt_req <= 1'b0;
      rd_req <= 1'b0;
      rd_len <= 7'd0;
    end else if (frame_go) begin
      state <= SETTLE;
      settle <= 2'd3;
      lane_band <= 7'd0;
      tile <= 6'd0;
      slot <= 3'd0;
      table_word <= 3'd0;
      row_valid <= 1'b0;
      lt_req <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle <= settle - 2'd1;
          if (settle == 2'd1) begin
            state <= TABLE;
            lt_req <= 1'b1;
          end
        end

        TABLE: begin
          if (lt_ack) begin
            lt_req <= 1'b0;
            entries <= lt_data;
            state <= TILE;
            if (table_word == 3'd0) begin
              row_valid <= lt_row_valid;
              tile_base <= band_base;
            end
          end
        end

        TILE: begin
          if (pushing) begin
            words_left <= next_words;
            address <= tile_base;
            if (next_words != 8'd0)
              state <= BURST;
          end
        end

        BURST: begin
          if (accepted) begin
            rd_req <= 1'b0;
            address <= address + {15'd0, rd_len};
            words_left <= words_left - {1'b0, rd_len};
          end else if (~rd_req & may_request) begin
            rd_req <= 1'b1;
            rd_len <= burst_words;
          end
        end

        DRAIN: begin
          if (band_done | band_finished) begin
            if (lane_band == 7'd74) begin
              state <= IDLE;
            end else begin
              state <= SETTLE;
              settle <= 2'd3;
              lane_band <= lane_band + 7'd1;
              tile <= 6'd0;
              slot <= 3'd0;
              table_word <= 3'd0;
            end
          end
        end

        default: begin
        end
      endcase

      // next tile
      if (advance) begin
        tile <= tile + 6'd1;
        tile_base <= tile_base + 22'd192;
        slot <= last_slot ? 3'd0 : slot + 3'd1;
        if (last_slot)
          table_word <= table_word + 3'd1;
        if (last_tile) begin
          state <= DRAIN;
        end else if (last_slot & row_valid) begin
          state <= TABLE;
          lt_req <= 1'b1;
        end else begin
          state <= TILE;
        end
      end
    end
  end

  // descriptor handed to the parser, one tile ahead at most
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_raw <= 1'b0;
      tile_words <= 8'd0;
      tile_odd <= 1'b0;
    end else if (frame_go) begin
      tile_valid <= 1'b0;
    end else if (pushing) begin
      tile_valid <= 1'b1;
      tile_raw <= next_raw;
      tile_words <= next_words;
      tile_odd <= next_odd;
    end else if (tile_take) begin
      tile_valid <= 1'b0;
    end
  end

  // the last write of a band can come before the last burst is requested,
  // when the tail of a damaged tile is fetched only to be dropped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      band_finished <= 1'b0;
    else if (frame_go | ((state == DRAIN) & band_finished))
      band_finished <= 1'b0;
    else if (band_done)
      band_finished <= (state != DRAIN);
  end

  // writes are held off while a released column still has bytes to fetch
  wire fetching = (state == SETTLE) | (state == TILE) | (state == BURST) |
                  ((state == TABLE) & ((table_word == 3'd0) | row_valid));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_hold_writes <= 1'b0;
    else
      rd_hold_writes <= fetching & released & ~frame_go;
  end

endmodule
