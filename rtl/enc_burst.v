module enc_burst (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        channel,
  input  wire [21:0] slot,
  input  wire [8:0]  length,
  input  wire [7:0]  burst_max,
  output wire        done,
  output wire        idle,
  output wire [1:0]  wr_req,
  output wire [43:0] wr_addr,
  output wire [13:0] wr_len,
  input  wire [1:0]  wr_ack,
  input  wire [1:0]  wr_pull,
  input  wire [1:0]  wr_done,
  output reg         take,
  output reg  [3:0]  take_byte,
  input  wire [7:0]  take_data,
  output wire [15:0] wr_data
);

  reg        active_channel;
  reg [7:0]  request_left;
  reg [21:0] request_address;
  reg [6:0]  request_words;
  reg [6:0]  max_words;
  reg [21:0] next_address;
  reg        settling;
  reg [8:0]  pull_left;
  reg [3:0]  pull_byte;
  reg [4:0]  bursts_open;
  reg [7:0]  data;

  // burst sizes in words
  // Bursts move whole words, so an odd length is rounded up and the pad
  // byte is whatever follows the code in the buffer. The limit is taken once
  // a tile, so a new limit applies from the next tile.
  wire [7:0] tile_words  = length[8:1] + {7'd0, length[0]};
  wire [7:0] first_max   = {1'b0, burst_max[7:1]};
  wire [7:0] left_after  = request_left - {1'b0, request_words};
  wire [6:0] first_words = (tile_words > first_max) ? burst_max[7:1] : tile_words[6:0];
  wire [6:0] next_words  = (left_after > {1'b0, max_words}) ? max_words : left_after[6:0];
  wire       unused_burst_bit = burst_max[0];

  // The next address is summed a cycle ahead, and the request waits that
  // cycle after each change, so the adder stays off the acknowledge path.
  wire requesting = (request_left != 8'd0) & ~settling;
  wire accepted   = requesting & wr_ack[active_channel];
  wire pulled     = (pull_left != 9'd0) & wr_pull[active_channel];
  wire finished   = wr_done[active_channel] & (bursts_open != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_channel  <= 1'b0;
      request_left    <= 8'd0;
      request_address <= 22'd0;
      request_words   <= 7'd0;
      max_words       <= 7'd0;
      next_address    <= 22'd0;
      settling        <= 1'b0;
    end else begin
      next_address <= request_address + {15'd0, request_words};
      settling     <= start | accepted;
      if (start) begin
        active_channel  <= channel;
        request_left    <= tile_words;
        request_address <= slot;
        request_words   <= first_words;
        max_words       <= burst_max[7:1];
      end else if (accepted) begin
        request_left    <= left_after;
        request_address <= next_address;
        request_words   <= next_words;
      end
    end
  end

  // byte pulls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_left <= 9'd0;
      pull_byte <= 4'd0;
      take      <= 1'b0;
      take_byte <= 4'd0;
    end else begin
      take <= pulled;
      if (start) begin
        pull_left <= {tile_words, 1'b0};
        pull_byte <= 4'd0;
      end else if (pulled) begin
        pull_left <= pull_left - 9'd1;
        pull_byte <= pull_byte + 4'd1;
        take_byte <= pull_byte;
      end
    end
  end

  // The flag lags the counters by a cycle and is cleared by the start, so a
  // new tile never sees the previous tile's done.
  reg delivered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= 1'b1;
    end else begin
      delivered <= ~start & (request_left == 8'd0) & (pull_left == 9'd0) & ~take;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= 8'd0;
    end else if (take) begin
      data <= take_data;
    end
  end

  // bursts between acceptance and completion
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_open <= 5'd0;
    end else if (accepted & ~finished) begin
      bursts_open <= bursts_open + 5'd1;
    end else if (finished & ~accepted) begin
      bursts_open <= bursts_open - 5'd1;
    end
  end

  assign done    = delivered;
  assign idle    = delivered & (bursts_open == 5'd0);
  assign wr_req  = {requesting & active_channel, requesting & ~active_channel};
  assign wr_addr = {request_address, request_address};
  assign wr_len  = {request_words, request_words};
  assign wr_data = {data, data};

endmodule
