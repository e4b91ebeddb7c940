// behavioural views of the kit cells and pads that the RTL instantiates, for local simulation
// only; the kit's cell models use primitives that the simulator does not take, and its pad
// models declare every pad pin inout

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

module sg13g2_dlygate4sd1_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_dlygate4sd2_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

// pad cells with the pin directions of the kit's Liberty
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (
  inout  wire pad,
  input  wire c2p,
  input  wire c2p_en,
  output wire p2c
);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
