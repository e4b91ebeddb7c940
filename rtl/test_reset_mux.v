module test_reset_mux (
  input  wire func_rst_n,
  input  wire test_rst_n,
  input  wire test_mode,
  output wire rst_n
);

  // a kit mux, so that test_mode held low blocks the pad reset in timing and in the crossing
  // search; synthesis folded the plain expression into gates that let it through
  sg13g2_mux2_2 mux_cell (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
