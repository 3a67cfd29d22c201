-- Key requests, broadcasts and rotation between two slices and the top

const
  -- 0 is the design. The others are known-bad rules that the checks must reject:
  -- 1 tracker merges on SPI alone, 2 pins of the first plan (both places until the
  -- packet leaves), 3 rotation ignores sts_gen_busy, 4 top merges on SPI alone,
  -- 5 rotation reads sts_gen_busy before the slices have seen the last toggle,
  -- 6 top derives with the copy of the current generation
  VARIANT: 0;

  QUEUE_DEPTH: 2;
  TRACKER_DEPTH: 2;
  TOP_DEPTH: 4;

  -- lookups and rotations in one run, enough for a key two rotations old
  LOOKUPS: 4;
  ROTATIONS: 3;

  -- version 3 marks a key whose two blocks came from different loads of a copy
  MIXED: 3;

type
  slice_t: scalarset(2);
  spi_t: scalarset(2);
  entry_t: scalarset(TRACKER_DEPTH);
  job_t: scalarset(TOP_DEPTH);
  gen_t: 0..1;
  version_t: 0..3;
  bank_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  request_count_t: 0..TRACKER_DEPTH;
  request_index_t: 0..TRACKER_DEPTH-1;

  key_t: record
    spi: spi_t;
    gen: gen_t;
    version: version_t;
    err: boolean;
  end;

  cache_entry_t: record
    valid: boolean;
    spi: spi_t;
    gen: gen_t;
    key: key_t;
  end;

  tracker_state_t: enum { T_FREE, T_WAIT, T_FILLED };

  tracker_entry_t: record
    state: tracker_state_t;
    spi: spi_t;
    gen: gen_t;
    key: key_t;
    waiting: queue_count_t;
  end;

  packet_t: record
    spi: spi_t;
    gen: gen_t;
    hit: boolean;
    bank: bank_t;
    entry: entry_t;
    pin: array [bank_t] of boolean;
    expect_version: version_t;
    expect_err: boolean;
  end;

  slice_state_t: record
    seen_gen: gen_t;
    seen_valid: boolean;
    cache: array [bank_t] of cache_entry_t;
    replacement: bank_t;
    tracker: array [entry_t] of tracker_entry_t;
    requests: array [request_index_t] of entry_t;
    request_count: request_count_t;
    queue: array [queue_index_t] of packet_t;
    queue_count: queue_count_t;
  end;

  job_state_t: enum { J_FREE, J_QUEUED, J_BLOCK1, J_BCAST };

  job_rec_t: record
    state: job_state_t;
    spi: spi_t;
    gen: gen_t;
    requesters: array [slice_t] of boolean;
    block1_version: version_t;
    key: key_t;
  end;

  rotation_t: enum { ROT_IDLE, ROT_WAIT, ROT_LOAD };

var
  slices: array [slice_t] of slice_state_t;
  jobs: array [job_t] of job_rec_t;
  gen: gen_t;
  copy_valid: array [gen_t] of boolean;
  copy_version: array [gen_t] of version_t;
  rotation: rotation_t;
  rotations_left: 0..ROTATIONS;
  lookups_left: 0..LOOKUPS;
  -- requests that moved and still wait for their broadcast
  outstanding: array [slice_t] of array [spi_t] of array [gen_t] of boolean;

function other(b: bank_t): bank_t;
begin
  return 1 - b;
end;

function pinned(s: slice_t; b: bank_t): boolean;
begin
  for i: queue_index_t do
    if i < slices[s].queue_count & slices[s].queue[i].pin[b] then
      return true;
    end;
  end;
  return false;
end;

function pinned_by_hit(s: slice_t; b: bank_t): boolean;
begin
  for i: queue_index_t do
    if i < slices[s].queue_count & slices[s].queue[i].pin[b] & slices[s].queue[i].hit then
      return true;
    end;
  end;
  return false;
end;

function tracker_match(t: tracker_entry_t; x: spi_t; g: gen_t): boolean;
begin
  if t.state = T_FREE then
    return false;
  end;
  if VARIANT = 1 then
    return t.spi = x;
  end;
  return t.spi = x & t.gen = g;
end;

function job_match(j: job_rec_t; x: spi_t; g: gen_t): boolean;
begin
  if j.state = J_FREE then
    return false;
  end;
  if VARIANT = 4 then
    return j.spi = x;
  end;
  return j.spi = x & j.gen = g;
end;

function cache_hit(s: slice_t; b: bank_t; x: spi_t; g: gen_t): boolean;
begin
  return slices[s].seen_valid & slices[s].cache[b].valid & slices[s].cache[b].spi = x & slices[s].cache[b].gen = g;
end;

function can_take(s: slice_t; x: spi_t): boolean;
var g: gen_t;
begin
  g := slices[s].seen_gen;
  if slices[s].queue_count = QUEUE_DEPTH | lookups_left = 0 then
    return false;
  end;
  if cache_hit(s, 0, x, g) | cache_hit(s, 1, x, g) then
    return true;
  end;
  return exists e: entry_t do tracker_match(slices[s].tracker[e], x, g) | slices[s].tracker[e].state = T_FREE end;
end;

function busy(s: slice_t): boolean;
var g: gen_t;
begin
  g := slices[s].seen_gen;
  for b: bank_t do
    if slices[s].cache[b].valid & slices[s].cache[b].gen != g then
      return true;
    end;
  end;
  for e: entry_t do
    if slices[s].tracker[e].state != T_FREE & slices[s].tracker[e].gen != g then
      return true;
    end;
  end;
  for i: request_index_t do
    if i < slices[s].request_count & slices[s].tracker[slices[s].requests[i]].gen != g then
      return true;
    end;
  end;
  return false;
end;

function request_pending(s: slice_t; e: entry_t): boolean;
begin
  for i: request_index_t do
    if i < slices[s].request_count & slices[s].requests[i] = e then
      return true;
    end;
  end;
  return false;
end;

-- an entry is freed only after its own request has moved, so the request list never overflows
procedure release(s: slice_t; e: entry_t);
begin
  if slices[s].tracker[e].state = T_FILLED & slices[s].tracker[e].waiting = 0 & !request_pending(s, e) then
    slices[s].tracker[e].state := T_FREE;
    undefine slices[s].tracker[e].spi;
    undefine slices[s].tracker[e].gen;
    undefine slices[s].tracker[e].key;
  end;
end;

function settled(): boolean;
begin
  return forall s: slice_t do slices[s].seen_gen = gen & slices[s].seen_valid = copy_valid[gen] end;
end;

procedure tidy_cache(s: slice_t; b: bank_t);
begin
  if !slices[s].cache[b].valid & !pinned(s, b) then
    undefine slices[s].cache[b].spi;
    undefine slices[s].cache[b].gen;
    undefine slices[s].cache[b].key;
  end;
end;

procedure check_key(k: key_t; x: spi_t; g: gen_t; expect_version: version_t; expect_err: boolean);
begin
  assert k.spi = x "packet left with the key of another SPI";
  assert k.gen = g "packet left with a key of another generation";
  assert k.err = expect_err "packet left with a key error that its lookup did not expect";
  if !expect_err then
    assert k.version = expect_version "packet left with a key of an overwritten master-key copy";
  end;
end;

procedure write_cache(s: slice_t; x: spi_t; g: gen_t; k: key_t);
var
  chosen: bank_t;
  found: boolean;
begin
  found := false;
  for b: bank_t do
    if !found & !pinned(s, b) & slices[s].cache[b].valid & slices[s].cache[b].spi = x & slices[s].cache[b].gen = g then
      chosen := b;
      found := true;
    end;
  end;
  for b: bank_t do
    if !found & !pinned(s, b) & (!slices[s].cache[b].valid | slices[s].cache[b].gen != slices[s].seen_gen) then
      chosen := b;
      found := true;
    end;
  end;
  if !found & !pinned(s, slices[s].replacement) then
    chosen := slices[s].replacement;
    found := true;
  end;
  if !found & !pinned(s, other(slices[s].replacement)) then
    chosen := other(slices[s].replacement);
    found := true;
  end;

  if found then
    slices[s].cache[chosen].valid := true;
    slices[s].cache[chosen].spi := x;
    slices[s].cache[chosen].gen := g;
    slices[s].cache[chosen].key := k;
    slices[s].replacement := other(slices[s].replacement);
  else
    assert pinned_by_hit(s, 0) | pinned_by_hit(s, 1) "fill skipped only because of pins of packets that wait for a fill";
  end;
end;

startstate "reset"
begin
  for s: slice_t do
    slices[s].seen_gen := 0;
    slices[s].seen_valid := false;
    for b: bank_t do
      slices[s].cache[b].valid := false;
      undefine slices[s].cache[b].spi;
      undefine slices[s].cache[b].gen;
      undefine slices[s].cache[b].key;
    end;
    slices[s].replacement := 0;
    for e: entry_t do
      slices[s].tracker[e].state := T_FREE;
      undefine slices[s].tracker[e].spi;
      undefine slices[s].tracker[e].gen;
      undefine slices[s].tracker[e].key;
      slices[s].tracker[e].waiting := 0;
    end;
    undefine slices[s].requests;
    slices[s].request_count := 0;
    undefine slices[s].queue;
    slices[s].queue_count := 0;
    for x: spi_t do
      for g: gen_t do
        outstanding[s][x][g] := false;
      end;
    end;
  end;
  for j: job_t do
    jobs[j].state := J_FREE;
    undefine jobs[j].spi;
    undefine jobs[j].gen;
    for s: slice_t do
      jobs[j].requesters[s] := false;
    end;
    undefine jobs[j].block1_version;
    undefine jobs[j].key;
  end;
  gen := 0;
  for g: gen_t do
    copy_valid[g] := false;
    copy_version[g] := 0;
  end;
  rotation := ROT_IDLE;
  rotations_left := ROTATIONS;
  lookups_left := LOOKUPS;
end;

-- Slice: a packet arrives and is looked up at the slice's current generation
ruleset s: slice_t; x: spi_t do
  rule "lookup"
    can_take(s, x)
  ==>
  var
    g: gen_t;
    p: packet_t;
    n: queue_count_t;
    merged: boolean;
    taken: boolean;
  begin
    g := slices[s].seen_gen;
    undefine p;
    p.spi := x;
    p.gen := g;
    p.expect_err := !copy_valid[g];
    if copy_valid[g] then
      p.expect_version := copy_version[g];
    end;
    p.pin[0] := false;
    p.pin[1] := false;

    if cache_hit(s, 0, x, g) | cache_hit(s, 1, x, g) then
      p.hit := true;
      if cache_hit(s, 0, x, g) then
        p.bank := 0;
      else
        p.bank := 1;
      end;
      assert copy_valid[g] & slices[s].cache[p.bank].key.version = copy_version[g] "hit on an entry of an overwritten master-key copy";
      p.pin[p.bank] := true;
      if VARIANT = 2 then
        p.pin[other(p.bank)] := true;
      end;
    else
      p.hit := false;
      merged := false;
      for e: entry_t do
        if !merged & tracker_match(slices[s].tracker[e], x, g) then
          slices[s].tracker[e].waiting := slices[s].tracker[e].waiting + 1;
          p.entry := e;
          merged := true;
        end;
      end;
      taken := false;
      if !merged then
        for e: entry_t do
          if !taken & slices[s].tracker[e].state = T_FREE then
            slices[s].tracker[e].state := T_WAIT;
            slices[s].tracker[e].spi := x;
            slices[s].tracker[e].gen := g;
            slices[s].tracker[e].waiting := 1;
            p.entry := e;
            taken := true;
          end;
        end;
        n := slices[s].request_count;
        slices[s].requests[n] := p.entry;
        slices[s].request_count := n + 1;
      end;
      if VARIANT = 2 then
        p.pin[0] := true;
        p.pin[1] := true;
      end;
    end;

    n := slices[s].queue_count;
    slices[s].queue[n] := p;
    slices[s].queue_count := n + 1;
    lookups_left := lookups_left - 1;
  end;
end;

-- Slice: the head of the queue leaves with its key
ruleset s: slice_t do
  rule "leave"
    slices[s].queue_count > 0 &
    (slices[s].queue[0].hit | slices[s].tracker[slices[s].queue[0].entry].state = T_FILLED)
  ==>
  var
    p: packet_t;
    e: entry_t;
  begin
    p := slices[s].queue[0];
    if p.hit then
      check_key(slices[s].cache[p.bank].key, p.spi, p.gen, p.expect_version, p.expect_err);
    else
      e := p.entry;
      check_key(slices[s].tracker[e].key, p.spi, p.gen, p.expect_version, p.expect_err);
      slices[s].tracker[e].waiting := slices[s].tracker[e].waiting - 1;
      release(s, e);
    end;

    for i: queue_index_t do
      if i + 1 < slices[s].queue_count then
        slices[s].queue[i] := slices[s].queue[i + 1];
      end;
    end;
    slices[s].queue_count := slices[s].queue_count - 1;
    undefine slices[s].queue[slices[s].queue_count];
    for b: bank_t do
      tidy_cache(s, b);
    end;
  end;
end;

-- Slice to top: the oldest request moves and merges or takes a job
ruleset s: slice_t do
  rule "request"
    slices[s].request_count > 0 &
    exists j: job_t do
      job_match(jobs[j], slices[s].tracker[slices[s].requests[0]].spi, slices[s].tracker[slices[s].requests[0]].gen) | jobs[j].state = J_FREE
    end
  ==>
  var
    e: entry_t;
    r: tracker_entry_t;
    done: boolean;
  begin
    e := slices[s].requests[0];
    r := slices[s].tracker[e];
    done := false;
    for j: job_t do
      if !done & job_match(jobs[j], r.spi, r.gen) then
        jobs[j].requesters[s] := true;
        done := true;
      end;
    end;
    for j: job_t do
      if !done & jobs[j].state = J_FREE then
        jobs[j].state := J_QUEUED;
        jobs[j].spi := r.spi;
        jobs[j].gen := r.gen;
        jobs[j].requesters[s] := true;
        done := true;
      end;
    end;
    outstanding[s][r.spi][r.gen] := true;

    for i: request_index_t do
      if i + 1 < slices[s].request_count then
        slices[s].requests[i] := slices[s].requests[i + 1];
      end;
    end;
    slices[s].request_count := slices[s].request_count - 1;
    undefine slices[s].requests[slices[s].request_count];
    release(s, e);
  end;
end;

-- Top: a queued job enters the round unit, or is answered at once when its copy is not valid
ruleset j: job_t do
  rule "derive"
    jobs[j].state = J_QUEUED &
    !(exists i: job_t do jobs[i].state = J_BLOCK1 end)
  ==>
  var c: gen_t;
  begin
    c := jobs[j].gen;
    if VARIANT = 6 then
      c := gen;
    end;
    if copy_valid[c] then
      jobs[j].state := J_BLOCK1;
      jobs[j].block1_version := copy_version[c];
    end;
  end;

  rule "answer error"
    jobs[j].state = J_QUEUED & !copy_valid[jobs[j].gen] &
    !(exists i: job_t do jobs[i].state = J_BCAST end)
  ==>
  begin
    jobs[j].state := J_BCAST;
    jobs[j].key.spi := jobs[j].spi;
    jobs[j].key.gen := jobs[j].gen;
    jobs[j].key.err := true;
    undefine jobs[j].key.version;
  end;

  rule "second block"
    jobs[j].state = J_BLOCK1 &
    !(exists i: job_t do jobs[i].state = J_BCAST end)
  ==>
  var c: gen_t;
  begin
    c := jobs[j].gen;
    if VARIANT = 6 then
      c := gen;
    end;
    jobs[j].state := J_BCAST;
    jobs[j].key.spi := jobs[j].spi;
    jobs[j].key.gen := jobs[j].gen;
    jobs[j].key.err := false;
    if copy_valid[c] & copy_version[c] = jobs[j].block1_version then
      jobs[j].key.version := jobs[j].block1_version;
    else
      jobs[j].key.version := MIXED;
    end;
    undefine jobs[j].block1_version;
  end;

  -- every slice takes the broadcast in the same cycle
  rule "broadcast"
    jobs[j].state = J_BCAST
  ==>
  var
    x: spi_t;
    g: gen_t;
    k: key_t;
  begin
    x := jobs[j].spi;
    g := jobs[j].gen;
    k := jobs[j].key;
    for s: slice_t do
      if jobs[j].requesters[s] then
        assert outstanding[s][x][g] "broadcast answers a request that already had one";
        outstanding[s][x][g] := false;
      end;

      for e: entry_t do
        if tracker_match(slices[s].tracker[e], x, g) then
          assert slices[s].tracker[e].spi = k.spi & slices[s].tracker[e].gen = k.gen "tracker entry filled by a broadcast of another SPI or generation";
          slices[s].tracker[e].state := T_FILLED;
          slices[s].tracker[e].key := k;
        end;
      end;

      if !k.err & g = slices[s].seen_gen then
        write_cache(s, x, g, k);
      end;
    end;

    jobs[j].state := J_FREE;
    undefine jobs[j].spi;
    undefine jobs[j].gen;
    for s: slice_t do
      jobs[j].requesters[s] := false;
    end;
    undefine jobs[j].key;
  end;
end;

-- Top: rotation of the slot
rule "rotate command"
  rotation = ROT_IDLE & rotations_left > 0
==>
begin
  rotation := ROT_WAIT;
  rotations_left := rotations_left - 1;
end;

rule "rotation starts"
  rotation = ROT_WAIT &
  (VARIANT = 5 | settled()) &
  (VARIANT = 3 | forall s: slice_t do !busy(s) end) &
  forall j: job_t do jobs[j].state = J_FREE | jobs[j].gen = gen end
==>
begin
  copy_valid[1 - gen] := false;
  copy_version[1 - gen] := copy_version[1 - gen] + 1;
  rotation := ROT_LOAD;
end;

rule "rotation toggles"
  rotation = ROT_LOAD
==>
begin
  gen := 1 - gen;
  copy_valid[gen] := true;
  rotation := ROT_IDLE;
end;

-- Slice: sees the slot's generation and key-valid bit
ruleset s: slice_t do
  rule "configuration reaches slice"
    slices[s].seen_gen != gen | slices[s].seen_valid != copy_valid[gen]
  ==>
  begin
    slices[s].seen_gen := gen;
    slices[s].seen_valid := copy_valid[gen];
  end;
end;

-- Slice: the scrub clears an entry of the old generation
ruleset s: slice_t; b: bank_t do
  rule "scrub"
    slices[s].cache[b].valid & slices[s].cache[b].gen != slices[s].seen_gen
  ==>
  begin
    slices[s].cache[b].valid := false;
    tidy_cache(s, b);
  end;
end;

invariant "cache entry holds its own key"
  forall s: slice_t do forall b: bank_t do
    slices[s].cache[b].valid ->
      (slices[s].cache[b].key.spi = slices[s].cache[b].spi & slices[s].cache[b].key.gen = slices[s].cache[b].gen & !slices[s].cache[b].key.err)
  end end;

invariant "filled tracker entry holds its own key"
  forall s: slice_t do forall e: entry_t do
    slices[s].tracker[e].state = T_FILLED ->
      (slices[s].tracker[e].key.spi = slices[s].tracker[e].spi & slices[s].tracker[e].key.gen = slices[s].tracker[e].gen)
  end end;

invariant "every outstanding request has a job"
  forall s: slice_t do forall x: spi_t do forall g: gen_t do
    outstanding[s][x][g] -> exists j: job_t do jobs[j].state != J_FREE & jobs[j].spi = x & jobs[j].gen = g & jobs[j].requesters[s] end
  end end end;

liveness "everything drains"
  rotation = ROT_IDLE &
  (forall j: job_t do jobs[j].state = J_FREE end) &
  (forall s: slice_t do
    slices[s].queue_count = 0 & slices[s].request_count = 0 &
    (forall e: entry_t do slices[s].tracker[e].state = T_FREE end) &
    (forall x: spi_t do forall g: gen_t do !outstanding[s][x][g] end end)
  end);

cover "packet left with a key error"
  exists s: slice_t do slices[s].queue_count > 0 & slices[s].queue[0].expect_err end;

cover "request answered after its slot rotated"
  exists j: job_t do jobs[j].state = J_BCAST & jobs[j].gen != gen & !jobs[j].key.err end;

cover "fill with both places pinned"
  exists s: slice_t do pinned(s, 0) & pinned(s, 1) end;

cover "second rotation completed"
  copy_valid[0] & copy_valid[1];
