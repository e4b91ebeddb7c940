module enc_select #(
  parameter NUM_PREDICTORS = 4
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire [1:0]                  half_full,
  input  wire [15:0]                 half_row,
  input  wire                        oldest_half,
  output wire [1:0]                  half_release,
  output wire                        row_req,
  output wire [7:0]                  row_req_row,
  input  wire                        row_grant,
  input  wire                        row_copy,
  output reg                         lt_wr_req,
  output wire [7:0]                  lt_wr_row,
  output reg  [2:0]                  lt_wr_word,
  output reg  [59:0]                 lt_wr_data,
  input  wire                        lt_wr_ack,
  output wire                        row_done,
  output wire [7:0]                  row_done_row,
  output reg                         tile_start,
  output reg                         raw_start,
  output wire                        tile_half,
  output wire [4:0]                  tile_column,
  input  wire                        raw_ready,
  input  wire [NUM_PREDICTORS-1:0]   lane_ready,
  input  wire [9*NUM_PREDICTORS-1:0] lane_length,
  output reg  [2:0]                  winner,
  output reg                         raw,
  output reg                         stream_start,
  output wire                        stream_channel,
  output reg  [21:0]                 stream_slot,
  output wire [8:0]                  stream_length,
  input  wire                        stream_done,
  input  wire                        bursts_idle,
  output reg  [15:0]                 tile_count,
  output reg  [15:0]                 raw_count
);

  localparam [3:0] IDLE        = 4'd0;
  localparam [3:0] ROW_GATE    = 4'd1;
  localparam [3:0] TILE_START  = 4'd2;
  localparam [3:0] CODE        = 4'd3;
  localparam [3:0] CHOOSE      = 4'd4;
  localparam [3:0] COMMIT      = 4'd5;
  localparam [3:0] RAW_START   = 4'd6;
  localparam [3:0] RAW_WAIT    = 4'd7;
  localparam [3:0] STREAM      = 4'd8;
  localparam [3:0] STREAM_WAIT = 4'd9;
  localparam [3:0] ROW_FINISH  = 4'd10;
  localparam [3:0] ROW_DONE    = 4'd11;
  localparam [3:0] RELEASE     = 4'd12;

  localparam integer LAST_LANE = NUM_PREDICTORS - 1;
  localparam [8:0] RAW_BYTES = 9'd384;

  reg [3:0]  state;
  reg        half;
  reg [7:0]  row;
  reg [7:0]  row_base;
  reg [4:0]  column;
  reg [2:0]  scan;
  reg [8:0]  best_length;
  reg [2:0]  entry_slot;
  reg [2:0]  entry_word;
  reg [49:0] entries;

  // band choice
  // With both halves full the older band goes first, otherwise the full one.
  wire       any_full  = half_full != 2'b00;
  wire       next_half = (half_full == 2'b11) ? oldest_half : half_full[1];
  wire [7:0] next_row  = next_half ? half_row[15:8] : half_row[7:0];

  // lane choice
  // The lanes are scanned one a cycle and a later lane must be strictly
  // shorter to win, so ties go to the lower index.
  wire [71:0] lengths      = {{(72-9*NUM_PREDICTORS){1'b1}}, lane_length};
  wire [8:0]  scan_length  = lengths[9*scan +: 9];
  wire        all_ready    = &lane_ready;
  wire        raw_now      = best_length >= RAW_BYTES;
  wire [9:0]  entry        = raw_now ? {1'b1, RAW_BYTES} : {1'b0, best_length};
  wire        word_full    = (entry_slot == 3'd5) | (column == 5'd31);
  wire        commit_stall = (word_full & lt_wr_req) | ~stream_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      half         <= 1'b0;
      row          <= 8'd0;
      row_base     <= 8'd0;
      column       <= 5'd0;
      scan         <= 3'd0;
      best_length  <= 9'd0;
      winner       <= 3'd0;
      raw          <= 1'b0;
      stream_slot  <= 22'd0;
      tile_start   <= 1'b0;
      raw_start    <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      tile_start   <= 1'b0;
      raw_start    <= 1'b0;
      stream_start <= 1'b0;
      case (state)
        IDLE: begin
          if (any_full) begin
            state <= ROW_GATE;
            half  <= next_half;
            row   <= next_row;
          end
        end
        ROW_GATE: begin
          if (row_grant) begin
            state      <= TILE_START;
            tile_start <= 1'b1;
            row_base   <= (row_copy ? 8'd75 : 8'd0) + {1'b0, row[7:1]};
            column     <= 5'd0;
          end
        end
        TILE_START: begin
          state       <= CODE;
          stream_slot <= {2'b00, row_base, column, 7'd0} + {3'b000, row_base, column, 6'd0};
        end
        CODE: begin
          if (all_ready) begin
            state       <= CHOOSE;
            scan        <= 3'd1;
            winner      <= 3'd0;
            best_length <= lengths[8:0];
          end
        end
        CHOOSE: begin
          if (scan_length < best_length) begin
            winner      <= scan;
            best_length <= scan_length;
          end
          scan <= scan + 3'd1;
          if (scan == LAST_LANE[2:0]) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          if (!commit_stall) begin
            raw          <= raw_now;
            state        <= raw_now ? RAW_START : STREAM;
            raw_start    <= raw_now;
            stream_start <= ~raw_now;
          end
        end
        RAW_START: begin
          state <= RAW_WAIT;
        end
        RAW_WAIT: begin
          if (raw_ready) begin
            state        <= STREAM;
            stream_start <= 1'b1;
          end
        end
        STREAM: begin
          // lanes are idle while a raw tile streams, so the next tile is coded meanwhile
          if (raw & (column != 5'd31)) begin
            state      <= TILE_START;
            tile_start <= 1'b1;
            column     <= column + 5'd1;
          end else begin
            state <= STREAM_WAIT;
          end
        end
        STREAM_WAIT: begin
          if (stream_done) begin
            if (column == 5'd31) begin
              state <= ROW_FINISH;
            end else begin
              state      <= TILE_START;
              tile_start <= 1'b1;
              column     <= column + 5'd1;
            end
          end
        end
        ROW_FINISH: begin
          if (bursts_idle & ~lt_wr_req) begin
            state <= ROW_DONE;
          end
        end
        ROW_DONE: begin
          state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // length table words
  wire        committing = (state == COMMIT) & ~commit_stall;
  wire [59:0] word_next  = {10'd0, entries} | ({50'd0, entry} << (10 * entry_slot));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_slot <= 3'd0;
      entry_word <= 3'd0;
      entries    <= 50'd0;
      lt_wr_req  <= 1'b0;
      lt_wr_word <= 3'd0;
      lt_wr_data <= 60'd0;
    end else begin
      if (lt_wr_ack) begin
        lt_wr_req <= 1'b0;
      end
      if ((state == ROW_GATE) & row_grant) begin
        entry_slot <= 3'd0;
        entry_word <= 3'd0;
        entries    <= 50'd0;
      end else if (committing) begin
        if (word_full) begin
          lt_wr_req  <= 1'b1;
          lt_wr_word <= entry_word;
          lt_wr_data <= word_next;
          entry_slot <= 3'd0;
          entry_word <= entry_word + 3'd1;
          entries    <= 50'd0;
        end else begin
          entry_slot <= entry_slot + 3'd1;
          entries    <= word_next[49:0];
        end
      end
    end
  end

  // tile counts
  reg counted;
  reg counted_raw;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted     <= 1'b0;
      counted_raw <= 1'b0;
      tile_count  <= 16'd0;
      raw_count   <= 16'd0;
    end else begin
      counted     <= committing;
      counted_raw <= committing & raw_now;
      if (counted) begin
        tile_count <= tile_count + 16'd1;
      end
      if (counted_raw) begin
        raw_count <= raw_count + 16'd1;
      end
    end
  end

  assign half_release   = {(state == RELEASE) & half, (state == RELEASE) & ~half};
  assign row_req        = state == ROW_GATE;
  assign row_req_row    = row;
  assign lt_wr_row      = row;
  assign row_done       = state == ROW_DONE;
  assign row_done_row   = row;
  assign tile_half      = half;
  assign tile_column    = column;
  assign stream_channel = row[0];
  assign stream_length  = raw ? RAW_BYTES : best_length;

endmodule
