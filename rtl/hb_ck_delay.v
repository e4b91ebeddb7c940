module hb_ck_delay (
  input  wire ck_in,
  output wire ck_out
);

  wire middle;

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 first_cell (
    .A (ck_in),
    .X (middle)
  );

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 second_cell (
    .A (middle),
    .X (ck_out)
  );

endmodule
