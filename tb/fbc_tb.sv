`timescale 1ns / 1ps

module fbc_tb;

  import fbc_codec::*;
  import fbc_bands::*;

  localparam int ROWS = 150;
  localparam int SLOTS_PER_COPY = 75 * 32;
  localparam realtime GUARD_NS = 200.0;
  localparam realtime WRITE_HOLD_NS = 2560.0;
  localparam realtime MAYBE_NS = 2000.0;
  localparam realtime SNAPSHOT_NS = 12000.0;
  // march c- makes ten accesses a word, one a cycle, on 12 macros of 512 words and 2 of 1024
  localparam realtime BIST_MIN_NS = 10.0 * (12 * 512 + 2 * 1024) * 10.0;
  localparam realtime BIST_TABLE_NS = 10.0 * 1024 * 10.0;

  // register map
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] BURST = 7'h02;
  localparam bit [6:0] BIST_CONTROL = 7'h03;
  localparam bit [6:0] BIST_STATUS = 7'h04;
  localparam bit [6:0] STATUS = 7'h05;
  localparam bit [6:0] UNDERFLOWS = 7'h06;
  localparam bit [6:0] LANE0_BAND_CYCLES = 7'h07;
  localparam bit [6:0] LANE1_BAND_CYCLES = 7'h08;
  localparam bit [6:0] FRAME_COUNT = 7'h09;
  localparam bit [6:0] TILE_COUNT = 7'h0a;

  // what the bench does at the ring_clk edge that executes a frame
  localparam int NO_ACTION = 0;
  localparam int CORE_RESET = 1;
  localparam int HOST_RESET = 2;
  localparam int BIST_START = 3;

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
  string test = "workload";
  int seed = 1;
  int errors = 0;
  int reported = 0;

  always #(period_ns / 2.0) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (reported++ < 20)
      $error("%s", message);
  endfunction

  // frame store as the bench expects it
  int owner [ROWS];
  bit pending [ROWS];
  bit valid [ROWS];
  int shown [ROWS];
  int waiting [ROWS];
  realtime done_time [ROWS];
  bit unsure [ROWS];
  int old_owner [ROWS];
  bit old_valid [ROWS];
  int old_shown [ROWS];
  int sent_row [$];
  int sent_id [$];
  bit sent_maybe [$];
  realtime sent_end [$];
  int garbled [ROWS][2];
  int alternates [2][PREDICTORS];
  int fetched [ROWS][32];
  realtime fetch_end [ROWS][32];
  realtime last_blanking = -1.0e9;
  realtime margin_ns = 1.0e9;
  int tiles_coded = 0;
  int tiles_raw = 0;
  int bands_done = 0;
  realtime last_band_done = 0.0;
  int swaps = 0;
  int epoch = 0;
  bit traffic_ignored = 1'b0;
  bit quiesced = 1'b0;
  int burst_max = 192;
  int burst_max_before = 192;
  realtime burst_max_changed = 0.0;
  bit display_enable = 1'b1;
  realtime bist_quiet_until = 0.0;
  realtime bist_quiet_from = 0.0;
  realtime bist_ns = BIST_MIN_NS;
  int bands_sent = 0;
  int frame_starts = 0;
  int previous_id = -1;

  // band being written, per channel
  int write_row [2] = '{-1, -1};
  int write_id [2] = '{-1, -1};
  int write_column [2] = '{0, 0};
  int write_bytes [2] = '{0, 0};

  function automatic bit [7:0] peek(int channel, int address);
    return channel ? hram1.peek(address) : hram0.peek(address);
  endfunction

  function automatic void poke(int channel, int address, bit [7:0] value);
    if (channel)
      hram1.poke(address, value);
    else
      hram0.poke(address, value);
  endfunction

  function automatic void forget_all();
    for (int row = 0; row < ROWS; row++) begin
      owner[row] = 0;
      pending[row] = 1'b0;
      valid[row] = 1'b0;
      unsure[row] = 1'b0;
      garbled[row] = '{-1, -1};
      for (int c = 0; c < 32; c++)
        fetched[row][c] = 0;
    end
    sent_row.delete();
    sent_id.delete();
    sent_maybe.delete();
    sent_end.delete();
    write_row = '{-1, -1};
    tiles_coded = 0;
    tiles_raw = 0;
  endfunction

  function automatic int even(int bytes);
    return (bytes + 1) & ~1;
  endfunction

  // one tile of the writer copy against the band it should hold; quiet only tells whether it matches
  function automatic bit tile_matches(int channel, int row, int copy, int id, int column, int bytes, bit quiet);
    slot_t slot;
    tile_t tile;
    tile_t decoded;
    int code = tiles[id][column];
    int length = code & 511;
    bit raw = code >> 9 & 1;
    int predictor;
    int used;
    int base = 2 * 192 * ((copy * 75 + row / 2) * 32 + column);
    string where = $sformatf("row %0d tile %0d (channel %0d copy %0d)", row, column, channel, copy);
    for (int i = 0; i < 384; i++)
      slot[i] = peek(channel, base + i);
    for (int i = 0; i < 128; i++)
      tile[i] = tile_pixel(id, column, i);
    used = decode(slot, raw, decoded, predictor);
    if (bytes != even(length)) begin
      if (!quiet)
        fail($sformatf("%s written with %0d bytes, expected %0d (%s); as written it decodes %s with predictor %0d", where,
                       bytes, even(length), raw ? "raw" : $sformatf("predictor %0d", code >> 10),
                       decode(slot, bytes == 384, decoded, predictor) > 0 && decoded == tile ? "right" : "wrong",
                       predictor));
      return 1'b0;
    end
    if (decoded != tile) begin
      if (!quiet)
        for (int i = 0; i < 128; i++)
          if (decoded[i] != tile[i]) begin
            fail($sformatf("%s pixel %0d,%0d decodes to %h, host sent %h", where, i % 32, i / 32, decoded[i],
                           tile[i]));
            break;
          end
      return 1'b0;
    end
    if (!raw) begin
      if (predictor != code >> 10 || (used + 7) / 8 != length) begin
        if (!quiet)
          fail($sformatf("%s coded with predictor %0d in %0d bits, expected predictor %0d in %0d bytes", where,
                         predictor, used, code >> 10, length));
        return 1'b0;
      end
      for (int k = used; k < 8 * length; k++)
        if (slot[k >> 3][k & 7]) begin
          if (!quiet)
            fail($sformatf("%s padding bit %0d set", where, k));
          return 1'b0;
        end
    end
    return 1'b1;
  endfunction

  function automatic void forget_sent(int k);
    sent_row.delete(k);
    sent_id.delete(k);
    sent_maybe.delete(k);
    sent_end.delete(k);
  endfunction

  // the first tile tells which of the bands sent for the row is being written; a band skipped before
  // it can only have been lost to a reset
  function automatic void identify(int channel);
    int row = write_row[channel];
    int first = -1;
    int found = -1;
    write_id[channel] = -1;
    for (int k = 0; k < sent_row.size() && found < 0; k++)
      if (sent_row[k] == row) begin
        if (first < 0)
          first = k;
        if (tile_matches(channel, row, owner[row] ^ 1, sent_id[k], 0, write_bytes[channel], 1'b1))
          found = k;
      end
    if (first < 0) begin
      fail($sformatf("row %0d written with no band sent for it", row));
      return;
    end
    if (found < 0) begin
      void'(tile_matches(channel, row, owner[row] ^ 1, sent_id[first], 0, write_bytes[channel], 1'b0));
      return;
    end
    write_id[channel] = sent_id[found];
    for (int k = found; k >= 0; k--)
      if (sent_row[k] == row) begin
        if (k < found && !sent_maybe[k])
          fail($sformatf("row %0d: a band sent by the host was never written", row));
        forget_sent(k);
      end
  endfunction

  function automatic void tile_done(int channel);
    int row = write_row[channel];
    int column = write_column[channel];
    if (column == 0)
      identify(channel);
    else if (write_id[channel] >= 0)
      void'(tile_matches(channel, row, owner[row] ^ 1, write_id[channel], column, write_bytes[channel], 1'b0));
    if (write_id[channel] >= 0) begin
      tiles_coded++;
      tiles_raw += tiles[write_id[channel]][column] >> 9 & 1;
    end
  endfunction

  // Tiles of library and plane bands, except the bands that the lane figures are measured on, are
  // rewritten in the device once the chip has written them. Where a predictor that the built encoder
  // lacks codes the tile in no more bytes, the slot gets that code, which must show the same pixels
  // because the lane fetches the chip's length and drops the rest. One tile of row 32 gets bytes that
  // are no code at all. It may show anything, but the rest of the frame must not change and the lane
  // must neither hang nor fetch beyond the length.
  localparam int GARBLED_ROW = 32;
  localparam int GARBLED_COLUMN = 17;

  function automatic void rewrite(int channel, int row, int id, int copy);
    tile_t tile;
    slot_t code;
    if (kinds[id] != LIBRARY && kinds[id] != PLANE || kinds[id] == LIBRARY && seeds[id] >= FIRST_LANE_BAND)
      return;
    for (int column = 0; column < 32; column++) begin
      int length = tiles[id][column] & 511;
      int base = 2 * 192 * ((copy * 75 + row / 2) * 32 + column);
      int lengths [PREDICTORS];
      int choice = -1;
      if (tiles[id][column] >> 9 & 1)
        continue;
      if (row == GARBLED_ROW && column == GARBLED_COLUMN) begin
        for (int i = 0; i < even(length); i++)
          poke(channel, base + i, 8'(mix(id * 4096 + i)));
        garbled[row][copy] = column;
        continue;
      end
      for (int i = 0; i < 128; i++)
        tile[i] = tile_pixel(id, column, i);

      // library tiles take the predictors in turn, planes the shortest code
      for (int k = 0; k < PREDICTORS - NUM_PREDICTORS; k++) begin
        int p = NUM_PREDICTORS + (column + k) % (PREDICTORS - NUM_PREDICTORS);
        lengths[p] = (kinds[id] == LIBRARY) ? int'(library_lengths[(seeds[id] * 32 + column) * PREDICTORS + p]) :
                                              coded_bytes(tile, p);
        if (lengths[p] <= length && (choice < 0 || (kinds[id] == PLANE && lengths[p] < lengths[choice])))
          choice = p;
      end
      if (choice < 0)
        continue;
      if (encode(tile, choice, code) != lengths[choice])
        fail($sformatf("testbench encoder gives row %0d tile %0d another length with predictor %0d", row, column,
                       choice));
      for (int i = 0; i < lengths[choice]; i++)
        poke(channel, base + i, code[i]);
      alternates[channel][choice]++;
    end
  endfunction

  // Writes are held from the start of blanking until the swap, so a band whose last burst started
  // before it swaps in that blanking even when the burst ends later. Within the guard either is right.
  function automatic void band_done(int channel, realtime start, realtime at);
    int row = write_row[channel];
    write_row[channel] = -1;
    if (write_id[channel] < 0)
      return;
    rewrite(channel, row, write_id[channel], owner[row] ^ 1);
    bands_done++;
    last_band_done = $realtime;
    pending[row] = 1'b1;
    waiting[row] = write_id[channel];
    done_time[row] = at;
    if (!quiesced && start < last_blanking + GUARD_NS && at > last_blanking)
      swap(row, start > last_blanking - GUARD_NS);
  endfunction

  function automatic void swap(int row, bit maybe);
    old_owner[row] = owner[row];
    old_valid[row] = valid[row];
    old_shown[row] = shown[row];
    unsure[row] = maybe;
    owner[row] ^= 1;
    valid[row] = 1'b1;
    shown[row] = waiting[row];
    pending[row] = 1'b0;
    swaps++;
  endfunction

  // evidence that a swap near blanking did or did not happen
  function automatic void settle(int row, bit swapped);
    if (!unsure[row])
      return;
    unsure[row] = 1'b0;
    if (!swapped) begin
      owner[row] = old_owner[row];
      valid[row] = old_valid[row];
      shown[row] = old_shown[row];
      pending[row] = 1'b1;
      swaps--;
    end
  endfunction

  // a new limit may wait for the tile under way, so it is enforced on bursts that start 10 us after the
  // ring frame that set it.
  function automatic int burst_limit(realtime start);
    if (start < burst_max_changed + 10000.0 && burst_max_before > burst_max)
      return burst_max_before;
    return burst_max;
  endfunction

  function automatic void write_burst(int channel, int address, int bytes, realtime start, realtime at);
    int slot = address / 192;
    int offset = 2 * (address % 192);
    int copy = slot / SLOTS_PER_COPY;
    int row = 2 * ((slot % SLOTS_PER_COPY) / 32) + channel;
    int column = slot % 32;
    string where = $sformatf("channel %0d write of %0d bytes at word %h", channel, bytes, address);
    if (copy > 1 || offset + bytes > 384) begin
      fail($sformatf("%s outside every tile slot", where));
      return;
    end
    if (bytes > burst_limit(start))
      fail($sformatf("%s, started %0.0f ns after the limit changed, longer than the limit of %0d", where,
                     start - burst_max_changed, burst_limit(start)));
    if (traffic_ignored)
      return;
    if (start > last_blanking + GUARD_NS && start < last_blanking + WRITE_HOLD_NS - GUARD_NS && !quiesced)
      fail($sformatf("%s started %0.0f ns into blanking, while writes are held", where, start - last_blanking));
    if (write_row[channel] != row) begin
      if (write_row[channel] >= 0)
        fail($sformatf("%s: row %0d stopped after tile %0d", where, write_row[channel], write_column[channel]));
      settle(row, 1'b1);
      if (pending[row])
        fail($sformatf("%s: row %0d written while it waits for its swap", where, row));
      if (copy != (owner[row] ^ 1))
        fail($sformatf("%s: row %0d copy %0d is the display copy", where, row, copy));
      if (column != 0 || offset != 0)
        fail($sformatf("%s: row %0d starts at tile %0d offset %0d", where, row, column, offset));
      garbled[row][owner[row] ^ 1] = -1;
      write_row[channel] = row;
      write_column[channel] = column;
      write_bytes[channel] = offset;
      write_id[channel] = -1;
    end
    if (copy != (owner[row] ^ 1))
      fail($sformatf("%s: copy %0d of row %0d is not the writer copy", where, copy, row));
    if (aiming && row == AIM_ROW && column == 4)
      aim_tile_end = at;
    if (column == write_column[channel] + 1 && offset == 0) begin
      tile_done(channel);
      write_column[channel] = column;
      write_bytes[channel] = 0;
    end
    if (column != write_column[channel] || offset != write_bytes[channel])
      fail($sformatf("%s: expected tile %0d offset %0d", where, write_column[channel], write_bytes[channel]));
    write_bytes[channel] = offset + bytes;
    if (write_id[channel] >= 0 && write_bytes[channel] > even(tiles[write_id[channel]][column] & 511))
      fail($sformatf("%s: tile longer than its code", where));
    if (column == 31 && write_id[channel] >= 0 && write_bytes[channel] == even(tiles[write_id[channel]][31] & 511)) begin
      tile_done(channel);
      band_done(channel, start, at);
    end
  endfunction

  function automatic void read_burst(int channel, int address, int bytes, realtime start, realtime at);
    int slot = address / 192;
    int offset = 2 * (address % 192);
    int copy = slot / SLOTS_PER_COPY;
    int row = 2 * ((slot % SLOTS_PER_COPY) / 32) + channel;
    int column = slot % 32;
    string where = $sformatf("channel %0d read of %0d bytes at word %h", channel, bytes, address);
    if (copy > 1 || offset + bytes > 384) begin
      fail($sformatf("%s outside every tile slot", where));
      return;
    end
    if (bytes > burst_limit(start))
      fail($sformatf("%s, started %0.0f ns after the limit changed, longer than the limit of %0d", where,
                     start - burst_max_changed, burst_limit(start)));
    if (traffic_ignored)
      return;
    if (unsure[row])
      settle(row, copy == owner[row]);
    if (!valid[row]) begin
      fail($sformatf("%s: row %0d is shown black and must not be fetched", where, row));
      return;
    end
    if (copy != owner[row])
      fail($sformatf("%s: row %0d copy %0d is the writer copy", where, row, copy));
    if (offset != fetched[row][column])
      fail($sformatf("%s: row %0d tile %0d fetched from offset %0d after %0d bytes", where, row, column, offset,
                     fetched[row][column]));
    fetched[row][column] = offset + bytes;
    fetch_end[row][column] = at;
    if (aiming && row == 0 && column == 0 && offset == 0)
      aim_fetch = start;
    if (fetched[row][column] > even(tiles[shown[row]][column] & 511))
      fail($sformatf("%s: row %0d tile %0d fetched beyond its length of %0d", where, row, column,
                     tiles[shown[row]][column] & 511));
  endfunction

  int handled0 = 0;
  int handled1 = 0;
  int checked = 0;

  always @(bursts0) begin
    if (bursts0 == handled0)
      ;
    else if (hram0.last_write)
      write_burst(0, hram0.last_address, hram0.last_bytes, hram0.last_start, hram0.last_end);
    else
      read_burst(0, hram0.last_address, hram0.last_bytes, hram0.last_start, hram0.last_end);
    handled0 = bursts0;
  end

  always @(bursts1) begin
    if (bursts1 == handled1)
      ;
    else if (hram1.last_write)
      write_burst(1, hram1.last_address, hram1.last_bytes, hram1.last_start, hram1.last_end);
    else
      read_burst(1, hram1.last_address, hram1.last_bytes, hram1.last_start, hram1.last_end);
    handled1 = bursts1;
  end

  // display
  function automatic bit [23:0] expected(int row, int x, int y, bit use_old);
    if (use_old)
      return old_valid[row] ? pixel(old_shown[row], x, y) : 24'h0;
    return valid[row] ? pixel(shown[row], x, y) : 24'h0;
  endfunction

  always @(samples)
    if (samples != checked) begin
      checked = samples;
      check_sample(panel.line, panel.x, panel.sample_de, panel.sample_rgb);
    end

  function automatic void check_sample(int line, int x, bit de, bit [23:0] rgb);
    int row = line / 4;
    if (line == 600 && x == 0)
      blanking();
    if (de && line < 600 && x < 1024) begin
      bit [23:0] now = expected(row, x, line % 4, 1'b0);
      bit garbage = garbled[row][owner[row]] == x / 32 || (unsure[row] && garbled[row][old_owner[row]] == x / 32);
      if (garbage)
        ;
      else if (unsure[row] && rgb != now)
        settle(row, 1'b0);
      else if (unsure[row] && rgb != expected(row, x, line % 4, 1'b1))
        settle(row, 1'b1);
      now = expected(row, x, line % 4, 1'b0);
      if (rgb != now && !garbage)
        fail($sformatf("panel line %0d pixel %0d shows %h, expected %h (%s)", line, x, rgb, now,
                       valid[row] ? $sformatf("band %0d", shown[row]) : "black"));
      if (line % 4 == 0 && x % 32 == 0 && valid[row] && !traffic_ignored) begin
        int column = x / 32;
        if (fetched[row][column] != even(tiles[shown[row]][column] & 511))
          fail($sformatf("row %0d tile %0d shown after fetching %0d of its %0d bytes", row, column,
                         fetched[row][column], tiles[shown[row]][column] & 511));
        else if ($realtime - fetch_end[row][column] < margin_ns)
          margin_ns = $realtime - fetch_end[row][column];
      end
    end
    if (line < 600 && line % 4 == 3 && x == 1023)
      for (int c = 0; c < 32; c++)
        fetched[row][c] = 0;
  endfunction

  function automatic void blanking();
    last_blanking = $realtime;
    for (int row = 0; row < ROWS; row++)
      unsure[row] = 1'b0;
    if (quiesced)
      return;
    for (int row = 0; row < ROWS; row++)
      if (pending[row])
        swap(row, 1'b0);
  endfunction

  // ring access; an action runs at the rising ring_clk edge that executes the frame
  always @(ring.latches)
    case (ring.action)
      CORE_RESET: core_reset_begins();
      HOST_RESET: host_path_reset();
      BIST_START: begin
        bist_quiet_from = $realtime + 4000.0;
        bist_quiet_until = $realtime + bist_ns;
        quiesced = 1'b1;
        core_reset_begins();
        panel.de_mode = panel.DE_LOW;
      end
      default: ;
    endcase

  task automatic reg_write(bit [6:0] address, bit [31:0] data, int action = NO_ACTION);
    ring.write(address, data, action);
    if (address == BURST) begin
      burst_max_before = burst_max;
      burst_max_changed = ring.last_latch;
      burst_max = clamp_burst(data[7:0]);
    end
    if (address == CONTROL)
      display_enable = data[2];
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] data);
    ring.read(address, data);
  endtask

  function automatic int clamp_burst(bit [7:0] value);
    int even_value = value & 8'hfe;
    return (even_value < 16) ? 16 : (even_value > 192) ? 192 : even_value;
  endfunction

  task automatic expect_reg(bit [6:0] address, bit [31:0] value, bit [31:0] mask = 32'hffffffff);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // host traffic
  function automatic void note_sent(int row, int id);
    sent_row.push_back(row);
    sent_id.push_back(id);
    sent_maybe.push_back(1'b0);
    sent_end.push_back($realtime);
  endfunction

  task automatic send(int row, int id, int bytes = 12288);
    int start_epoch;
    host.wait_ready();
    start_epoch = epoch;
    host.transfer(8'h5b, 8'(row), id, bytes);
    bands_sent++;
    previous_id = id;
    if (epoch == start_epoch)
      note_sent(row, id);
  endtask

  // A band that a reset cuts reset_ns after host_cs_n falls. The host stops 20 us after that, once
  // the reset has been released and waits for host_cs_n to rise, since the chip drops the rest anyway.
  localparam realtime CUT_TAIL_NS = 20000.0;

  task automatic send_cut(int row, int id, realtime reset_ns);
    int bytes = int'((reset_ns + CUT_TAIL_NS) / (2.0 * host.half_period_ns));
    send(row, id, bytes < 12288 ? bytes : 12288);
  endtask

  int jobs_row [$];
  int jobs_id [$];

  initial begin
    forever begin
      while (jobs_row.size() == 0)
        #100;
      send(jobs_row[0], jobs_id[0]);
      void'(jobs_row.pop_front());
      void'(jobs_id.pop_front());
    end
  end

  function automatic void queue_band(int row, int id);
    jobs_row.push_back(row);
    jobs_id.push_back(id);
  endfunction

  task automatic wait_host_idle(realtime limit_ns);
    realtime start = $realtime;
    while ((jobs_row.size() > 0 || host.busy) && $realtime - start < limit_ns)
      #1000;
    if (jobs_row.size() > 0 || host.busy)
      fail($sformatf("host still has %0d bands to send after %0.0f us", jobs_row.size(), limit_ns / 1000.0));
  endtask

  // every band sent has been written and marked pending
  task automatic wait_written(realtime limit_ns);
    realtime start = $realtime;
    int left;
    wait_host_idle(limit_ns);
    do begin
      left = sent_row.size();
      left += (write_row[0] >= 0) + (write_row[1] >= 0);
      if (left)
        #1000;
    end while (left && $realtime - start < limit_ns);
    if (left)
      fail($sformatf("%0d bands not written %0.0f us after they were sent", left, limit_ns / 1000.0));
  endtask

  // a reset of the host path loses the band in transfer; bands that ended just before may be lost too
  function automatic void host_path_reset();
    epoch++;
    for (int k = 0; k < sent_row.size(); k++)
      if ($realtime - sent_end[k] < MAYBE_NS)
        sent_maybe[k] = 1'b1;
  endfunction

  function automatic void core_reset_begins();
    epoch++;
    frame_starts = 0;
    traffic_ignored = 1'b1;
    forget_all();
    panel.unlock();
  endfunction

  task automatic core_reset_ends();
    #1000;
    traffic_ignored = 1'b0;
  endtask

  // resets
  task automatic pin_reset(real low_ns);
    rst_n = 1'b0;
    core_reset_begins();
    burst_max = 192;
    burst_max_before = 192;
    display_enable = 1'b1;
    #(low_ns);
    if (host_rdy !== 1'b0)
      fail("host_rdy high while rst_n is low");
    rst_n = 1'b1;
    core_reset_ends();
  endtask

  task automatic test_mode_band(int row, int id);
    real low_ns = 100.0;
    real lead_ns = host.lead_ns;
    real half_ns = host.half_period_ns;
    rst_n = 1'b0;
    core_reset_begins();
    burst_max = 192;
    burst_max_before = 192;
    display_enable = 1'b1;
    test_mode = 1'b1;
    #(low_ns);
    @(negedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    fork
      core_reset_ends();
    join_none

    // each nibble changes a quarter period after a clk edge
    #(period_ns / 4.0 - period_ns / 10.0);
    host.lead_ns = 0.0;
    host.half_period_ns = period_ns / 2.0;
    host.transfer(8'h5b, 8'(row), id, 12288);
    note_sent(row, id);
    host.lead_ns = lead_ns;
    host.half_period_ns = half_ns;
    wait_written(1.0e6);
    rst_n = 1'b0;
    core_reset_begins();
    #(low_ns);
    test_mode = 1'b0;
    rst_n = 1'b1;
    core_reset_ends();
  endtask

  // set and cleared by consecutive ring frames, the shortest a soft reset can be
  task automatic soft_reset(bit core, bit host_port);
    reg_write(CONTROL, {29'b0, display_enable, host_port, core}, core ? CORE_RESET : HOST_RESET);
    reg_write(CONTROL, {29'b0, display_enable, 2'b00});
    if (core)
      core_reset_ends();
  endtask

  task automatic wait_rdy(realtime limit_ns);
    realtime start = $realtime;
    while (host_rdy !== 1'b1 && $realtime - start < limit_ns)
      #10;
    if (host_rdy !== 1'b1)
      fail($sformatf("host_rdy still low %0.0f us after the reset", limit_ns / 1000.0));
  endtask

  // a frame starts with the blanking swap, and after every core reset before the panel can be followed
  always @(samples)
    if (samples > 0 && panel.line == 600 && panel.x == 0)
      frame_starts++;

  // quiesce for BIST: no host_rdy, no DE and no new burst until the shortest BIST has run
  always @(posedge host_rdy)
    if ($realtime < bist_quiet_until)
      fail("host_rdy rose during BIST");

  always @(negedge hb0_cs_n or negedge hb1_cs_n)
    if ($realtime < bist_quiet_until && $realtime > bist_quiet_from)
      fail("burst started during BIST");

  // Pixel clock. panel_pclk toggles at every rising clk edge from its first toggle after rst_n rises
  // until rst_n falls, through soft resets and BIST alike. It is sampled on the falling clk edge.
  localparam int PCLK_START_CYCLES = 8;
  logic pclk_before = 1'bx;
  bit pclk_running = 1'b0;
  int pclk_waited = 0;
  realtime pclk_stopped = 0.0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      pclk_running = 1'b0;
      pclk_waited = 0;
    end else if (pclk_running) begin
      if (panel_pclk === pclk_before) begin
        fail($sformatf("panel_pclk stopped %b at the rising clk edge of %0.1f ns", panel_pclk,
                       $realtime - period_ns / 2.0));
        pclk_running = 1'b0;
        pclk_waited = PCLK_START_CYCLES + 1;
        pclk_stopped = $realtime;
      end
    end else if (!$isunknown({pclk_before, panel_pclk}) && panel_pclk !== pclk_before) begin
      pclk_running = 1'b1;
      if (pclk_waited > PCLK_START_CYCLES)
        $display("panel_pclk ran again %0.0f ns after it stopped", $realtime - pclk_stopped);
    end else if (pclk_waited++ == PCLK_START_CYCLES) begin
      fail($sformatf("panel_pclk still %b %0d clk cycles after rst_n rose", panel_pclk, PCLK_START_CYCLES));
      pclk_stopped = $realtime;
    end
    pclk_before = panel_pclk;
  end

  // A core reset starts the raster at the last pixel of line 599, so panel_vsync falls three lines and
  // a few cycles after the release. The bench knows the release to within the reset synchronizer and,
  // after BIST, the quiesce.
  localparam realtime FRAME_START_NS = 500.0;

  // four more cycles for the macro and the 16-cycle clear
  localparam realtime BIST_TABLE_END_NS = BIST_TABLE_NS + (4 + 16) * 10.0;

  task automatic check_frame_start(realtime release_ns, string reset);
    realtime line_ns = 1344.0 * 2.0 * period_ns;
    realtime limit = release_ns + 3.0 * line_ns + FRAME_START_NS;
    while (panel_vsync !== 1'b1 && $realtime < limit)
      #10;
    while (panel_vsync === 1'b1 && $realtime < limit)
      #10;
    $display("panel_vsync fell %0.0f ns after %s ended", $realtime - release_ns, reset);
    if (panel_vsync !== 1'b0 || $realtime < release_ns + 3.0 * line_ns)
      fail($sformatf("panel_vsync fell %0.0f ns after %s ended, expected at most %0.0f ns after three lines (%0.0f ns)",
                     $realtime - release_ns, reset, FRAME_START_NS, 3.0 * line_ns));
  endtask

  task automatic start(real low_ns);
    #20;
    hram0.armed = 1'b1;
    hram1.armed = 1'b1;
    panel.armed = 1'b1;
    #(low_ns - 20.0);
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

  task automatic wait_line(int line);
    while (panel.locked && panel.line == line)
      #100;
    while (!(panel.locked && panel.line == line))
      #100;
  endtask

  task automatic check_counters(bit check_tiles);
    bit [31:0] value;
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h0, 32'h8);
    expect_reg(UNDERFLOWS, 32'h0);
    if (check_tiles)
      expect_reg(TILE_COUNT, {16'(tiles_raw), 16'(tiles_coded)});
    reg_read(FRAME_COUNT, value);
    if (int'(value) < frame_starts || int'(value) > frame_starts + 1)
      fail($sformatf("FRAME_COUNT %0d, the panel showed %0d blanking starts", value, frame_starts));
  endtask

  task automatic finish();
    errors += hram0.errors + hram1.errors + panel.errors + ring.errors;
    $display("%s: %0d bands sent, %0d written, %0d swaps, %0d frames, %0.3f ms", test, bands_sent, bands_done,
             swaps, panel.frames, $realtime / 1.0e6);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // the long run. BIST starts in mid-traffic with a row pending and a row partly written. The frame that
  // follows it fills the peak rows with raw bands, then codec content, host framing and burst limits, then
  // a stream of bands through blanking. The next frame shows it all while the host keeps writing raw bands
  // at full port rate, and its peak rows are measured. Rows 0 and 1 hold bands of tiles coded in exactly
  // COMPRESSIBLE_BYTES, which the lanes decode in blanking for the lane figures.
  localparam int PEAK_ROWS = 24;
  // lane band 1 puts most bits of every tile at its end, and band 7 holds every kind of 96-byte tile
  localparam int LANE_ROW_BANDS [2] = '{FIRST_LANE_BAND + 1, FIRST_LANE_BAND + 7};
  bit measuring = 1'b0;
  bit pair_sent = 1'b0;
  bit raw_stream = 1'b1;

  // CS# low time per channel, the burst under way included
  realtime cs_low [2] = '{0.0, 0.0};
  realtime cs_fell [2] = '{0.0, 0.0};

  always @(negedge hb0_cs_n) cs_fell[0] = $realtime;
  always @(posedge hb0_cs_n) cs_low[0] += $realtime - cs_fell[0];
  always @(negedge hb1_cs_n) cs_fell[1] = $realtime;
  always @(posedge hb1_cs_n) cs_low[1] += $realtime - cs_fell[1];

  function automatic realtime cs_low_until_now(int channel);
    logic cs_n = channel ? hb1_cs_n : hb0_cs_n;
    return cs_low[channel] + (cs_n === 1'b0 ? $realtime - cs_fell[channel] : 0.0);
  endfunction

  // Host throttling. host_rdy must be high exactly while fewer than two halves of the host band
  // buffer are taken, counting the band in transfer, the bands received and not yet written and the
  // band being written. The bench sees a half come free at the end of the band's last write burst and
  // the encoder releases it a few cycles later, so host_rdy is judged only once the count has held for
  // a microsecond.
  localparam realtime THROTTLE_SETTLE_NS = 1000.0;
  realtime rdy_low_time = 0.0;
  realtime rdy_fell = 0.0;

  always @(negedge host_rdy) rdy_fell = $realtime;
  always @(posedge host_rdy) rdy_low_time += $realtime - rdy_fell;

  function automatic realtime rdy_low_until_now();
    return rdy_low_time + (host_rdy !== 1'b1 ? $realtime - rdy_fell : 0.0);
  endfunction

  function automatic int halves_taken();
    int taken = sent_row.size() + int'(host.busy);
    for (int channel = 0; channel < 2; channel++)
      taken += int'(write_row[channel] >= 0 && write_id[channel] >= 0);
    return taken;
  endfunction

  task automatic watch_throttle();
    int taken;
    int state [3];
    int last_state [3] = '{-1, -1, -1};
    realtime since = $realtime;
    int misses = 0;
    forever begin
      taken = halves_taken();
      state = '{taken, bands_done, host.transfers};
      if (state != last_state) begin
        last_state = state;
        since = $realtime;
      end else if ($realtime - since >= THROTTLE_SETTLE_NS && host_rdy !== (taken < 2)) begin
        if (misses++ == 0)
          fail($sformatf("host_rdy is %b with %0d halves of the host band buffer taken (%s %p, %0d and %0d, %0s)",
                         host_rdy, taken, "rows received and being written", sent_row, write_row[0],
                         write_row[1], host.busy ? "transfer under way" : "host idle"));
      end
      #500;
    end
  endtask

  // host_rdy where the host samples it, host_cs_n's minimum gap after each transfer of the measured
  // frame. A band write that ends within the settling time on either side leaves the sample unjudged.
  int rdy_judged [2] = '{0, 0};

  task automatic watch_rdy_samples();
    int taken;
    logic rdy;
    int misses = 0;
    forever begin
      @(posedge host_cs_n);
      #(host.gap_ns);
      rdy = host_rdy;
      taken = halves_taken() - int'(host.busy);
      #(THROTTLE_SETTLE_NS);
      if ($realtime - last_band_done < 2.0 * THROTTLE_SETTLE_NS)
        continue;
      rdy_judged[taken >= 2]++;
      if (rdy !== (taken < 2)) begin
        if (misses++ == 0)
          fail($sformatf("host_rdy is %b %0.0f ns after a transfer with %0d halves of the host band buffer taken",
                         rdy, host.gap_ns, taken));
      end
    end
  endtask

  // Peak window: the first raw band that the host sends at full port rate once the scanout shows row 2
  // and the encoder writes the raw band sent before it, while both lanes fetch raw rows. Raw refresh alone
  // keeps CS# low for about 145 us of every 215 us, and the lanes' pace against the scanout moves that
  // share by a few percent over one band transfer, so below 50% a channel has gone idle.
  localparam real PEAK_CS_LOW_PERCENT = 50.0;
  realtime peak_from = 0.0;
  realtime peak_to = 0.0;

  task automatic watch_peak();
    int id;
    int row;
    int first_line;
    realtime low [2];
    realtime rdy_low;
    longint written [2];
    longint read [2];
    real share;
    while (!(panel.locked && panel.line >= 8 && panel.line < 600))
      #100;
    do
      @(negedge host_cs_n);
    while (!(jobs_row.size() > 0 && raw_tiles(jobs_id[0]) == 32 && previous_id >= 0 &&
             raw_tiles(previous_id) == 32));
    peak_from = $realtime;
    first_line = panel.line;
    id = jobs_id[0];
    row = jobs_row[0];
    for (int channel = 0; channel < 2; channel++)
      low[channel] = cs_low_until_now(channel);
    written = '{hram0.bytes_written, hram1.bytes_written};
    read = '{hram0.bytes_read, hram1.bytes_read};
    rdy_low = rdy_low_until_now();
    @(posedge host_cs_n);
    peak_to = $realtime;
    $display("FIGURE peak_from_ns %0.0f", peak_from);
    $display("FIGURE peak_to_ns %0.0f", peak_to);
    $display("peak window: row %0d, %0d raw tiles, %0.0f us at %0.1f MB/s, lines %0d to %0d shown", row,
             raw_tiles(id), (peak_to - peak_from) / 1000.0, 12290.0e3 / (peak_to - peak_from),
             first_line, panel.line);
    if (raw_tiles(id) != 32 || host.half_period_ns != 10.0)
      fail("the peak window does not carry a raw band at the full port rate");
    if (panel.line >= 4 * (PEAK_ROWS - 2))
      fail($sformatf("the peak window ends at line %0d, past the raw rows", panel.line));
    for (int channel = 0; channel < 2; channel++) begin
      share = 100.0 * (cs_low_until_now(channel) - low[channel]) / (peak_to - peak_from);
      $display("peak window: channel %0d CS# low in %0.1f%% of the cycles, %0d bytes read, %0d written", channel,
               share, (channel ? hram1.bytes_read : hram0.bytes_read) - read[channel],
               (channel ? hram1.bytes_written : hram0.bytes_written) - written[channel]);
      if (share < PEAK_CS_LOW_PERCENT)
        fail($sformatf("channel %0d is busy for only %0.1f%% of the peak window", channel, share));
    end
    $display("peak window: host_rdy low in %0.1f%% of it",
             100.0 * (rdy_low_until_now() - rdy_low) / (peak_to - peak_from));
    if (hram0.bytes_written + hram1.bytes_written - written[0] - written[1] < 384)
      fail("no raw tile written during the peak window");
  endtask

  // Length write against a lane read. Lane 0 reads the first length word of row 0 a fixed number of
  // cycles after the start of blanking. Row 46 is sent so that the encoder asks to write its own first
  // length word in that cycle, one coding time after tile 4's burst, the last to start before writes
  // are held. The length table must serve the read and hold the write. The aim rests on the chip's
  // cycle timing, so both ends are checked at the pins: tile 4's burst end and the first fetch of row 0.
  localparam int AIM_ROW = 46;
  localparam int unsigned AIM_SEED = 1592590406;
  localparam realtime AIM_START_NS = 5974.0;
  localparam realtime AIM_TILE_END_NS = 1010.0;
  localparam realtime AIM_FETCH_NS = 2650.0;
  realtime aim_tile_end = 0.0;
  realtime aim_fetch = 0.0;
  bit aiming = 1'b0;

  task automatic aim_length_write();
    int id = create(SMOOTH, AIM_SEED);
    realtime line_start;
    if ((tiles[id][4] & 511) < 100 || (tiles[id][4] & 511) > 192 || tiles[id][5] >> 9 & 1)
      fail("the band for the aimed length write has no long coded tile 4 before a coded tile 5");
    do
      @(samples);
    while (!(panel.line == 590 && panel.x == 0));
    line_start = $realtime;
    #(line_start + AIM_START_NS - $realtime);
    if (host_rdy !== 1'b1)
      fail("host_rdy low when the aimed band is due");
    aiming = 1'b1;
    host.transfer(8'h5b, 8'(AIM_ROW), id, 12288);
    bands_sent++;
    note_sent(AIM_ROW, id);
  endtask

  task automatic check_aim();
    if (aim_tile_end - last_blanking != AIM_TILE_END_NS || aim_fetch - last_blanking != AIM_FETCH_NS)
      fail($sformatf("row %0d tile 4 ended %0.0f ns and row 0 was first fetched %0.0f ns %s %0.0f and %0.0f ns",
                     AIM_ROW, aim_tile_end - last_blanking, aim_fetch - last_blanking,
                     "after the start of blanking, so the length write misses the lane read, which needs",
                     AIM_TILE_END_NS, AIM_FETCH_NS));
    aiming = 1'b0;
  endtask

  // Cut bands. A transfer that host_cs_n ends before its last pixel byte is discarded and its half is
  // taken again by the next band, so host_rdy stays high while the whole band before it is coded in the
  // other half. The cuts follow at the host's minimum gap, each with a few more bytes, one packed word
  // and several words among them.
  localparam int unsigned CUT_SEED = 32'h5b2c0001;
  localparam int CUT_BYTES [4] = '{1, 7, 24, 100};

  task automatic cut_bands(int row, int id, int cut_row, int cut_id);
    string after;
    wait_written(1.0e6);
    send(row, id);
    after = $sformatf("the whole band for row %0d", row);
    for (int k = 0; k <= $size(CUT_BYTES); k++) begin
      #(host.cs_rise + host.gap_ns - $realtime);
      if (host_rdy !== 1'b1)
        fail($sformatf("host_rdy low %0.0f ns after %s, with row %0d coded in one half and the other free",
                       host.gap_ns, after, row));
      if (k == $size(CUT_BYTES))
        break;
      host.wait_ready();
      host.transfer(8'h5b, 8'(cut_row), cut_id, CUT_BYTES[k]);
      after = $sformatf("a band for row %0d cut after %0d of its 12288 pixel bytes", cut_row, CUT_BYTES[k]);
    end
    if (pending[row])
      fail($sformatf("row %0d was written before the last cut ended, so the cut met no full half", row));
  endtask

  task automatic test_workload();
    int id;
    bit [31:0] value;
    realtime started;
    realtime begin_time;
    realtime busy0;
    realtime busy1;
    int sent_before;
    int smooth;
    real lowest;
    watchdog(35.0);
    start(100.0 + real'($urandom_range(0, 99)) / 10.0);
    queue_band(10, create(FLAT, $urandom));
    queue_band(11, create(NOISE, $urandom));
    queue_band(12, create(NOISE, $urandom));
    expect_reg(ID, 32'h46424301);
    expect_reg(CONTROL, 32'h4);
    expect_reg(BURST, 32'hc0);
    expect_reg(BIST_CONTROL, 32'h3fff);
    expect_reg(BIST_STATUS, 32'h0);
    expect_reg(7'h0b, 32'h0);
    expect_reg(7'h7f, 32'h0);

    // rows 10 to 12 must not come back after BIST
    while (write_row[1] != 11 || write_column[1] <= 4)
      #100;
    reg_write(BIST_CONTROL, 32'h13fff, BIST_START);
    started = ring.last_latch;
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h10, 32'h11);
    reg_write(BIST_CONTROL, 32'h13fff);
    #(BIST_MIN_NS - ($realtime - started));
    panel.de_mode = panel.DE_FREE;
    do begin
      #50000;
      reg_read(BIST_STATUS, value);
    end while (!value[29] && $realtime - started < 5.0e6);
    if (value !== 32'h20003fff)
      fail($sformatf("BIST_STATUS %h after the run, expected 20003fff", value));
    $display("BIST finished within %0.0f us", ($realtime - started) / 1000.0);
    quiesced = 1'b0;
    traffic_ignored = 1'b0;
    panel.de_mode = panel.DE_TIMING;
    expect_reg(STATUS, 32'h0, 32'h10);
    wait_host_idle(1.0e6);
    wait_rdy(20000.0);
    expect_reg(STATUS, 32'h1, 32'h1f);

    // peak rows
    smooth = create(SMOOTH, $urandom);
    send(0, LANE_ROW_BANDS[0]);
    send(1, LANE_ROW_BANDS[1]);
    for (int row = 2; row < PEAK_ROWS; row++)
      send(row, create(NOISE, $urandom));

    // framing the receiver must ignore
    id = create(MIXED, $urandom);
    host.wait_ready();
    host.transfer(8'h00, 8'd30, id, 12288);
    host.wait_ready();
    host.transfer(8'h5b, 8'd150, id, 12288);
    host.wait_ready();
    host.transfer(8'h5b, 8'd31, id, 6000);
    host.wait_ready();
    host.transfer(8'h5b, 8'd24, id, 12300);
    note_sent(24, id);

    // rows 30 and 31 again, whole, as tilted planes whose slots get shorter codes with long tails
    send(30, create(PLANE, $urandom));
    send(31, create(PLANE, $urandom));

    // Library bands, then burst limits that the register clamps. Bands 6 and 7 trade rows, so that
    // lane 0 shows the tiles that each predictor codes best, and the gradient goes to row 42.
    for (int band = 0; band < LIBRARY_BANDS; band++)
      if (band != GRADIENT_BAND)
        send(32 + ((band == 6 || band == 7) ? band ^ 1 : band), band);
    reg_write(BURST, 32'h10);
    expect_reg(BURST, 32'h10);
    send(25, create(MIXED, $urandom));
    send(26, create(NOISE, $urandom));
    reg_write(BURST, 32'h5b);
    expect_reg(BURST, 32'h5a);
    send(27, create(NOISE, $urandom));
    reg_write(BURST, 32'hff);
    expect_reg(BURST, 32'hc0);
    send(42, GRADIENT_BAND);
    cut_bands(43, 0, 44, create(NOISE, CUT_SEED));
    send(44, smooth);
    reg_write(BURST, 32'h04);
    expect_reg(BURST, 32'h10);
    send(28, create(NOISE, $urandom));
    send(29, create(FLAT, $urandom));
    reg_write(BURST, 32'hc0);
    wait_written(3.0e6);
    check_counters(1'b1);

    // A stream of bands through blanking. Row 46 is timed to meet lane 0's first length read, so the
    // second band for row 5 follows it and reaches the row gate after the swap.
    wait_line(560 - $urandom_range(0, 8));
    queue_band(45, create(FLAT, $urandom));
    queue_band(47, create(MIXED, $urandom));
    wait_host_idle(1.0e6);
    aim_length_write();
    queue_band(5, create(NOISE, $urandom));
    for (int row = 48; row < 51; row++)
      queue_band(row, create(row % 3 == 0 ? FLAT : MIXED, $urandom));
    // Row 5 is left out of the host's raw stream, because its second band is written after this
    // blanking and a third would hold the encoder until the next. In the measured frame two bands
    // for row 30 take the place of row 6. The second arrives while the first is coded under the
    // refresh load, so it meets the row gate in the cycles after the first band's row_done, and it
    // must wait there until the next blanking. That is after the peak rows.
    fork
      while (raw_stream) begin
        for (int row = 1; row < PEAK_ROWS; row++) begin
          while (jobs_row.size() > 1 || (row == 1 && !measuring))
            #1000;
          if (!raw_stream)
            break;
          if (row == 6 && measuring && !pair_sent) begin
            queue_band(30, create(NOISE, $urandom));
            queue_band(30, create(MIXED, $urandom));
            pair_sent = 1'b1;
          end else if (row != 5) begin
            queue_band(row, create(NOISE, $urandom));
          end
        end
      end
    join_none

    // the measured frame
    wait_line(0);
    check_aim();
    measuring = 1'b1;
    begin_time = $realtime;
    fork
      watch_throttle();
      watch_rdy_samples();
      watch_peak();
    join_none
    busy0 = hram0.busy_time;
    busy1 = hram1.busy_time;
    sent_before = bands_sent;
    margin_ns = 1.0e9;
    if (!valid[0] || shown[0] != LANE_ROW_BANDS[0] || !valid[1] || shown[1] != LANE_ROW_BANDS[1])
      fail("rows 0 and 1 do not show their bands for the lane figures");
    for (int row = 2; row < PEAK_ROWS; row++)
      if (!valid[row] || raw_tiles(shown[row]) != 32)
        fail($sformatf("row %0d is not shown raw in the measured frame", row));
    wait_line(4 * PEAK_ROWS);
    raw_stream = 1'b0;
    $display("host_rdy judged after %0d transfers with a half free and %0d with both halves taken", rdy_judged[0],
             rdy_judged[1]);
    if (rdy_judged[0] == 0 || rdy_judged[1] == 0)
      fail("the measured frame judged host_rdy after no transfer with a half free or none with both taken");
    if (peak_to == 0.0)
      fail("no band was sent at the full port rate while the raw rows were shown");
    $display("FIGURE peak_begin_ns %0.0f", begin_time);
    $display("FIGURE peak_end_ns %0.0f", $realtime);
    $display("FIGURE refresh_margin_us %0.2f", margin_ns / 1000.0);
    $display("FIGURE channel0_busy_percent %0.1f", 100.0 * (hram0.busy_time - busy0) / ($realtime - begin_time));
    $display("FIGURE channel1_busy_percent %0.1f", 100.0 * (hram1.busy_time - busy1) / ($realtime - begin_time));
    $display("FIGURE host_mbyte_per_s %0.2f", (bands_sent - sent_before) * 12288.0e3 / ($realtime - begin_time));
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    lowest = 2.0;
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(lane ? LANE1_BAND_CYCLES : LANE0_BAND_CYCLES, value);
      $display("lane %0d, row %0d (lane band %0d) of tiles coded in %0d bytes: %0d cycles", lane, lane,
               LANE_ROW_BANDS[lane] - FIRST_LANE_BAND, longest_tile(LANE_ROW_BANDS[lane]), value);
      if (value == 0) begin
        fail($sformatf("LANE%0d_BAND_CYCLES reads 0 after row %0d was decoded in blanking", lane, lane));
        lowest = 0.0;
      end else begin
        $display("FIGURE lane%0d_pixels_per_cycle %0.3f", lane, 4096.0 / real'(value));
        if (4096.0 / real'(value) < lowest)
          lowest = 4096.0 / real'(value);
      end
    end
    if (lowest > 0.0)
      $display("FIGURE lane_pixels_per_cycle %0.3f", lowest);
    for (int lane = 0; lane < 2; lane++)
      $display("lane %0d shows %0d, %0d, %0d and %0d tiles rewritten with predictors 2 to 5", lane, alternates[lane][2],
               alternates[lane][3], alternates[lane][4], alternates[lane][5]);
    reg_read(UNDERFLOWS, value);
    $display("FIGURE underflows %0d", value);
    if (value != 0)
      fail($sformatf("%0d underflows during the peak workload", value));

    // the second band for row 30 must be in the buffer when the first is done, and wait
    while (!pending[30] && $realtime < begin_time + 4.0e6)
      #1000;
    id = -1;
    for (int k = 0; k < sent_row.size(); k++)
      if (sent_row[k] == 30 && sent_end[k] < done_time[30])
        id = k;
    if (!pending[30] || id < 0)
      fail("row 30 has no second band waiting when its first is written");
    // rows 48 to 50 arrive after the swap and are shown from the next frame on
    wait_line(4 * 48);
    check_counters(1'b0);
    finish();
  endtask

  // each reset alone, together, at its minimum length and in mid-traffic, and a band at the first
  // host_rdy after it. The ring and host clocks drift against clk, so reset edges meet every phase
  // of the crossings over the run.
  task automatic test_resets();
    bit [31:0] value;
    int id;
    realtime reset_ns;
    realtime started;
    watchdog(30.0);
    ring.period_ns = 100.07;
    host.half_period_ns = 10.013;
    if ($test$plusargs("fill"))
      begin
        hram0.fill_random();
        hram1.fill_random();
      end
    start(100.0 + real'($urandom_range(0, 99)) / 10.0);
    wait_rdy(20000.0);
    send(0, create(MIXED, $urandom));

    // host soft reset in mid-band
    for (int k = 0; k < 6; k++) begin
      reset_ns = 20000.0 + real'($urandom_range(0, 200000));
      fork
        send_cut(1 + k, create(NOISE, $urandom), reset_ns);
      join_none
      while (!host.busy)
        #100;
      #(reset_ns);
      soft_reset(1'b0, 1'b1);
      while (host.busy)
        #100;
      send(1 + k, create(MIXED, $urandom));
    end

    // host soft reset with the host idle and host_sclk stopped
    reg_write(CONTROL, {29'b0, display_enable, 2'b10}, HOST_RESET);
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h4, 32'h7);
    reg_write(CONTROL, {29'b0, display_enable, 2'b00});
    wait_rdy(2000.0);
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h1, 32'h7);

    // the pixel clock and the raster through a core soft reset and through a BIST of macro 12
    while (!panel.locked)
      #1000;
    soft_reset(1'b1, 1'b0);
    check_frame_start(ring.last_latch, "the core soft reset");
    bist_ns = BIST_TABLE_NS;
    reg_write(BIST_CONTROL, 32'h11000, BIST_START);
    bist_ns = BIST_MIN_NS;
    started = ring.last_latch;
    #(started + BIST_TABLE_END_NS - $realtime);
    check_frame_start(started + BIST_TABLE_END_NS, "BIST of macro 12");
    reg_read(BIST_STATUS, value);
    if (value !== 32'h20001000)
      fail($sformatf("BIST_STATUS %h after the run of macro 12, expected 20001000", value));
    quiesced = 1'b0;
    traffic_ignored = 1'b0;
    panel.de_mode = panel.DE_TIMING;
    wait_rdy(20000.0);

    // Cut transfers of 1 to 32 FIFO entries, each followed by a host soft reset and the next at the
    // first host_rdy, so that the reset meets the FIFO pointers at every value. The FIFO must not
    // overflow and the band that follows must be written whole.
    id = create(NOISE, $urandom);
    for (int k = 0; k < 32; k++) begin
      host.wait_ready();
      host.transfer(8'h5b, 8'd21, id, 3 * k + 1);
      soft_reset(1'b0, 1'b1);
    end
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h1, 32'hf);
    send(20, create(FLAT, $urandom));

    // core soft reset while the encoder writes a band
    fork
      send(7, create(NOISE, $urandom));
    join_none
    while (write_row[1] != 7)
      #100;
    soft_reset(1'b1, 1'b0);
    while (host.busy)
      #100;
    send(7, create(MIXED, $urandom));
    send(8, create(SMOOTH, $urandom));

    // both soft resets together in mid-band
    reset_ns = real'($urandom_range(10000, 200000));
    fork
      send_cut(9, create(NOISE, $urandom), reset_ns);
    join_none
    while (!host.busy)
      #100;
    #(reset_ns);
    soft_reset(1'b1, 1'b1);
    while (host.busy)
      #100;
    send(9, create(MIXED, $urandom));

    // the configuration taken after a core soft reset must not depend on how many writes came before
    reg_write(BURST, 32'h40);
    soft_reset(1'b1, 1'b0);
    send(10, create(NOISE, $urandom));
    reg_write(BURST, 32'h20);
    reg_write(BURST, 32'h20);
    soft_reset(1'b1, 1'b0);
    send(11, create(NOISE, $urandom));
    reg_write(CONTROL, 32'h0);
    #1000;
    panel.de_mode = panel.DE_LOW;
    soft_reset(1'b1, 1'b0);
    send(12, create(FLAT, $urandom));
    wait_written(2.0e6);
    panel.de_mode = panel.DE_FREE;
    reg_write(CONTROL, 32'h4);
    reg_write(BURST, 32'hc0);

    // rst_n at its minimum length in mid-traffic
    for (int k = 0; k < 2; k++) begin
      reset_ns = real'($urandom_range(1000, 240000)) + real'(k) * 3.3;
      fork
        send_cut(13 + k, create(NOISE, $urandom), reset_ns);
      join_none
      while (!host.busy)
        #100;
      #(reset_ns);
      pin_reset(100.0 + real'($urandom_range(0, 99)) / 10.0);
      while (host.busy)
        #100;
      send(13 + k, create(MIXED, $urandom));
    end

    // Test mode takes every reset from rst_n alone and runs every flip-flop on clk. The host port then
    // takes one nibble at each clk edge from the first rising edge after rst_n rises.
    test_mode_band(21, create(MIXED, $urandom));

    // rst_n while both soft resets are held clears them too. It rises at a falling ring_clk edge and
    // the ring is latched at the second rising edge, which must be ignored, and then reads the ID
    // with a frame that starts at the third.
    reg_write(CONTROL, 32'h7, CORE_RESET);
    #(SNAPSHOT_NS);
    expect_reg(STATUS, 32'h6, 32'h7);
    @(negedge ring_clk);
    fork
      pin_reset(ring.period_ns);
    join_none
    #(ring.period_ns);
    ring.stray_latch = 1'b1;
    expect_reg(ID, 32'h46424301);
    if (ring.leaving !== '0)
      fail($sformatf("ring shifted out %h after a latch while rst_n was being released", ring.leaving));
    panel.de_mode = panel.DE_TIMING;
    expect_reg(CONTROL, 32'h4);
    wait_rdy(20000.0);
    for (int row = 0; row < 4; row++)
      send(row, create(row % 2 ? MIXED : SMOOTH, $urandom));
    wait_written(2.0e6);
    check_counters(1'b1);
    finish();
  endtask

  task automatic run();
    case (test)
      "workload": test_workload();
      "resets": test_resets();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish();
      end
    endcase
  endtask
  initial begin
    int differences;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    differences = load("tests/cases/bands.hex", "tests/cases/tiles.hex");
    differences += load("tests/cases/lane_bands.hex", "tests/cases/lane_tiles.hex", FIRST_LANE_BAND, LANE_BANDS);
    if (differences != 0)
      fail($sformatf("testbench codec differs from the reference model on %0d library tiles", differences));
    for (int id = FIRST_LANE_BAND; id < FIRST_LANE_BAND + LANE_BANDS; id++)
      for (int c = 0; c < 32; c++)
        if ((tiles[id][c] & 1023) != COMPRESSIBLE_BYTES)
          fail($sformatf("lane band %0d tile %0d has entry %h, not a code of %0d bytes", id - FIRST_LANE_BAND, c,
                         tiles[id][c], COMPRESSIBLE_BYTES));
    panel.pclk_period_ns = 2.0 * period_ns;
    ring.phase_ns = 5.0 * real'($urandom_range(0, 19));
    ring.running = 1'b1;
    forget_all();
    run();
  end

endmodule
