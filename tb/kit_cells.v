// behavioural views of the kit cells that the RTL instantiates, for local simulation
// only; the kit's own cell models use primitives that the simulator does not take

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_dlygate4sd3_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule
