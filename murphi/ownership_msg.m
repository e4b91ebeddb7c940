const
  ROWS: 2;
  TILES: 2;
  COPIES: 2;
  CHANNELS: 2;
  VERSIONS: 3;
  -- faulty variant under test, 0 is the design
  BUG: 0;

type
  row_t: 0..ROWS-1;
  tile_t: 0..TILES-1;
  copy_t: 0..COPIES-1;
  channel_t: 0..CHANNELS-1;
  -- A version names one host band of one row. Version 0 is no complete band
  -- image: power-up contents, erased by BIST, or a burst under way or cut.
  version_t: 0..VERSIONS;
  label_map_t: array [version_t] of version_t;

  encoder_state_t: enum { ENC_IDLE, ENC_GATE, ENC_TILE, ENC_CLOSE };
  encoder_t: record
    state: encoder_state_t;
    row: row_t;
    version: version_t;
    copy: copy_t;
    tile: tile_t;
    write_waiting: boolean;
    writes_open: 0..TILES;
    length_open: boolean;
  end;

  -- wires between the encoder and the length table
  row_request_t: record
    valid: boolean;
    row: row_t;
  end;
  grant_t: record
    valid: boolean;
    copy: copy_t;
  end;
  length_write_t: record
    valid: boolean;
    row: row_t;
    version: version_t;
  end;
  row_done_t: record
    valid: boolean;
    row: row_t;
    version: version_t;
  end;

  burst_kind_t: enum { BURST_NONE, BURST_READ, BURST_WRITE };
  slot_request_t: record
    valid: boolean;
    row: row_t;
    copy: copy_t;
    tile: tile_t;
    version: version_t;
  end;
  channel_record_t: record
    write_request: slot_request_t;
    read_request: slot_request_t;
    burst: burst_kind_t;
    burst_row: row_t;
    burst_copy: copy_t;
    burst_tile: tile_t;
    burst_version: version_t;
    done_messages: 0..TILES;
    read_response: boolean;
    response_version: version_t;
  end;

  lane_state_t: enum { LANE_IDLE, LANE_LENGTH, LANE_READ, LANE_DRAIN, LANE_DONE };
  lane_record_t: record
    state: lane_state_t;
    row: row_t;
    tile: tile_t;
    copy: copy_t;
    length_version: version_t;
  end;

  bist_phase_t: enum { BIST_OFF, BIST_QUIESCE, BIST_RUN };

var
  encoder: encoder_t;
  row_request: row_request_t;
  grant: grant_t;
  length_write: length_write_t;
  length_ack: boolean;
  row_done: row_done_t;

  owner: array [row_t] of copy_t;
  pending: array [row_t] of boolean;
  valid: array [row_t] of boolean;
  length_table: array [row_t] of array [copy_t] of version_t;

  image: array [row_t] of array [copy_t] of array [tile_t] of version_t;
  channels: array [channel_t] of channel_record_t;
  lanes: array [channel_t] of lane_record_t;

  bist: bist_phase_t;

  -- reference state for the checks
  done_version: array [row_t] of version_t;
  shown_version: array [row_t] of version_t;
  completed: array [row_t] of boolean;

function channel_of(r: row_t): channel_t;
begin
  return r % CHANNELS;
end;

function writer_holds(r: row_t): boolean;
begin
  return (encoder.state = ENC_TILE | encoder.state = ENC_CLOSE) & encoder.row = r;
end;

function live(r: row_t; v: version_t): boolean;
begin
  if v = 0 then return true; end;
  if encoder.state != ENC_IDLE & encoder.row = r & encoder.version = v then return true; end;
  if length_write.valid & length_write.row = r & length_write.version = v then return true; end;
  if row_done.valid & row_done.row = r & row_done.version = v then return true; end;
  for k: copy_t do
    for t: tile_t do
      if image[r][k][t] = v then return true; end;
    end;
    if length_table[r][k] = v then return true; end;
  end;
  for n: channel_t do
    if channels[n].write_request.valid & channels[n].write_request.row = r & channels[n].write_request.version = v then return true; end;
    if channels[n].burst = BURST_WRITE & channels[n].burst_row = r & channels[n].burst_version = v then return true; end;
    if channels[n].read_response & channels[n].response_version = v & lanes[n].row = r then return true; end;
    if lanes[n].state = LANE_READ & lanes[n].row = r & lanes[n].length_version = v then return true; end;
  end;
  if pending[r] & done_version[r] = v then return true; end;
  if valid[r] & shown_version[r] = v then return true; end;
  return false;
end;

function fresh_version(r: row_t): version_t;
begin
  for v: version_t do
    if v != 0 & !live(r, v) then return v; end;
  end;
  return 0;
end;

-- relabelling to a canonical order of first appearance

procedure note(var labels: label_map_t; var next: version_t; v: version_t);
begin
  if v != 0 & labels[v] = 0 then
    labels[v] := next;
    if next < VERSIONS then next := next + 1; end;
  end;
end;

procedure canonicalize();
var labels: label_map_t;
    next: version_t;
begin
  for r: row_t do
    for v: version_t do labels[v] := 0; end;
    next := 1;
    if valid[r] then note(labels, next, shown_version[r]); end;
    if pending[r] then note(labels, next, done_version[r]); end;
    for k: copy_t do
      for t: tile_t do
        note(labels, next, image[r][k][t]);
      end;
      note(labels, next, length_table[r][k]);
    end;
    if encoder.state != ENC_IDLE & encoder.row = r then note(labels, next, encoder.version); end;
    if length_write.valid & length_write.row = r then note(labels, next, length_write.version); end;
    if row_done.valid & row_done.row = r then note(labels, next, row_done.version); end;
    for n: channel_t do
      if channels[n].write_request.valid & channels[n].write_request.row = r then note(labels, next, channels[n].write_request.version); end;
      if channels[n].burst = BURST_WRITE & channels[n].burst_row = r then note(labels, next, channels[n].burst_version); end;
      if channels[n].read_response & lanes[n].row = r then note(labels, next, channels[n].response_version); end;
      if lanes[n].state = LANE_READ & lanes[n].row = r then note(labels, next, lanes[n].length_version); end;
    end;

    if valid[r] then shown_version[r] := labels[shown_version[r]]; end;
    if pending[r] then done_version[r] := labels[done_version[r]]; end;
    for k: copy_t do
      for t: tile_t do
        image[r][k][t] := labels[image[r][k][t]];
      end;
      length_table[r][k] := labels[length_table[r][k]];
    end;
    if encoder.state != ENC_IDLE & encoder.row = r then encoder.version := labels[encoder.version]; end;
    if length_write.valid & length_write.row = r then length_write.version := labels[length_write.version]; end;
    if row_done.valid & row_done.row = r then row_done.version := labels[row_done.version]; end;
    for n: channel_t do
      if channels[n].write_request.valid & channels[n].write_request.row = r then
        channels[n].write_request.version := labels[channels[n].write_request.version];
      end;
      if channels[n].burst = BURST_WRITE & channels[n].burst_row = r then
        channels[n].burst_version := labels[channels[n].burst_version];
      end;
      if channels[n].read_response & lanes[n].row = r then
        channels[n].response_version := labels[channels[n].response_version];
      end;
      if lanes[n].state = LANE_READ & lanes[n].row = r then
        lanes[n].length_version := labels[lanes[n].length_version];
      end;
    end;
  end;
end;

-- state clearing

procedure clear_channel(n: channel_t);
begin
  channels[n].write_request.valid := false;
  undefine channels[n].write_request.row;
  undefine channels[n].write_request.copy;
  undefine channels[n].write_request.tile;
  undefine channels[n].write_request.version;
  channels[n].read_request.valid := false;
  undefine channels[n].read_request.row;
  undefine channels[n].read_request.copy;
  undefine channels[n].read_request.tile;
  undefine channels[n].read_request.version;
  channels[n].burst := BURST_NONE;
  undefine channels[n].burst_row;
  undefine channels[n].burst_copy;
  undefine channels[n].burst_tile;
  undefine channels[n].burst_version;
  channels[n].done_messages := 0;
  channels[n].read_response := false;
  undefine channels[n].response_version;
end;

procedure clear_encoder();
begin
  encoder.state := ENC_IDLE;
  undefine encoder.row;
  undefine encoder.version;
  undefine encoder.copy;
  undefine encoder.tile;
  encoder.write_waiting := false;
  encoder.writes_open := 0;
  encoder.length_open := false;
end;

procedure set_lane(n: channel_t; s: lane_state_t);
begin
  lanes[n].state := s;
  if s = LANE_LENGTH | s = LANE_DRAIN then
    lanes[n].row := n;
    lanes[n].tile := 0;
  else
    undefine lanes[n].row;
    undefine lanes[n].tile;
  end;
  undefine lanes[n].copy;
  undefine lanes[n].length_version;
end;

procedure clear_wires();
begin
  row_request.valid := false;
  undefine row_request.row;
  grant.valid := false;
  undefine grant.copy;
  length_write.valid := false;
  undefine length_write.row;
  undefine length_write.version;
  length_ack := false;
  row_done.valid := false;
  undefine row_done.row;
  undefine row_done.version;
end;

-- rst_n, the core soft reset and the end-of-BIST clear all act through
-- core_rst_n. HyperRAM and the length-table macros keep their contents and
-- a write burst in flight is cut short.
procedure core_reset();
begin
  clear_encoder();
  clear_wires();
  for r: row_t do
    owner[r] := 0;
    pending[r] := false;
    valid[r] := false;
    undefine done_version[r];
    undefine shown_version[r];
    completed[r] := false;
  end;
  for n: channel_t do
    if channels[n].burst = BURST_WRITE then
      image[channels[n].burst_row][channels[n].burst_copy][channels[n].burst_tile] := 0;
    end;
    clear_channel(n);
    set_lane(n, LANE_IDLE);
  end;
end;

startstate "power-up"
begin
  for r: row_t do
    for k: copy_t do
      for t: tile_t do
        image[r][k][t] := 0;
      end;
      length_table[r][k] := 0;
    end;
  end;
  for n: channel_t do
    clear_channel(n);
  end;
  bist := BIST_OFF;
  core_reset();
end;

-- encoder

-- a full host band half for row r; host_rdy is low during BIST
ruleset r: row_t do
  rule "encoder takes band"
    encoder.state = ENC_IDLE & bist = BIST_OFF &
    !row_request.valid &
    (BUG = 4 | !row_done.valid) &
    fresh_version(r) != 0
  ==>
  begin
    encoder.version := fresh_version(r);
    encoder.state := ENC_GATE;
    encoder.row := r;
    row_request.valid := true;
    row_request.row := r;
    canonicalize();
  end;
end;

rule "encoder receives grant"
  grant.valid
==>
begin
  if encoder.state != ENC_GATE then
    error "grant while the encoder does not wait for one";
  end;
  if completed[encoder.row] then
    error "a completed band of this row was never shown";
  end;
  encoder.state := ENC_TILE;
  encoder.copy := grant.copy;
  encoder.tile := 0;
  for t: tile_t do
    image[encoder.row][grant.copy][t] := 0;
  end;
  length_table[encoder.row][grant.copy] := 0;
  grant.valid := false;
  undefine grant.copy;
  canonicalize();
end;

rule "encoder codes tile"
  encoder.state = ENC_TILE & !encoder.write_waiting & !encoder.length_open &
  !channels[channel_of(encoder.row)].write_request.valid
==>
var n: channel_t;
begin
  n := channel_of(encoder.row);
  channels[n].write_request.valid := true;
  channels[n].write_request.row := encoder.row;
  channels[n].write_request.copy := encoder.copy;
  channels[n].write_request.tile := encoder.tile;
  channels[n].write_request.version := encoder.version;
  encoder.write_waiting := true;
  if encoder.tile = TILES - 1 then
    length_write.valid := true;
    length_write.row := encoder.row;
    length_write.version := encoder.version;
    encoder.length_open := true;
  end;
end;

rule "encoder receives length ack"
  length_ack
==>
begin
  if !encoder.length_open then
    error "length ack with no length write open";
  end;
  length_ack := false;
  encoder.length_open := false;
end;

ruleset n: channel_t do
  rule "encoder receives write done"
    channels[n].done_messages > 0
  ==>
  begin
    if !(encoder.state = ENC_TILE | encoder.state = ENC_CLOSE) then
      error "write done while the encoder has no row";
    end;
    if encoder.writes_open = 0 | channel_of(encoder.row) != n then
      error "write done with no burst open on that channel";
    end;
    channels[n].done_messages := channels[n].done_messages - 1;
    encoder.writes_open := encoder.writes_open - 1;
  end;
end;

rule "encoder finishes row"
  encoder.state = ENC_CLOSE & encoder.writes_open = 0 &
  (BUG = 1 | !encoder.length_open) &
  !row_done.valid
==>
begin
  row_done.valid := true;
  row_done.row := encoder.row;
  row_done.version := encoder.version;
  completed[encoder.row] := true;
  clear_encoder();
  canonicalize();
end;

-- length table and row state

rule "ltab grants row"
  row_request.valid & !grant.valid & !pending[row_request.row]
==>
begin
  grant.valid := true;
  grant.copy := 1 - owner[row_request.row];
  row_request.valid := false;
  undefine row_request.row;
end;

rule "ltab writes length"
  length_write.valid & !length_ack & bist != BIST_RUN
==>
var r: row_t;
    k: copy_t;
begin
  r := length_write.row;
  k := 1 - owner[r];
  if !writer_holds(r) then
    error "length entry written for a row that the writer does not hold";
  end;
  if k != encoder.copy then
    error "length entry written outside the writer copy";
  end;
  length_table[r][k] := length_write.version;
  length_write.valid := false;
  undefine length_write.row;
  undefine length_write.version;
  length_ack := true;
  canonicalize();
end;

rule "ltab marks row pending"
  row_done.valid
==>
var r: row_t;
begin
  r := row_done.row;
  if pending[r] then
    error "row done for a row that is already pending";
  end;
  pending[r] := true;
  done_version[r] := row_done.version;
  row_done.valid := false;
  undefine row_done.row;
  undefine row_done.version;
  canonicalize();
end;

-- channels

ruleset n: channel_t do
  rule "channel starts write burst"
    bist = BIST_OFF & channels[n].burst = BURST_NONE &
    channels[n].write_request.valid & !channels[n].read_request.valid
  ==>
  var r: row_t;
      k: copy_t;
  begin
    r := channels[n].write_request.row;
    k := channels[n].write_request.copy;
    if k = owner[r] then
      error "write burst to the display copy";
    end;
    if (lanes[n].state = LANE_LENGTH | lanes[n].state = LANE_READ) & lanes[n].row = r & !isundefined(lanes[n].copy) then
      if lanes[n].copy = k then
        error "write burst to a copy that a lane is reading";
      end;
    end;
    channels[n].burst := BURST_WRITE;
    channels[n].burst_row := r;
    channels[n].burst_copy := k;
    channels[n].burst_tile := channels[n].write_request.tile;
    channels[n].burst_version := channels[n].write_request.version;
    image[r][k][channels[n].write_request.tile] := 0;
    channels[n].write_request.valid := false;
    undefine channels[n].write_request.row;
    undefine channels[n].write_request.copy;
    undefine channels[n].write_request.tile;
    undefine channels[n].write_request.version;
    encoder.write_waiting := false;
    encoder.writes_open := encoder.writes_open + 1;
    if encoder.tile = TILES - 1 then
      encoder.state := ENC_CLOSE;
    else
      encoder.tile := encoder.tile + 1;
    end;
    canonicalize();
  end;

  rule "channel ends write burst"
    channels[n].burst = BURST_WRITE & channels[n].done_messages < TILES
  ==>
  begin
    image[channels[n].burst_row][channels[n].burst_copy][channels[n].burst_tile] := channels[n].burst_version;
    channels[n].done_messages := channels[n].done_messages + 1;
    channels[n].burst := BURST_NONE;
    undefine channels[n].burst_row;
    undefine channels[n].burst_copy;
    undefine channels[n].burst_tile;
    undefine channels[n].burst_version;
    canonicalize();
  end;

  rule "channel starts read burst"
    bist = BIST_OFF & channels[n].burst = BURST_NONE &
    channels[n].read_request.valid & !channels[n].read_response
  ==>
  var r: row_t;
      k: copy_t;
  begin
    r := channels[n].read_request.row;
    k := channels[n].read_request.copy;
    if writer_holds(r) & encoder.copy = k then
      error "read burst from the copy that the writer holds";
    end;
    channels[n].burst := BURST_READ;
    channels[n].burst_row := r;
    channels[n].burst_copy := k;
    channels[n].burst_tile := channels[n].read_request.tile;
    channels[n].read_request.valid := false;
    undefine channels[n].read_request.row;
    undefine channels[n].read_request.copy;
    undefine channels[n].read_request.tile;
  end;

  rule "channel ends read burst"
    channels[n].burst = BURST_READ
  ==>
  begin
    channels[n].read_response := true;
    channels[n].response_version := image[channels[n].burst_row][channels[n].burst_copy][channels[n].burst_tile];
    channels[n].burst := BURST_NONE;
    undefine channels[n].burst_row;
    undefine channels[n].burst_copy;
    undefine channels[n].burst_tile;
    canonicalize();
  end;
end;

-- decode lanes

ruleset n: channel_t do
  rule "lane reads length entry"
    lanes[n].state = LANE_LENGTH & bist != BIST_RUN &
    !channels[n].read_request.valid & !channels[n].read_response
  ==>
  var r: row_t;
  begin
    r := lanes[n].row;
    lanes[n].copy := owner[r];
    if !valid[r] then
      set_lane(n, LANE_DONE);
    else
      lanes[n].length_version := length_table[r][lanes[n].copy];
      lanes[n].state := LANE_READ;
      channels[n].read_request.valid := true;
      channels[n].read_request.row := r;
      channels[n].read_request.copy := lanes[n].copy;
      channels[n].read_request.tile := lanes[n].tile;
    end;
    canonicalize();
  end;

  rule "lane receives read data"
    channels[n].read_response
  ==>
  var r: row_t;
      t: tile_t;
  begin
    if lanes[n].state = LANE_DRAIN then
      set_lane(n, LANE_LENGTH);
    elsif lanes[n].state = LANE_READ & !channels[n].read_request.valid then
      r := lanes[n].row;
      t := lanes[n].tile;
      if lanes[n].length_version != channels[n].response_version then
        error "tile decoded with lengths of another band";
      end;
      if channels[n].response_version = 0 then
        error "tile decoded from an incomplete or erased image";
      end;
      if !valid[r] then
        error "tile decoded for an invalid row";
      end;
      if channels[n].response_version != shown_version[r] then
        error "tile decoded from a band other than the row's display band";
      end;
      if t < TILES - 1 then
        lanes[n].tile := t + 1;
        channels[n].read_request.valid := true;
        channels[n].read_request.row := r;
        channels[n].read_request.copy := lanes[n].copy;
        channels[n].read_request.tile := t + 1;
      else
        set_lane(n, LANE_DONE);
      end;
    else
      error "read data that the lane does not expect";
    end;
    channels[n].read_response := false;
    undefine channels[n].response_version;
    canonicalize();
  end;
end;

-- frame control

-- start of vertical blanking: the swap, then frame_go to the lanes and the
-- display buffer. It may come at any point of a lane's work, as it does when
-- a lane runs late.
rule "vertical blanking"
  bist = BIST_OFF
==>
var k: copy_t;
begin
  for r: row_t do
    if pending[r] then
      k := 1 - owner[r];
      if writer_holds(r) then
        error "swap of a row that the writer holds";
      end;
      for t: tile_t do
        if image[r][k][t] != done_version[r] then
          error "swap of an incomplete row";
        end;
      end;
      if length_table[r][k] != done_version[r] then
        error "swap of a row whose length word is not written";
      end;
      owner[r] := k;
      pending[r] := false;
      valid[r] := true;
      completed[r] := false;
      shown_version[r] := done_version[r];
      undefine done_version[r];
    end;
  end;
  for n: channel_t do
    if channels[n].read_request.valid then
      channels[n].read_request.valid := false;
      undefine channels[n].read_request.row;
      undefine channels[n].read_request.copy;
      undefine channels[n].read_request.tile;
    end;
    if BUG != 3 & (channels[n].burst = BURST_READ | channels[n].read_response) then
      set_lane(n, LANE_DRAIN);
    else
      set_lane(n, LANE_LENGTH);
    end;
  end;
  canonicalize();
end;

-- resets and memory BIST

rule "core soft reset"
  true
==>
begin
  core_reset();
  canonicalize();
end;

rule "BIST start"
  bist = BIST_OFF
==>
begin
  bist := BIST_QUIESCE;
end;

rule "BIST runs"
  bist = BIST_QUIESCE &
  forall n: channel_t do channels[n].burst = BURST_NONE endforall
==>
begin
  bist := BIST_RUN;
  for r: row_t do
    for k: copy_t do
      length_table[r][k] := 0;
    end;
  end;
  canonicalize();
end;

rule "BIST ends"
  bist = BIST_RUN
==>
begin
  bist := BIST_OFF;
  if BUG = 2 then
    for r: row_t do
      valid[r] := false;
      undefine shown_version[r];
    end;
  else
    core_reset();
  end;
  canonicalize();
end;

-- ownership

invariant "writer never holds the display copy"
  forall r: row_t do
    writer_holds(r) -> encoder.copy != owner[r]
  endforall;

invariant "writer never writes a pending row"
  forall r: row_t do
    writer_holds(r) -> !pending[r]
  endforall;

invariant "no write burst on the display copy"
  forall n: channel_t do
    channels[n].burst = BURST_WRITE -> channels[n].burst_copy != owner[channels[n].burst_row]
  endforall;

-- progress

liveness "encoder, row state and lanes can all come to rest"
  encoder.state = ENC_IDLE &
  (forall r: row_t do !pending[r] endforall) &
  (forall n: channel_t do lanes[n].state = LANE_DONE endforall);
