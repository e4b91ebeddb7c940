module rx_clock_delay #(
  parameter STAGES = 1
) (
  input  wire clk,
  output wire delayed_clk
);

  // one sg13g2_dlygate4sd3_1 gives about 0.8 ns at the slow corner and
  // 0.35 ns at the fast one into the capture flops' clock pins
  wire [STAGES:0] tap;

  assign tap[0] = clk;

  genvar i;
  generate
    for (i = 0; i < STAGES; i = i + 1) begin : stage
      (* keep = 1, dont_touch = "true" *)
      sg13g2_dlygate4sd3_1 delay_cell (
        .A (tap[i]),
        .X (tap[i+1])
      );
    end
  endgenerate

  assign delayed_clk = tap[STAGES];

endmodule
