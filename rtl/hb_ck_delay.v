module hb_ck_delay (
  input  wire ck_in,
  output wire ck_out
);

  (* keep = 1, dont_touch = "true" *)
  sg13g2_dlygate4sd1_1 delay_cell (
    .A (ck_in),
    .X (ck_out)
  );

endmodule
