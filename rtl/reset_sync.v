module reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  input  wire test_rst_n,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift must never fire a reset, so test mode takes the pad directly
  test_reset_mux u_test_mux (
    .func_rst_n (stage2),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
