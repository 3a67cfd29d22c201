-- Lookup pipeline, fill path, scrub and miss tracker of one slice, cycle by cycle

const
  -- 0 is the design. The others are known-bad rules that the checks must reject:
  -- 1 pins of the first plan (both places until the packet leaves), 2 fill checks
  -- pins when it reads its victim instead of at the write, 3 fill is written
  -- whatever its generation, 4 top reads sts_gen_busy one cycle early
  VARIANT: 0;

  QUEUE_DEPTH: 1;
  TRACKER_DEPTH: 2;

  -- lookups, rotations and broadcasts for other slices in one run
  LOOKUPS: 3;
  ROTATIONS: 3;
  FOREIGN: 2;

  -- cycles after a toggle before the top reads sts_gen_busy: one for the
  -- configuration register, one for the busy register
  SETTLE: 2;

type
  spi_t: 0..1;
  gen_t: 0..1;
  version_t: 0..2;
  bank_t: 0..1;
  entry_t: 0..TRACKER_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  request_count_t: 0..TRACKER_DEPTH;
  scrub_place_t: 0..2;

  key_t: record
    spi: spi_t;
    gen: gen_t;
    version: version_t;
    err: boolean;
  end;

  tag_t: record
    valid: boolean;
    spi: spi_t;
    gen: gen_t;
  end;

  probe_t: record
    valid: boolean;
    spi: spi_t;
    gen: gen_t;
    slot_valid: boolean;
    expect_version: version_t;
    expect_err: boolean;
    tags: array [bank_t] of tag_t;
  end;

  packet_t: record
    spi: spi_t;
    gen: gen_t;
    hit: boolean;
    bank: bank_t;
    entry: entry_t;
    expect_version: version_t;
    expect_err: boolean;
  end;

  key_read_t: record
    valid: boolean;
    packet: packet_t;
    key: key_t;
  end;

  tracker_state_t: enum { T_FREE, T_WAIT, T_FILLED };

  tracker_entry_t: record
    state: tracker_state_t;
    spi: spi_t;
    gen: gen_t;
    key: key_t;
    waiting: 0..QUEUE_DEPTH+1;
    written: boolean;
  end;

  fill_state_t: enum { F_IDLE, F_READ, F_WRITE };

  fill_t: record
    state: fill_state_t;
    spi: spi_t;
    gen: gen_t;
    key: key_t;
    tags: array [bank_t] of tag_t;
    pins: array [bank_t] of boolean;
    lookup_or_hit_pins: array [bank_t] of boolean;
  end;

  scrub_phase_t: enum { S_READ, S_CLEAR };

  slice_t: record
    last_gen: gen_t;
    lookup: probe_t;
    lookup_loaded: boolean;
    tag_read: probe_t;
    tags: array [bank_t] of tag_t;
    keys: array [bank_t] of key_t;
    replacement: bank_t;
    queue: array [queue_index_t] of packet_t;
    queue_count: queue_count_t;
    key_read: key_read_t;
    tracker: array [entry_t] of tracker_entry_t;
    requests: array [entry_t] of entry_t;
    request_count: request_count_t;
    fill: fill_t;
    scrub_place: scrub_place_t;
    scrub_phase: scrub_phase_t;
    gen_busy: boolean;
  end;

  rotation_t: enum { ROT_IDLE, ROT_WAIT };

  top_t: record
    gen: gen_t;
    copy_valid: array [gen_t] of boolean;
    copy_version: array [gen_t] of version_t;
    rotation: rotation_t;
    settle: 0..SETTLE;
    cfg_gen: gen_t;
    cfg_valid: boolean;
    own: array [spi_t] of array [gen_t] of boolean;
    lookups_left: 0..LOOKUPS;
    rotations_left: 0..ROTATIONS;
    foreign_left: 0..FOREIGN;
  end;

var
  slice: slice_t;
  top: top_t;

function other(b: bank_t): bank_t;
begin
  return 1 - b;
end;

-- places pinned during the cycle before the edge
function pinned(s: slice_t; b: bank_t): boolean;
begin
  if s.lookup.valid | s.tag_read.valid then
    return true;
  end;
  for i: queue_index_t do
    if i < s.queue_count & (s.queue[i].hit & s.queue[i].bank = b | VARIANT = 1) then
      return true;
    end;
  end;
  if s.key_read.valid & (s.key_read.packet.hit & s.key_read.packet.bank = b | VARIANT = 1) then
    return true;
  end;
  return false;
end;

function pinned_by_lookup_or_hit(s: slice_t; b: bank_t): boolean;
begin
  if s.lookup.valid | s.tag_read.valid then
    return true;
  end;
  for i: queue_index_t do
    if i < s.queue_count & s.queue[i].hit & s.queue[i].bank = b then
      return true;
    end;
  end;
  return s.key_read.valid & s.key_read.packet.hit & s.key_read.packet.bank = b;
end;

function tag_hit(t: tag_t; x: spi_t; g: gen_t): boolean;
begin
  return t.valid & t.spi = x & t.gen = g;
end;

function tracker_match(t: tracker_entry_t; x: spi_t; g: gen_t): boolean;
begin
  return t.state != T_FREE & t.spi = x & t.gen = g;
end;

function request_pending(s: slice_t; e: entry_t): boolean;
begin
  for i: entry_t do
    if i < s.request_count & s.requests[i] = e then
      return true;
    end;
  end;
  return false;
end;

-- holds state of the generation that is not current for this slice
function holds_old(s: slice_t; g: gen_t): boolean;
begin
  if s.scrub_place != 2 | s.last_gen != g then
    return true;
  end;
  if s.lookup.valid & s.lookup.gen != g | s.tag_read.valid & s.tag_read.gen != g then
    return true;
  end;
  return exists e: entry_t do s.tracker[e].state != T_FREE & s.tracker[e].gen != g end;
end;

function rotation_may_start(): boolean;
begin
  return !slice.gen_busy &
         (top.settle = 0 | VARIANT = 4 & top.settle = 1) &
         forall x: spi_t do !top.own[x][1 - top.gen] end;
end;

procedure check_key(k: key_t; p: packet_t);
begin
  assert k.spi = p.spi "packet left with the key of another SPI";
  assert k.gen = p.gen "packet left with a key of another generation";
  assert k.err = p.expect_err "packet left with a key error that its lookup did not expect";
  if !p.expect_err then
    assert k.version = p.expect_version "packet left with a key of an overwritten master-key copy";
  end;
end;

procedure clear_probe(var p: probe_t);
begin
  undefine p;
  p.valid := false;
end;

startstate "reset"
begin
  undefine slice;
  slice.last_gen := 0;
  clear_probe(slice.lookup);
  slice.lookup_loaded := false;
  clear_probe(slice.tag_read);
  for b: bank_t do
    slice.tags[b].valid := false;
  end;
  slice.replacement := 0;
  slice.queue_count := 0;
  slice.key_read.valid := false;
  for e: entry_t do
    slice.tracker[e].state := T_FREE;
    slice.tracker[e].waiting := 0;
  end;
  slice.request_count := 0;
  slice.fill.state := F_IDLE;
  slice.scrub_place := 2;
  slice.scrub_phase := S_READ;
  slice.gen_busy := false;

  undefine top;
  top.gen := 0;
  for g: gen_t do
    top.copy_valid[g] := false;
    top.copy_version[g] := 0;
  end;
  top.rotation := ROT_IDLE;
  top.settle := 0;
  top.cfg_gen := 0;
  top.cfg_valid := false;
  for x: spi_t do
    for g: gen_t do
      top.own[x][g] := false;
    end;
  end;
  top.lookups_left := LOOKUPS;
  top.rotations_left := ROTATIONS;
  top.foreign_left := FOREIGN;
end;

-- One clock edge. The parameters are the inputs of the cycle before it:
-- arrive (0 none, else SPI arrive - 1), broadcast (0 none, 1 to 4 answers
-- this slice's request of SPI and generation, 5 and 6 answers another slice's
-- request of SPI broadcast - 5), out_ready, key_req_ready, and a step of the
-- top's rotation. Keys without error come far apart (one per 56 cycles), so
-- one finds the fill path idle.
ruleset arrive: 0..2; broadcast: 0..6; out_ready: 0..1; request_ready: 0..1; rotate: 0..1 do
  rule "clock"
    (arrive = 0 | top.lookups_left > 0 & !slice.lookup_loaded) &
    (broadcast = 0 |
      broadcast <= 4 & top.own[(broadcast - 1) / 2][(broadcast - 1) % 2] &
      (!top.copy_valid[(broadcast - 1) % 2] | slice.fill.state = F_IDLE) |
      broadcast >= 5 & top.foreign_left > 0 &
      (!top.copy_valid[top.cfg_gen] | slice.fill.state = F_IDLE)) &
    (out_ready = 0 | slice.key_read.valid) &
    (request_ready = 0 | slice.request_count > 0) &
    (rotate = 0 |
      top.rotation = ROT_IDLE & top.rotations_left > 0 |
      top.rotation = ROT_WAIT & rotation_may_start())
  ==>
  var
    s: slice_t;
    t: top_t;
    g: gen_t;
    v: boolean;
    x: spi_t;
    fg: gen_t;
    k: key_t;
    p: packet_t;
    e: entry_t;
    n: queue_count_t;
    hit: boolean;
    found: boolean;
    leaving: boolean;
    popped: boolean;
    outcome: boolean;
    tag_port: boolean;
    key_port: array [bank_t] of boolean;
    chosen: bank_t;
    pins: array [bank_t] of boolean;
    lookup_or_hit_pins: array [bank_t] of boolean;
    merged: array [entry_t] of boolean;
  begin
    s := slice;
    t := top;
    g := t.cfg_gen;
    v := t.cfg_valid;
    for b: bank_t do
      key_port[b] := false;
      pins[b] := pinned(s, b);
      lookup_or_hit_pins[b] := pinned_by_lookup_or_hit(s, b);
    end;
    for i: entry_t do
      merged[i] := false;
    end;

    -- packet leaves
    leaving := out_ready = 1;
    if leaving then
      p := s.key_read.packet;
      check_key(s.key_read.key, p);
      if !p.hit then
        slice.tracker[p.entry].waiting := slice.tracker[p.entry].waiting - 1;
      end;
      undefine slice.key_read;
      slice.key_read.valid := false;
    end;

    -- head of the queue reads its key
    popped := false;
    if s.queue_count > 0 & (!s.key_read.valid | leaving) then
      p := s.queue[0];
      if p.hit | s.tracker[p.entry].state = T_FILLED then
        slice.key_read.valid := true;
        slice.key_read.packet := p;
        if p.hit then
          slice.key_read.key := s.keys[p.bank];
          key_port[p.bank] := true;
        else
          slice.key_read.key := s.tracker[p.entry].key;
        end;
        for i: queue_index_t do
          if i + 1 < s.queue_count then
            slice.queue[i] := s.queue[i + 1];
          end;
        end;
        undefine slice.queue[s.queue_count - 1];
        popped := true;
      end;
    end;
    n := s.queue_count;
    if popped then
      n := n - 1;
    end;

    -- outcome register into the queue and the tracker
    outcome := false;
    if s.tag_read.valid & n < QUEUE_DEPTH then
      x := s.tag_read.spi;
      undefine p;
      p.spi := x;
      p.gen := s.tag_read.gen;
      p.expect_err := s.tag_read.expect_err;
      if !p.expect_err then
        p.expect_version := s.tag_read.expect_version;
      end;
      hit := s.tag_read.slot_valid & (tag_hit(s.tag_read.tags[0], x, p.gen) | tag_hit(s.tag_read.tags[1], x, p.gen));
      if hit then
        p.hit := true;
        if tag_hit(s.tag_read.tags[0], x, p.gen) then
          p.bank := 0;
        else
          p.bank := 1;
        end;
        assert !p.expect_err & s.keys[p.bank].spi = x & s.keys[p.bank].gen = p.gen & s.keys[p.bank].version = p.expect_version "hit on an entry that does not hold the key of the lookup's copy";
        outcome := true;
      else
        p.hit := false;
        found := false;
        for i: entry_t do
          if !found & tracker_match(s.tracker[i], x, p.gen) then
            p.entry := i;
            found := true;
            merged[i] := true;
            slice.tracker[i].waiting := slice.tracker[i].waiting + 1;
          end;
        end;
        for i: entry_t do
          if !found & s.tracker[i].state = T_FREE then
            p.entry := i;
            found := true;
            slice.tracker[i].state := T_WAIT;
            slice.tracker[i].spi := x;
            slice.tracker[i].gen := p.gen;
            slice.tracker[i].waiting := 1;
            slice.tracker[i].written := false;
            slice.requests[s.request_count] := i;
            slice.request_count := s.request_count + 1;
          end;
        end;
        outcome := found;
      end;
      if outcome then
        slice.queue[n] := p;
        n := n + 1;
      end;
    end;
    slice.queue_count := n;

    -- tag read stage
    tag_port := false;
    if s.tag_read.valid & !outcome then
      slice.tag_read := s.tag_read;
    elsif s.lookup.valid then
      slice.tag_read := s.lookup;
      slice.tag_read.tags := s.tags;
      tag_port := true;
    else
      clear_probe(slice.tag_read);
    end;

    -- lookup address register
    if s.lookup.valid & !tag_port then
      slice.lookup := s.lookup;
      slice.lookup_loaded := false;
    elsif arrive > 0 then
      clear_probe(slice.lookup);
      slice.lookup.valid := true;
      slice.lookup.spi := arrive - 1;
      slice.lookup.gen := g;
      slice.lookup.slot_valid := v;
      slice.lookup.expect_err := !t.copy_valid[g];
      if t.copy_valid[g] then
        slice.lookup.expect_version := t.copy_version[g];
      end;
      slice.lookup_loaded := true;
      top.lookups_left := t.lookups_left - 1;
    else
      clear_probe(slice.lookup);
      slice.lookup_loaded := false;
    end;

    -- fill path: victim read, then the write in a later free cycle
    if s.fill.state = F_READ & !tag_port then
      slice.fill.state := F_WRITE;
      slice.fill.tags := s.tags;
      slice.fill.pins := pins;
      slice.fill.lookup_or_hit_pins := lookup_or_hit_pins;
      tag_port := true;
    elsif s.fill.state = F_WRITE & !tag_port then
      if VARIANT = 2 then
        pins := s.fill.pins;
        lookup_or_hit_pins := s.fill.lookup_or_hit_pins;
      end;
      found := false;
      for b: bank_t do
        if !found & !pins[b] & tag_hit(s.fill.tags[b], s.fill.spi, s.fill.gen) then
          chosen := b;
          found := true;
        end;
      end;
      for b: bank_t do
        if !found & !pins[b] & (!s.fill.tags[b].valid | s.fill.tags[b].gen != g) then
          chosen := b;
          found := true;
        end;
      end;
      if !found & !pins[s.replacement] then
        chosen := s.replacement;
        found := true;
      end;
      if !found & !pins[other(s.replacement)] then
        chosen := other(s.replacement);
        found := true;
      end;
      if !found then
        assert lookup_or_hit_pins[0] | lookup_or_hit_pins[1] "fill skipped only because of pins of packets that wait for a fill";
      end;
      if found & key_port[chosen] then
        -- the head's key read has the key SRAM this cycle
        slice.fill := s.fill;
      else
        if found & (s.fill.gen = g | VARIANT = 3) then
          slice.tags[chosen].valid := true;
          slice.tags[chosen].spi := s.fill.spi;
          slice.tags[chosen].gen := s.fill.gen;
          slice.keys[chosen] := s.fill.key;
          slice.replacement := other(s.replacement);
        end;
        for i: entry_t do
          if tracker_match(s.tracker[i], s.fill.spi, s.fill.gen) then
            slice.tracker[i].written := true;
          end;
        end;
        undefine slice.fill;
        slice.fill.state := F_IDLE;
      end;
      tag_port := true;
    end;

    -- scrub of the old generation, in cycles that lookups and fills leave free
    if g != s.last_gen then
      slice.last_gen := g;
      slice.scrub_place := 0;
      slice.scrub_phase := S_READ;
    elsif s.scrub_place != 2 & !tag_port then
      if s.scrub_phase = S_READ then
        if s.tags[s.scrub_place].valid & s.tags[s.scrub_place].gen != g then
          slice.scrub_phase := S_CLEAR;
        else
          slice.scrub_place := s.scrub_place + 1;
        end;
      else
        slice.tags[s.scrub_place].valid := false;
        slice.scrub_place := s.scrub_place + 1;
        slice.scrub_phase := S_READ;
      end;
    end;

    -- broadcast from the top
    if broadcast > 0 then
      if broadcast <= 4 then
        x := (broadcast - 1) / 2;
        fg := (broadcast - 1) % 2;
      else
        x := broadcast - 5;
        fg := t.cfg_gen;
        top.foreign_left := t.foreign_left - 1;
      end;
      k.spi := x;
      k.gen := fg;
      k.err := !t.copy_valid[fg];
      if !k.err then
        k.version := t.copy_version[fg];
      end;
      for i: entry_t do
        if tracker_match(s.tracker[i], x, fg) then
          slice.tracker[i].state := T_FILLED;
          slice.tracker[i].key := k;
          slice.tracker[i].written := k.err | fg != g;
        end;
      end;
      if !k.err & (fg = g | VARIANT = 3) then
        slice.fill.state := F_READ;
        slice.fill.spi := x;
        slice.fill.gen := fg;
        slice.fill.key := k;
      end;
      top.own[x][fg] := false;
    end;

    -- request moves to the top
    if request_ready = 1 then
      e := s.requests[0];
      top.own[s.tracker[e].spi][s.tracker[e].gen] := true;
      for i: entry_t do
        if i + 1 < slice.request_count then
          slice.requests[i] := slice.requests[i + 1];
        end;
      end;
      slice.request_count := slice.request_count - 1;
      undefine slice.requests[slice.request_count];
    end;

    -- free a tracker entry: key in, no packet waiting, cache write done, request moved
    for i: entry_t do
      if s.tracker[i].state = T_FILLED & !merged[i] & slice.tracker[i].waiting = 0 & s.tracker[i].written & !request_pending(slice, i) then
        undefine slice.tracker[i];
        slice.tracker[i].state := T_FREE;
        slice.tracker[i].waiting := 0;
      end;
    end;

    -- tags of an invalid place are don't-care
    for b: bank_t do
      if !slice.tags[b].valid then
        undefine slice.tags[b].spi;
        undefine slice.tags[b].gen;
        if !pinned(slice, b) then
          undefine slice.keys[b];
        end;
      end;
    end;

    slice.gen_busy := holds_old(s, g);

    -- top: configuration register and rotation
    top.cfg_gen := t.gen;
    top.cfg_valid := t.copy_valid[t.gen];
    if t.settle > 0 then
      top.settle := t.settle - 1;
    end;

    -- The slice cannot tell the load of the other copy from the toggle that
    -- ends it, so both happen in the step that starts the rotation.
    if rotate = 1 then
      if t.rotation = ROT_IDLE then
        top.rotation := ROT_WAIT;
        top.rotations_left := t.rotations_left - 1;
      else
        assert !holds_old(s, t.gen) & !(exists b: bank_t do s.tags[b].valid & s.tags[b].gen != t.gen end) "rotation accepted while the slice holds state of the copy it overwrites";
        top.copy_version[1 - t.gen] := t.copy_version[1 - t.gen] + 1;
        top.copy_valid[1 - t.gen] := true;
        top.gen := 1 - t.gen;
        top.rotation := ROT_IDLE;
        top.settle := SETTLE;
      end;
    end;
  end;
end;

invariant "cache entry holds its own key"
  forall b: bank_t do
    slice.tags[b].valid -> (slice.keys[b].spi = slice.tags[b].spi & slice.keys[b].gen = slice.tags[b].gen & !slice.keys[b].err)
  end;

invariant "filled tracker entry holds its own key"
  forall e: entry_t do
    slice.tracker[e].state = T_FILLED -> (slice.tracker[e].key.spi = slice.tracker[e].spi & slice.tracker[e].key.gen = slice.tracker[e].gen)
  end;

liveness "everything drains"
  !slice.lookup.valid & !slice.tag_read.valid & slice.queue_count = 0 & !slice.key_read.valid &
  slice.request_count = 0 & slice.fill.state = F_IDLE & slice.scrub_place = 2 &
  (forall e: entry_t do slice.tracker[e].state = T_FREE end) &
  (forall x: spi_t do forall g: gen_t do !top.own[x][g] end end) &
  top.rotation = ROT_IDLE;

cover "hit"
  slice.key_read.valid & slice.key_read.packet.hit;

cover "probe held in the tag-read stage"
  slice.lookup.valid & slice.tag_read.valid;

cover "fill waits behind a probe"
  slice.tag_read.valid & slice.fill.state = F_WRITE;

cover "packet left with a key error"
  slice.key_read.valid & slice.key_read.packet.expect_err;

cover "third rotation done"
  top.copy_version[1] = 2;
