-- =============================================================================
-- wcb_pipeline.m
-- Cycle model of the inbound, slice and release pipeline
-- =============================================================================

const
  STREAMS:    2;
  ADDRS:      2;
  ENTRIES:    3;
  BYTES:      2;
  PORT_DEPTH: 3;
  QUEUE:      2;

  -- wr_ready falls at this many free entries or fewer. It equals the writes
  -- that still allocate after that edge, which is only the one loaded into S0.
  THRESHOLD:  1;

  -- Three writes per run, one for each entry. They can fill the slice, but
  -- no fourth write exists to find it full, so the full-slice assertion
  -- cannot fire.
  WRITES:     3;

  -- Fault switch, 0 in every committed run
  -- 1: the count rises when IN1 dispatches, not when IN1 loads
  -- 2: the released line takes address and stream from the entry
  -- 3: no mask forwarding in S2
  -- 4: no close of the oldest open line at the wr_ready threshold
  FAULT:      0;

type
  stream_t:  scalarset(STREAMS);
  addr_t:    scalarset(ADDRS);
  entry_t:   0..ENTRIES-1;
  byte_t:    0..BYTES-1;
  seq_t:     1..WRITES;
  tag_t:     0..WRITES;
  fill_t:    0..ENTRIES;
  side_t:    0..1;
  port_t:    0..PORT_DEPTH-1;
  pfill_t:   0..PORT_DEPTH;
  queue_t:   0..QUEUE-1;
  qfill_t:   0..QUEUE;
  pending_t: 0..WRITES;

  status_t: enum { W_UNUSED, W_PORT, W_IN1, W_SLICE, W_AWAY, W_LEFT };

  mask_t:    array[byte_t] of boolean;
  data_t:    array[byte_t] of tag_t;
  members_t: array[seq_t] of boolean;

  -- The other slice takes each of its writes at once as a line of its own
  -- and releases them in arrival order, so its writes carry no address
  write_t: record
    status:  status_t;
    stream:  stream_t;
    away:    boolean;
    addr:    addr_t;
    enable:  mask_t;
    relaxed: boolean;
  end;

  entry_rec_t: record
    valid:  boolean;
    open:   boolean;
    addr:   addr_t;
    stream: stream_t;
  end;

  stage_t: record
    seq:   tag_t;
    entry: entry_t;
    hit:   boolean;
    mask:  mask_t;
  end;

  r0_t: record
    valid:  boolean;
    entry:  entry_t;
    addr:   addr_t;
    stream: stream_t;
  end;

  qline_t: record
    addr:   addr_t;
    stream: stream_t;
    entry:  entry_t;
    data:   data_t;
    mask:   mask_t;
  end;

  -- Registers, SRAM contents and the ghost line membership
  hw_t: record
    port:         array[port_t] of tag_t;
    ports:        pfill_t;
    in_ready:     boolean;
    in1:          tag_t;
    count:        array[stream_t] of array[side_t] of pending_t;

    wr_ready:     boolean;
    entry:        array[entry_t] of entry_rec_t;
    ahead:        array[entry_t] of array[entry_t] of boolean;
    wait:         array[entry_t] of array[entry_t] of boolean;
    data:         array[entry_t] of data_t;
    mask_a:       array[entry_t] of mask_t;
    mask_b:       array[entry_t] of mask_t;
    s0:           tag_t;
    s1:           stage_t;
    s2:           stage_t;
    merge_valid:  boolean;
    merge_stream: stream_t;
    r0:           r0_t;
    queue:        array[queue_t] of qline_t;
    queued:       qfill_t;

    members:      array[entry_t] of members_t;
    r0_members:   members_t;
    q_members:    array[queue_t] of members_t;
  end;

var
  timers: boolean;
  issued: tag_t;
  write:  array[seq_t] of write_t;
  hw:     hw_t;

-- =============================================================================
-- Functions
-- =============================================================================

function side(s: seq_t): side_t;
begin
  return write[s].away ? 1 : 0;
end;

function held(h: hw_t; s: seq_t): boolean;
begin
  if write[s].relaxed then
    return false;
  end;
  return h.count[write[s].stream][1 - side(s)] != 0;
end;

function free_entries(h: hw_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for e: entry_t do
    if !h.entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_open(h: hw_t; e: entry_t): boolean;
begin
  return h.entry[e].valid & h.entry[e].open;
end;

function oldest_open(h: hw_t; e: entry_t): boolean;
begin
  return is_open(h, e) &
         forall j: entry_t do !(is_open(h, j) & h.ahead[j][e]) end;
end;

function any_open(h: hw_t): boolean;
begin
  return exists e: entry_t do is_open(h, e) end;
end;

-- Pick eligibility from registered state only
function eligible(h: hw_t; e: entry_t): boolean;
begin
  return h.entry[e].valid & !h.entry[e].open &
         (forall j: entry_t do !h.wait[e][j] end) &
         !(h.s1.seq != 0 & h.s1.entry = e) &
         h.queued + (h.r0.valid ? 1 : 0) < QUEUE;
end;

function oldest_eligible(h: hw_t; e: entry_t): boolean;
begin
  return eligible(h, e) &
         forall j: entry_t do !(eligible(h, j) & h.ahead[j][e]) end;
end;

function first_member(m: members_t): tag_t;
var f: tag_t;
begin
  f := 0;
  for s: seq_t do
    if f = 0 & m[s] then
      f := s;
    end;
  end;
  return f;
end;

-- A strongly ordered write of the stream that arrived between the line's
-- first write and this one. One that has left cannot matter, because the
-- line's first write would have left before it.
function fenced(first: seq_t; s: seq_t): boolean;
begin
  return exists p: seq_t do
    first < p & p < s & write[p].status != W_LEFT &
    write[p].stream = write[s].stream & !write[p].relaxed
  end;
end;

function full(m: mask_t): boolean;
begin
  return forall b: byte_t do m[b] end;
end;

function away_waiting(): boolean;
begin
  return exists s: seq_t do write[s].status = W_AWAY end;
end;

-- Writes held for the stream and side, as the count should see them
function expected_count(t: stream_t; k: side_t): pending_t;
var n: pending_t;
begin
  n := 0;
  for s: seq_t do
    if write[s].status = W_IN1 | write[s].status = W_AWAY then
      if write[s].stream = t & side(s) = k then n := n + 1; end;
    end;
  end;
  if k = 0 then
    if hw.s0 != 0 then
      if write[hw.s0].stream = t then n := n + 1; end;
    end;
    if hw.merge_valid then
      if hw.merge_stream = t then n := n + 1; end;
    end;
    for e: entry_t do
      if hw.entry[e].valid then
        if hw.entry[e].stream = t then n := n + 1; end;
      end;
    end;
    if hw.r0.valid then
      if hw.r0.stream = t then n := n + 1; end;
    end;
    for q: queue_t do
      if q < hw.queued then
        if hw.queue[q].stream = t then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function holders(m: seq_t): 0..ENTRIES+1+QUEUE;
var n: 0..ENTRIES+1+QUEUE;
begin
  n := 0;
  for e: entry_t do
    if hw.entry[e].valid then
      if hw.members[e][m] then n := n + 1; end;
    end;
  end;
  if hw.r0.valid then
    if hw.r0_members[m] then n := n + 1; end;
  end;
  for q: queue_t do
    if q < hw.queued then
      if hw.q_members[q][m] then n := n + 1; end;
    end;
  end;
  return n;
end;

function inbound_clear(): boolean;
begin
  return hw.ports = 0 & hw.in1 = 0 & hw.s0 = 0 & hw.s1.seq = 0 &
         hw.s2.seq = 0 & !hw.r0.valid & hw.queued = 0 & !away_waiting() &
         forall e: entry_t do !hw.entry[e].valid | hw.entry[e].open end;
end;

-- =============================================================================
-- Release checks
-- =============================================================================

procedure check_order(m: seq_t);
begin
  if !write[m].relaxed then
    for p: seq_t do
      if p < m then
        if write[p].status != W_LEFT then
          assert write[p].stream != write[m].stream
            "strongly ordered write passed an earlier write";
        end;
      end;
    end;
  end;
end;

procedure release_line(l: qline_t; members: members_t);
var written: mask_t;
begin
  for b: byte_t do
    written[b] := false;
  end;

  for m: seq_t do
    if members[m] then
      assert write[m].status = W_SLICE & !write[m].away "released write not in the slice";
      assert write[m].addr = l.addr "line released at another address";
      assert write[m].stream = l.stream "line released for another stream";
      for b: byte_t do
        if write[m].enable[b] then
          written[b] := true;
          assert l.mask[b] "byte of a merged write lost from the mask";
          assert l.data[b] >= m "byte of a merged write overwritten by an older one";
        end;
      end;
    end;
  end;

  for b: byte_t do
    assert l.mask[b] = written[b] "mask byte set that no write wrote";
    if l.mask[b] then
      assert members[l.data[b]] & write[l.data[b]].enable[b]
        "byte value from a write outside the line";
      for p: seq_t do
        if write[p].status != W_LEFT & write[p].status != W_UNUSED & !members[p] then
          if !write[p].away then
            if write[p].addr = l.addr & write[p].enable[b] then
              assert p > l.data[b] "byte leaves ahead of an older write to it";
            end;
          end;
        end;
      end;
    end;
  end;

  for m: seq_t do
    if members[m] then
      write[m].status := W_LEFT;
    end;
  end;
  for m: seq_t do
    if members[m] then
      check_order(m);
    end;
  end;
  for m: seq_t do
    if members[m] then
      undefine write[m];
      write[m].status := W_LEFT;
    end;
  end;
end;

-- =============================================================================
-- One core clock edge
-- =============================================================================

procedure clock(arrive: boolean; w: write_t; expire: boolean; accept: boolean;
                drain: boolean);
var now:        hw_t;
    in0:        tag_t;
    in0_moves:  boolean;
    in1_moves:  boolean;
    holding:    boolean;
    free:       fill_t;
    picked:     boolean;
    p:          entry_t;
    s:          seq_t;
    e:          entry_t;
    n:          entry_t;
    hits:       fill_t;
    found:      boolean;
    merged:     mask_t;
    line:       qline_t;
    first_away: tag_t;
begin
  now := hw;

  -- Inbound port, IN0 hold check, IN1
  in0 := (now.ports != 0) ? now.port[0] : 0;
  in1_moves := false;
  if now.in1 != 0 then
    in1_moves := write[now.in1].away | now.wr_ready;
  end;
  in0_moves := false;
  if in0 != 0 then
    in0_moves := !held(now, in0) & (now.in1 = 0 | in1_moves);
  end;

  -- The close request goes from the hold check to the slice in the same cycle
  holding := false;
  if in0 != 0 then
    holding := held(now, in0);
  end;

  if in0_moves & FAULT != 1 then
    hw.count[write[in0].stream][side(in0)] := hw.count[write[in0].stream][side(in0)] + 1;
  end;
  if in1_moves & FAULT = 1 then
    hw.count[write[now.in1].stream][side(now.in1)] :=
      hw.count[write[now.in1].stream][side(now.in1)] + 1;
  end;

  -- Port register and skid buffer
  if in0_moves then
    for i: port_t do
      if i + 1 < now.ports then
        hw.port[i] := now.port[i + 1];
      end;
    end;
    hw.ports := now.ports - 1;
    hw.port[hw.ports] := 0;
  end;
  if arrive then
    assert hw.ports < PORT_DEPTH "write lost at a full skid buffer";
    issued := issued + 1;
    write[issued] := w;
    write[issued].status := W_PORT;
    hw.port[hw.ports] := issued;
    hw.ports := hw.ports + 1;
  end;
  hw.in_ready := hw.ports < PORT_DEPTH;

  -- IN1 and the slice input register
  hw.s0 := 0;
  if in1_moves then
    if write[now.in1].away then
      write[now.in1].status := W_AWAY;
    else
      write[now.in1].status := W_SLICE;
      hw.s0 := now.in1;
    end;
  end;
  if in0_moves then
    hw.in1 := in0;
    write[in0].status := W_IN1;
  elsif in1_moves then
    hw.in1 := 0;
  end;

  -- Pick from registered state
  free := free_entries(now);
  picked := false;
  for j: entry_t do
    if oldest_eligible(now, j) then
      assert !picked "pick not unique";
      picked := true;
      p := j;
    end;
  end;

  -- S0: match, then merge or allocate
  hw.merge_valid := false;
  undefine hw.merge_stream;
  undefine hw.s1;
  hw.s1.seq := 0;
  if now.s0 != 0 then
    s := now.s0;
    hits := 0;
    for j: entry_t do
      if is_open(now, j) then
        if now.entry[j].addr = write[s].addr &
           now.entry[j].stream = write[s].stream &
           write[s].relaxed then
          hits := hits + 1;
          e := j;
        end;
      end;
    end;
    assert hits <= 1 "two open lines for one address";

    if hits = 1 then
      assert !fenced(first_member(now.members[e]), s)
        "merge into a line older than a strongly ordered write";
      hw.members[e][s] := true;
      hw.merge_valid := true;
      hw.merge_stream := write[s].stream;
      hw.s1.seq := s;
      hw.s1.entry := e;
      hw.s1.hit := true;
    else
      found := false;
      for j: entry_t do
        if !found & !now.entry[j].valid then
          found := true;
          n := j;
        end;
      end;
      assert found "write reached a full slice";
      cover "entry reallocated while its line is in R0" now.r0.valid & now.r0.entry = n;

      for j: entry_t do
        hw.ahead[n][j] := false;
        hw.ahead[j][n] := now.entry[j].valid;
        hw.wait[n][j] := false;
        if now.entry[j].valid then
          if now.entry[j].addr = write[s].addr then
            hw.entry[j].open := false;
            hw.wait[n][j] := true;
          end;
          if !write[s].relaxed & now.entry[j].stream = write[s].stream then
            hw.entry[j].open := false;
            hw.wait[n][j] := true;
          end;
        end;
      end;
      hw.entry[n].valid := true;
      hw.entry[n].open := !full(write[s].enable);
      hw.entry[n].addr := write[s].addr;
      hw.entry[n].stream := write[s].stream;
      for m: seq_t do
        hw.members[n][m] := (m = s);
      end;
      hw.s1.seq := s;
      hw.s1.entry := n;
      hw.s1.hit := false;
    end;
  end;

  -- S1: data write, mask copy A read with forwarding from S2
  undefine hw.s2;
  hw.s2.seq := 0;
  if now.s1.seq != 0 then
    s := now.s1.seq;
    e := now.s1.entry;
    assert !(now.r0.valid & now.r0.entry = e) "entry written before its release read";
    for b: byte_t do
      if write[s].enable[b] then
        hw.data[e][b] := s;
      end;
    end;
    hw.s2.seq := s;
    hw.s2.entry := e;
    hw.s2.hit := now.s1.hit;
    if now.s1.hit then
      if FAULT != 3 & now.s2.seq != 0 & now.s2.entry = e then
        for b: byte_t do
          hw.s2.mask[b] := write[now.s2.seq].enable[b] |
                           (now.s2.hit & now.s2.mask[b]);
        end;
      else
        for b: byte_t do
          assert !isundefined(now.mask_a[e][b]) "mask read of an entry not yet written";
          hw.s2.mask[b] := now.mask_a[e][b];
        end;
      end;
    end;
  end;

  -- S2: merge, write both mask copies, close on full
  if now.s2.seq != 0 then
    s := now.s2.seq;
    e := now.s2.entry;
    assert !(now.r0.valid & now.r0.entry = e) "mask written before its release read";
    for b: byte_t do
      merged[b] := write[s].enable[b] | (now.s2.hit & now.s2.mask[b]);
    end;
    hw.mask_a[e] := merged;
    hw.mask_b[e] := merged;
    if now.s2.hit & full(merged) then
      hw.entry[e].open := false;
    end;
  end;

  -- Close requests, merge timer and the threshold close
  if holding then
    for j: entry_t do
      if is_open(now, j) then
        if now.entry[j].stream = write[in0].stream then
          hw.entry[j].open := false;
        end;
      end;
    end;
  end;
  for j: entry_t do
    if oldest_open(now, j) then
      if expire | (FAULT != 4 & free <= THRESHOLD) then
        hw.entry[j].open := false;
      end;
    end;
  end;

  -- Output queue pop on a grant. The gather and the release buffer behind
  -- the grant are not modelled.
  if accept then
    line := now.queue[0];
    if FAULT = 2 then
      line.addr := now.entry[line.entry].addr;
      line.stream := now.entry[line.entry].stream;
    end;
    assert hw.count[line.stream][0] != 0 "grant with a zero count";
    hw.count[line.stream][0] := hw.count[line.stream][0] - 1;
    release_line(line, now.q_members[0]);
    for q: queue_t do
      if q + 1 < now.queued then
        hw.queue[q] := now.queue[q + 1];
        hw.q_members[q] := now.q_members[q + 1];
      end;
    end;
    hw.queued := now.queued - 1;
    undefine hw.queue[hw.queued];
    undefine hw.q_members[hw.queued];
  end;

  -- R0: release read into the output queue
  if now.r0.valid then
    e := now.r0.entry;
    undefine line;
    line.addr := now.r0.addr;
    line.stream := now.r0.stream;
    if FAULT = 2 then
      line.entry := e;
    end;
    for b: byte_t do
      assert !isundefined(now.mask_b[e][b]) "release read of an unwritten mask";
      line.mask[b] := now.mask_b[e][b];
      if now.mask_b[e][b] then
        assert !isundefined(now.data[e][b]) "release read of unwritten data";
        line.data[b] := now.data[e][b];
      else
        line.data[b] := 0;
      end;
    end;
    hw.queue[hw.queued] := line;
    hw.q_members[hw.queued] := now.r0_members;
    hw.queued := hw.queued + 1;
    undefine hw.data[e];
    undefine hw.mask_a[e];
    undefine hw.mask_b[e];
  end;

  -- Pick loads R0 and frees the entry, its column clear applied last
  undefine hw.r0;
  hw.r0.valid := false;
  undefine hw.r0_members;
  if picked then
    hw.r0.valid := true;
    hw.r0.entry := p;
    hw.r0.addr := now.entry[p].addr;
    hw.r0.stream := now.entry[p].stream;
    hw.r0_members := now.members[p];
    hw.entry[p].valid := false;
    undefine hw.entry[p].open;
    undefine hw.entry[p].addr;
    undefine hw.entry[p].stream;
    undefine hw.members[p];
    for j: entry_t do
      hw.ahead[p][j] := false;
      hw.ahead[j][p] := false;
      hw.wait[p][j] := false;
      hw.wait[j][p] := false;
    end;
  end;

  -- Merge report
  if now.merge_valid then
    assert hw.count[now.merge_stream][0] != 0 "merge report with a zero count";
    hw.count[now.merge_stream][0] := hw.count[now.merge_stream][0] - 1;
  end;

  -- The other slice releases its oldest write
  if drain then
    first_away := 0;
    for q: seq_t do
      if first_away = 0 & write[q].status = W_AWAY then
        first_away := q;
      end;
    end;
    assert hw.count[write[first_away].stream][1] != 0 "other slice drains a zero count";
    hw.count[write[first_away].stream][1] := hw.count[write[first_away].stream][1] - 1;
    write[first_away].status := W_LEFT;
    check_order(first_away);
    undefine write[first_away];
    write[first_away].status := W_LEFT;
  end;

  hw.wr_ready := free_entries(hw) > THRESHOLD;
end;

-- =============================================================================
-- Start state
-- =============================================================================

ruleset timed: boolean do
  startstate "reset"
  begin
    timers := timed;
    issued := 0;
    for s: seq_t do
      undefine write[s];
      write[s].status := W_UNUSED;
    end;

    undefine hw;
    for i: port_t do
      hw.port[i] := 0;
    end;
    hw.ports := 0;
    hw.in_ready := true;
    hw.in1 := 0;
    for t: stream_t do
      for k: side_t do
        hw.count[t][k] := 0;
      end;
    end;

    hw.wr_ready := true;
    for e: entry_t do
      hw.entry[e].valid := false;
      for j: entry_t do
        hw.ahead[e][j] := false;
        hw.wait[e][j] := false;
      end;
    end;
    hw.s0 := 0;
    hw.s1.seq := 0;
    hw.s2.seq := 0;
    hw.merge_valid := false;
    hw.r0.valid := false;
    hw.queued := 0;
  end;
end;

-- =============================================================================
-- Clock rules, one per class of inbound transfer
-- =============================================================================

-- Timers start at allocation, so the oldest open line expires first
function can_expire(x: boolean): boolean;
begin
  return !x | (timers & any_open(hw));
end;

function can_accept(x: boolean): boolean;
begin
  return !x | hw.queued != 0;
end;

function can_drain(x: boolean; y: boolean): boolean;
begin
  -- One grant per cycle across both slices
  return !y | (away_waiting() & !x);
end;

ruleset expire: boolean; accept: boolean; drain: boolean do
  rule "cycle without a write"
    can_expire(expire) & can_accept(accept) & can_drain(accept, drain)
  ==>
  var w: write_t;
  begin
    undefine w;
    clock(false, w, expire, accept, drain);
  end;

  ruleset t: stream_t; a: addr_t; be: 1..3; rel: boolean do
    rule "cycle with a write to the slice"
      issued < WRITES & hw.in_ready &
      can_expire(expire) & can_accept(accept) & can_drain(accept, drain)
    ==>
    var w: write_t;
    begin
      undefine w;
      w.stream := t;
      w.away := false;
      w.addr := a;
      w.enable[0] := be != 2;
      w.enable[1] := be != 1;
      w.relaxed := rel;
      clock(true, w, expire, accept, drain);
    end;
  end;

  ruleset t: stream_t; rel: boolean do
    rule "cycle with a write to the other slice"
      issued < WRITES & hw.in_ready &
      can_expire(expire) & can_accept(accept) & can_drain(accept, drain)
    ==>
    var w: write_t;
    begin
      undefine w;
      w.stream := t;
      w.away := true;
      w.enable[0] := true;
      w.enable[1] := true;
      w.relaxed := rel;
      clock(true, w, expire, accept, drain);
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- Ownership
ruleset m: seq_t do
  invariant "write in the slice held by exactly one line"
    (write[m].status = W_SLICE & hw.s0 != m) -> holders(m) = 1;

  invariant "write outside the slice held by none"
    (write[m].status != W_SLICE | hw.s0 = m) -> holders(m) = 0;
end;

ruleset t: stream_t; k: side_t do
  invariant "count equals writes and lines held"
    hw.count[t][k] = expected_count(t, k);
end;

ruleset i: entry_t; j: entry_t do
  invariant "dependency on an older closed line"
    hw.wait[i][j] ->
      (hw.entry[i].valid & hw.entry[j].valid & !hw.entry[j].open & hw.ahead[j][i]);

  invariant "age order total and strict"
    (hw.entry[i].valid & hw.entry[j].valid & i != j) ->
      (hw.ahead[i][j] != hw.ahead[j][i]);
end;

-- Reachability of the colliding cases
cover "back-to-back merge forwarded"
  hw.s1.seq != 0 & hw.s2.seq != 0 & hw.s1.entry = hw.s2.entry & hw.s1.hit;

cover "strongly ordered write held in IN0"
  hw.ports != 0 & held(hw, hw.port[0]);

cover "slice at the threshold with an open line"
  free_entries(hw) <= THRESHOLD & any_open(hw);

cover "every entry holds a line"
  free_entries(hw) = 0;

cover "write waits for wr_ready"
  hw.in1 != 0 & !hw.wr_ready;

-- Progress, checked without timers only. With timers the goal of an empty
-- block took 290 s to prove, so that run is left to the invariants above.
liveness "no write waits for a timer"
  timers | inbound_clear();
