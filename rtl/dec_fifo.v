module dec_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        flush,
  input  wire        rd_valid,
  input  wire [7:0]  rd_data,
  input  wire        burst_live,
  input  wire        burst_dead,
  input  wire [6:0]  burst_words,
  input  wire [1:0]  pop,
  output wire [15:0] head,
  output wire [15:0] second,
  output reg  [6:0]  level,
  output reg  [7:0]  pending
);

  localparam DEPTH = 64;

  reg [5:0]  write_pointer;
  reg [5:0]  read_pointer;
  reg [4:0]  even_read;
  reg [7:0]  even_byte;
  reg        odd_phase;
  reg [7:0]  discard;

  // byte pairing
  // bursts move whole 16-bit words, so the phase never needs a reset other
  // than rst_n; bytes that no accepted burst accounts for are ignored
  wire byte_expected = (pending != 8'd0) | (discard != 8'd0);
  wire byte_taken    = rd_valid & byte_expected;
  wire word_arrives  = byte_taken & odd_phase;
  wire word_dropped  = word_arrives & (discard != 8'd0);
  wire word_kept     = word_arrives & (discard == 8'd0);
  wire word_written  = word_kept & (level != DEPTH) & ~flush;
  wire [6:0] word_read = flush ? 7'd0 : {5'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_byte <= 8'd0;
      odd_phase <= 1'b0;
    end else if (byte_taken) begin
      even_byte <= rd_data;
      odd_phase <= ~odd_phase;
    end
  end

  // words still owed by the channel
  // a burst accepted in the cycle of a flush, or after its request was
  // withdrawn, still delivers its bytes, which are counted here and dropped
  wire [7:0] pending_after = pending - {7'd0, word_kept};
  wire [7:0] discard_after = discard - {7'd0, word_dropped};
  wire [7:0] accepted      = {1'b0, burst_words};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 8'd0;
      discard <= 8'd0;
    end else if (flush) begin
      pending <= 8'd0;
      discard <= discard_after + pending_after + ((burst_live | burst_dead) ? accepted : 8'd0);
    end else begin
      pending <= pending_after + (burst_live ? accepted : 8'd0);
      discard <= discard_after + (burst_dead ? accepted : 8'd0);
    end
  end

  // storage
  // two banks of even and odd words, so the parser can take two words a cycle;
  // each word loads through its own clock gate instead of a hold multiplexer
  // on every bit
  wire [15:0]  arriving_word = {rd_data, even_byte};
  wire [511:0] even_bank;
  wire [511:0] odd_bank;

  genvar entry;

  generate
    for (entry = 0; entry < DEPTH / 2; entry = entry + 1) begin : slot
      wire       even_clock;
      wire       odd_clock;
      reg [15:0] even_word;
      reg [15:0] odd_word;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (word_written & (write_pointer == 2 * entry)),
        .test_enable (test_enable),
        .gated_clk   (even_clock)
      );

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (word_written & (write_pointer == 2 * entry + 1)),
        .test_enable (test_enable),
        .gated_clk   (odd_clock)
      );

      always @(posedge even_clock or negedge rst_n) begin
        if (!rst_n)
          even_word <= 16'd0;
        else
          even_word <= arriving_word;
      end

      always @(posedge odd_clock or negedge rst_n) begin
        if (!rst_n)
          odd_word <= 16'd0;
        else
          odd_word <= arriving_word;
      end

      assign even_bank[16 * entry +: 16] = even_word;
      assign odd_bank[16 * entry +: 16] = odd_word;
    end
  endgenerate

  // even_read is the even word at or after the read pointer
  wire [5:0] read_next = read_pointer + {4'd0, word_read[1:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      even_read <= 5'd0;
      level <= 7'd0;
    end else if (flush) begin
      read_pointer <= write_pointer;
      even_read <= write_pointer[5:1] + {4'd0, write_pointer[0]};
      level <= 7'd0;
    end else begin
      if (word_written)
        write_pointer <= write_pointer + 6'd1;
      read_pointer <= read_next;
      even_read <= read_next[5:1] + {4'd0, read_next[0]};
      level <= level + {6'd0, word_written} - word_read;
    end
  end

  wire [15:0] even_read_word = even_bank[16 * even_read +: 16];
  wire [15:0] odd_read_word  = odd_bank[16 * read_pointer[5:1] +: 16];

  assign head   = read_pointer[0] ? odd_read_word : even_read_word;
  assign second = read_pointer[0] ? even_read_word : odd_read_word;

endmodule
