module cfg_regs (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        reg_we,
  input  wire [6:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg  [31:0] reg_rdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ctl_rst_n,
  output wire        core_soft_reset,
  output wire        host_soft_reset,
  output wire        display_enable,
  output wire [7:0]  burst_max,
  output wire [13:0] bist_mask,
  output wire        bist_start,
  input  wire        host_rdy,
  input  wire        core_in_reset,
  input  wire        host_in_reset,
  input  wire        fifo_overflow,
  input  wire        bist_active,
  input  wire [29:0] bist_status,
  input  wire [31:0] underflows,
  input  wire [31:0] lane0_cycles,
  input  wire [31:0] lane1_cycles,
  input  wire [31:0] frame_count,
  input  wire [15:0] tile_count,
  input  wire [15:0] raw_count
);

  localparam [6:0] ADDR_ID           = 7'h00;
  localparam [6:0] ADDR_CONTROL      = 7'h01;
  localparam [6:0] ADDR_BURST        = 7'h02;
  localparam [6:0] ADDR_BIST_CONTROL = 7'h03;
  localparam [6:0] ADDR_BIST_STATUS  = 7'h04;
  localparam [6:0] ADDR_STATUS       = 7'h05;
  localparam [6:0] ADDR_UNDERFLOWS   = 7'h06;
  localparam [6:0] ADDR_LANE0_CYCLES = 7'h07;
  localparam [6:0] ADDR_LANE1_CYCLES = 7'h08;
  localparam [6:0] ADDR_FRAME_COUNT  = 7'h09;
  localparam [6:0] ADDR_TILE_COUNT   = 7'h0A;

  localparam [31:0] DEVICE_ID = 32'h46424301;

  localparam [2:0]  CONTROL_RESET = 3'b100;
  localparam [7:0]  BURST_RESET   = 8'd192;
  localparam [13:0] MASK_RESET    = 14'h3FFF;

  localparam [7:0] BURST_LEAST = 8'd16;
  localparam [7:0] BURST_MOST  = 8'd192;

  // held set, ring side
  reg  [2:0]  control;
  reg  [7:0]  burst;
  reg  [13:0] mask;
  reg         update_toggle;
  reg         start_toggle;

  wire write_control = reg_we & (reg_addr == ADDR_CONTROL);
  wire write_burst   = reg_we & (reg_addr == ADDR_BURST);
  wire write_bist    = reg_we & (reg_addr == ADDR_BIST_CONTROL);

  wire [16:0] unused_wdata = {reg_wdata[31:17], reg_wdata[15:14]};

  wire [7:0] burst_even    = {reg_wdata[7:1], 1'b0};
  wire [7:0] burst_clamped = (burst_even < BURST_LEAST) ? BURST_LEAST :
                             (burst_even > BURST_MOST) ? BURST_MOST : burst_even;

  // the frame reads back what this edge writes
  wire [2:0]  control_next = write_control ? reg_wdata[2:0] : control;
  wire [7:0]  burst_next   = write_burst ? burst_clamped : burst;
  wire [13:0] mask_next    = write_bist ? reg_wdata[13:0] : mask;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control       <= CONTROL_RESET;
      burst         <= BURST_RESET;
      mask          <= MASK_RESET;
      update_toggle <= 1'b0;
      start_toggle  <= 1'b0;
    end else begin
      control <= control_next;
      burst   <= burst_next;
      mask    <= mask_next;
      if (write_control | write_burst | write_bist) begin
        update_toggle <= ~update_toggle;
      end
      if (write_bist & reg_wdata[16]) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  assign core_soft_reset = control[0];
  assign host_soft_reset = control[1];

  // update toggle into the core
  wire update_sync;

  sync2 u_update_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (update_toggle),
    .q     (update_sync)
  );

  // BIST controls
  // These stay on the pad reset, because a core reset would otherwise
  // compare a fresh start copy with an odd toggle and start BIST by itself.
  reg        update_seen;
  reg        start_seen;
  reg [13:0] mask_core;
  reg        start_pulse;

  wire copy = update_sync ^ update_seen;

  always @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      update_seen <= 1'b0;
      start_seen  <= 1'b0;
      mask_core   <= MASK_RESET;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= copy & (start_toggle ^ start_seen);
      if (copy) begin
        update_seen <= update_sync;
        start_seen  <= start_toggle;
        mask_core   <= mask;
      end
    end
  end

  // core copy
  // The first cycle after every core reset copies the held set whatever the
  // toggle shows, since the toggle's parity says nothing about the reset.
  reg       loaded;
  reg       display_core;
  reg [7:0] burst_core;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded       <= 1'b0;
      display_core <= CONTROL_RESET[2];
      burst_core   <= BURST_RESET;
    end else if (copy | ~loaded) begin
      loaded       <= 1'b1;
      display_core <= control[2];
      burst_core   <= burst;
    end
  end

  assign display_enable = display_core;
  assign burst_max      = burst_core;
  assign bist_mask      = mask_core;
  assign bist_start     = start_pulse;

  // sticky overflow
  reg overflow_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else if (fifo_overflow) begin
      overflow_seen <= 1'b1;
    end
  end

  // status snapshot, core side
  // Each snapshot is held until the ring side has taken it and handed the
  // toggle back, so the ring side never samples a moving value.
  reg         snap_toggle;
  reg  [29:0] snap_bist_status;
  reg  [4:0]  snap_status;
  reg  [31:0] snap_underflows;
  reg  [31:0] snap_lane0;
  reg  [31:0] snap_lane1;
  reg  [31:0] snap_frames;
  reg  [31:0] snap_tiles;
  wire        ack_sync;

  wire snap_take = ~(ack_sync ^ snap_toggle);

  always @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      snap_toggle      <= 1'b0;
      snap_bist_status <= 30'd0;
      snap_status      <= 5'd0;
      snap_underflows  <= 32'd0;
      snap_lane0       <= 32'd0;
      snap_lane1       <= 32'd0;
      snap_frames      <= 32'd0;
      snap_tiles       <= 32'd0;
    end else if (snap_take) begin
      snap_toggle      <= ~snap_toggle;
      snap_bist_status <= bist_status;
      snap_status      <= {bist_active, overflow_seen, host_in_reset, core_in_reset, host_rdy};
      snap_underflows  <= underflows;
      snap_lane0       <= lane0_cycles;
      snap_lane1       <= lane1_cycles;
      snap_frames      <= frame_count;
      snap_tiles       <= {raw_count, tile_count};
    end
  end

  // status snapshot, ring side
  reg         ack_toggle;
  reg  [29:0] ring_bist_status;
  reg  [4:0]  ring_status;
  reg  [31:0] ring_underflows;
  reg  [31:0] ring_lane0;
  reg  [31:0] ring_lane1;
  reg  [31:0] ring_frames;
  reg  [31:0] ring_tiles;
  wire        snap_sync;

  sync2 u_snap_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snap_toggle),
    .q     (snap_sync)
  );

  sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_toggle       <= 1'b0;
      ring_bist_status <= 30'd0;
      ring_status      <= 5'd0;
      ring_underflows  <= 32'd0;
      ring_lane0       <= 32'd0;
      ring_lane1       <= 32'd0;
      ring_frames      <= 32'd0;
      ring_tiles       <= 32'd0;
    end else if (snap_sync ^ ack_toggle) begin
      ack_toggle       <= snap_sync;
      ring_bist_status <= snap_bist_status;
      ring_status      <= snap_status;
      ring_underflows  <= snap_underflows;
      ring_lane0       <= snap_lane0;
      ring_lane1       <= snap_lane1;
      ring_frames      <= snap_frames;
      ring_tiles       <= snap_tiles;
    end
  end

  // read mux
  always @(*) begin
    case (reg_addr)
      ADDR_ID:           reg_rdata = DEVICE_ID;
      ADDR_CONTROL:      reg_rdata = {29'd0, control_next};
      ADDR_BURST:        reg_rdata = {24'd0, burst_next};
      ADDR_BIST_CONTROL: reg_rdata = {18'd0, mask_next};
      ADDR_BIST_STATUS:  reg_rdata = {2'd0, ring_bist_status};
      ADDR_STATUS:       reg_rdata = {27'd0, ring_status};
      ADDR_UNDERFLOWS:   reg_rdata = ring_underflows;
      ADDR_LANE0_CYCLES: reg_rdata = ring_lane0;
      ADDR_LANE1_CYCLES: reg_rdata = ring_lane1;
      ADDR_FRAME_COUNT:  reg_rdata = ring_frames;
      ADDR_TILE_COUNT:   reg_rdata = ring_tiles;
      default:           reg_rdata = 32'd0;
    endcase
  end

endmodule
