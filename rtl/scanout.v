module scanout (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk_rst_n,
  input  wire         test_enable,
  input  wire         display_enable,
  input  wire         quiesce,
  output reg          rd_en,
  output reg          rd_half,
  output reg  [8:0]   rd_addr,
  input  wire [191:0] rd_data,
  output reg          col_shown,
  output reg  [7:0]   band,
  output reg  [4:0]   col,
  output wire         check,
  input  wire         underflow,
  output reg          vb_start,
  output reg          panel_pclk,
  output reg          panel_de,
  output reg          panel_hsync,
  output reg          panel_vsync,
  output reg  [7:0]   panel_r,
  output reg  [7:0]   panel_g,
  output reg  [7:0]   panel_b,
  output reg  [31:0]  underflows
);

  localparam [10:0] X_ACTIVE     = 11'd1024;
  localparam [10:0] X_SYNC_START = 11'd1048;
  localparam [10:0] X_SYNC_END   = 11'd1184;
  localparam [10:0] X_LAST       = 11'd1343;
  localparam [9:0]  LINE_ACTIVE     = 10'd600;
  localparam [9:0]  LINE_SYNC_START = 10'd603;
  localparam [9:0]  LINE_SYNC_END   = 10'd609;
  localparam [9:0]  LINE_LAST       = 10'd619;

  // pixel clock
  // phase runs beside panel_pclk so that the pad flop drives only the pad;
  // a pixel step is the edge where both fall. The divider is on the pad reset
  // alone, because a core reset that stopped it could cut a pixel clock pulse.
  reg phase;

  always @(posedge clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      phase <= 1'b0;
      panel_pclk <= 1'b0;
    end else begin
      phase <= ~phase;
      panel_pclk <= ~panel_pclk;
    end
  end

  wire step = phase;

  // raster counters
  // reset lands on the last pixel before vertical blanking, so the first
  // frame is started before any active line is shown
  reg [10:0] x;
  reg [9:0]  line;

  wire line_end  = (x == X_LAST);
  wire frame_end = (line == LINE_LAST);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= X_LAST;
      line <= LINE_ACTIVE - 10'd1;
    end else if (step) begin
      if (line_end) begin
        x <= 11'd0;
        line <= frame_end ? 10'd0 : line + 10'd1;
      end else begin
        x <= x + 11'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      vb_start <= 1'b0;
    else
      vb_start <= step & line_end & (line == LINE_ACTIVE - 10'd1);
  end

  // display enable drops at once but rises only in horizontal blanking, so
  // a line never starts with a word that was not fetched
  reg enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= display_enable & ~quiesce & (enable | (step & (x == X_ACTIVE)));
  end

  // word fetch
  // the word for pixels 8k..8k+7 is read while pixel 8k-1 is on the bus and
  // lands in the word register on the step that launches pixel 8k-1
  wire       fetch_slot  = step & (x[2:0] == 3'd6);
  wire       fetch_wrap  = (x == X_LAST - 11'd1);
  wire [9:0] fetch_line  = fetch_wrap ? (frame_end ? 10'd0 : line + 10'd1) : line;
  wire [7:0] fetch_group = fetch_wrap ? 8'd0 : x[10:3] + 8'd1;
  wire       fetch_valid = enable & (fetch_line < LINE_ACTIVE) & ~fetch_group[7];

  // last pixel of a tile column on the last line of a band
  wire column_end = step & (x[4:0] == 5'd31) & (x < X_ACTIVE) & (line < LINE_ACTIVE) & (line[1:0] == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_half <= 1'b0;
      rd_addr <= 9'd0;
      col_shown <= 1'b0;
      band <= 8'd0;
      col <= 5'd0;
    end else begin
      rd_en <= fetch_slot & fetch_valid;
      col_shown <= column_end;
      if (fetch_slot & fetch_valid) begin
        rd_half <= fetch_line[2];
        rd_addr <= {fetch_line[1:0], fetch_group[6:0]};
        band <= fetch_line[9:2];
        col <= fetch_group[6:2];
      end else if (column_end) begin
        band <= line[9:2];
        col <= x[9:5];
      end
    end
  end

  assign check = rd_en;

  reg         read_return;
  reg [191:0] word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_return <= 1'b0;
    else
      read_return <= rd_en;
  end

  // the word loads through a clock gate instead of a hold multiplexer on every
  // bit
  wire word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always @(posedge word_clock or negedge rst_n) begin
    if (!rst_n)
      word <= 192'd0;
    else
      word <= rd_data;
  end

  // panel outputs
  wire        visible = enable & (x < X_ACTIVE) & (line < LINE_ACTIVE);
  wire [23:0] pixel   = word[24 * x[2:0] +: 24];

  reg       next_de;
  reg       next_hsync;
  reg       next_vsync;
  reg [7:0] next_r;
  reg [7:0] next_g;
  reg [7:0] next_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_de <= 1'b0;
      next_hsync <= 1'b1;
      next_vsync <= 1'b1;
      next_r <= 8'd0;
      next_g <= 8'd0;
      next_b <= 8'd0;
    end else if (step) begin
      next_de <= visible;
      next_hsync <= ~((x >= X_SYNC_START) & (x < X_SYNC_END));
      next_vsync <= ~((line >= LINE_SYNC_START) & (line < LINE_SYNC_END));
      next_r <= visible ? pixel[23:16] : 8'd0;
      next_g <= visible ? pixel[15:8] : 8'd0;
      next_b <= visible ? pixel[7:0] : 8'd0;
    end
  end

  // The pad registers load on the falling clk edge that follows a rising
  // pclk edge, half a pixel clock after it, so the panel's 9 ns output delay
  // leaves about 6 ns instead of 1 ns and hold keeps 5 ns. They are on the
  // pad reset with the divider, so a core reset blanks the pins at a pixel
  // step like any other change.
  always @(negedge clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      panel_de <= 1'b0;
      panel_hsync <= 1'b1;
      panel_vsync <= 1'b1;
      panel_r <= 8'd0;
      panel_g <= 8'd0;
      panel_b <= 8'd0;
    end else if (phase) begin
      panel_de <= next_de;
      panel_hsync <= next_hsync;
      panel_vsync <= next_vsync;
      panel_r <= next_r;
      panel_g <= next_g;
      panel_b <= next_b;
    end
  end

  // underflow count
  reg underflow_hit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      underflow_hit <= 1'b0;
    else
      underflow_hit <= rd_en & underflow;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      underflows <= 32'd0;
    else if (underflow_hit) begin
      if (&underflows[31:3])
        underflows <= 32'hffffffff;
      else
        underflows <= underflows + 32'd8;
    end
  end

endmodule
