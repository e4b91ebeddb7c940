module frame_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        vb_start,
  input  wire        quiesce,
  output reg         hold_writes,
  output reg         swap,
  output reg         frame_go,
  output reg  [31:0] frame_count
);

  // A write burst that is already running when blanking starts may take
  // 226 cycles. Channel writes are held for 256 cycles before the swap, so
  // that the lanes start the first two bands on idle channels.
  localparam [8:0] DRAIN_CYCLES = 9'd256;
  localparam [3:0] HANDOVER_CYCLES = 4'd8;

  reg        draining;
  reg [8:0]  drain_count;
  reg        swap_delayed;
  reg        handover;
  reg [3:0]  handover_count;

  wire drain_done = draining & (drain_count == DRAIN_CYCLES);

  // blanking start and write drain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= 9'd0;
    end else if (quiesce) begin
      draining    <= 1'b0;
      drain_count <= 9'd0;
    end else if (vb_start) begin
      draining    <= 1'b1;
      drain_count <= 9'd0;
    end else if (drain_done) begin
      draining    <= 1'b0;
    end else if (draining) begin
      drain_count <= drain_count + 9'd1;
    end
  end

  // swap, then frame_go two cycles later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap         <= 1'b0;
      swap_delayed <= 1'b0;
      frame_go     <= 1'b0;
    end else begin
      swap         <= drain_done & ~quiesce;
      swap_delayed <= swap;
      frame_go     <= swap_delayed;
    end
  end

  // the lanes raise their own write hold within two cycles of frame_go
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover       <= 1'b0;
      handover_count <= 4'd0;
    end else if (frame_go) begin
      handover       <= 1'b1;
      handover_count <= 4'd0;
    end else if (handover) begin
      handover       <= (handover_count != HANDOVER_CYCLES);
      handover_count <= handover_count + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_writes <= 1'b0;
    end else begin
      hold_writes <= draining | swap | swap_delayed | frame_go | handover;
    end
  end

  // frame counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (frame_go) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
