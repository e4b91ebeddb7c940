module fbc_reset (
  input  wire clk,
  input  wire clk_ring,
  input  wire rst_n_pad,
  input  wire test_mode,
  input  wire core_soft_reset,
  input  wire host_soft_reset,
  input  wire bist_clear,
  input  wire host_cs_n,
  output wire core_rst_n,
  output wire ctl_rst_n,
  output wire ring_rst_n,
  output wire hrst_n,
  output wire framing_rst_n,
  output wire host_idle
);

  // pad-only resets
  reset_sync u_ring_sync (
    .clk        (clk_ring),
    .arst_n     (rst_n_pad),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (ring_rst_n)
  );

  reset_sync u_ctl_sync (
    .clk        (clk),
    .arst_n     (rst_n_pad),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (ctl_rst_n)
  );

  // soft resets into clk_core
  // The soft-reset bits come from a ring_clk register. They are taken into
  // clk_core before they reach any asynchronous clear, so every soft-reset
  // assertion follows a clk_core edge and its paths into the data path and
  // the macros are timed.
  wire core_soft_sync;
  wire host_soft_sync;

  sync2 u_core_soft_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (core_soft_reset),
    .q     (core_soft_sync)
  );

  sync2 u_host_soft_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (host_soft_reset),
    .q     (host_soft_sync)
  );

  // core reset
  // Scan shift would fire the soft resets, so test mode gates them off.
  wire core_request = (core_soft_sync | bist_clear) & ~test_mode;
  wire core_arst_n  = rst_n_pad & ~core_request;

  reset_sync u_core_sync (
    .clk        (clk),
    .arst_n     (core_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (core_rst_n)
  );

  // host path reset
  wire host_request = host_soft_sync & ~test_mode;
  wire host_arst_n  = core_rst_n & ~host_request;
  wire host_hold_n;

  reset_sync u_host_sync (
    .clk        (clk),
    .arst_n     (host_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (host_hold_n)
  );

  sync2 u_cs_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (host_cs_n),
    .q     (host_idle)
  );

  // release sequence
  // host_sclk runs only while host_cs_n is low, so the host reset is let go
  // only while host_cs_n is high and never waits for a host clock edge. It
  // is released, asserted for one more cycle and released again, so the
  // host clock flip-flops see a falling reset edge after every reset, also
  // in a simulation that starts with the reset already low. The sequence
  // ends at most six core cycles after host_cs_n rises. The framing reset
  // follows it and, once it is over, drops for one cycle at every rise of
  // host_cs_n.
  reg [1:0] release_step;
  reg       host_n;
  reg       idle_before;
  reg       framing_n;

  wire release_advance = (release_step != 2'd0) | host_idle;
  wire release_done    = (release_step == 2'd3);
  wire host_n_next     = (release_advance & ~release_done) ? ~release_step[0] : host_n;
  wire host_cs_rise    = host_idle & ~idle_before;

  always @(posedge clk or negedge host_hold_n) begin
    if (!host_hold_n) begin
      release_step <= 2'd0;
      host_n       <= 1'b0;
      idle_before  <= 1'b0;
      framing_n    <= 1'b0;
    end else begin
      if (release_advance & ~release_done) begin
        release_step <= release_step + 2'd1;
      end
      host_n      <= host_n_next;
      idle_before <= host_idle;
      framing_n   <= host_n_next & ~(host_cs_rise & release_done);
    end
  end

  // the release registers are scanned, so test mode takes the pad instead
  test_reset_mux u_host_mux (
    .func_rst_n (host_n),
    .test_rst_n (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n      (hrst_n)
  );

  test_reset_mux u_framing_mux (
    .func_rst_n (framing_n),
    .test_rst_n (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n      (framing_rst_n)
  );

endmodule
