module dec_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         flush,
  input  wire         emit,
  output wire         room,
  input  wire         rgb_valid,
  input  wire [23:0]  rgb,
  output reg          db_wr_req,
  output wire [8:0]   db_wr_addr,
  output reg  [191:0] db_wr_data,
  input  wire         db_wr_ack,
  output wire         written,
  output wire         band_written,
  output reg          col_done,
  output reg          band_done
);

  // pixels issued by the parser and not yet written
  // the limit keeps the eighth pixel of a word from reaching the packer while
  // the previous word still waits for its write
  reg [4:0] outstanding;

  assign written = db_wr_req & db_wr_ack;
  assign room    = (outstanding <= 5'd14);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= 5'd0;
    else if (flush)
      outstanding <= 5'd0;
    else
      outstanding <= outstanding + {4'd0, emit} - (written ? 5'd8 : 5'd0);
  end

  // word packer
  reg [167:0] gathered;
  reg [2:0]   count;

  wire word_ready = rgb_valid & (count == 3'd7);

  // the packed pixels and the word load through clock gates instead of a
  // hold multiplexer on every bit
  wire gathered_clock;
  wire data_clock;

  clock_gate u_gathered_gate (
    .clk         (clk),
    .enable      (rgb_valid & ~flush),
    .test_enable (test_enable),
    .gated_clk   (gathered_clock)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_ready & ~flush),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always @(posedge gathered_clock or negedge rst_n) begin
    if (!rst_n)
      gathered <= 168'd0;
    else
      gathered <= {rgb, gathered[167:24]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (flush) begin
      count <= 3'd0;
    end else if (rgb_valid) begin
      count <= count + 3'd1;
    end
  end

  always @(posedge data_clock or negedge rst_n) begin
    if (!rst_n)
      db_wr_data <= 192'd0;
    else
      db_wr_data <= {rgb, gathered};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      db_wr_req <= 1'b0;
    end else if (flush) begin
      db_wr_req <= 1'b0;
    end else if (word_ready) begin
      db_wr_req <= 1'b1;
    end else if (written) begin
      db_wr_req <= 1'b0;
    end
  end

  // band position, in tile order: column, line, word
  reg [8:0] position;

  assign db_wr_addr   = {position[3:2], position[8:4], position[1:0]};
  assign band_written = written & (position == 9'd511);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 9'd0;
      col_done <= 1'b0;
      band_done <= 1'b0;
    end else if (flush) begin
      position <= 9'd0;
      col_done <= 1'b0;
      band_done <= 1'b0;
    end else begin
      if (written)
        position <= position + 9'd1;
      col_done <= written & (position[3:0] == 4'd15);
      band_done <= band_written;
    end
  end

endmodule
