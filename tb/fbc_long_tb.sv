`timescale 1ns / 1ps

module fbc_long_tb;

  import fbc_codec::*;
  import fbc_bands::*;

  localparam int ROWS = 150;
  localparam int SLOTS_PER_COPY = 75 * 32;
  localparam longint FRAME_CYCLES = 1344 * 620 * 2;
  localparam int SWAP_DELAY = 258;
  localparam int GO_DELAY = 2;
  localparam realtime SNAPSHOT_NS = 12000.0;

  // a write burst started in the last cycle before writes are held shows CS# low this many
  // cycles after vb_start
  localparam int LAST_WRITE_FALL = 3;

  // register map
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] BURST = 7'h02;
  localparam bit [6:0] BIST_CONTROL = 7'h03;
  localparam bit [6:0] BIST_STATUS = 7'h04;
  localparam bit [6:0] STATUS = 7'h05;
  localparam bit [6:0] UNDERFLOWS = 7'h06;

  // pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        host_sclk;
  wire        host_cs_n;
  wire  [3:0] host_io;
  wire        host_rdy;
  wire        ring_clk;
  wire        ring_in;
  wire        ring_latch;
  wire        ring_out;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  wire        hb0_ck;
  wire        hb0_cs_n;
  wire        hb0_rst_n;
  wire        hb0_rwds;
  wire  [7:0] hb0_dq;
  wire        hb1_ck;
  wire        hb1_cs_n;
  wire        hb1_rst_n;
  wire        hb1_rwds;
  wire  [7:0] hb1_dq;
  wire        panel_pclk;
  wire        panel_de;
  wire        panel_hsync;
  wire        panel_vsync;
  wire  [7:0] panel_r;
  wire  [7:0] panel_g;
  wire  [7:0] panel_b;

  int bursts0;
  int bursts1;
  int samples;

  fbc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_sclk(host_sclk),
    .host_cs_n(host_cs_n),
    .host_io(host_io),
    .host_rdy(host_rdy),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_latch(ring_latch),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hb0_ck(hb0_ck),
    .hb0_cs_n(hb0_cs_n),
    .hb0_rst_n(hb0_rst_n),
    .hb0_rwds(hb0_rwds),
    .hb0_dq(hb0_dq),
    .hb1_ck(hb1_ck),
    .hb1_cs_n(hb1_cs_n),
    .hb1_rst_n(hb1_rst_n),
    .hb1_rwds(hb1_rwds),
    .hb1_dq(hb1_dq),
    .panel_pclk(panel_pclk),
    .panel_de(panel_de),
    .panel_hsync(panel_hsync),
    .panel_vsync(panel_vsync),
    .panel_r(panel_r),
    .panel_g(panel_g),
    .panel_b(panel_b)
  );

  hyperram #(.CHANNEL(0)) hram0 (.ck(hb0_ck), .cs_n(hb0_cs_n), .rst_n(hb0_rst_n), .rwds(hb0_rwds), .dq(hb0_dq),
                                 .bursts(bursts0));
  hyperram #(.CHANNEL(1)) hram1 (.ck(hb1_ck), .cs_n(hb1_cs_n), .rst_n(hb1_rst_n), .rwds(hb1_rwds), .dq(hb1_dq),
                                 .bursts(bursts1));
  qspi_host host (.sclk(host_sclk), .cs_n(host_cs_n), .io(host_io), .rdy(host_rdy));
  ring_host ring (.ring_clk(ring_clk), .ring_in(ring_in), .ring_latch(ring_latch), .ring_out(ring_out));
  panel_monitor panel (.pclk(panel_pclk), .de(panel_de), .hsync(panel_hsync), .vsync(panel_vsync), .r(panel_r),
                       .g(panel_g), .b(panel_b), .samples(samples));

  real period_ns = 10.0;
  string test = "";
  int seed = 1;
  int errors = 0;
  int reported = 0;

  always #(period_ns / 2.0) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (reported++ < 30)
      $error("%s", message);
  endfunction

  // Cycle k runs from the k-th rising clk edge to the next. Internal signals are sampled on the
  // falling edge inside the cycle, once every flip-flop has settled.
  longint cycle = 0;
  realtime cycle_time = 0.0;

  always @(posedge clk) begin
    cycle++;
    cycle_time = $realtime;
  end

  function automatic realtime time_of(longint k);
    return cycle_time + real'(k - cycle) * period_ns;
  endfunction

  task automatic wait_cycle(longint k);
    if (k > cycle + 2)
      #(time_of(k - 1) - $realtime);
    while (cycle < k)
      @(posedge clk);
  endtask

  // Internal events. The expected display follows the row_done, swap and frame_go of the chip
  // itself, with the swap rule of the specification applied to them; every pixel is then
  // compared at the panel pins.
  wire         core_in_reset = dut.u_core.core_rst_n !== 1'b1;
  wire         vb_start_now = dut.u_core.vb_start;
  wire         swap_now = dut.u_core.u_ltab.swap_now;
  wire         swap_pulse = dut.u_core.u_frame.swap;
  wire         frame_go_now = dut.u_core.frame_go;
  wire         quiesce_now = dut.u_core.quiesce;
  wire         grant_now = dut.u_core.row_req & dut.u_core.row_grant;
  wire [7:0]   grant_row = dut.u_core.row_req_row;
  wire         row_done_now = dut.u_core.row_done;
  wire [7:0]   row_done_row = dut.u_core.row_done_row;
  wire [149:0] ltab_owner = dut.u_core.u_ltab.owner;
  wire [149:0] ltab_valid = dut.u_core.u_ltab.valid;

  // lanes
  wire [1:0] lane_read_start = {dut.u_core.u_hb1.start_read, dut.u_core.u_hb0.start_read};
  wire [1:0] lane_read_ack = {dut.u_core.u_lane1.u_fetch.rd_ack, dut.u_core.u_lane0.u_fetch.rd_ack};
  wire [1:0] lane_request = {dut.u_core.u_lane1.u_fetch.rd_req, dut.u_core.u_lane0.u_fetch.rd_req};
  wire [1:0] lane_tile_valid = {dut.u_core.u_lane1.u_fetch.tile_valid, dut.u_core.u_lane0.u_fetch.tile_valid};
  wire [1:0] word_read = dut.u_core.u_ltab.read_issue;
  wire [2:0] lane_state [2] = '{dut.u_core.u_lane0.u_fetch.state, dut.u_core.u_lane1.u_fetch.state};
  wire [6:0] lane_band [2] = '{dut.u_core.u_lane0.u_fetch.lane_band, dut.u_core.u_lane1.u_fetch.lane_band};
  wire [5:0] lane_tile [2] = '{dut.u_core.u_lane0.u_fetch.tile, dut.u_core.u_lane1.u_fetch.tile};
  wire [2:0] lane_word [2] = '{dut.u_core.u_lane0.u_fetch.table_word, dut.u_core.u_lane1.u_fetch.table_word};
  wire [7:0] lane_discard [2] = '{dut.u_core.u_lane0.u_fifo.discard, dut.u_core.u_lane1.u_fifo.discard};
  wire [7:0] lane_owed [2] = '{dut.u_core.u_lane0.u_fifo.pending, dut.u_core.u_lane1.u_fifo.pending};

  // frame store as the bench expects it
  int shown [ROWS];
  int owner [ROWS];
  int pending [ROWS];
  longint done_at [ROWS];
  longint write_fall [ROWS];
  longint write_end [ROWS];
  int frame_shown [ROWS];
  int frame_owner [ROWS];
  int previous_shown [ROWS];
  int previous_owner [ROWS];
  longint first_go [ROWS];
  int unchecked_from = ROWS;
  int frame_unchecked_from = ROWS;
  int sent_row [$];
  int sent_id [$];
  int encoding_row = -1;
  int encoding_id = -1;
  bit traffic_ignored = 1'b0;

  // frame timeline, in cycles
  longint last_vb = -1;
  longint last_swap = -1;
  longint last_swap_pulse = -1;
  longint last_go = -1;
  longint last_quiesce = -1;
  longint last_reset = -1;
  longint go_cycles [$];
  int blankings = 0;
  int frames = 0;
  int swaps = 0;
  int bands_done = 0;

  // the lanes at the last frame_go
  bit go_busy [2];
  int go_row [2];
  int go_tile [2];
  int go_word [2];
  longint go_last_start [2];
  bit go_ack [2];
  bit go_withdrawn [2];
  int go_dropped [2];
  longint last_start [2] = '{-1, -1};

  // length word reads (word 1 to 5) of the last frame, and the last one before the swap
  longint frame_reads [2][$];
  int frame_read_rows [2][$];
  longint ended_reads [2][$];
  int ended_read_rows [2][$];
  longint last_word_read [2] = '{-1, -1};
  int last_word_row [2];
  int last_word_index [2];
  longint swap_word_read [2];
  int swap_word_row [2];
  int swap_word_index [2];

  // A length word read in the swap cycle comes from the new copy of a swapped row. Until frame_go
  // the lane must neither take a tile from it nor ask for a burst.
  bit new_copy_word [2] = '{1'b0, 1'b0};
  int new_copy_row [2];
  bit previous_tile_valid [2] = '{1'b0, 1'b0};
  bit previous_request [2] = '{1'b0, 1'b0};

  // CS# edges per channel
  longint cs_fall [2] = '{-1, -1};

  always @(negedge hb0_cs_n) cs_fall[0] = cycle;
  always @(negedge hb1_cs_n) cs_fall[1] = cycle;

  function automatic void forget_all();
    for (int row = 0; row < ROWS; row++) begin
      shown[row] = -1;
      owner[row] = 0;
      pending[row] = -1;
      done_at[row] = -1;
      write_fall[row] = -1;
      write_end[row] = -1;
      frame_shown[row] = -1;
      frame_owner[row] = 0;
      previous_shown[row] = -1;
      previous_owner[row] = 0;
      first_go[row] = -1;
    end
    sent_row.delete();
    sent_id.delete();
    encoding_row = -1;
    encoding_id = -1;
  endfunction

  function automatic int even(int bytes);
    return (bytes + 1) & ~1;
  endfunction

  function automatic int lane_row(int lane);
    return 2 * lane_band[lane] + lane;
  endfunction

  // the writer copy of a finished row against the band sent for it
  function automatic void check_written(int row, int copy, int id);
    int channel = row % 2;
    slot_t slot;
    tile_t tile;
    tile_t decoded;
    int predictor;
    for (int column = 0; column < 32; column++) begin
      int code = tiles[id][column];
      int base = 2 * 192 * ((copy * 75 + row / 2) * 32 + column);
      for (int i = 0; i < 384; i++)
        slot[i] = channel ? hram1.peek(base + i) : hram0.peek(base + i);
      for (int i = 0; i < 128; i++)
        tile[i] = tile_pixel(id, column, i);
      void'(decode(slot, code >> 9 & 1, decoded, predictor));
      if (decoded != tile) begin
        fail($sformatf("row %0d tile %0d in copy %0d does not decode to band %0d", row, column, copy, id));
        return;
      end
    end
  endfunction

  // sampled events; a swap is applied before a row_done of the same cycle
  always @(negedge clk) begin
    if (core_in_reset) begin
      if (last_reset != cycle - 1)
        core_reset_seen();
      last_reset = cycle;
    end else begin
      for (int lane = 0; lane < 2; lane++)
        lane_cycle(lane);
      if (vb_start_now)
        blanking_starts();
      if (swap_pulse)
        last_swap_pulse = cycle;
      if (swap_now)
        swap_rows();
      if (frame_go_now)
        frame_starts();
      if (frame_go_now || cycle == last_go + 1)
        lane_at_go(cycle == last_go + 1);
      if (quiesce_now && last_quiesce < last_reset)
        last_quiesce = cycle;
      if (grant_now)
        row_granted(grant_row);
      if (row_done_now)
        row_finished(row_done_row);
    end
  end

  function automatic void lane_cycle(int lane);
    bit reads_word = word_read[lane] && lane_word[lane] != 0;
    if (lane_read_start[lane])
      last_start[lane] = cycle;
    if (new_copy_word[lane] && (lane_tile_valid[lane] && !previous_tile_valid[lane] ||
                                lane_request[lane] && !previous_request[lane]))
      fail($sformatf("lane %0d acts %0d cycles after the swap on a length word of the new copy of row %0d", lane,
                     cycle - last_swap, new_copy_row[lane]));
    if (frame_go_now)
      new_copy_word[lane] = 1'b0;
    previous_tile_valid[lane] = lane_tile_valid[lane];
    previous_request[lane] = lane_request[lane];
    if (reads_word && swap_now && pending[lane_row(lane)] >= 0) begin
      new_copy_word[lane] = 1'b1;
      new_copy_row[lane] = lane_row(lane);
    end
    if (reads_word) begin
      frame_reads[lane].push_back(cycle);
      frame_read_rows[lane].push_back(lane_row(lane));
      last_word_read[lane] = cycle;
      last_word_row[lane] = lane_row(lane);
      last_word_index[lane] = lane_word[lane];
    end
  endfunction

  function automatic void core_reset_seen();
    forget_all();
    traffic_ignored = 1'b1;
    panel.unlock();
  endfunction

  function automatic void blanking_starts();
    if (last_vb > last_reset && cycle - last_vb != FRAME_CYCLES)
      fail($sformatf("vb_start %0d cycles after the previous one, expected %0d", cycle - last_vb, FRAME_CYCLES));
    last_vb = cycle;
    blankings++;
    traffic_ignored = 1'b0;
  endfunction

  function automatic void swap_rows();
    if (cycle - last_vb != SWAP_DELAY)
      fail($sformatf("swap %0d cycles after vb_start, expected %0d", cycle - last_vb, SWAP_DELAY));
    if (quiesce_now)
      fail("swap applied while the core is quiesced");
    last_swap = cycle;
    for (int lane = 0; lane < 2; lane++) begin
      swap_word_read[lane] = last_word_read[lane];
      swap_word_row[lane] = last_word_row[lane];
      swap_word_index[lane] = last_word_index[lane];
    end
    for (int row = 0; row < ROWS; row++)
      if (pending[row] >= 0) begin
        shown[row] = pending[row];
        owner[row] ^= 1;
        pending[row] = -1;
        swaps++;
      end
  endfunction

  function automatic void frame_starts();
    if (cycle - last_swap_pulse != GO_DELAY)
      fail($sformatf("frame_go %0d cycles after the swap, expected %0d", cycle - last_swap_pulse, GO_DELAY));
    last_go = cycle;
    go_cycles.push_back(cycle);
    frames++;
    for (int row = 0; row < ROWS; row++)
      if (shown[row] != frame_shown[row])
        first_go[row] = cycle;
    previous_shown = frame_shown;
    previous_owner = frame_owner;
    frame_shown = shown;
    frame_owner = owner;
    frame_unchecked_from = unchecked_from;
    for (int lane = 0; lane < 2; lane++) begin
      ended_reads[lane] = frame_reads[lane];
      ended_read_rows[lane] = frame_read_rows[lane];
      frame_reads[lane].delete();
      frame_read_rows[lane].delete();
    end
  endfunction

  // the lanes as frame_go finds them, and one cycle later for the acknowledge of a withdrawn request
  function automatic void lane_at_go(bit after);
    for (int lane = 0; lane < 2; lane++)
      if (!after) begin
        go_busy[lane] = lane_state[lane] != 0;
        go_row[lane] = lane_row(lane);
        go_tile[lane] = lane_tile[lane];
        go_word[lane] = lane_word[lane];
        go_last_start[lane] = last_start[lane];
        go_ack[lane] = lane_read_ack[lane];
        go_withdrawn[lane] = 1'b0;
        go_dropped[lane] = lane_owed[lane];
      end else begin
        go_withdrawn[lane] = lane_read_ack[lane] && !lane_request[lane];
        go_dropped[lane] = lane_discard[lane];
      end
  endfunction

  function automatic void row_granted(int row);
    int found = -1;
    for (int k = 0; k < sent_row.size() && found < 0; k++)
      if (sent_row[k] == row)
        found = k;
    if (found < 0) begin
      fail($sformatf("row %0d granted with no band sent for it", row));
      return;
    end
    if (pending[row] >= 0)
      fail($sformatf("row %0d granted while a band waits for its swap", row));
    encoding_row = row;
    encoding_id = sent_id[found];
    sent_row.delete(found);
    sent_id.delete(found);
  endfunction

  function automatic void row_finished(int row);
    if (row != encoding_row) begin
      fail($sformatf("row_done for row %0d while row %0d is written", row, encoding_row));
      return;
    end
    check_written(row, owner[row] ^ 1, encoding_id);
    pending[row] = encoding_id;
    done_at[row] = cycle;
    bands_done++;
    encoding_row = -1;
  endfunction

  // channel traffic at the pins
  int handled [2] = '{0, 0};

  always @(bursts0) burst_seen(0);
  always @(bursts1) burst_seen(1);

  function automatic void burst_seen(int channel);
    int count = channel ? bursts1 : bursts0;
    bit write = channel ? hram1.last_write : hram0.last_write;
    int address = channel ? hram1.last_address : hram0.last_address;
    int bytes = channel ? hram1.last_bytes : hram0.last_bytes;
    int slot = address / 192;
    int offset = 2 * (address % 192);
    int copy = slot / SLOTS_PER_COPY;
    int row = 2 * ((slot % SLOTS_PER_COPY) / 32) + channel;
    int column = slot % 32;
    longint fall = cs_fall[channel];
    string where = $sformatf("channel %0d %s of %0d bytes at word %h", channel, write ? "write" : "read", bytes,
                             address);
    if (count == handled[channel])
      return;
    handled[channel] = count;
    if (traffic_ignored || fall <= last_reset)
      return;
    if (copy > 1 || offset + bytes > 384) begin
      fail($sformatf("%s outside every tile slot", where));
      return;
    end
    if (last_quiesce > last_reset && fall > last_quiesce + 1)
      fail($sformatf("%s started %0d cycles after quiesce", where, fall - last_quiesce));
    if (write) begin
      if (last_vb > last_reset && fall > last_vb + LAST_WRITE_FALL && fall <= last_vb + SWAP_DELAY + GO_DELAY)
        fail($sformatf("%s started %0d cycles after vb_start, while writes are held", where, fall - last_vb));
      if (row != encoding_row)
        fail($sformatf("%s: row %0d written while the encoder holds row %0d", where, row, encoding_row));
      if (copy == owner[row])
        fail($sformatf("%s: copy %0d of row %0d is its display copy", where, copy, row));
      if (copy == frame_owner[row] && frame_shown[row] >= 0)
        fail($sformatf("%s: copy %0d of row %0d is read by the lanes in this frame", where, copy, row));
      write_fall[row] = fall;
      write_end[row] = cycle;
    end else begin
      int id = (fall < last_go) ? previous_shown[row] : frame_shown[row];
      int display_copy = (fall < last_go) ? previous_owner[row] : frame_owner[row];
      if (id < 0) begin
        fail($sformatf("%s: row %0d is shown black and must not be fetched", where, row));
        return;
      end
      if (copy != display_copy)
        fail($sformatf("%s: copy %0d of row %0d, the lanes show copy %0d", where, copy, row, display_copy));
      if (offset + bytes > even(tiles[id][column] & 511))
        fail($sformatf("%s: row %0d tile %0d fetched beyond its length of %0d", where, row, column,
                       tiles[id][column] & 511));
    end
  endfunction

  // display
  int checked = 0;
  longint pixels_checked = 0;
  longint pixels_skipped = 0;
  int mismatches = 0;

  always @(samples)
    if (samples != checked) begin
      checked = samples;
      check_sample(panel.line, panel.x, panel.sample_de, panel.sample_rgb);
    end

  function automatic void check_sample(int line, int x, bit de, bit [23:0] rgb);
    int row = line / 4;
    bit [23:0] expected;
    if (!(de && line < 600 && x < 1024))
      return;
    if (traffic_ignored || last_go < last_reset || row >= frame_unchecked_from) begin
      pixels_skipped++;
      return;
    end
    expected = frame_shown[row] < 0 ? 24'h0 : pixel(frame_shown[row], x, line % 4);
    pixels_checked++;
    if (rgb != expected) begin
      if (mismatches++ < 10)
        fail($sformatf("frame %0d line %0d pixel %0d shows %h, expected %h (%s)", frames, line, x, rgb, expected,
                       frame_shown[row] < 0 ? "black" : $sformatf("band %0d", frame_shown[row])));
      else
        errors++;
    end
  endfunction

  // ring access
  task automatic reg_write(bit [6:0] address, bit [31:0] data);
    ring.write(address, data);
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] data);
    ring.read(address, data);
  endtask

  task automatic expect_reg(bit [6:0] address, bit [31:0] value, bit [31:0] mask = 32'hffffffff);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic set_display(bit on);
    reg_write(CONTROL, {29'b0, on, 2'b00});
  endtask

  // host traffic
  int bands_sent = 0;

  task automatic send(int row, int id);
    host.wait_ready();
    sent_row.push_back(row);
    sent_id.push_back(id);
    host.transfer(8'h5b, 8'(row), id, 12288);
    bands_sent++;
  endtask

  // a band whose transfer starts a fixed part of a cycle after the rising edge of a given cycle
  localparam realtime SEND_PHASE_NS = 2.0;

  task automatic send_at(longint start_cycle, int row, int id);
    wait_cycle(start_cycle);
    #(SEND_PHASE_NS);
    if (host_rdy !== 1'b1 || host.busy || $realtime - host.cs_rise < host.gap_ns)
      fail($sformatf("host not ready for the band of row %0d at cycle %0d", row, start_cycle));
    sent_row.push_back(row);
    sent_id.push_back(id);
    host.transfer(8'h5b, 8'(row), id, 12288);
    bands_sent++;
  endtask

  task automatic wait_written(realtime limit_ns);
    realtime start = $realtime;
    while ((sent_row.size() > 0 || encoding_row >= 0 || host.busy) && $realtime - start < limit_ns)
      #1000;
    if (sent_row.size() > 0 || encoding_row >= 0)
      fail($sformatf("%0d bands not written after %0.0f us", sent_row.size() + (encoding_row >= 0),
                     limit_ns / 1000.0));
  endtask

  // waits
  task automatic wait_frames(int count);
    int target = frames + count;
    while (frames < target)
      #1000;
  endtask

  task automatic wait_line(int line);
    while (panel.locked && panel.line == line)
      #100;
    while (!(panel.locked && panel.line == line))
      #100;
  endtask

  task automatic wait_shown(int row);
    while (frame_shown[row] < 0)
      #1000;
  endtask

  task automatic start();
    #20;
    hram0.armed = 1'b1;
    hram1.armed = 1'b1;
    panel.armed = 1'b1;
    #(100.0 + real'($urandom_range(0, 99)) / 10.0);
    rst_n = 1'b1;
    #(3.0 * ring.period_ns);
  endtask

  task automatic watchdog(real limit_ms);
    fork
      begin
        #(limit_ms * 1.0e6);
        fail($sformatf("watchdog: test %s still running after %0.1f ms", test, limit_ms));
        finish();
      end
    join_none
  endtask

  task automatic finish();
    errors += hram0.errors + hram1.errors + panel.errors + ring.errors;
    $display("%s: %0d bands sent, %0d written, %0d swaps, %0d frames, %0d pixels compared, %0d not compared, %0.3f ms",
             test, bands_sent, bands_done, swaps, frames, pixels_checked, pixels_skipped, $realtime / 1.0e6);
    if (pixels_checked == 0)
      fail("no pixel compared");
    if (errors == 0)
      $display("%s PASS", test);
    else
      $display("%s FAIL: %0d errors", test, errors);
    $finish;
  endtask

  // a comma-separated list of integers from a plusarg
  function automatic void parse_list(string text, ref int values [$]);
    int value = 0;
    int sign = 1;
    bit digits = 1'b0;
    values.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte character = (i < text.len()) ? text[i] : ",";
      if (character >= "0" && character <= "9") begin
        value = value * 10 + (character - "0");
        digits = 1'b1;
      end else if (character == "-") begin
        sign = -1;
      end else begin
        if (digits)
          values.push_back(sign * value);
        value = 0;
        sign = 1;
        digits = 1'b0;
      end
    end
  endfunction

  // Late lanes. Rows 110 to 149 hold incompressible bands and rows 0 to 9 coded ones, the rest
  // is black. With bursts below 48 bytes both lanes fall behind from row 110 on and are still
  // fetching when vertical blanking starts, so those rows are not compared in such a frame.
  int late_first_row = 110;

  task automatic fill_late_rows(int tuning_first, int tuning_last, int tuning_id);
    for (int row = 0; row < 2; row++)
      send(row, create(SMOOTH, $urandom));
    for (int row = 2; row < 10; row++)
      send(row, create(FLAT, $urandom));
    for (int row = late_first_row; row < ROWS; row++)
      send(row, (row >= tuning_first && row <= tuning_last) ? tuning_id : create(NOISE, $urandom));
    wait_written(4.0e6);
  endtask

  task automatic set_burst(int bytes);
    reg_write(BURST, bytes);
    unchecked_from = (bytes < 192) ? late_first_row : ROWS;
    frame_unchecked_from = unchecked_from;
  endtask

  function automatic void report_go(string label);
    for (int lane = 0; lane < 2; lane++)
      $display("%s lane %0d: last length word read (row %0d word %0d) %0d cycles before the swap", label, lane,
               swap_word_row[lane], swap_word_index[lane], last_swap - swap_word_read[lane]);
    for (int lane = 0; lane < 2; lane++)
      $display("%s lane %0d: %s row %0d tile %0d word %0d, last read burst started %0d cycles before frame_go%s%s, %0d words dropped",
               label, lane, go_busy[lane] ? "fetching" : "idle", go_row[lane], go_tile[lane], go_word[lane],
               last_go - go_last_start[lane], go_ack[lane] ? ", acknowledged in the frame_go cycle" : "",
               go_withdrawn[lane] ? ", acknowledged after its request was withdrawn" : "", go_dropped[lane]);
  endfunction

  task automatic check_underflows(bit [31:0] earlier, bit expect_more, output bit [31:0] now);
    reg_read(UNDERFLOWS, now);
    if (expect_more && now == earlier)
      fail("no underflow in a frame with short bursts, so no lane was late");
    if (!expect_more && now != earlier)
      fail($sformatf("%0d underflows in a frame with full bursts", now - earlier));
  endtask

  // With rows 110 to 149 incompressible, a BURST of 32 bytes puts lane 0's last read acknowledge
  // in the frame_go cycle and one of 20 bytes lane 1's; 16 bytes leaves a burst under way in
  // both. These follow from the chip's cycle timing alone, so each run checks that they hold.
  localparam int LATE_BURSTS [3] = '{32, 20, 16};
  localparam int ACKNOWLEDGED_LANE [3] = '{0, 1, -1};

  task automatic test_late_lane();
    int burst_list [$];
    string text = "";
    bit explore = $test$plusargs("explore");
    bit [31:0] underflows_before;
    bit [31:0] underflows_now;
    int acknowledged = 0;
    if (explore && $value$plusargs("bursts=%s", text))
      parse_list(text, burst_list);
    else
      burst_list = LATE_BURSTS;
    watchdog(40.0 + 17.0 * (burst_list.size() + 3));
    start();
    fill_late_rows(-1, -1, -1);
    set_burst(burst_list[0]);
    wait_shown(ROWS - 1);
    reg_read(UNDERFLOWS, underflows_before);
    for (int trial = 0; trial < burst_list.size(); trial++) begin
      wait_frames(1);
      set_burst(trial + 1 < burst_list.size() ? burst_list[trial + 1] : 192);
      report_go($sformatf("BURST %0d, blanking %0d:", burst_list[trial], blankings));
      for (int lane = 0; lane < 2; lane++) begin
        if (!go_busy[lane])
          fail($sformatf("BURST %0d: lane %0d is not late at frame_go", burst_list[trial], lane));
        acknowledged += go_ack[lane] + go_withdrawn[lane];
      end
      if (!explore && ACKNOWLEDGED_LANE[trial] >= 0 && !go_ack[ACKNOWLEDGED_LANE[trial]])
        fail($sformatf("BURST %0d no longer puts lane %0d's read acknowledge in the frame_go cycle",
                       burst_list[trial], ACKNOWLEDGED_LANE[trial]));
      if (!explore && ACKNOWLEDGED_LANE[trial] < 0 && (go_dropped[0] == 0 || go_dropped[1] == 0))
        fail($sformatf("BURST %0d: a lane has no burst under way at frame_go", burst_list[trial]));
      check_underflows(underflows_before, 1'b1, underflows_now);
      underflows_before = underflows_now;
    end

    // the frame after the last late blanking is shown whole and exact
    wait_frames(1);
    check_underflows(underflows_before, 1'b0, underflows_now);
    $display("late_lane: %0d lane read acknowledges in or after the frame_go cycle in %0d late blankings",
             acknowledged, burst_list.size());
    finish();
  endtask

  // A late lane whose row has a band pending at the swap. Rows 114 to 117 hold coded bands that
  // set how long each lane takes to reach its last rows. A first late frame records when each
  // lane reads its length words. The bench then picks, for each lane, two bands for its tuning
  // rows that move one of those reads into the swap cycle, from their tile lengths (a read burst
  // of w words takes 2w + 35 cycles). Once they are shown, the row of that read gets a new band
  // early in the frame, so that it is pending at the swap. The frame after is shown whole with
  // full bursts.
  //
  // The display is switched off from line 380 of every late frame to its end. A lane write that
  // meets a scanout read of its half waits a cycle, which moved the end of a row by one cycle
  // whenever the tuning put it on a read slot, and no read could then be aimed at the swap.
  localparam int TUNING_ROWS [2][2] = '{'{114, 116}, '{115, 117}};
  localparam int POOL_SIZE = 320;
  localparam int ATTEMPTS = 4;
  int pool [$];
  int pool_cycles [$];
  int reference = -1;
  int tuning [2][2];

  function automatic int row_cycles(int id, int burst_bytes);
    int total = 0;
    int limit = burst_bytes / 2;
    for (int column = 0; column < 32; column++) begin
      int code = tiles[id][column];
      int words = (code >> 9 & 1) ? 192 : ((code & 511) + 1) / 2;
      total += 2 * words + 35 * ((words + limit - 1) / limit);
    end
    return total;
  endfunction

  // mixed bands whose last tile is raw, so that every one ends its row the same way
  function automatic void build_pool(int burst_bytes);
    while (pool.size() < POOL_SIZE) begin
      int id = create(MIXED, $urandom);
      if (tiles[id][31] >> 9 & 1) begin
        pool.push_back(id);
        pool_cycles.push_back(row_cycles(id, burst_bytes));
        if (reference < 0 || pool_cycles[$] < row_cycles(reference, burst_bytes))
          reference = id;
      end
    end
  endfunction

  // two bands whose rows together take exactly delay cycles longer than those shown now
  function automatic bit find_pair(int lane, int delay, int burst_bytes, output int first, output int second);
    int now = row_cycles(tuning[lane][0], burst_bytes) + row_cycles(tuning[lane][1], burst_bytes);
    for (int i = 0; i < pool.size(); i++)
      for (int j = i; j < pool.size(); j++)
        if (pool_cycles[i] + pool_cycles[j] == now + delay) begin
          first = pool[i];
          second = pool[j];
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // from line 380 of a late frame to its end, with the display back on in the blanking
  task automatic late_frame_display();
    wait_line(380);
    set_display(1'b0);
    wait_frames(1);
    set_display(1'b1);
  endtask

  task automatic test_late_frame();
    int burst_bytes = 16;
    bit [31:0] underflows_before;
    bit [31:0] underflows_now;
    int target [2];
    int replaced [2];
    bit hit [2] = '{1'b0, 1'b0};
    bit tuned = 1'b0;
    watchdog(40.0 + 17.0 * 2 * ATTEMPTS);
    void'($value$plusargs("burst=%d", burst_bytes));
    build_pool(burst_bytes);
    start();
    fill_late_rows(TUNING_ROWS[0][0], TUNING_ROWS[1][1], reference);
    for (int lane = 0; lane < 2; lane++)
      tuning[lane] = '{reference, reference};
    set_burst(burst_bytes);
    wait_shown(ROWS - 1);
    panel.de_mode = panel.DE_FREE;
    late_frame_display();

    // each attempt tunes from the reads of the last late frame
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      report_go($sformatf("attempt %0d, blanking %0d:", attempt, blankings));
      for (int lane = 0; lane < 2; lane++)
        if (!go_busy[lane] || go_row[lane] <= TUNING_ROWS[lane][1])
          fail($sformatf("lane %0d is on row %0d at frame_go, not late past its tuning rows", lane, go_row[lane]));
      tuned = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        int first;
        int second;
        bit found = hit[lane];
        for (int k = ended_reads[lane].size() - 1; k >= 0 && !found; k--)
          if (ended_read_rows[lane][k] > TUNING_ROWS[lane][1] &&
              find_pair(lane, last_swap - ended_reads[lane][k], burst_bytes, first, second)) begin
            found = 1'b1;
            target[lane] = ended_read_rows[lane][k];
            $display("lane %0d: the read of row %0d %0d cycles before the swap is moved into it by bands %0d and %0d (%0d and %0d cycles)",
                     lane, target[lane], last_swap - ended_reads[lane][k], first, second,
                     row_cycles(first, burst_bytes), row_cycles(second, burst_bytes));
            tuning[lane] = '{first, second};
          end
        if (!found) begin
          fail($sformatf("lane %0d: no pair of tuning bands moves a length word read into the swap cycle", lane));
          tuned = 1'b0;
        end
      end
      if (!tuned)
        break;

      // tuning rows, then the rows of the aimed reads
      for (int lane = 0; lane < 2; lane++)
        for (int k = 0; k < 2 && !hit[lane]; k++)
          send(TUNING_ROWS[lane][k], tuning[lane][k]);
      wait_written(6.0e6);
      late_frame_display();
      for (int lane = 0; lane < 2; lane++) begin
        replaced[lane] = create(NOISE, $urandom);
        send(target[lane], replaced[lane]);
      end
      wait_written(6.0e6);
      for (int lane = 0; lane < 2; lane++)
        if (pending[target[lane]] != replaced[lane])
          fail($sformatf("row %0d has no band pending before the aimed blanking", target[lane]));
      late_frame_display();
      for (int lane = 0; lane < 2; lane++) begin
        hit[lane] = swap_word_read[lane] == last_swap && swap_word_row[lane] == target[lane];
        $display("attempt %0d, lane %0d: length word %0d of row %0d read %0d cycles before the swap%s", attempt, lane,
                 swap_word_index[lane], swap_word_row[lane], last_swap - swap_word_read[lane],
                 hit[lane] ? ", aimed" : "");
        hit[lane] &= go_busy[lane] && go_row[lane] == target[lane] && go_tile[lane] != 0;
      end
      if (hit[0] && hit[1])
        break;
    end
    if (!(hit[0] && hit[1]) && !$test$plusargs("explore"))
      fail($sformatf("after %0d attempts the lanes' length word reads of their pending rows missed the swap cycle",
                     ATTEMPTS));
    set_burst(192);
    reg_read(UNDERFLOWS, underflows_before);
    panel.de_mode = panel.DE_TIMING;

    // whole and exact, both rows showing their new bands
    wait_frames(1);
    check_underflows(underflows_before, 1'b0, underflows_now);
    for (int lane = 0; lane < 2 && tuned; lane++)
      if (shown[target[lane]] != replaced[lane])
        fail($sformatf("row %0d does not show its new band", target[lane]));
    finish();
  endtask

  // BIST around the swap. Each run starts BIST in a chosen cycle of one blanking, while two rows
  // are pending and a third is being written; the offsets are those of the first quiesce cycle
  // from the swap cycle (vb_start + 258). No swap may take place once quiesce is high, no burst,
  // host_rdy or panel_de may start during BIST, and the end-of-BIST clear must leave every row
  // black and unfetched for the frame that follows. A last frame shows two new bands.
  localparam int BIST_OFFSETS [11] = '{-130, -260, -258, -257, -256, -2, -1, 0, 1, 2, 8};
  localparam int QUIESCE_LATENCY = 4;
  localparam realtime BIST_NS = 10.0 * (10 * (12 * 512 + 2 * 1024) + 14 * 4) + 20000.0;
  bit bist_running = 1'b0;
  bit [149:0] owner_at_quiesce;
  bit [149:0] valid_at_quiesce;

  // The ring edge that executes the next frame is placed at latch_time, by stretching one ring
  // clock period while no frame is under way.
  task automatic aim_ring(realtime latch_time);
    realtime period = ring.period_ns;
    realtime first = latch_time - 41.0 * period;
    realtime shift;
    @(posedge ring_clk);
    shift = first - $realtime - period;
    shift -= period * $floor(shift / period);
    #1;
    ring.period_ns = period + 2.0 * shift;
    @(negedge ring_clk);
    #1;
    ring.period_ns = period;
    #(first - period - $realtime + 1.0);
  endtask

  always @(negedge clk)
    if (bist_running && quiesce_now && !core_in_reset) begin
      if (cycle == last_quiesce) begin
        owner_at_quiesce = ltab_owner;
        valid_at_quiesce = ltab_valid;
        panel.de_mode = panel.DE_LOW;
      end else if (ltab_owner != owner_at_quiesce || ltab_valid != valid_at_quiesce) begin
        fail($sformatf("row owner or valid bits changed %0d cycles into quiesce", cycle - last_quiesce));
        owner_at_quiesce = ltab_owner;
        valid_at_quiesce = ltab_valid;
      end
      if (cycle == last_quiesce + 3 && host_rdy !== 1'b0)
        fail("host_rdy still high three cycles into quiesce");
    end

  always @(negedge hb0_cs_n or negedge hb1_cs_n)
    if (bist_running && quiesce_now && cycle > last_quiesce + 1)
      fail($sformatf("burst started %0d cycles into quiesce", cycle - last_quiesce));

  always @(posedge host_rdy)
    if (bist_running && quiesce_now)
      fail("host_rdy rose during BIST");

  task automatic test_bist_blanking();
    bit [31:0] value;
    int offsets [$];
    longint vb_next;
    longint target;
    realtime started;
    string text = "";
    int hits = 0;
    if ($value$plusargs("offsets=%s", text))
      parse_list(text, offsets);
    else
      offsets = BIST_OFFSETS;
    watchdog(60.0 + 18.0 * (offsets.size() + 3));
    start();

    // rows shown before the first BIST, to see them go black
    for (int row = 2; row < 6; row++)
      send(row, create(row % 2 ? FLAT : SMOOTH, $urandom));
    wait_shown(5);
    wait_frames(1);

    foreach (offsets[i]) begin
      int rows [3] = '{10 + 4 * i, 11 + 4 * i, 12 + 4 * i};
      vb_next = last_vb + FRAME_CYCLES;

      // two rows complete and a third under way at the start of blanking
      send(rows[0], create(SMOOTH, $urandom));
      send(rows[1], create(MIXED, $urandom));
      wait_written(2.0e6);
      send_at(vb_next - 29600, rows[2], create(NOISE, $urandom));

      // BIST start, aimed at its first quiesce cycle
      target = vb_next + SWAP_DELAY + offsets[i];
      aim_ring(time_of(target - QUIESCE_LATENCY) + period_ns / 2.0);
      bist_running = 1'b1;
      reg_write(BIST_CONTROL, 32'h13fff);
      started = $realtime;
      while (last_quiesce < last_reset || last_quiesce < vb_next - 1000)
        #100;
      $display("BIST %0d: first quiesce cycle %0d cycles from the swap cycle, aimed at %0d; %s", i,
               last_quiesce - vb_next - SWAP_DELAY, offsets[i],
               last_swap > vb_next ? "the swap came first" : "no swap in this blanking");
      if (last_quiesce != target)
        fail($sformatf("BIST %0d: quiesce began %0d cycles from the aimed cycle", i, last_quiesce - target));
      else
        hits++;
      if (pending[rows[0]] < 0 && shown[rows[0]] < 0)
        fail($sformatf("row %0d was not complete when BIST started", rows[0]));
      if (encoding_row != rows[2])
        fail($sformatf("row %0d was not being written when BIST started", rows[2]));
      #(SNAPSHOT_NS);
      expect_reg(STATUS, 32'h10, 32'h11);

      // the run, then the clear
      #(BIST_NS - ($realtime - started));
      do begin
        reg_read(BIST_STATUS, value);
        if (!value[29])
          #20000;
      end while (!value[29] && $realtime - started < 2.0 * BIST_NS);
      if (value !== 32'h20003fff)
        fail($sformatf("BIST %0d: BIST_STATUS %h, expected 20003fff", i, value));
      bist_running = 1'b0;
      panel.de_mode = panel.DE_TIMING;
      if (last_reset < vb_next)
        fail($sformatf("BIST %0d ended without the end-of-BIST clear", i));

      // the frame after the clear must be black and unfetched; the next run's rows are written in it
    end
    $display("bist_blanking: %0d of %0d BIST starts in their aimed cycle", hits, offsets.size());

    // bands after BIST are shown as usual
    wait_frames(1);
    for (int row = 0; row < ROWS; row++)
      if (ltab_valid[row])
        fail($sformatf("row %0d valid after the last BIST", row));
    send(4, create(SMOOTH, $urandom));
    send(7, create(MIXED, $urandom));
    wait_shown(7);
    wait_frames(1);
    finish();
  endtask

  // Band completion across the start of blanking. Rows 20 to 34 show a flat band each. Each
  // point sends one incompressible band for the next of them, timed from the latency measured on
  // the bands before it, so that its last write burst starts (CS# falls) or its row_done comes in
  // a chosen cycle from vb_start. A band whose last write burst started by the start of blanking
  // must be shown from the next frame, a later one a frame after, and every band within two
  // frames of its last write.
  typedef struct {
    bit by_done;
    int offset;
  } point_t;

  localparam int SWEEP_FIRST_ROW = 20;
  localparam int LAST_FALLS [10] = '{-3000, -2, -1, 0, 1, 2, 3, 4, 5, 6};
  localparam int LAST_DONES [5] = '{-2, -1, 0, 1, 2};
  longint fall_latency = -1;
  longint done_latency = -1;

  // a band from its first host byte to its last write and its row_done, away from blanking
  task automatic measure_latency(int row);
    longint send_cycle = cycle + 10;
    send_at(send_cycle, row, create(NOISE, $urandom));
    while (done_at[row] < send_cycle)
      #1000;
    fall_latency = write_fall[row] - send_cycle;
    done_latency = done_at[row] - send_cycle;
    $display("latency from the first host byte: %0d cycles to the last write's CS# fall, %0d to row_done",
             fall_latency, done_latency);
  endtask

  task automatic test_completion_sweep();
    point_t points [$];
    longint point_vb [$];
    watchdog(60.0 + 17.0 * ($size(LAST_FALLS) + $size(LAST_DONES) + 8));
    foreach (LAST_FALLS[i])
      points.push_back('{1'b0, LAST_FALLS[i]});
    foreach (LAST_DONES[i])
      points.push_back('{1'b1, LAST_DONES[i]});
    start();
    for (int i = 0; i < points.size(); i++)
      send(SWEEP_FIRST_ROW + i, create(FLAT, $urandom));
    wait_written(8.0e6);
    measure_latency(SWEEP_FIRST_ROW + points.size());
    wait_frames(1);

    foreach (points[i]) begin
      int row = SWEEP_FIRST_ROW + i;
      longint vb_next = last_vb + FRAME_CYCLES;
      longint send_cycle = vb_next + points[i].offset - (points[i].by_done ? done_latency : fall_latency);
      point_vb.push_back(vb_next);
      send_at(send_cycle, row, create(NOISE, $urandom));
      while (done_at[row] < send_cycle)
        #1000;
      $display("point %0d (%s %0d): last write CS# fell %0d cycles from vb_start, row_done %0d cycles from it (%0d from the swap cycle)",
               i, points[i].by_done ? "row_done" : "last write", points[i].offset, write_fall[row] - vb_next,
               done_at[row] - vb_next, done_at[row] - vb_next - SWAP_DELAY);
      if (write_fall[row] < vb_next) begin
        fall_latency = write_fall[row] - send_cycle;
        done_latency = done_at[row] - send_cycle;
      end
      wait_frames(1);
    end
    wait_frames(2);

    // the frame each band is first shown in
    foreach (points[i]) begin
      int row = SWEEP_FIRST_ROW + i;
      bit same = write_fall[row] <= point_vb[i] + LAST_WRITE_FALL;
      int after = 0;
      foreach (go_cycles[k])
        if (go_cycles[k] > write_end[row] && go_cycles[k] <= first_go[row])
          after++;
      $display("point %0d: row %0d shown from the %0s frame after its last write, swapped %0s", i, row,
               after == 1 ? "first" : after == 2 ? "second" : $sformatf("%0dth", after),
               first_go[row] == point_vb[i] + SWAP_DELAY + GO_DELAY ? "in the same blanking" : "a blanking later");
      if (first_go[row] != point_vb[i] + SWAP_DELAY + GO_DELAY + (same ? 0 : FRAME_CYCLES))
        fail($sformatf("point %0d: row %0d not shown from the frame %s", i, row,
                       same ? "after the blanking of its last write" : "after the next blanking"));
      if (after < 1 || after > 2)
        fail($sformatf("point %0d: row %0d not shown within two frames of its last write", i, row));
    end
    finish();
  endtask

  task automatic run();
    case (test)
      "late_lane": test_late_lane();
      "late_frame": test_late_frame();
      "bist_blanking": test_bist_blanking();
      "completion_sweep": test_completion_sweep();
      default: begin
        fail($sformatf("unknown test '%s'", test));
        finish();
      end
    endcase
  endtask

  initial begin
    int differences;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_row=%d", late_first_row));
    void'($urandom(seed));
    differences = load("tests/cases/bands.hex", "tests/cases/tiles.hex");
    if (differences != 0)
      fail($sformatf("testbench codec differs from the reference model on %0d library tiles", differences));
    panel.pclk_period_ns = 2.0 * period_ns;
    ring.phase_ns = 5.0 * real'($urandom_range(0, 19));
    ring.running = 1'b1;
    forget_all();
    run();
  end

endmodule
