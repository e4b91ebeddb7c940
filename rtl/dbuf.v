module dbuf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         bist_mode,
  input  wire         frame_go,
  input  wire [1:0]   wr_req,
  input  wire [17:0]  wr_addr,
  input  wire [383:0] wr_data,
  output wire [1:0]   wr_ack,
  input  wire [1:0]   col_done,
  input  wire [13:0]  lane_band,
  output wire [11:0]  col_free,
  input  wire         sc_rd_en,
  input  wire         sc_rd_half,
  input  wire [8:0]   sc_rd_addr,
  output wire [191:0] sc_rd_data,
  input  wire         sc_col_shown,
  input  wire [7:0]   sc_band,
  input  wire [4:0]   sc_col,
  input  wire         sc_check,
  output wire         sc_underflow,
  input  wire [5:0]   bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [9:0]   bist_addr,
  input  wire [63:0]  bist_din,
  output wire [383:0] bist_dout
);

  // port arbitration
  // a scanout read takes its half in the same cycle and the lane write waits,
  // so the read latency stays fixed at one cycle
  wire read_a   = sc_rd_en & ~sc_rd_half;
  wire read_b   = sc_rd_en & sc_rd_half;
  wire write_a  = wr_req[0] & ~read_a & ~bist_mode;
  wire write_b  = wr_req[1] & ~read_b & ~bist_mode;
  wire access_a = read_a | write_a;
  wire access_b = read_b | write_b;

  wire [8:0] addr_a = read_a ? sc_rd_addr : wr_addr[8:0];
  wire [8:0] addr_b = read_b ? sc_rd_addr : wr_addr[17:9];

  assign wr_ack = {write_b, write_a};

  // macros, half a = even bands, half b = odd bands
  sram_512x64 u_ram_a0 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_a),
    .wen       (write_a),
    .ren       (read_a),
    .addr      (addr_a),
    .din       (wr_data[63:0]),
    .dout      (bist_dout[63:0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_ram_a1 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_a),
    .wen       (write_a),
    .ren       (read_a),
    .addr      (addr_a),
    .din       (wr_data[127:64]),
    .dout      (bist_dout[127:64]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_ram_a2 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_a),
    .wen       (write_a),
    .ren       (read_a),
    .addr      (addr_a),
    .din       (wr_data[191:128]),
    .dout      (bist_dout[191:128]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_ram_b0 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_b),
    .wen       (write_b),
    .ren       (read_b),
    .addr      (addr_b),
    .din       (wr_data[255:192]),
    .dout      (bist_dout[255:192]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_ram_b1 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_b),
    .wen       (write_b),
    .ren       (read_b),
    .addr      (addr_b),
    .din       (wr_data[319:256]),
    .dout      (bist_dout[319:256]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_ram_b2 (
    .clk       (clk),
    .bist_mode (bist_mode),
    .men       (access_b),
    .wen       (write_b),
    .ren       (read_b),
    .addr      (addr_b),
    .din       (wr_data[383:320]),
    .dout      (bist_dout[383:320]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  // read data
  reg read_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_half <= 1'b0;
    else if (sc_rd_en)
      read_half <= sc_rd_half;
  end

  assign sc_rd_data = read_half ? bist_dout[383:192] : bist_dout[191:0];

  // column bookkeeping
  // written counts the tile columns a lane has finished in this frame and
  // shown is the position just past the last column scanout has released;
  // both hold band and column as {local band, column}
  reg [11:0] written_a;
  reg [11:0] written_b;
  reg [11:0] shown_a;
  reg [11:0] shown_b;

  wire [11:0] shown_next = {sc_band[7:1], sc_col} + 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_a <= 12'd0;
      written_b <= 12'd0;
      shown_a <= 12'd0;
      shown_b <= 12'd0;
    end else if (frame_go) begin
      written_a <= 12'd0;
      written_b <= 12'd0;
      shown_a <= 12'd0;
      shown_b <= 12'd0;
    end else begin
      if (col_done[0])
        written_a <= written_a + 12'd1;
      if (col_done[1])
        written_b <= written_b + 12'd1;
      if (sc_col_shown & ~sc_band[0])
        shown_a <= shown_next;
      if (sc_col_shown & sc_band[0])
        shown_b <= shown_next;
    end
  end

  // release to the lanes
  // local band 0 is free in vertical blanking; band j > 0 follows column by
  // column behind scanout on the last line of local band j - 1
  wire [6:0] band_a = lane_band[6:0];
  wire [6:0] band_b = lane_band[13:7];

  wire [5:0] free_a = (band_a <= shown_a[11:5]) ? 6'd32 :
                      (band_a == shown_a[11:5] + 7'd1) ? {1'b0, shown_a[4:0]} : 6'd0;
  wire [5:0] free_b = (band_b <= shown_b[11:5]) ? 6'd32 :
                      (band_b == shown_b[11:5] + 7'd1) ? {1'b0, shown_b[4:0]} : 6'd0;

  assign col_free = {free_b, free_a};

  // underflow check for the word scanout reads
  wire [11:0] read_position = {sc_band[7:1], sc_col};
  wire [11:0] written_sel   = sc_band[0] ? written_b : written_a;

  assign sc_underflow = sc_check & (written_sel <= read_position);

endmodule
