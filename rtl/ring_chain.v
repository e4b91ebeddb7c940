module ring_chain (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_in,
  input  wire        ring_latch,
  output wire        ring_out,
  output wire        reg_we,
  output wire [6:0]  reg_addr,
  output wire [31:0] reg_wdata,
  input  wire [31:0] reg_rdata
);

  reg [39:0] frame;

  // A latched frame keeps its command byte and takes the read value of its
  // address, which already holds a write made on the same edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 40'd0;
    end else if (ring_latch) begin
      frame[31:0] <= reg_rdata;
    end else begin
      frame <= {frame[38:0], ring_in};
    end
  end

  assign reg_we    = ring_latch & frame[39];
  assign reg_addr  = frame[38:32];
  assign reg_wdata = frame[31:0];
  assign ring_out  = frame[39];

endmodule
