module rx_clock_delay (
  input  wire clk,
  output wire delayed_clk
);

  // two dlygate4sd3 and one dlygate4sd1 give about 1.86 ns at the slow corner
  // and 0.86 ns at the fast one, which centres the capture edge in the read
  // window at both corners
  wire first_tap;
  wire second_tap;

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 first_cell (
    .A (clk),
    .X (first_tap)
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 second_cell (
    .A (first_tap),
    .X (second_tap)
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 third_cell (
    .A (second_tap),
    .X (delayed_clk)
  );

endmodule
