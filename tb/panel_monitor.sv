`timescale 1ns / 1ps

module panel_monitor (
  input  wire       pclk,
  input  wire       de,
  input  wire       hsync,
  input  wire       vsync,
  input  wire [7:0] r,
  input  wire [7:0] g,
  input  wire [7:0] b,
  output int        samples
);

  localparam int ACTIVE_PIXELS = 1024;
  localparam int LINE_CLOCKS = 1344;
  localparam int HSYNC_START = 1024 + 24;
  localparam int HSYNC_END = 1024 + 24 + 136;
  localparam int ACTIVE_LINES = 600;
  localparam int FRAME_LINES = 620;
  localparam int VSYNC_START = 603;
  localparam int VSYNC_END = 609;

  typedef enum int { DE_LOW, DE_TIMING, DE_FREE } de_mode_t;

  de_mode_t de_mode = DE_TIMING;
  real pclk_period_ns = 20.0;
  bit armed = 1'b0;
  bit locked = 1'b0;
  int unlocked_edges = 0;
  int line = 0;
  int x = 0;
  int frames = 0;
  int errors = 0;
  bit sample_de = 1'b0;
  bit [23:0] sample_rgb = '0;
  realtime last_edge = 0.0;
  logic previous_de = 1'bx;
  logic previous_vsync = 1'bx;
  bit active = 1'b0;
  bit stray = 1'b0;
  realtime stray_ns = 0.0;
  realtime stray_offset_ns = 0.0;
  realtime launch_offset_ns = 0.0;

  function automatic void fail(string message);
    errors++;
    $error("panel: %s at line %0d pixel %0d", message, line, x);
  endfunction

  // A core reset that the bench has just begun is asserted a few cycles later, and the pins may still
  // show the old raster for two launches after that, so the raster is not followed again until
  // RESET_EDGES pclk edges have passed.
  localparam int RESET_EDGES = 6;

  function automatic void unlock();
    locked = 1'b0;
    unlocked_edges = 0;
    previous_de = 1'bx;
    previous_vsync = 1'bx;
  endfunction

  initial samples = 0;

  // launch time
  // The pins must move a quarter pclk period after its rising edge. A stray change is judged at the
  // next rising edge, and only if pclk kept its period, because a core reset moves the pins at any
  // time and holds pclk low.
  always @(de, hsync, vsync, r, g, b) begin
    launch_offset_ns = $realtime - last_edge;
    if (armed && !stray
        && (launch_offset_ns < pclk_period_ns * 0.24 || launch_offset_ns > pclk_period_ns * 0.26)) begin
      stray = 1'b1;
      stray_ns = $realtime;
      stray_offset_ns = launch_offset_ns;
    end
  end

  always @(posedge pclk) begin
    if (stray) begin
      if ($realtime - last_edge < pclk_period_ns * 1.01 && $realtime - last_edge > pclk_period_ns * 0.99)
        fail($sformatf("pins changed at %0.3f ns, %0.3f ns after the rising pclk edge instead of %0.3f", stray_ns,
                       stray_offset_ns, pclk_period_ns / 4.0));
      stray = 1'b0;
    end

    if (armed && de_mode == DE_LOW && de !== 1'b0)
      fail("DE high while the display is off");
    if (!armed) begin
    end else if (locked) begin
      x++;
      if (x == LINE_CLOCKS) begin
        x = 0;
        line++;
        if (line == FRAME_LINES) begin
          line = 0;
          frames++;
        end
      end
      if ($realtime - last_edge > pclk_period_ns * 1.01 || $realtime - last_edge < pclk_period_ns * 0.99)
        fail($sformatf("pixel clock period %0.2f ns", $realtime - last_edge));
    end else if (unlocked_edges < RESET_EDGES) begin
      unlocked_edges++;
    end else if (de === 1'b1 && previous_de === 1'b0) begin
      locked = 1'b1;
      line = 0;
      x = 0;
    end else if (vsync === 1'b0 && previous_vsync === 1'b1) begin
      locked = 1'b1;
      line = VSYNC_START;
      x = 0;
    end
    previous_de = de;
    previous_vsync = vsync;
    last_edge = $realtime;

    if (locked) begin
      active = line < ACTIVE_LINES && x < ACTIVE_PIXELS;
      if ($isunknown({de, hsync, vsync}))
        fail("DE, HSYNC or VSYNC unknown");
      if (hsync !== !(x >= HSYNC_START && x < HSYNC_END))
        fail($sformatf("HSYNC %b", hsync));
      if (vsync !== !(line >= VSYNC_START && line < VSYNC_END))
        fail($sformatf("VSYNC %b", vsync));
      case (de_mode)
        DE_TIMING: if (de !== active) fail($sformatf("DE %b", de));
        DE_LOW: ;
        default: if (de === 1'b1 && !active) fail("DE high in blanking");
      endcase
      if (de === 1'b1 && $isunknown({r, g, b}))
        fail("pixel data unknown");
      sample_de = de === 1'b1;
      sample_rgb = {r, g, b};
      samples++;
    end
  end

endmodule
