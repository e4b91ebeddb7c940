const
  ROWS: 2;
  TILES: 2;
  COPIES: 2;
  CHANNELS: 2;
  VERSIONS: 3;
  CODE_CYCLES: 1;
  FRAME_GO_DELAY: 2;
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
  take_t: 0..ROWS;

  encoder_state_t: enum { ENC_IDLE, ENC_GATE, ENC_CODE, ENC_WRITE, ENC_CLOSE };
  encoder_t: record
    state: encoder_state_t;
    row: row_t;
    version: version_t;
    copy: copy_t;
    tile: tile_t;
    count: 0..CODE_CYCLES;
    row_req: boolean;
    wr_req: boolean;
    lt_wr_req: boolean;
    writes_open: 0..TILES;
    row_done: boolean;
    row_done_row: row_t;
    row_done_version: version_t;
  end;

  -- registered row_done of the faulty variant 2
  done_register_t: record
    valid: boolean;
    row: row_t;
    version: version_t;
  end;

  length_read_t: record
    valid: boolean;
    copy: copy_t;
    row_valid: boolean;
    version: version_t;
  end;

  burst_kind_t: enum { BURST_NONE, BURST_READ, BURST_WRITE };
  channel_record_t: record
    burst: burst_kind_t;
    row: row_t;
    copy: copy_t;
    tile: tile_t;
    version: version_t;
    wr_done: boolean;
    rd_done: boolean;
    rd_version: version_t;
  end;

  lane_state_t: enum { LANE_IDLE, LANE_LT_REQ, LANE_LT_WAIT, LANE_RD_REQ, LANE_RD_WAIT, LANE_DRAIN, LANE_DONE };
  lane_record_t: record
    state: lane_state_t;
    row: row_t;
    tile: tile_t;
    copy: copy_t;
    length_version: version_t;
    frame_valid: boolean;
    frame_version: version_t;
  end;

  bist_phase_t: enum { BIST_OFF, BIST_QUIESCE };

var
  encoder: encoder_t;
  done_register: done_register_t;

  owner: array [row_t] of copy_t;
  pending: array [row_t] of boolean;
  valid: array [row_t] of boolean;
  length_table: array [row_t] of array [copy_t] of version_t;
  length_read: array [channel_t] of length_read_t;

  image: array [row_t] of array [copy_t] of array [tile_t] of version_t;
  channels: array [channel_t] of channel_record_t;
  lanes: array [channel_t] of lane_record_t;

  swap: boolean;
  go_delay: array [1..FRAME_GO_DELAY] of boolean;

  bist: bist_phase_t;

  done_version: array [row_t] of version_t;
  shown_version: array [row_t] of version_t;
  completed: array [row_t] of boolean;

function channel_of(r: row_t): channel_t;
begin
  return r % CHANNELS;
end;

function writer_holds(r: row_t): boolean;
begin
  return (encoder.state = ENC_CODE | encoder.state = ENC_WRITE | encoder.state = ENC_CLOSE) & encoder.row = r;
end;

function lane_active(n: channel_t): boolean;
begin
  return lanes[n].state = LANE_RD_REQ | lanes[n].state = LANE_RD_WAIT |
         ((lanes[n].state = LANE_LT_REQ | lanes[n].state = LANE_LT_WAIT) & lanes[n].tile != 0);
end;

function lane_has_lengths(n: channel_t): boolean;
begin
  return lanes[n].state = LANE_RD_REQ | lanes[n].state = LANE_RD_WAIT;
end;

function lane_framed(n: channel_t): boolean;
begin
  return lanes[n].state != LANE_IDLE & lanes[n].state != LANE_DONE;
end;

function live(r: row_t; v: version_t): boolean;
begin
  if v = 0 then return true; end;
  if encoder.state != ENC_IDLE & encoder.row = r & encoder.version = v then return true; end;
  if encoder.row_done & encoder.row_done_row = r & encoder.row_done_version = v then return true; end;
  if done_register.valid & done_register.row = r & done_register.version = v then return true; end;
  for k: copy_t do
    for t: tile_t do
      if image[r][k][t] = v then return true; end;
    end;
    if length_table[r][k] = v then return true; end;
  end;
  for n: channel_t do
    if channels[n].burst = BURST_WRITE & channels[n].row = r & channels[n].version = v then return true; end;
    if channels[n].rd_done & n = channel_of(r) & channels[n].rd_version = v then return true; end;
    if length_read[n].valid & n = channel_of(r) & length_read[n].row_valid & length_read[n].version = v then return true; end;
    if lane_has_lengths(n) & lanes[n].row = r & lanes[n].length_version = v then return true; end;
    if n = channel_of(r) & lane_framed(n) & lanes[n].frame_valid & lanes[n].frame_version = v then return true; end;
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
    if encoder.row_done & encoder.row_done_row = r then note(labels, next, encoder.row_done_version); end;
    if done_register.valid & done_register.row = r then note(labels, next, done_register.version); end;
    for n: channel_t do
      if channels[n].burst = BURST_WRITE & channels[n].row = r then note(labels, next, channels[n].version); end;
      if channels[n].rd_done & n = channel_of(r) then note(labels, next, channels[n].rd_version); end;
      if length_read[n].valid & n = channel_of(r) & length_read[n].row_valid then note(labels, next, length_read[n].version); end;
      if lane_has_lengths(n) & lanes[n].row = r then note(labels, next, lanes[n].length_version); end;
      if n = channel_of(r) & lane_framed(n) & lanes[n].frame_valid then note(labels, next, lanes[n].frame_version); end;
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
    if encoder.row_done & encoder.row_done_row = r then encoder.row_done_version := labels[encoder.row_done_version]; end;
    if done_register.valid & done_register.row = r then done_register.version := labels[done_register.version]; end;
    for n: channel_t do
      if channels[n].burst = BURST_WRITE & channels[n].row = r then channels[n].version := labels[channels[n].version]; end;
      if channels[n].rd_done & n = channel_of(r) then channels[n].rd_version := labels[channels[n].rd_version]; end;
      if length_read[n].valid & n = channel_of(r) & length_read[n].row_valid then
        length_read[n].version := labels[length_read[n].version];
      end;
      if lane_has_lengths(n) & lanes[n].row = r then lanes[n].length_version := labels[lanes[n].length_version]; end;
      if n = channel_of(r) & lane_framed(n) & lanes[n].frame_valid then
        lanes[n].frame_version := labels[lanes[n].frame_version];
      end;
    end;
  end;
end;

-- state clearing

procedure clear_encoder();
begin
  encoder.state := ENC_IDLE;
  undefine encoder.row;
  undefine encoder.version;
  undefine encoder.copy;
  undefine encoder.tile;
  undefine encoder.count;
  encoder.row_req := false;
  encoder.wr_req := false;
  encoder.lt_wr_req := false;
  encoder.writes_open := 0;
end;

procedure clear_row_done();
begin
  encoder.row_done := false;
  undefine encoder.row_done_row;
  undefine encoder.row_done_version;
end;

procedure clear_burst(n: channel_t);
begin
  channels[n].burst := BURST_NONE;
  undefine channels[n].row;
  undefine channels[n].copy;
  undefine channels[n].tile;
  undefine channels[n].version;
end;

procedure clear_read_data(n: channel_t);
begin
  channels[n].rd_done := false;
  undefine channels[n].rd_version;
end;

procedure clear_length_read(n: channel_t);
begin
  length_read[n].valid := false;
  undefine length_read[n].copy;
  undefine length_read[n].row_valid;
  undefine length_read[n].version;
end;

-- frame_valid and frame_version record the row as it stands for the frame
-- that the lane works on, for the checks only
procedure set_lane(n: channel_t; s: lane_state_t);
begin
  lanes[n].state := s;
  if s = LANE_LT_REQ | s = LANE_DRAIN then
    lanes[n].row := n;
    lanes[n].tile := 0;
  else
    undefine lanes[n].row;
    undefine lanes[n].tile;
  end;
  undefine lanes[n].copy;
  undefine lanes[n].length_version;
  if lane_framed(n) then
    lanes[n].frame_valid := valid[n];
    if valid[n] then
      lanes[n].frame_version := shown_version[n];
    else
      undefine lanes[n].frame_version;
    end;
  else
    undefine lanes[n].frame_valid;
    undefine lanes[n].frame_version;
  end;
end;

procedure core_reset();
begin
  clear_encoder();
  clear_row_done();
  done_register.valid := false;
  undefine done_register.row;
  undefine done_register.version;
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
      image[channels[n].row][channels[n].copy][channels[n].tile] := 0;
    end;
    clear_burst(n);
    channels[n].wr_done := false;
    clear_read_data(n);
    clear_length_read(n);
    set_lane(n, LANE_IDLE);
  end;
  swap := false;
  for i: 1..FRAME_GO_DELAY do go_delay[i] := false; end;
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
    clear_burst(n);
  end;
  bist := BIST_OFF;
  core_reset();
end;

-- one clk_core cycle
-- Every variable is a flip-flop unless it is local to this rule. Host bands,
-- burst ends and the start of blanking are free inputs of the cycle.

ruleset take: take_t; end0: boolean; end1: boolean; vb_start: boolean do
  rule "clock"
    (take = 0 | (encoder.state = ENC_IDLE & bist = BIST_OFF & fresh_version(take - 1) != 0)) &
    (!end0 | channels[0].burst != BURST_NONE) &
    (!end1 | channels[1].burst != BURST_NONE) &
    (!vb_start | (bist = BIST_OFF & !swap & forall i: 1..FRAME_GO_DELAY do !go_delay[i] endforall))
  ==>
  var
    burst_end: array [channel_t] of boolean;
    frame_go: boolean;
    row_grant: boolean;
    row_copy: copy_t;
    lt_wr_ack: boolean;
    lt_read: array [channel_t] of boolean;
    rd_ack: array [channel_t] of boolean;
    wr_ack: array [channel_t] of boolean;
    wr_done_seen: array [channel_t] of boolean;
    rd_done_seen: array [channel_t] of boolean;
    rd_seen_version: array [channel_t] of version_t;
    read_busy: array [channel_t] of boolean;
    length_seen: array [channel_t] of length_read_t;
    n: channel_t;
    r: row_t;
    k: copy_t;
    v: version_t;
    done_valid: boolean;
    done_row: row_t;
    done_version_in: version_t;
  begin
    burst_end[0] := end0;
    burst_end[1] := end1;
    frame_go := go_delay[FRAME_GO_DELAY];
    for m: channel_t do
      length_seen[m] := length_read[m];
    end;

    -- row gate, from the row state flops of this cycle
    row_grant := false;
    if encoder.state = ENC_GATE & encoder.row_req & !pending[encoder.row] then
      row_grant := true;
      row_copy := 1 - owner[encoder.row];
    end;

    -- length-table macro port: a lane read goes first
    lt_wr_ack := false;
    for m: channel_t do
      lt_read[m] := lanes[m].state = LANE_LT_REQ;
    end;
    if encoder.lt_wr_req & !lt_read[channel_of(encoder.row)] then
      lt_wr_ack := true;
    end;

    -- channel arbitration at a burst boundary: reads first
    for m: channel_t do
      rd_ack[m] := false;
      wr_ack[m] := false;
      read_busy[m] := channels[m].burst = BURST_READ | channels[m].rd_done;
      if channels[m].burst = BURST_NONE & bist = BIST_OFF then
        if lanes[m].state = LANE_RD_REQ then
          rd_ack[m] := true;
        elsif encoder.wr_req & channel_of(encoder.row) = m then
          wr_ack[m] := true;
        end;
      end;
      wr_done_seen[m] := channels[m].wr_done;
      rd_done_seen[m] := channels[m].rd_done;
      if channels[m].rd_done then
        rd_seen_version[m] := channels[m].rd_version;
      else
        undefine rd_seen_version[m];
      end;
    end;

    -- row_done as the length table sees it this cycle
    if BUG = 2 then
      done_valid := done_register.valid;
      if done_valid then
        done_row := done_register.row;
        done_version_in := done_register.version;
      end;
    else
      done_valid := encoder.row_done;
      if done_valid then
        done_row := encoder.row_done_row;
        done_version_in := encoder.row_done_version;
      end;
    end;

    -- length table: macro port
    for m: channel_t do
      if lt_read[m] then
        r := lanes[m].row;
        length_read[m].valid := true;
        length_read[m].copy := owner[r];
        length_read[m].row_valid := valid[r];
        if valid[r] then
          length_read[m].version := length_table[r][owner[r]];
        else
          undefine length_read[m].version;
        end;
      else
        clear_length_read(m);
      end;
    end;
    if lt_wr_ack then
      r := encoder.row;
      k := 1 - owner[r];
      if k != encoder.copy then
        error "length word written outside the writer copy";
      end;
      length_table[r][k] := encoder.version;
    end;

    -- length table: row state. The swap flop is gated with quiesce again
    -- here, since BIST can start between vb_start and the swap.
    if swap & (bist = BIST_OFF | BUG = 4) then
      if bist != BIST_OFF then
        error "swap during quiesce";
      end;
      for q: row_t do
        if pending[q] then
          k := 1 - owner[q];
          if writer_holds(q) then
            error "swap of a row that the writer holds";
          end;
          for t: tile_t do
            if image[q][k][t] != done_version[q] then
              error "swap of an incomplete row";
            end;
          end;
          if length_table[q][k] != done_version[q] then
            error "swap of a row whose length word is not written";
          end;
          owner[q] := k;
          valid[q] := true;
          shown_version[q] := done_version[q];
          completed[q] := false;
        end;
        pending[q] := false;
        undefine done_version[q];
      end;
    end;
    if done_valid & !(BUG = 1 & swap & (bist = BIST_OFF | BUG = 4)) then
      if pending[done_row] then
        error "row done for a row that is already pending";
      end;
      pending[done_row] := true;
      done_version[done_row] := done_version_in;
    end;
    if BUG = 2 then
      done_register.valid := encoder.row_done;
      if encoder.row_done then
        done_register.row := encoder.row_done_row;
        done_register.version := encoder.row_done_version;
      else
        undefine done_register.row;
        undefine done_register.version;
      end;
    end;

    -- channels
    for m: channel_t do
      channels[m].wr_done := false;
      clear_read_data(m);
      if burst_end[m] then
        if channels[m].burst = BURST_WRITE then
          image[channels[m].row][channels[m].copy][channels[m].tile] := channels[m].version;
          channels[m].wr_done := true;
        else
          channels[m].rd_done := true;
          channels[m].rd_version := image[channels[m].row][channels[m].copy][channels[m].tile];
        end;
        clear_burst(m);
      elsif rd_ack[m] then
        channels[m].burst := BURST_READ;
        channels[m].row := lanes[m].row;
        channels[m].copy := lanes[m].copy;
        channels[m].tile := lanes[m].tile;
        undefine channels[m].version;
        if writer_holds(lanes[m].row) & encoder.copy = lanes[m].copy & !frame_go then
          error "read burst from the copy that the writer holds";
        end;
      elsif wr_ack[m] then
        r := encoder.row;
        k := encoder.copy;
        if k = owner[r] then
          error "write burst to the display copy";
        end;
        if lane_active(m) & lanes[m].row = r & lanes[m].copy = k then
          error "write burst to a copy that a lane is reading";
        end;
        channels[m].burst := BURST_WRITE;
        channels[m].row := r;
        channels[m].copy := k;
        channels[m].tile := encoder.tile;
        channels[m].version := encoder.version;
        image[r][k][encoder.tile] := 0;
      end;
    end;

    -- encoder
    clear_row_done();
    for m: channel_t do
      if wr_done_seen[m] then
        if encoder.writes_open = 0 then
          error "write done with no burst open";
        end;
        encoder.writes_open := encoder.writes_open - 1;
      end;
    end;
    switch encoder.state
    case ENC_IDLE:
      if take != 0 then
        v := fresh_version(take - 1);
        encoder.state := ENC_GATE;
        encoder.row := take - 1;
        encoder.version := v;
        encoder.row_req := true;
      end;
    case ENC_GATE:
      if row_grant then
        if completed[encoder.row] then
          error "a completed band of this row was never shown";
        end;
        encoder.state := ENC_CODE;
        encoder.row_req := false;
        encoder.copy := row_copy;
        encoder.tile := 0;
        encoder.count := 0;
        for t: tile_t do
          image[encoder.row][row_copy][t] := 0;
        end;
        length_table[encoder.row][row_copy] := 0;
      end;
    case ENC_CODE:
      if encoder.count = CODE_CYCLES - 1 then
        undefine encoder.count;
        encoder.state := ENC_WRITE;
        encoder.wr_req := true;
        encoder.lt_wr_req := encoder.tile = TILES - 1;
      else
        encoder.count := encoder.count + 1;
      end;
    case ENC_WRITE:
      if wr_ack[channel_of(encoder.row)] then
        encoder.wr_req := false;
        encoder.writes_open := encoder.writes_open + 1;
      end;
      if lt_wr_ack then
        encoder.lt_wr_req := false;
      end;
      if !encoder.wr_req & !encoder.lt_wr_req then
        if encoder.tile = TILES - 1 then
          encoder.state := ENC_CLOSE;
        else
          encoder.tile := encoder.tile + 1;
          encoder.count := 0;
          encoder.state := ENC_CODE;
        end;
      end;
    case ENC_CLOSE:
      if encoder.writes_open = 0 then
        completed[encoder.row] := true;
        encoder.row_done := true;
        encoder.row_done_row := encoder.row;
        encoder.row_done_version := encoder.version;
        clear_encoder();
      end;
    end;

    -- lanes
    for m: channel_t do
      if rd_done_seen[m] & !(lanes[m].state = LANE_RD_WAIT | lanes[m].state = LANE_DRAIN | frame_go) then
        error "read data that the lane does not expect";
      end;
      if frame_go then
        if (BUG != 3 & (channels[m].burst = BURST_READ | channels[m].rd_done)) | (BUG = 3 & read_busy[m]) then
          set_lane(m, LANE_DRAIN);
        else
          set_lane(m, LANE_LT_REQ);
        end;
        clear_length_read(m);
      else
        switch lanes[m].state
        case LANE_LT_REQ:
          if lt_read[m] then
            lanes[m].state := LANE_LT_WAIT;
          end;
        case LANE_LT_WAIT:
          if length_seen[m].valid then
            if length_seen[m].row_valid != lanes[m].frame_valid then
              error "row valid bit changed within a frame";
            end;
            if !length_seen[m].row_valid then
              set_lane(m, LANE_DONE);
            else
              if lanes[m].tile = 0 then
                lanes[m].copy := length_seen[m].copy;
              elsif lanes[m].copy != length_seen[m].copy then
                error "display copy changed under a lane";
              end;
              lanes[m].length_version := length_seen[m].version;
              lanes[m].state := LANE_RD_REQ;
            end;
          end;
        case LANE_RD_REQ:
          if rd_ack[m] then
            lanes[m].state := LANE_RD_WAIT;
          end;
        case LANE_RD_WAIT:
          if rd_done_seen[m] then
            r := lanes[m].row;
            if lanes[m].length_version != rd_seen_version[m] then
              error "tile decoded with lengths of another band";
            end;
            if rd_seen_version[m] = 0 then
              error "tile decoded from an incomplete or erased image";
            end;
            if !lanes[m].frame_valid then
              error "tile decoded for an invalid row";
            end;
            if rd_seen_version[m] != lanes[m].frame_version then
              error "tile decoded from a band other than the row's display band";
            end;
            if lanes[m].tile = TILES - 1 then
              set_lane(m, LANE_DONE);
            else
              lanes[m].tile := lanes[m].tile + 1;
              undefine lanes[m].length_version;
              lanes[m].state := LANE_LT_REQ;
            end;
          end;
        case LANE_DRAIN:
          if rd_done_seen[m] then
            lanes[m].state := LANE_LT_REQ;
          end;
        else
        end;
      end;
    end;

    -- frame control: swap at vb_start, frame_go FRAME_GO_DELAY cycles later
    for i := FRAME_GO_DELAY to 2 by -1 do
      go_delay[i] := go_delay[i - 1];
    end;
    go_delay[1] := swap;
    swap := vb_start & bist = BIST_OFF;

    canonicalize();
  end;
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

-- March C- leaves the length-table macros at zero, then the end-of-BIST
-- clear resets the core. The run itself is not modelled cycle by cycle.
rule "BIST runs and ends"
  bist = BIST_QUIESCE &
  forall n: channel_t do channels[n].burst = BURST_NONE endforall
==>
begin
  for r: row_t do
    for k: copy_t do
      length_table[r][k] := 0;
    end;
  end;
  bist := BIST_OFF;
  core_reset();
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
    channels[n].burst = BURST_WRITE -> channels[n].copy != owner[channels[n].row]
  endforall;

-- progress

liveness "encoder, row state and lanes can all come to rest"
  encoder.state = ENC_IDLE & !encoder.row_done & !done_register.valid &
  (forall r: row_t do !pending[r] endforall) &
  (forall n: channel_t do lanes[n].state = LANE_DONE endforall);
