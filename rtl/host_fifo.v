module host_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_en,
  input  wire [25:0] wr_data,
  output wire        wr_full,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  input  wire        rd_en,
  output wire        rd_empty,
  output wire [25:0] rd_data,
  output wire        overflow
);

  integer index;

  reg  [25:0] memory [0:15];
  reg  [4:0]  write_binary;
  reg  [4:0]  write_gray;
  reg         write_overflow;
  wire [4:0]  read_gray_sync;
  reg  [4:0]  read_binary;
  reg  [4:0]  read_gray;
  reg         read_empty;
  wire [4:0]  write_gray_sync;

  // write side
  // The writer pushes on the falling edge of wr_clk because a DDR transfer
  // ends on a falling edge. The read pointer synchronizer runs on the rising
  // edge, which leaves half a cycle into the full flag.

  wire       write_accept      = wr_en & ~wr_full;
  wire [4:0] write_binary_next = write_binary + 5'd1;

  assign wr_full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});

  always @(negedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary   <= 5'd0;
      write_gray     <= 5'd0;
      write_overflow <= 1'b0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
      end
      if (wr_en & wr_full) begin
        write_overflow <= 1'b1;
      end
    end
  end

  always @(negedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (index = 0; index < 16; index = index + 1) begin
        memory[index] <= 26'd0;
      end
    end else if (write_accept) begin
      memory[write_binary[3:0]] <= wr_data;
    end
  end

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : read_pointer_sync
      sync2 u_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_sync[bit_index])
      );
    end
  endgenerate

  // read side

  wire       read_accept      = rd_en & ~read_empty;
  wire [4:0] read_binary_next = read_binary + {4'd0, read_accept};
  wire [4:0] read_gray_next   = read_binary_next ^ {1'b0, read_binary_next[4:1]};

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
      read_empty  <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_empty  <= (read_gray_next == write_gray_sync);
    end
  end

  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : write_pointer_sync
      sync2 u_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_sync[bit_index])
      );
    end
  endgenerate

  sync2 u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_overflow),
    .q     (overflow)
  );

  assign rd_empty = read_empty;
  assign rd_data  = memory[read_binary[3:0]];

endmodule
