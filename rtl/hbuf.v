module hbuf (
  input  wire         clk,
  input  wire         bist_mode,
  input  wire         wr_en,
  input  wire         wr_half,
  input  wire [8:0]   wr_addr,
  input  wire [191:0] wr_data,
  input  wire         rd_en,
  input  wire         rd_half,
  input  wire [8:0]   rd_addr,
  output wire [191:0] rd_data,
  input  wire [5:0]   bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [9:0]   bist_addr,
  input  wire [63:0]  bist_din,
  output wire [383:0] bist_dout
);

  wire [383:0] macro_dout;
  reg          read_half;

  wire unused_bist_addr = bist_addr[9];

  // The writer only fills a half that is not full and the reader only reads
  // a full one, so both never meet on one half. Should they, the write wins.
  wire [1:0] write_select = {wr_en & wr_half, wr_en & ~wr_half};
  wire [1:0] read_select  = {rd_en & rd_half, rd_en & ~rd_half} & ~write_select;

  genvar macro_index;
  generate
    for (macro_index = 0; macro_index < 6; macro_index = macro_index + 1) begin : macro
      localparam HALF  = macro_index / 3;
      localparam SLICE = macro_index % 3;

      sram_512x64 u_sram (
        .clk       (clk),
        .bist_mode (bist_mode),
        .men       (write_select[HALF] | read_select[HALF]),
        .wen       (write_select[HALF]),
        .ren       (read_select[HALF]),
        .addr      (write_select[HALF] ? wr_addr : rd_addr),
        .din       (wr_data[64*SLICE +: 64]),
        .dout      (macro_dout[64*macro_index +: 64]),
        .bist_en   (bist_en[macro_index]),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[8:0]),
        .bist_din  (bist_din)
      );
    end
  endgenerate

  // read data follows the half of the previous cycle
  always @(posedge clk) begin
    if (rd_en) begin
      read_half <= rd_half;
    end
  end

  assign rd_data   = read_half ? macro_dout[383:192] : macro_dout[191:0];
  assign bist_dout = macro_dout;

endmodule
