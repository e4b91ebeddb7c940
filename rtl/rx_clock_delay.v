module rx_clock_delay (
  input  wire clk,
  output wire delayed_clk
);

  // three dlygate4sd3 and four dlygate4sd1 give about 2.5 ns at the slow
  // corner and 1.1 ns at the fast one, which centres the capture edge in the
  // read window at both corners once the CK path has its two delay cells
  wire [5:0] tap;

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 first_cell (
    .A (clk),
    .X (tap[0])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 second_cell (
    .A (tap[0]),
    .X (tap[1])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 third_cell (
    .A (tap[1]),
    .X (tap[2])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 fourth_cell (
    .A (tap[2]),
    .X (tap[3])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 fifth_cell (
    .A (tap[3]),
    .X (tap[4])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 sixth_cell (
    .A (tap[4]),
    .X (tap[5])
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 seventh_cell (
    .A (tap[5]),
    .X (delayed_clk)
  );

endmodule
