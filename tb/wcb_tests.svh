// =============================================================================
// wcb_tests.svh
// Test sequences of the top-level testbench
// =============================================================================

// =============================================================================
// Addresses and byte enables
// =============================================================================
// A region keeps the lines of one case apart from every other case. The
// scramble is one to one on bits 39:3 and spreads the index over every
// address bit, and bits 2:0 then choose the slice.
function automatic bit [39:0] wcb_line(int region, int index, int slice = -1);
  bit [36:0] line;
  bit [39:0] addr;
  line  = {region[12:0], index[23:0]};
  line  = line * 37'h0_9E37_79B9;
  line ^= line >> 17;
  line  = line * 37'h1_5851_F42D;
  line ^= line >> 13;
  addr  = {line, index[2:0]};
  if (slice < 0)
    return addr;
  return wcb_address_in_slice(addr, slice);
endfunction

function automatic bit [63:0] chunk_be(int chunk);
  return 64'h0000_0000_0000_FFFF << (16 * chunk);
endfunction

function automatic bit [63:0] bytes_be(int first, int last);
  bit [63:0] be;
  be = '0;
  for (int index = first; index <= last; index++)
    be[index] = 1'b1;
  return be;
endfunction

function automatic bit [63:0] random_be();
  int        kind;
  bit [63:0] be;
  kind = random.range(0, 99);
  if (kind < 25)
    return '1;
  if (kind < 45)
    return 64'h1 << random.range(0, 63);
  if (kind < 60)
    return chunk_be(random.range(0, 3));
  if (kind < 70)
    return 64'hFF << (8 * random.range(0, 7));
  do
    be = random.word64() & random.word64();
  while (be == 0);
  return be;
endfunction

// =============================================================================
// workload: 32 relaxed streams at full rate
// =============================================================================
task automatic queue_workload_line(int stream, int index);
  bit [39:0] addr;
  int        rotate;
  addr = wcb_line('h10 + stream, index);
  if (index % 4 == 3) begin
    rotate = (index / 4) % 4;
    for (int chunk = 0; chunk < 4; chunk++)
      void'(send(addr, stream, 1'b1, chunk_be((chunk + rotate) % 4)));
  end
  else
    void'(send(addr, stream, 1'b1, '1));
endtask

task automatic test_workload();
  int     lines[WCB_STREAMS];
  int     job;
  longint window_cycles;

  foreach (lines[stream])
    lines[stream] = 0;
  window_cycles           = 20000;
  watchdog_ns             = $realtime + 3.0 * window_cycles * core_period;
  model.expect_full_lines = 1'b1;
  release_mode            = RELEASE_ON;
  ahb_poll                = 1'b1;

  // First write taken two edges from now
  window_first   = core_cycle + 2;
  window_last    = window_first + window_cycles - 1;
  window_accepts = 0;
  window_open    = 1'b1;
  expect_ready   = 1'b1;
  job            = 0;
  while (core_cycle < window_last) begin
    while (send_queue.size() < 8) begin
      queue_workload_line(job % WCB_STREAMS, lines[job % WCB_STREAMS]);
      lines[job % WCB_STREAMS]++;
      job++;
    end
    core_wait(1);
  end
  wait_sent();
  expect_ready = 1'b0;
  window_open  = 1'b0;
  ahb_poll     = 1'b0;

  $display("FIGURE relaxed_writes_per_kcycle %0.1f", real'(window_accepts) * 1000.0 / real'(window_cycles));
  drain();
  if (model.merged_writes == 0)
    fail("workload: no write merged");
endtask

// =============================================================================
// latency: idle block, back-to-back full lines and entry reuse
// =============================================================================
task automatic test_latency();
  wcb_write write;
  wcb_write other;
  wcb_write burst[$];
  int       latency;
  int       worst;
  int       mark;

  watchdog_ns  = $realtime + 30000.0;
  release_mode = RELEASE_ON;

  // Idle block, every slice
  for (int slice = 0; slice < WCB_SLICES; slice++)
    for (int relaxed = 1; relaxed >= 0; relaxed--) begin
      write = send(wcb_line('h20, 2 * slice + relaxed, slice), slice + 8 * relaxed, relaxed[0], '1);
      drain(100);
      latency = int'(write.release_cycle - write.accept_cycle);
      if (slice == 0 && relaxed == 1)
        $display("FIGURE full_line_latency_cycles %0d", latency);
      if (latency != 9)
        fail($sformatf("full line to slice %0d (relaxed %0d) left %0d cycles after acceptance, expected 9",
                       slice, relaxed, latency));
      core_wait(6);
    end

  // Back-to-back full lines
  for (int pass = 0; pass < 2; pass++) begin
    burst.delete();
    for (int index = 0; index < 16; index++)
      burst.push_back(send(wcb_line('h21 + pass, index, pass == 0 ? index % WCB_SLICES : 5),
                           (3 * index) % WCB_STREAMS, 1'b1, '1));
    drain(200);
    worst = 0;
    foreach (burst[index]) begin
      latency = int'(burst[index].release_cycle - burst[index].accept_cycle);
      if (latency > worst)
        worst = latency;
      if (index == 0 && latency != 9)
        fail($sformatf("first line of a burst left after %0d cycles, expected 9", latency));
      if (latency > 10)
        fail($sformatf("line %0d of a back-to-back burst (pass %0d) left after %0d cycles, limit 10",
                       index, pass, latency));
    end
    $display("wcb_tb: back-to-back full lines, pass %0d: longest latency %0d cycles", pass, worst);
    core_wait(6);
  end

  // One line per cycle from waiting slices
  for (int pass = 0; pass < 3; pass++) begin
    release_mode = RELEASE_OFF;
    stall_limit  = 100000;
    mark         = model.lines_released;
    for (int index = 0; index < 48; index++)
      void'(send(wcb_line('h26 + pass, index, index % WCB_SLICES), index % WCB_STREAMS, 1'b1, '1));
    wait_sent();
    core_wait(30);
    expect_valid   = 1'b1;
    release_mode   = pass == 0 ? RELEASE_ON : RELEASE_PULSE;
    release_period = pass + 1;
    drain(400);
    expect_valid   = 1'b0;
    stall_limit    = 1000;
    expect_lines(mark, 48, "closed full lines in every slice");
  end
  release_mode = RELEASE_ON;

  release_rate(0);
  release_rate(1);

  // Entry reuse in one slice
  for (int spacing = 1; spacing <= 8; spacing++) begin
    mark  = model.lines_released;
    write = send(wcb_line('h23, 2 * spacing, 3), 1, 1'b1, '1);
    other = send(wcb_line('h23, 2 * spacing + 1, 3), 2, 1'b1, '1, spacing - 1);
    drain(100);
    if (other.accept_cycle - write.accept_cycle != spacing)
      fail($sformatf("two writes offered %0d cycles apart into an idle block were taken %0d cycles apart",
                     spacing, other.accept_cycle - write.accept_cycle));
    expect_lines(mark, 2, $sformatf("two full lines %0d cycles apart", spacing));
    if (other.release_cycle - other.accept_cycle > 10)
      fail($sformatf("second full line %0d cycles behind the first left after %0d cycles",
                     spacing, other.release_cycle - other.accept_cycle));
    core_wait(4);
  end

  // One address, two streams
  mark  = model.lines_released;
  write = send(wcb_line('h24, 0, 6), 4, 1'b1, '1);
  other = send(wcb_line('h24, 0, 6), 5, 1'b1, '1, 2);
  drain(100);
  expect_lines(mark, 2, "one address, two streams");

  // A line filled by merging
  mark  = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    write = send(wcb_line('h25, 0, 1), 6, 1'b1, chunk_be(chunk));
  drain(100);
  expect_lines(mark, 1, "four chunks of one line");
  $display("wcb_tb: line filled by merging left %0d cycles after its last write",
           write.release_cycle - write.accept_cycle);
endtask

// Full lines at one write per cycle, spread over every slice. Once the
// first line has left, a line must be transferred in every cycle in which
// rel_ready is 1. Pass 1 drops rel_ready for one to four cycles at a time,
// which also stops the port when the release buffer is full.
task automatic release_rate(int pass);
  int stops[12] = '{1, 1, 2, 1, 3, 1, 4, 2, 1, 1, 2, 3};
  int runs[12]  = '{5, 1, 3, 2, 7, 1, 4, 1, 2, 9, 1, 6};
  int count;
  int mark;

  count        = 400;
  mark         = model.lines_released;
  release_mode = RELEASE_ON;
  expect_ready = 1'b1;
  for (int index = 0; index < count; index++)
    void'(send(wcb_line('h27 + pass, index, pass == 0 ? index % WCB_SLICES : -1), index % WCB_STREAMS, 1'b1, '1));
  while (lines_since(mark) == 0)
    core_wait(1);

  rate_cycles       = 0;
  rate_ready_cycles = 0;
  rate_transfers    = 0;
  rate_open         = 1'b1;
  if (pass == 0)
    core_wait(200);
  else
    for (int round = 0; round < 3; round++)
      foreach (stops[step]) begin
        release_mode = RELEASE_OFF;
        core_wait(stops[step]);
        release_mode = RELEASE_ON;
        core_wait(runs[step]);
      end
  rate_open = 1'b0;

  if (pass == 0) begin
    $display("FIGURE full_lines_per_kcycle %0.1f", real'(rate_transfers) * 1000.0 / real'(rate_cycles));
    if (rate_transfers < rate_cycles)
      fail($sformatf("full lines at one write per cycle: %0d lines in %0d cycles with rel_ready held at 1",
                     rate_transfers, rate_cycles));
  end
  else begin
    $display("wcb_tb: full lines with rel_ready dropped: %0d lines in %0d cycles with rel_ready 1, of %0d",
             rate_transfers, rate_ready_cycles, rate_cycles);
    if (rate_transfers < rate_ready_cycles)
      fail($sformatf("full lines with rel_ready dropped: %0d lines in %0d cycles with rel_ready 1",
                     rate_transfers, rate_ready_cycles));
  end

  wait_sent();
  expect_ready = 1'b0;
  drain(600);
  expect_lines(mark, count, $sformatf("full lines at one write per cycle, pass %0d", pass));
endtask

// =============================================================================
// flagged: each stream sends 16 relaxed lines, then a strongly ordered flag
// =============================================================================
task automatic test_flagged();
  int     lines[WCB_STREAMS];
  int     stream;
  longint window_cycles;

  foreach (lines[index])
    lines[index] = 0;
  window_cycles = 4000;
  watchdog_ns   = $realtime + 4.0 * window_cycles * core_period + 10000.0;
  release_mode  = RELEASE_ON;

  window_first   = core_cycle + 2;
  window_last    = window_first + window_cycles - 1;
  window_accepts = 0;
  window_open    = 1'b1;
  while (core_cycle < window_last) begin
    while (send_queue.size() < 20) begin
      stream = random.range(0, WCB_STREAMS - 1);
      for (int index = 0; index < 16; index++) begin
        void'(send(wcb_line('h30 + stream, lines[stream]), stream, 1'b1, '1));
        lines[stream]++;
      end
      void'(send(wcb_line('h2F, stream), stream, 1'b0, 64'hFF << (8 * random.range(0, 7))));
    end
    core_wait(1);
  end
  wait_sent();
  window_open = 1'b0;
  $display("FIGURE flagged_writes_per_kcycle %0.1f", real'(window_accepts) * 1000.0 / real'(window_cycles));
  drain();
endtask

// =============================================================================
// strong: one stream, every write strongly ordered, changing slices
// =============================================================================
task automatic test_strong();
  wcb_write writes[$];
  int       slice;
  int       count;
  longint   span;

  count        = 240;
  watchdog_ns  = $realtime + 20.0 * count * core_period + 10000.0;
  release_mode = RELEASE_ON;
  slice        = 0;
  for (int index = 0; index < count; index++) begin
    slice = (slice + random.range(1, WCB_SLICES - 1)) % WCB_SLICES;
    writes.push_back(send(wcb_line('h40, index, slice), 9, 1'b0,
                          random.chance(25) ? '1 : 64'hFF << (8 * random.range(0, 7))));
  end
  wait_sent();
  span = writes[count - 1].accept_cycle - writes[0].accept_cycle;
  $display("FIGURE strong_writes_per_kcycle %0.1f", real'(count - 1) * 1000.0 / real'(span));
  drain();
endtask

// =============================================================================
// ordering: directed cases of the combining and ordering rules
// =============================================================================
task automatic test_ordering();
  watchdog_ns  = $realtime + 60000.0;
  release_mode = RELEASE_ON;
  ordering_strong_pairs();
  ordering_same_line();
  ordering_merges();
  ordering_stream_enable();
  ordering_strong_closes();
  ordering_timeout_zero();
  ordering_timer();
  ordering_rewrites();
  ordering_zero_bytes();
  ordering_nearly_full();
  ordering_release_bound();
  ordering_release_stops();
endtask

// A relaxed partial write, then a strongly ordered write of its stream in
// another slice. The timeout is at its largest, so only the close request
// lets the pair drain.
task automatic ordering_strong_pairs();
  int pairs[4][2] = '{'{2, 5}, '{5, 2}, '{0, 7}, '{4, 4}};
  int mark;
  int index;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  index = 0;
  foreach (pairs[pair])
    for (int gap = 0; gap < 3; gap++) begin
      mark = model.lines_released;
      void'(send(wcb_line('h50, index, pairs[pair][0]), 3, 1'b1, chunk_be(0)));
      void'(send(wcb_line('h51, index, pairs[pair][1]), 3, 1'b0, bytes_be(8, 15), gap));
      void'(send(wcb_line('h52, index, (pairs[pair][1] + 1) % WCB_SLICES), 3, 1'b0, '1));
      drain(150);
      expect_lines(mark, 3, $sformatf("strong write behind slice %0d, from slice %0d, gap %0d",
                                      pairs[pair][0], pairs[pair][1], gap));
      index++;
    end
endtask

// One line written by two streams never merges across them
task automatic ordering_same_line();
  bit [39:0] addr;
  int        mark;

  set_registers(WCB_ENABLE_RESET, 8'd4);
  addr = wcb_line('h53, 0, 6);
  mark = model.lines_released;
  void'(send(addr, 1, 1'b1, bytes_be(0, 7)));
  void'(send(addr, 2, 1'b1, bytes_be(4, 11)));
  void'(send(addr, 1, 1'b1, bytes_be(8, 15)));
  void'(send(addr, 2, 1'b1, bytes_be(0, 3)));
  void'(send(addr, 1, 1'b1, '1));
  drain(300);
  expect_lines(mark, 5, "one line, alternating streams");
endtask

// Writes of one stream to an open line merge
task automatic ordering_merges();
  wcb_write write;
  bit [39:0] addr;
  int        mark;

  set_registers(WCB_ENABLE_RESET, 8'd8);

  // Four chunks fill a line
  addr = wcb_line('h54, 0, 0);
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    write = send(addr, 5, 1'b1, chunk_be(3 - chunk));
  drain(100);
  expect_lines(mark, 1, "four chunks");
  if (write.release_cycle - write.accept_cycle > 16)
    fail($sformatf("line filled by merging left %0d cycles after its last write",
                   write.release_cycle - write.accept_cycle));

  // Overlapping writes
  addr = wcb_line('h54, 1, 2);
  mark = model.lines_released;
  void'(send(addr, 5, 1'b1, bytes_be(0, 31)));
  void'(send(addr, 5, 1'b1, bytes_be(16, 47)));
  void'(send(addr, 5, 1'b1, bytes_be(40, 63)));
  void'(send(addr, 5, 1'b1, bytes_be(0, 7), 4));
  drain(200);
  expect_lines(mark, 2, "overlapping writes");

  // Single bytes, then the rest
  addr = wcb_line('h54, 2, 7);
  mark = model.lines_released;
  for (int index = 0; index < 4; index++)
    void'(send(addr, 11, 1'b1, 64'h1 << (5 * index), 2));
  void'(send(addr, 11, 1'b1, ~bytes_be(0, 15)));
  for (int index = 0; index < 16; index++)
    if (index % 5 != 0)
      void'(send(addr, 11, 1'b1, 64'h1 << index));
  drain(200);
  expect_lines(mark, 1, "single bytes then the rest");

  // Relaxed write after a strong one
  addr = wcb_line('h54, 3, 4);
  void'(send(addr, 12, 1'b0, chunk_be(0)));
  void'(send(addr, 12, 1'b1, chunk_be(1)));
  drain(200);
endtask

// A stream with its STREAM_ENABLE bit clear never merges
task automatic ordering_stream_enable();
  wcb_write held;
  int       mark;

  set_registers(~(32'h1 << 7), 8'd16);
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h55, 0, 1), 7, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 4, "stream 7 with merging disabled");

  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h55, 1, 1), 8, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 1, "stream 8 with merging enabled");

  set_registers(WCB_ENABLE_RESET, 8'd16);
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h55, 2, 1), 7, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 1, "stream 7 with merging enabled again");

  // A line allocated while the bit is clear stays closed after it is set
  set_registers(~(32'h1 << 7), 8'd16);
  mark = model.lines_released;
  void'(send(wcb_line('h55, 3, 5), 7, 1'b1, chunk_be(0)));
  wait_sent();
  core_wait(4);
  set_registers(WCB_ENABLE_RESET, 8'd16);
  void'(send(wcb_line('h55, 3, 5), 7, 1'b1, chunk_be(1)));
  drain(300);
  expect_lines(mark, 2, "write after merging was enabled again, to a line allocated while disabled");

  set_registers(~(32'h1 << 7), 8'd16);
  mark = model.lines_released;
  void'(send(wcb_line('h55, 4, 5), 7, 1'b1, chunk_be(0)));
  wait_sent();
  core_wait(4);
  set_registers(WCB_ENABLE_RESET, 8'd16);
  void'(send(wcb_line('h55, 4, 5), 7, 1'b1, '1));
  drain(300);
  expect_lines(mark, 2, "full write after merging was enabled again, to a line allocated while disabled");

  // A write held behind a waiting strongly ordered write keeps the value it
  // was accepted with, however soon after the register write the hold ends
  for (int delay = 0; delay < 48; delay += 6) begin
    set_registers(~(32'h1 << 4), 8'd16);
    release_mode = RELEASE_OFF;
    stall_limit  = 100000;
    mark         = model.lines_released;
    void'(send(wcb_line('h55, 5, 2), 7, 1'b1, chunk_be(0)));
    void'(send(wcb_line('h55, 6, 6), 7, 1'b0, chunk_be(0)));
    held = send(wcb_line('h55, 7 + delay, 3), 4, 1'b1, chunk_be(0));
    void'(send(wcb_line('h55, 7 + delay, 3), 4, 1'b1, '1));
    wait_accepted(held);
    core_wait(4);
    ahb_write(12'h000, WCB_ENABLE_RESET);
    core_wait(delay);
    release_mode = RELEASE_ON;
    stall_limit  = 1000;
    flush_streams((32'h1 << 7) | (32'h1 << 4));
    expect_lines(mark, 6, $sformatf("writes held behind a strongly ordered write, %0d cycles", delay));
  end
endtask

// A strongly ordered write ends merging into earlier lines of its stream
task automatic ordering_strong_closes();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  for (int other = 0; other < 2; other++) begin
    mark = model.lines_released;
    void'(send(wcb_line('h56, 2 * other, 1), 4, 1'b1, bytes_be(0, 7)));
    void'(send(wcb_line('h56, 2 * other + 1, other == 0 ? 1 : 6), 4, 1'b0, '1));
    void'(send(wcb_line('h56, 2 * other, 1), 4, 1'b1, bytes_be(8, 15)));
    flush_streams(32'h1 << 4);
    expect_lines(mark, 4, $sformatf("strong write in %s slice", other == 0 ? "the same" : "another"));
  end

  // Strong chain in one slice
  for (int index = 0; index < 12; index++)
    void'(send(wcb_line('h57, index % 5, 4), 2, index % 3 != 1, random_be()));
  flush_streams(32'h1 << 2);
endtask

// MERGE_TIMEOUT = 0 closes a line the cycle after its allocation
task automatic ordering_timeout_zero();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd0);
  mark = model.lines_released;
  for (int index = 0; index < 4; index++)
    void'(send(wcb_line('h58, 0, 3), 10, 1'b1, chunk_be(index), 7));
  drain(100);
  expect_lines(mark, 4, "writes eight cycles apart with MERGE_TIMEOUT 0");

  for (int index = 0; index < 8; index++)
    void'(send(wcb_line('h58, 1, 3), 10, 1'b1, 64'h1 << index));
  drain(100);
endtask

// A lone partial line in an idle block leaves between 16 (T - 1) and
// 16 (T + 1) + 32 cycles, with no line ahead of it
task automatic ordering_timer();
  int       timeouts[5] = '{1, 2, 3, 7, 8};
  wcb_write write;
  wcb_write late;
  longint   age;
  int       mark;

  foreach (timeouts[index]) begin
    set_registers(WCB_ENABLE_RESET, 8'(timeouts[index]));
    mark  = model.lines_released;
    write = send(wcb_line('h59, index, index), 13, 1'b1, bytes_be(0, 3));
    if (timeouts[index] == 8)
      late = send(wcb_line('h59, index, index), 13, 1'b1, bytes_be(4, 7), 49);
    drain(16 * timeouts[index] + 60);
    age = write.release_cycle - write.accept_cycle;
    if (age < 16 * longint'(timeouts[index] - 1) || age > 16 * (timeouts[index] + 1) + 32)
      fail($sformatf("partial line with MERGE_TIMEOUT %0d left after %0d cycles", timeouts[index], age));
    expect_lines(mark, 1, $sformatf("MERGE_TIMEOUT %0d", timeouts[index]));
  end
endtask

// One word rewritten every 10 cycles in an otherwise idle block. A merge
// does not reload the timer, so lines keep leaving while the rewrites go on.
// At MERGE_TIMEOUT 2 a timer reloaded by each merge would never reach 0.
task automatic ordering_rewrites();
  int        timeouts[2] = '{1, 2};
  wcb_write  rewrites[$];
  bit [39:0] addr;
  longint    bound;
  longint    age;
  longint    oldest;
  int        mark;

  foreach (timeouts[pass]) begin
    set_registers(WCB_ENABLE_RESET, 8'(timeouts[pass]));
    addr = wcb_line('h5F, pass, 3 + pass);
    mark = model.lines_released;
    rewrites.delete();
    for (int index = 0; index < 60; index++)
      rewrites.push_back(send(addr, 17, 1'b1, bytes_be(8, 15), index == 0 ? 0 : 9));
    drain(1200);

    bound  = 16 * (timeouts[pass] + 1) + 8 * WCB_ENTRIES + 32;
    oldest = 0;
    foreach (rewrites[index]) begin
      age = rewrites[index].release_cycle - rewrites[index].line_start;
      if (age > oldest)
        oldest = age;
      if (age > bound)
        fail($sformatf("rewrite %0d with MERGE_TIMEOUT %0d left %0d cycles after the first write of its line, bound %0d",
                       index, timeouts[pass], age, bound));
    end
    $display("wcb_tb: 60 rewrites with MERGE_TIMEOUT %0d left as %0d lines, at most %0d cycles after the first write of a line",
             timeouts[pass], lines_since(mark), oldest);
  end
endtask

// Writes with every byte enable clear are ordered like any other write and
// add nothing to their line. No two of them follow each other at one
// address, so that the model can tell which line each one joined.
task automatic ordering_zero_bytes();
  bit        zero_last[bit [39:0]];
  bit [39:0] addr;
  bit [63:0] be;
  bit        done;
  int        mark;

  set_registers(WCB_ENABLE_RESET, 8'd4);

  // Strongly ordered, alone: an empty line
  mark = model.lines_released;
  void'(send(wcb_line('h5E, 0, 2), 3, 1'b0, '0));
  drain(200);
  expect_lines(mark, 1, "strongly ordered zero-byte write");

  // First write of a line, then four chunks merged behind it
  addr = wcb_line('h5E, 1, 5);
  mark = model.lines_released;
  void'(send(addr, 3, 1'b1, '0));
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(addr, 3, 1'b1, chunk_be(chunk)));
  drain(200);
  expect_lines(mark, 1, "zero-byte write, then four chunks");

  // Between two partial writes, and behind one, of one open line
  addr = wcb_line('h5E, 2, 0);
  mark = model.lines_released;
  void'(send(addr, 3, 1'b1, bytes_be(0, 7)));
  void'(send(addr, 3, 1'b1, '0));
  void'(send(addr, 3, 1'b1, bytes_be(8, 15)));
  void'(send(addr, 3, 1'b1, '0));
  drain(600);
  expect_lines(mark, 1, "zero-byte writes into an open line");

  // Merging disabled: each write is a line of its own
  set_registers(~(32'h1 << 9), 8'd4);
  addr = wcb_line('h5E, 3, 6);
  mark = model.lines_released;
  void'(send(addr, 9, 1'b1, '0));
  void'(send(addr, 9, 1'b1, bytes_be(0, 7)));
  void'(send(addr, 9, 1'b1, '0));
  drain(200);
  expect_lines(mark, 3, "zero-byte writes with merging disabled");
  set_registers(WCB_ENABLE_RESET, 8'd4);

  // Strongly ordered writes behind zero-byte writes in other slices, and
  // a zero-byte strongly ordered write behind a partial line
  mark = model.lines_released;
  void'(send(wcb_line('h5E, 4, 1), 6, 1'b1, '0));
  void'(send(wcb_line('h5E, 5, 4), 6, 1'b0, '1));
  void'(send(wcb_line('h5E, 6, 7), 6, 1'b1, bytes_be(0, 7)));
  void'(send(wcb_line('h5E, 7, 3), 6, 1'b0, '0));
  void'(send(wcb_line('h5E, 8, 1), 6, 1'b0, '0));
  drain(200);
  expect_lines(mark, 5, "strongly ordered writes and zero-byte writes across slices");

  // At random, with rel_ready at random
  stall_limit = 100000;
  done        = 1'b0;
  fork
    begin
      for (int index = 0; index < 400; index++) begin
        addr = wcb_line('h5E, 16 + random.range(0, 5), random.range(0, 2));
        be   = random.chance(30) ? '0 : random_be();
        if (be == 0 && zero_last.exists(addr) && zero_last[addr])
          be = random_be();
        zero_last[addr] = be == 0;
        void'(send(addr, random.range(0, 2), !random.chance(20), be, random.chance(70) ? 0 : random.range(1, 6)));
        while (send_queue.size() > 3)
          core_wait(1);
      end
      wait_sent();
      done = 1'b1;
    end
    begin
      while (!done) begin
        release_mode    = random.chance(50) ? RELEASE_ON : RELEASE_RANDOM;
        release_percent = 40;
        core_wait(random.range(20, 120));
      end
      release_mode = RELEASE_ON;
    end
  join
  stall_limit = 1000;
  flush_streams(32'h7);
endtask

// More partial lines into one slice than it holds, at the largest timeout
task automatic ordering_nearly_full();
  int lines;
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);

  // Port keeps flowing
  stall_limit = 64;
  mark        = model.lines_released;
  for (int index = 0; index < 40; index++)
    void'(send(wcb_line('h5A, index, 3), 6, 1'b1, bytes_be(0, 7)));
  wait_sent();
  core_wait(20);
  #(config_delay);
  read_occupancy(3, lines);
  if (lines > WCB_READY_LIMIT - 1 || lines < 16)
    fail($sformatf("OCCUPANCY3 is %0d after 40 partial lines into slice 3, expected 16 to %0d",
                   lines, WCB_READY_LIMIT - 1));
  flush_streams(32'h1 << 6);
  expect_lines(mark, 41, "40 partial lines into one slice");

  // Release port stopped
  stall_limit  = 100000;
  release_mode = RELEASE_OFF;
  for (int index = 0; index < 48; index++)
    void'(send(wcb_line('h5B, index, 3), 6, 1'b1, bytes_be(0, 7)));
  core_wait(200);
  if (send_queue.size() == 0 && offer == null)
    fail("48 partial lines into slice 3 taken with the release port stopped");
  #(config_delay);
  read_occupancy(3, lines);
  if (lines < WCB_READY_LIMIT || lines > WCB_ENTRIES)
    fail($sformatf("OCCUPANCY3 is %0d with slice 3 holding the port, expected %0d to %0d",
                   lines, WCB_READY_LIMIT, WCB_ENTRIES));
  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  flush_streams(32'h1 << 6);
endtask

// Every slice nearly full of open partial lines at once, so that lines of
// all slices queue for the release port
task automatic ordering_release_bound();
  set_registers(WCB_ENABLE_RESET, 8'd16);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    for (int index = 0; index < WCB_READY_LIMIT - 1; index++)
      void'(send(wcb_line('h5D, 32 * slice + index, slice), 14, 1'b1, bytes_be(0, 7)));
  for (int slice = 0; slice < WCB_SLICES; slice++)
    void'(send(wcb_line('h5D, 32 * slice + WCB_READY_LIMIT - 1, slice), 14, 1'b1, bytes_be(0, 7)));
  drain(2000);
endtask

// Release backpressure: one-cycle pulses and long stops
task automatic ordering_release_stops();
  bit done;

  set_registers(WCB_ENABLE_RESET, 8'd3);
  stall_limit = 100000;
  done        = 1'b0;
  fork
    begin
      for (int index = 0; index < 900; index++) begin
        void'(send(wcb_line('h5C, random.range(0, 23), random.range(0, 7)), random.range(0, 7),
                   !random.chance(15), random_be(), random.chance(70) ? 0 : random.range(1, 2)));
        while (send_queue.size() > 4)
          core_wait(1);
      end
      wait_sent();
      done = 1'b1;
    end
    begin
      int phase;
      phase = 0;
      while (!done) begin
        case (phase % 6)
          0: begin release_mode = RELEASE_PULSE;  release_period = 2; end
          1: begin release_mode = RELEASE_PULSE;  release_period = 3; end
          2: begin release_mode = RELEASE_OFF; end
          3: begin release_mode = RELEASE_PULSE;  release_period = 7; end
          4: begin release_mode = RELEASE_RANDOM; release_percent = 30; end
          default: release_mode = RELEASE_ON;
        endcase
        core_wait(phase % 6 == 2 ? 300 : 150);
        phase++;
      end
    end
  join
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  flush_streams(32'hFF);
endtask

// =============================================================================
// registers: map, reset values, access rules and occupancy
// =============================================================================
task automatic ahb_ignored(bit [11:0] addr, bit [31:0] data, bit select, bit [1:0] trans, bit busy);
  wcb_ahb_transfer transfer;
  transfer          = new(1'b1, addr, data);
  transfer.select   = select;
  transfer.trans    = trans;
  transfer.bus_busy = busy;
  transfer.ignored  = 1'b1;
  ahb_issue(transfer);
endtask

task automatic test_registers();
  bit [11:0] unmapped[14] = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080,
                              12'h100, 12'h200, 12'h400, 12'h404, 12'h800, 12'h810, 12'hFFC};
  bit [31:0] patterns[6]  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                              32'h0000_0001, 32'h8000_0000};
  wcb_ahb_transfer burst[$];
  wcb_ahb_transfer transfer;
  int        lines;

  watchdog_ns  = $realtime + 60000.0;
  release_mode = RELEASE_ON;

  // Reset values
  ahb_check(12'h000);
  ahb_check(12'h004);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    expect_occupancy(slice, 0, "after reset");
  foreach (unmapped[index])
    ahb_check(unmapped[index]);

  // Read back, every size, address bits 1:0 ignored
  foreach (patterns[index]) begin
    ahb_write(12'h000 | 12'(index % 4), patterns[index], 3'(index));
    ahb_check(12'h000 | 12'(3 - index % 4));
    ahb_write(12'h004 | 12'(index % 4), ~patterns[index], 3'(index + 2));
    ahb_check(12'h004);
  end
  for (int bit_index = 0; bit_index < 32; bit_index++)
    ahb_write(12'h000, ~(32'h1 << bit_index));
  ahb_check(12'h000);

  // Unmapped and read-only addresses ignore writes
  ahb_write(12'h000, 32'h1234_5678);
  ahb_write(12'h004, 32'h0000_0021);
  foreach (unmapped[index]) begin
    ahb_write(unmapped[index], 32'hFFFF_FFFF);
    ahb_check(unmapped[index]);
  end
  for (int slice = 0; slice < WCB_SLICES; slice++)
    ahb_write(12'h010 + 12'(4 * slice), 32'h0000_003F);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    expect_occupancy(slice, 0, "after writes to OCCUPANCY");
  ahb_check(12'h000);
  ahb_check(12'h004);

  // Address phases that are not transfers
  ahb_ignored(12'h004, 32'h0000_0077, 1'b0, 2'd2, 1'b0);
  ahb_ignored(12'h004, 32'h0000_0078, 1'b1, 2'd0, 1'b0);
  ahb_ignored(12'h004, 32'h0000_0079, 1'b1, 2'd1, 1'b0);
  ahb_ignored(12'h004, 32'h0000_007A, 1'b1, 2'd2, 1'b1);
  ahb_ignored(12'h000, 32'h0000_0000, 1'b1, 2'd3, 1'b1);
  ahb_check(12'h004);
  ahb_check(12'h000);

  // Pipelined transfers: each read follows a write with no gap
  burst.delete();
  for (int index = 0; index < 24; index++) begin
    transfer = new(index % 2 == 0, index % 4 < 2 ? 12'h004 : 12'h000,
                   index % 4 == 0 ? 32'(index * 37) : 32'hF0F0_0000 | 32'(index));
    burst.push_back(transfer);
  end
  foreach (burst[index]) begin
    if (index % 2 == 1)
      burst[index].trans = 2'd3;
    ahb_queue.push_back(burst[index]);
  end
  while (!burst[burst.size() - 1].done)
    fabric_wait(1);

  // Exact count of open lines
  set_registers(WCB_ENABLE_RESET, 8'd255);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    for (int index = 0; index < 3 * (slice + 1); index++)
      void'(send(wcb_line('h60, index, slice), 16 + slice, 1'b1, bytes_be(0, 7)));
  wait_sent();
  core_wait(20);
  #(config_delay);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    expect_occupancy(slice, 3 * (slice + 1), "open partial lines");
  flush_streams(32'hFF << 16);
  check_quiet("after open lines left");

  // Lines held by a stopped port
  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  for (int index = 0; index < 6; index++)
    void'(send(wcb_line('h61, index, 2), 3, 1'b1, '1));
  for (int index = 0; index < 3; index++)
    void'(send(wcb_line('h61, 8 + index, 6), 3, 1'b1, '1));
  wait_sent();
  core_wait(30);
  #(config_delay);
  read_occupancy(2, lines);
  if (lines > 6)
    fail($sformatf("OCCUPANCY2 is %0d with 6 lines written", lines));
  read_occupancy(6, lines);
  if (lines > 3)
    fail($sformatf("OCCUPANCY6 is %0d with 3 lines written", lines));
  for (int slice = 0; slice < WCB_SLICES; slice++)
    if (slice != 2 && slice != 6)
      expect_occupancy(slice, 0, "slices without lines");
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  drain();
  check_quiet("after held lines left");

  // Register changes while writes flow
  registers_in_traffic();
endtask

task automatic registers_in_traffic();
  bit done;
  bit [7:0] timeouts[6] = '{8'd0, 8'd1, 8'd2, 8'd5, 8'd16, 8'd3};

  done = 1'b0;
  fork
    begin
      for (int index = 0; index < 1200; index++) begin
        void'(send(wcb_line('h62, random.range(0, 11), random.range(0, 7)), random.range(0, 5),
                   !random.chance(10), random.chance(50) ? chunk_be(random.range(0, 3)) : random_be(),
                   random.chance(80) ? 0 : 1));
        while (send_queue.size() > 4)
          core_wait(1);
      end
      wait_sent();
      done = 1'b1;
    end
    begin
      int step;
      step = 0;
      while (!done) begin
        ahb_write(12'h000, ~(32'(random.next()) & 32'h0000_003F));
        ahb_write(12'h004, 32'(timeouts[step % 6]));
        ahb_check(12'h010 + 12'(4 * (step % WCB_SLICES)));
        fabric_wait(random.range(20, 120));
        step++;
      end
    end
  join
  set_registers(WCB_ENABLE_RESET, 8'd2);
  flush_streams(32'h3F);
endtask

// =============================================================================
// resets: each reset alone in mid-traffic, and the first access after it
// =============================================================================
task automatic reset_traffic(int streams);
  while (traffic_running) begin
    if (send_queue.size() < 3)
      void'(send(wcb_line('h70, random.range(0, 11), random.range(0, 7)), random.range(0, streams - 1),
                 !random.chance(25), random_be(), random.chance(80) ? 0 : 1));
    core_wait(1);
  end
endtask

task automatic test_resets();
  wcb_ahb_transfer held;
  int              mark;

  watchdog_ns  = $realtime + 60000.0;
  stall_limit  = 300;
  set_registers(32'hFFFF_7FFF, 8'd3);

  traffic_running = 1'b1;
  fork
    reset_traffic(8);
    begin
      release_mode    = RELEASE_RANDOM;
      release_percent = 70;
      core_wait(300);

      // Core reset alone in traffic
      fork
        core_reset_pulse(12.0 * core_period);
        begin
          ahb_check(12'h000);
          ahb_check(12'h004);
        end
      join
      wait_in_ready(20);
      if (!first_ready_taken)
        fail("write offered across the core reset not taken in the first cycle of in_ready");
      $display("wcb_tb: in_ready rose at edge %0d after core_rst_n rose", ready_after_reset);
      core_wait(300);

      // Half-cycle core reset
      core_reset_pulse(0.5 * core_period);
      wait_in_ready(20);
      if (!first_ready_taken)
        fail("write offered across the short core reset not taken in the first cycle of in_ready");
      for (int stream = 0; stream < 8; stream++)
        void'(send(wcb_line('h71, stream, (stream + 3) % WCB_SLICES), stream, 1'b0, bytes_be(0, 15)));
      core_wait(300);

      // Fabric reset alone with AHB reads running; the core side keeps going.
      // A write queued during the reset waits for ahb_hreadyout.
      ahb_poll = 1'b1;
      fabric_wait(10);
      fork
        fabric_reset_pulse(12);
        begin
          while (fabric_rst_n)
            fabric_wait(1);
          ahb_poll = 1'b0;
          held     = new(1'b1, 12'h004, 32'h0000_0005);
          ahb_queue.push_back(held);
        end
      join
      while (!held.done)
        fabric_wait(1);
      if (fabric_first_taken != fabric_ready_cycle)
        fail($sformatf("first AHB transfer after the fabric reset taken at fabric edge %0d, ahb_hreadyout rose before edge %0d",
                       fabric_first_taken, fabric_ready_cycle));
      $display("wcb_tb: ahb_hreadyout rose at edge %0d after fabric_rst_n rose", ready_after_fabric);
      ahb_check(12'h004);
      ahb_check(12'h000);
      core_wait(300);
      traffic_running = 1'b0;
    end
  join
  release_mode = RELEASE_ON;
  flush_streams(32'hFF);

  // Core resets while a slice merges: a merge in flight at the reset must not
  // upset the counts that strongly ordered writes wait on afterwards
  set_registers(WCB_ENABLE_RESET, 8'd255);
  for (int slice = 0; slice < WCB_SLICES; slice++) begin
    for (int index = 0; index < 12 + slice; index++)
      void'(send(wcb_line('h74, slice, slice), slice, 1'b1, 64'h1 << random.range(0, 63)));
    core_wait(8 + slice);
    core_reset_pulse(slice % 2 == 0 ? 0.5 * core_period : 3.0 * core_period);
    wait_in_ready(20);
    wait_sent();
    for (int other = 1; other < WCB_SLICES; other++)
      void'(send(wcb_line('h75, 8 * slice + other, (slice + other) % WCB_SLICES), slice, 1'b0, bytes_be(0, 15)));
    flush_streams(32'h1 << slice);
  end

  // Merging after each reset
  #(round_trip);
  set_registers(32'hFFFF_7FFF, 8'd16);
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h72, 0, 2), 15, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 4, "stream 15 disabled before the core reset");

  // Core reset with open lines
  set_registers(32'hFFFF_7FFF, 8'd255);
  for (int slice = 0; slice < WCB_SLICES; slice++)
    void'(send(wcb_line('h73, slice, slice), 20, 1'b1, bytes_be(0, 3)));
  wait_sent();
  core_wait(20);
  core_reset_pulse(6.0 * core_period);
  wait_in_ready(20);
  #(round_trip);
  check_quiet("after a core reset with open lines");
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h72, 1, 2), 15, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 4, "stream 15 disabled after the core reset");

  // Merging after the fabric reset
  fabric_reset_pulse(12);
  fabric_wait(8);
  #(round_trip);
  ahb_check(12'h000);
  ahb_check(12'h004);
  mark = model.lines_released;
  for (int chunk = 0; chunk < 4; chunk++)
    void'(send(wcb_line('h72, 2, 2), 15, 1'b1, chunk_be(chunk)));
  drain(100);
  expect_lines(mark, 1, "stream 15 after the fabric reset");

  resets_first_edge();
  set_registers(WCB_ENABLE_RESET, 8'd2);
endtask

// A transfer at the first edge after a reset is asserted completes, and the
// reset then discards what it brought in
task automatic resets_first_edge();
  wcb_ahb_transfer transfer;
  int              taken;
  int              mark;

  // A full-line burst cut by a half-cycle core reset while lines leave
  set_registers(WCB_ENABLE_RESET, 8'd4);
  release_mode = RELEASE_ON;
  taken        = first_edge_writes;
  mark         = model.lines_released;
  for (int index = 0; index < 24; index++)
    void'(send(wcb_line('h76, index, index % WCB_SLICES), 21, 1'b1, '1));
  core_wait(14);
  core_reset_pulse(0.5 * core_period);
  wait_in_ready(20);
  drain(200);
  if (first_edge_writes == taken)
    fail("no write was taken at the first edge of a core reset during a burst");
  if (lines_since(mark) >= 24)
    fail($sformatf("%0d lines left from a burst of 24 cut by a core reset", lines_since(mark)));

  // A register write whose data phase ends at the first fabric edge
  #(round_trip);
  transfer = new(1'b1, 12'h004, 32'h0000_0077);
  ahb_queue.push_back(transfer);
  do begin
    @(posedge fabric_clk);
    #(0.3 * fabric_period);
  end while (transfer.taken_cycle < 0);
  #(0.15 * fabric_period);
  fabric_reset_assert();
  @(posedge fabric_clk);
  #(0.3 * fabric_period);
  if (!transfer.done)
    fail("register write in its data phase at the first fabric edge of a reset did not complete there");
  repeat (5)
    @(posedge fabric_clk);
  #(0.2 * fabric_period);
  fabric_reset_release();
  while (!transfer.done)
    fabric_wait(1);
  fabric_wait(8);
  ahb_check(12'h004);
  ahb_check(12'h000);
  #(round_trip);
endtask

// =============================================================================
// slices: every slice filled, closed by each rule and drained
// =============================================================================
task automatic wait_lines(int mark, int expected, int limit);
  int waited;
  waited = 0;
  while (lines_since(mark) < expected && waited < limit) begin
    core_wait(1);
    waited++;
  end
endtask

task automatic test_slices();
  int checked;

  watchdog_ns  = $realtime + 100000.0;
  release_mode = RELEASE_ON;

  // Timer close in every entry
  set_registers(WCB_ENABLE_RESET, 8'd8);
  checked = model.early_lines_checked;
  for (int index = 0; index < WCB_READY_LIMIT - 1; index++)
    for (int slice = 0; slice < WCB_SLICES; slice++)
      void'(send(wcb_line('h8F, 32 * slice + index, slice), 24 + slice, 1'b1, 64'hFF << (8 * (index % 8))));
  drain(600);
  if (model.early_lines_checked - checked != WCB_SLICES * (WCB_READY_LIMIT - 1))
    fail($sformatf("%0d of %0d partial lines timed against their merge timer",
                   model.early_lines_checked - checked, WCB_SLICES * (WCB_READY_LIMIT - 1)));

  // Same lines again
  set_registers(WCB_ENABLE_RESET, 8'd0);
  for (int index = 0; index < WCB_READY_LIMIT - 1; index++)
    for (int slice = 0; slice < WCB_SLICES; slice++)
      void'(send(wcb_line('h8F, 32 * slice + index, slice), 24 + slice, 1'b1, 64'hFF << (8 * (index % 8))));
  drain(600);

  for (int slice = 0; slice < WCB_SLICES; slice++)
    slice_fill(slice);
endtask

task automatic slice_fill(int slice);
  wcb_write lines_a[$];
  wcb_write lines_b[$];
  int       stream_a;
  int       stream_b;
  int       mark;
  int       count;
  int       first_open;
  bit [39:0] addr;

  stream_a = slice;
  stream_b = WCB_SLICES + slice;

  // Open lines of two streams
  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  for (int index = 0; index < 12; index++) begin
    lines_a.push_back(send(wcb_line('h90 + slice, 2 * index, slice), stream_a, 1'b1, bytes_be(0, 7)));
    lines_b.push_back(send(wcb_line('h90 + slice, 2 * index + 1, slice), stream_b, 1'b1, bytes_be(0, 7)));
  end
  wait_sent();
  core_wait(20);
  #(config_delay);
  expect_occupancy(slice, 24, "open lines of two streams");

  // Close request for one stream
  void'(send(wcb_line('h98, slice, (slice + 3) % WCB_SLICES), stream_a, 1'b0, '1));
  wait_lines(mark, 13, 300);
  core_wait(30);
  expect_lines(mark, 13, $sformatf("strongly ordered write of stream %0d behind slice %0d", stream_a, slice));

  // Second writes to the other stream
  foreach (lines_b[index])
    void'(send(lines_b[index].addr, stream_b, 1'b1, bytes_be(8, 15)));
  wait_sent();
  core_wait(20);
  expect_lines(mark, 13, "second writes to open lines");
  #(config_delay);
  expect_occupancy(slice, 12, "open lines after the strongly ordered write");

  // Nearly full slice, held at the threshold while the oldest lines close
  stall_limit = 64;
  for (int index = 0; index < 2 * WCB_ENTRIES; index++)
    lines_b.push_back(send(wcb_line('h90 + slice, 100 + index, slice), stream_b, 1'b1, bytes_be(16, 23)));
  wait_sent();
  stall_limit = 1000;
  core_wait(100);
  first_open = lines_b.size();
  foreach (lines_b[index])
    if (!lines_b[index].released && first_open == lines_b.size())
      first_open = index;
  for (int index = first_open; index < lines_b.size(); index++)
    if (lines_b[index].released)
      fail($sformatf("line %0d of slice %0d left while older line %0d was open", index, slice, first_open));
  #(config_delay);
  read_occupancy(slice, count);
  if (count != lines_b.size() - first_open || count > WCB_READY_LIMIT - 1)
    fail($sformatf("OCCUPANCY%0d reads %0d with %0d open lines", slice, count, lines_b.size() - first_open));

  // Another stream rewrites every open line while the mesh stalls at random,
  // so each new line waits for the old one in whichever entries they hold
  release_mode    = RELEASE_RANDOM;
  release_percent = 40;
  for (int index = first_open; index < lines_b.size(); index++)
    void'(send(lines_b[index].addr, 20 + index % 4, 1'b1, random_be()));
  wait_sent();
  release_mode = RELEASE_ON;

  // Close the rest
  void'(send(wcb_line('h99, slice, slice), stream_b, 1'b0, '1));
  flush_streams(32'hF << 20);

  // Three lines written by streams in turn while the mesh stalls, so that
  // every new line waits for the valid lines of its address, in any entries
  release_mode    = RELEASE_RANDOM;
  release_percent = 30;
  stall_limit     = 100000;
  for (int index = 0; index < 150; index++)
    void'(send(wcb_line('hB0 + slice, index % 3, slice), 28 + (index / 3) % 4, index % 7 != 6, random_be()));
  wait_sent();
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  flush_streams(32'hF << 28);

  // Release port stopped: the slice fills with lines that depend on each
  // other, then drains at random while more arrive, so that entries are
  // reused out of order
  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  for (int index = 0; index < 90; index++) begin
    if (index == 60) begin
      core_wait(150);
      if (offer != null) begin
        #(config_delay);
        read_occupancy(slice, count);
        if (count < WCB_READY_LIMIT || count > WCB_ENTRIES)
          fail($sformatf("OCCUPANCY%0d reads %0d while the slice holds the port", slice, count));
      end
      release_mode    = RELEASE_RANDOM;
      release_percent = 50;
    end
    void'(send(wcb_line('hA0 + slice, random.range(0, 23), slice), 16 + random.range(0, 3), !random.chance(25),
               random.chance(40) ? '1 : random_be()));
  end
  wait_sent();
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  flush_streams(32'hF << 16);

  slice_all_entries(slice);
  slice_pick_order(slice);
  slice_strong_chain(slice);
  slice_strong_every_entry(slice);
  slice_pick_above_chain(slice);
  slice_pick_below_chain(slice);

  check_quiet($sformatf("slice %0d drained", slice));
endtask

// One-byte relaxed writes to 45 lines of one slice, one per cycle, with the
// release port stopped and timers that outlast the case. The slice stops
// taking writes at the threshold, and the write already on its way takes the
// last entry, so every entry holds a line. The entries, the stopped release
// path and the inbound registers hold fewer than 45 writes together, so the
// last writes still wait at the pins.
task automatic slice_all_entries(int slice);
  wcb_write writes[$];
  longint   start;
  int       waiting;
  int       count;

  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  set_registers(WCB_ENABLE_RESET, 8'd255);

  start = core_cycle;
  for (int index = 0; index < 45; index++)
    writes.push_back(send(wcb_line('h118 + slice, index, slice), 12 + index % 4, 1'b1, 64'h1 << index));
  while (core_cycle < start + 600)
    core_wait(1);

  waiting = 0;
  foreach (writes[index])
    if (writes[index].id < 0)
      waiting++;
  if (waiting == 0 || in_ready)
    fail($sformatf("%0d of 45 one-byte writes to slice %0d wait with in_ready at %0d, expected writes waiting and in_ready 0",
                   waiting, slice, in_ready));
  read_occupancy(slice, count);
  if (count != WCB_ENTRIES)
    fail($sformatf("OCCUPANCY%0d reads %0d with the release port stopped and %0d writes waiting, expected %0d",
                   slice, count, waiting, WCB_ENTRIES));

  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  flush_streams(32'hF << 12);
endtask

// Full lines into one slice with the release port stopped. The first lines
// take the output credits, and the rest wait closed with empty dependency
// rows, so every returned credit finds them eligible together. The slice
// picks the oldest eligible line by allocation, so they leave in the order
// in which they were accepted.
task automatic slice_pick_order(int slice);
  wcb_write lines[$];
  int       mark;

  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  mark         = model.lines_released;
  for (int index = 0; index < 48; index++)
    lines.push_back(send(wcb_line('hA8 + slice, index, slice), 16 + index % 4, 1'b1, '1));
  core_wait(120);
  if (send_queue.size() == 0 && offer == null)
    fail($sformatf("48 full lines into slice %0d taken with the release port stopped", slice));

  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  drain(400);
  expect_lines(mark, 48, $sformatf("full lines held in slice %0d", slice));
  for (int index = 1; index < lines.size(); index++)
    if (lines[index].released && lines[index].release_cycle <= lines[index - 1].release_cycle)
      fail($sformatf("full line %0d of slice %0d left in cycle %0d, not after line %0d in cycle %0d",
                     index, slice, lines[index].release_cycle, index - 1, lines[index - 1].release_cycle));
endtask

// Strongly ordered partial writes of one stream with the release port
// stopped. Each write closes the open line ahead of it and its new line
// depends on every valid line of the stream, so the slice fills with
// dependency rows in every entry. The last write is whole, so that no line
// waits for its timer once the port runs.
task automatic slice_strong_chain(int slice);
  wcb_write lines[$];
  int       mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  mark         = model.lines_released;
  for (int index = 0; index < 48; index++)
    lines.push_back(send(wcb_line('hB8 + slice, index, slice), slice, 1'b0,
                         index == 47 ? '1 : 64'hFF << (8 * (index % 8))));
  core_wait(120);
  if (send_queue.size() == 0 && offer == null)
    fail($sformatf("48 strongly ordered writes into slice %0d taken with the release port stopped", slice));

  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  drain(600);
  expect_lines(mark, 48, $sformatf("strongly ordered chain in slice %0d", slice));
  for (int index = 1; index < lines.size(); index++)
    if (lines[index].released && lines[index].release_cycle <= lines[index - 1].release_cycle)
      fail($sformatf("strongly ordered write %0d of slice %0d left in cycle %0d, not after write %0d in cycle %0d",
                     index, slice, lines[index].release_cycle, index - 1, lines[index - 1].release_cycle));
endtask

// Open partial lines of one stream in every entry that the empty slice fills
// below its threshold, then a strongly ordered full line of the stream. It
// closes every one of them and must leave after all of them, long before
// their timers expire.
task automatic slice_strong_every_entry(int slice);
  int count;
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  count = WCB_READY_LIMIT - 2;
  mark  = model.lines_released;
  for (int index = 0; index < count; index++)
    void'(send(wcb_line('hE0 + slice, index, slice), 8 + slice, 1'b1, bytes_be(0, 7)));
  void'(send(wcb_line('hE8, slice, slice), 8 + slice, 1'b0, '1));
  drain(200);
  expect_lines(mark, count + 1, $sformatf("strongly ordered write behind %0d open lines in slice %0d", count, slice));
endtask

// Six full lines into one slice with the release port stopped take its four
// output credits and the two lines of the release buffer, so that closed
// lines written after them wait in the slice.
task automatic slice_take_credits(int slice, int index);
  for (int line = 0; line < 6; line++)
    void'(send(wcb_line('hE9, 8 * index + line, slice), 5, 1'b1, '1));
  wait_sent();
  core_wait(12);
endtask

// Closed lines with empty dependency rows leave oldest first. Each round
// holds a chain of strongly ordered writes of stream 3 and one full line of
// stream 4 written after the chain. The chain leaves in order, and the full
// line, which depends on nothing, is the second oldest eligible line at every
// pick of the chain, so it must leave after the whole chain. With the slice
// taking its lowest free entry, the full line lands just above the chain, in
// entries 1 to E - 3 over the rounds.
task automatic slice_pick_above_chain(int slice);
  wcb_write chain[$];
  wcb_write newest;
  int       mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  stall_limit = 100000;
  for (int length = 1; length <= WCB_READY_LIMIT - 2; length++) begin
    release_mode = RELEASE_OFF;
    mark         = model.lines_released;
    slice_take_credits(slice, length);
    chain.delete();
    for (int index = 0; index < length; index++)
      chain.push_back(send(wcb_line('h110 + slice, index, slice), 3, 1'b0,
                           index == length - 1 ? '1 : 64'hFF << (8 * (index % 8))));
    newest = send(wcb_line('h110 + slice, 63, slice), 4, 1'b1, '1);
    wait_sent();
    core_wait(6);

    release_mode = RELEASE_ON;
    wait_lines(mark, length + 7, 400);
    expect_lines(mark, length + 7, $sformatf("full line behind a chain of %0d in slice %0d", length, slice));
    check_chain_first(chain, newest, $sformatf("behind a chain of %0d in slice %0d", length, slice));
  end
  stall_limit = 1000;
endtask

// The same with the full line below the chain. Open partial lines of stream
// 2 first fill the lowest entries. Each round frees the highest of them while
// the slice holds a chain above it: the line is closed, one line leaves the
// port, and the slice spends the returned credit on it, the oldest eligible
// line. The full line then takes the freed entry, below every line of the
// chain and younger than all of them.
task automatic slice_pick_below_chain(int slice);
  wcb_write lower[$];
  wcb_write chain[$];
  wcb_write newest;
  int       length;
  int       mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  stall_limit = 100000;
  for (int index = 0; index < WCB_READY_LIMIT - 3; index++)
    lower.push_back(send(wcb_line('hF0 + slice, index, slice), 2, 1'b1, bytes_be(0, 7)));
  wait_sent();

  for (int freed = WCB_READY_LIMIT - 3; freed >= 0; freed--) begin
    release_mode = RELEASE_OFF;
    length       = WCB_READY_LIMIT - 2 - freed;
    mark         = model.lines_released;
    slice_take_credits(slice, 32 + freed);

    // The highest of the partial lines goes in only after the credit lines,
    // which would otherwise bring the slice to its threshold
    if (freed == lower.size())
      lower.push_back(send(wcb_line('hF0 + slice, freed, slice), 2, 1'b1, bytes_be(0, 7)));
    chain.delete();
    for (int index = 0; index < length; index++)
      chain.push_back(send(wcb_line('hF8 + slice, 64 * freed + index, slice), 3, 1'b0,
                           index == length - 1 ? '1 : 64'hFF << (8 * (index % 8))));
    void'(send(lower[freed].addr, 2, 1'b1, ~bytes_be(0, 7)));
    wait_sent();
    core_wait(12);

    // One line leaves the port, so one credit comes back
    release_mode = RELEASE_ON;
    core_wait(1);
    release_mode = RELEASE_OFF;
    core_wait(12);
    newest = send(wcb_line('hF8 + slice, 64 * freed + 63, slice), 4, 1'b1, '1);
    wait_sent();
    core_wait(6);

    release_mode = RELEASE_ON;
    wait_lines(mark, length + 8, 400);
    expect_lines(mark, length + 8, $sformatf("full line below a chain of %0d in slice %0d", length, slice));
    check_chain_first(chain, newest, $sformatf("below a chain of %0d in slice %0d", length, slice));
  end
  stall_limit = 1000;
endtask

task automatic check_chain_first(wcb_write chain[$], wcb_write newest, string what);
  foreach (chain[index])
    if (chain[index].released && newest.released && chain[index].release_cycle >= newest.release_cycle)
      fail($sformatf("full line %s left in cycle %0d, not after line %0d of the chain in cycle %0d",
                     what, newest.release_cycle, index, chain[index].release_cycle));
endtask

// =============================================================================
// Counterexamples of the Murphi models, one task each
// =============================================================================
task automatic test_model_cases();
  watchdog_ns  = $realtime + 40000.0;
  release_mode = RELEASE_ON;
  case_strong_own_lines();
  case_strong_fence_other_slice();
  case_strong_closes_stream();
  case_threshold_close();
  case_count_at_in1_load();
  case_entry_reuse_after_pick();
  case_merge_back_to_back();
  case_held_write_closes_lines();
endtask

// Three strongly ordered writes to one byte leave as three lines, in order
task automatic case_strong_own_lines();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  for (int index = 0; index < 3; index++)
    void'(send(wcb_line('hC0, 0, 2), 1, 1'b0, 64'h2));
  flush_streams(32'h1 << 1);
  expect_lines(mark, 4, "three strongly ordered writes to one byte");
endtask

// A strongly ordered write in another slice waits for line A, and the
// relaxed write behind it starts a line of its own
task automatic case_strong_fence_other_slice();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  void'(send(wcb_line('hC1, 0, 3), 1, 1'b0, 64'h2));
  void'(send(wcb_line('hC1, 1, 6), 1, 1'b0, 64'h2));
  void'(send(wcb_line('hC1, 0, 3), 1, 1'b1, 64'h1));
  flush_streams(32'h1 << 1);
  expect_lines(mark, 4, "strongly ordered fence in another slice");
endtask

// A strongly ordered full line closes the open line of its stream in its slice
task automatic case_strong_closes_stream();
  wcb_write partial;
  wcb_write full;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  partial = send(wcb_line('hC2, 0, 4), 1, 1'b0, 64'h2);
  full    = send(wcb_line('hC2, 1, 4), 1, 1'b0, '1);
  drain(150);
  if (partial.release_cycle >= full.release_cycle)
    fail("strongly ordered full line left before the partial line of its stream");
endtask

// A slice at the wr_ready threshold closes its oldest open line, so a
// strongly ordered write to it enters long before the timeout
task automatic case_threshold_close();
  set_registers(WCB_ENABLE_RESET, 8'd255);
  stall_limit = 64;
  void'(send(wcb_line('hC3, 0, 5), 1, 1'b0, 64'h2));
  for (int index = 1; index < WCB_ENTRIES; index++)
    void'(send(wcb_line('hC3, index, 5), 1, 1'b1, 64'h2));
  void'(send(wcb_line('hC3, 1, 5), 0, 1'b0, 64'h1));
  wait_sent();
  stall_limit = 1000;
  flush_streams(32'h3);
endtask

// The count rises at the IN1 load, so a strongly ordered write one cycle
// behind a relaxed write of its stream sees it
task automatic case_count_at_in1_load();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  void'(send(wcb_line('hC4, 0, 0), 1, 1'b1, 64'h2));
  void'(send(wcb_line('hC4, 1, 7), 1, 1'b0, '1));
  drain(150);
  expect_lines(mark, 2, "relaxed write, then a strongly ordered write one cycle later");
endtask

// Entries reallocated while their old lines wait in the output queue
task automatic case_entry_reuse_after_pick();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  void'(send(wcb_line('hC5, 0, 1), 1, 1'b1, 64'h2));
  void'(send(wcb_line('hC5, 0, 1), 1, 1'b0, 64'h1));
  void'(send(wcb_line('hC5, 1, 1), 1, 1'b0, '1, 2));
  drain(150);
  expect_lines(mark, 3, "entry reused after its pick");

  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  mark         = model.lines_released;
  for (int index = 0; index < 16; index++)
    void'(send(wcb_line('hC5, 2 + index, 1), index, index % 3 != 0, '1));
  wait_sent();
  core_wait(20);
  release_mode = RELEASE_RANDOM;
  release_percent = 30;
  for (int index = 0; index < 16; index++)
    void'(send(wcb_line('hC5, 20 + index, 1), 16 + index, 1'b1, '1));
  wait_sent();
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  drain(300);
  expect_lines(mark, 32, "lines of reallocated entries");
endtask

// Partial writes to one line in consecutive cycles merge through the S2 bypass
task automatic case_merge_back_to_back();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd2);
  mark = model.lines_released;
  void'(send(wcb_line('hC6, 0, 6), 1, 1'b1, 64'h1));
  void'(send(wcb_line('hC6, 0, 6), 1, 1'b1, 64'h2));
  drain(100);
  mark = model.lines_released - mark;
  if (mark != 1)
    fail($sformatf("two partial writes in consecutive cycles left as %0d lines", mark));
  mark = model.lines_released;
  for (int index = 0; index < 8; index++)
    void'(send(wcb_line('hC6, 1, 6), 1, 1'b1, 64'hFF << (8 * index)));
  drain(100);
  expect_lines(mark, 1, "eight writes in consecutive cycles fill one line");
endtask

// A held strongly ordered write closes the open line of its stream in
// another slice, so it leaves long before the timeout
task automatic case_held_write_closes_lines();
  int mark;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  mark = model.lines_released;
  void'(send(wcb_line('hC7, 0, 2), 1, 1'b0, '1));
  void'(send(wcb_line('hC7, 1, 5), 0, 1'b0, 64'h2));
  void'(send(wcb_line('hC7, 2, 2), 0, 1'b0, '1));
  drain(150);
  expect_lines(mark, 3, "held strongly ordered write behind an open line");
endtask

// =============================================================================
// steer: stalls of each copy of the IN1 steer register, and resets
// =============================================================================
// Copies of the steer register: A0 for slice 0, A1 for 1, B0 for 2 and 4, B1
// for 3 and 5, C0 for 6 and C1 for 7
function automatic int steer_group(int slice);
  case (slice)
    0:       return 0;
    1:       return 1;
    2, 4:    return 2;
    3, 5:    return 3;
    6:       return 4;
    default: return 5;
  endcase
endfunction

function automatic string steer_slice_list(int slices[$]);
  string text;
  text = $sformatf("%0d", slices[0]);
  for (int index = 1; index < slices.size(); index++)
    text = {text, index == slices.size() - 1 ? " and " : ", ", $sformatf("%0d", slices[index])};
  return text;
endfunction

// Every line of the run gets an index of its own
int steer_lines = 0;

function automatic bit [39:0] steer_line(int region, int slice);
  steer_lines++;
  return wcb_line(region, steer_lines, slice);
endfunction

task automatic test_steer();
  watchdog_ns  = $realtime + 80000.0;
  release_mode = RELEASE_ON;

  // One write to each copy
  steer_single_line(1, 1'b1);
  steer_single_line(3, 1'b0);
  steer_single_line(6, 1'b1);
  steer_single_line(6, 1'b0);
  steer_single_line(4, 1'b1);
  steer_single_line(7, 1'b0);
  steer_single_line(0, 1'b0);

  // Stalls with writes behind
  steer_stall_behind(0, '{3, 6});
  steer_stall_behind(4, '{1, 7});
  steer_stall_behind(7, '{2, 1});
  steer_stall_behind(2, '{4, 5}, 1'b1);
  steer_stall_behind(5, '{3, 2}, 1'b1);
  steer_stall_behind(6, '{7}, 1'b1);
  steer_stall_behind(7, '{6}, 1'b1);
  steer_stall_behind(0, '{1}, 1'b1);
  steer_stall_behind(1, '{0}, 1'b1);

  // Stalls that end without a load
  steer_stall_held(0, 5, 7);
  steer_stall_held(4, 6, 0);
  steer_stall_held(7, 0, 3);
  steer_stall_held(5, 4, 6);
  steer_stall_held(6, 7, 2);

  // W1, S and W2
  steer_strong_pair(0, 3, 1'b0);
  steer_strong_pair(1, 7, 1'b0);
  steer_strong_pair(3, 0, 1'b0);
  steer_strong_pair(2, 6, 1'b0);
  steer_strong_pair(6, 1, 1'b0);
  steer_strong_pair(7, 4, 1'b0);
  steer_strong_pair(4, 5, 1'b0);
  steer_strong_pair(7, 6, 1'b0);
  steer_strong_pair(1, 4, 1'b1);
  steer_strong_pair(3, 7, 1'b1);
  steer_strong_pair(6, 0, 1'b1);

  // Core resets with a stalled write
  steer_reset_stalled(1, 4, 3.0 * core_period);
  steer_reset_stalled(5, 6, 0.5 * core_period);
  steer_reset_stalled(6, 2, 12.0 * core_period);
  steer_reset_stalled(2, 7, 0.5 * core_period);
  steer_reset_stalled(3, 5, 3.0 * core_period);
  steer_reset_stalled(7, 6, 12.0 * core_period);
  steer_reset_stalled(0, 3, 3.0 * core_period);

  // Strongly ordered write across a reset
  steer_strong_after_reset(0.5 * core_period, 6);
  steer_strong_after_reset(3.0 * core_period, 2);

  // Stalls that end with IN1 empty
  steer_stall_cleared(1, '{0, 3, 6, 7, 2, 5});
  steer_stall_cleared(4, '{7, 0, 5, 1, 6, 3});
  steer_stall_cleared(6, '{2, 1, 7, 3, 0, 5});
endtask

// Partial writes to distinct lines of one slice with the release port
// stopped, until the slice holds the inbound port for 16 cycles. Each can be
// followed by a write of another stream to the slices in behind, in turn, so
// that such a write waits in IN0 behind whichever write stalls in IN1.
// With behind_each set, every fill write from the eighth before the slice's
// threshold (E - 1 lines) on is followed by a write to each slice in behind
// instead. Those slices then stay far from full, and IN0 holds the first two
// of these writes when the stall begins.
task automatic steer_fill(int slice, int stream, int behind[$] = {}, int behind_stream = 0, bit behind_each = 1'b0);
  int index;

  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  index        = 0;
  while (stall_cycles < 16 && index < 3 * WCB_ENTRIES) begin
    if (send_queue.size() == 0) begin
      void'(send(steer_line('hD0, slice), stream, 1'b1, chunk_be(index % 4)));
      if (behind_each) begin
        if (index >= WCB_READY_LIMIT - 8)
          foreach (behind[position])
            void'(send(steer_line('hD1, behind[position]), behind_stream, 1'b1, chunk_be(index % 4)));
      end
      else if (behind.size() > 0)
        void'(send(steer_line('hD1, behind[index % behind.size()]), behind_stream, 1'b1, chunk_be(index % 4)));
      index++;
    end
    core_wait(1);
  end
  if (stall_cycles < 16)
    fail($sformatf("%0d partial lines into slice %0d with the release port stopped did not hold the inbound port",
                   index, slice));
endtask

// A strongly ordered full line of each stream, alone in the idle block,
// leaves exactly 9 cycles after acceptance only while no other slice counts
// a write of its stream. One line goes to a slice of each copy.
task automatic steer_counts_clear(int streams[$], string what);
  int       slices[6] = '{0, 1, 2, 5, 6, 7};
  wcb_write probe;

  core_wait(4);
  foreach (streams[index])
    foreach (slices[copy]) begin
      probe = send(steer_line('hD2, slices[copy]), streams[index], 1'b0, '1);
      drain(60);
      if (!probe.released)
        fail($sformatf("%s: strongly ordered full line of stream %0d to slice %0d held, a count of the stream is not 0",
                       what, streams[index], wcb_slice_of(probe.addr)));
      else if (probe.release_cycle - probe.accept_cycle != 9)
        fail($sformatf("%s: strongly ordered full line of stream %0d to slice %0d left after %0d cycles, expected 9",
                       what, streams[index], wcb_slice_of(probe.addr), probe.release_cycle - probe.accept_cycle));
      core_wait(2);
    end
endtask

// One full line, then idle cycles: exactly one line, at the latency of an
// idle block
task automatic steer_single_line(int slice, bit relaxed);
  wcb_write write;
  int       mark;

  mark  = model.lines_released;
  write = send(steer_line('hD3, slice), 12, relaxed, '1);
  wait_sent();
  core_wait(200);
  expect_lines(mark, 1, $sformatf("one full line to slice %0d (relaxed %0d), then 200 idle cycles", slice, relaxed));
  if (write.released && write.release_cycle - write.accept_cycle != 9)
    fail($sformatf("full line to slice %0d (relaxed %0d) left %0d cycles after acceptance, expected 9",
                   slice, relaxed, write.release_cycle - write.accept_cycle));
endtask

// A full slice stalls IN1 while relaxed writes of another stream wait in IN0
// behind it, for slices of other copies in turn, or with behind_each for all
// of them at once
task automatic steer_stall_behind(int slice, int behind[$], bit behind_each = 1'b0);
  int stream;
  int accepted;
  int mark;

  stream = 20 + steer_group(slice);
  set_registers(WCB_ENABLE_RESET, 8'd4);
  mark     = model.lines_released;
  accepted = model.writes_accepted;
  steer_fill(slice, stream, behind, stream + 6, behind_each);
  core_wait(24);
  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  drain(1500);
  expect_lines(mark, model.writes_accepted - accepted,
               $sformatf("slice %0d stalled with writes for slice %s behind", slice, steer_slice_list(behind)));
  steer_counts_clear('{stream, stream + 6}, $sformatf("after slice %0d stalled", slice));
endtask

// A full slice stalls IN1 while a strongly ordered write of the stalled
// stream waits in IN0, so that nothing loads IN1 in the cycle in which the
// slice takes the stalled write. The slice drains one line in 12 cycles,
// slower than it takes writes, so that each write in IN1 waits for an entry.
task automatic steer_stall_held(int slice, int strong_slice, int relaxed_slice);
  int stream;
  int accepted;
  int mark;

  stream = 20 + steer_group(slice);
  set_registers(WCB_ENABLE_RESET, 8'd4);
  mark     = model.lines_released;
  accepted = model.writes_accepted;
  steer_fill(slice, stream);
  void'(send(steer_line('hD4, strong_slice), stream, 1'b0, '1));
  void'(send(steer_line('hD4, relaxed_slice), stream + 6, 1'b1, bytes_be(0, 7)));
  core_wait(24);
  release_mode   = RELEASE_PULSE;
  release_period = 12;
  wait_sent();
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  drain(1500);
  expect_lines(mark, model.writes_accepted - accepted,
               $sformatf("slice %0d stalled with a strongly ordered write for slice %0d behind", slice, strong_slice));
  steer_counts_clear('{stream, stream + 6}, $sformatf("after slice %0d stalled behind a strongly ordered write", slice));
endtask

// A full slice takes its last write from IN1 with nothing behind it and is
// nearly full again. IN1 is then empty, so relaxed writes for slices of other
// copies must be taken at one per cycle while rel_ready stays 0. A target
// bit left set after the slice took its write would hold them until the slice
// has room. A write for the full slice then waits in IN1, so the port refuses
// the third write behind it, which shows that the slice was still nearly full.
task automatic steer_stall_cleared(int slice, int others[$]);
  wcb_write behind[$];
  wcb_write refused;
  longint   first;
  bit       flowing;
  int       stream;
  int       taken;
  int       accepted;
  int       mark;
  string    what;

  what   = $sformatf("slice %0d nearly full with IN1 empty", slice);
  stream = 20 + steer_group(slice);
  set_registers(WCB_ENABLE_RESET, 8'd255);

  // Writes that the empty slice takes before it holds the port
  accepted = model.writes_accepted;
  steer_fill(slice, stream);
  taken        = model.writes_accepted - accepted;
  release_mode = RELEASE_ON;
  stall_limit  = 1000;
  flush_streams(32'h1 << stream);

  // The same fill without the two writes that IN0 held leaves the last one
  // alone in IN1
  release_mode = RELEASE_OFF;
  stall_limit  = 100000;
  mark         = model.lines_released;
  accepted     = model.writes_accepted;
  for (int index = 0; index < taken - 2; index++)
    void'(send(steer_line('hD8, slice), stream, 1'b1, chunk_be(index % 4)));
  wait_sent();
  core_wait(24);

  // The held slice has 33 lines. Two lines leave the port, so it takes that
  // write with 31 and is back at 32, where wr_ready stays 0.
  release_mode = RELEASE_ON;
  core_wait(2);
  release_mode = RELEASE_OFF;
  core_wait(16);

  // Writes for other copies
  first = core_cycle + 2;
  foreach (others[index])
    behind.push_back(send(steer_line('hD9, others[index]), stream + 6, 1'b1, bytes_be(0, 7)));
  core_wait(others.size() + 8);
  flowing = 1'b1;
  foreach (behind[index])
    if (flowing && (behind[index].id < 0 || behind[index].accept_cycle != first + index)) begin
      fail($sformatf("%s: write %0d of %0d, for slice %0d, %s, expected in cycle %0d, although IN1 stalls only for a write whose own slice has wr_ready at 0",
                     what, index + 1, behind.size(), others[index],
                     behind[index].id < 0 ? "not taken" : $sformatf("taken in cycle %0d", behind[index].accept_cycle),
                     first + index));
      flowing = 1'b0;
    end

  // The slice must still be nearly full, or the case shows nothing
  if (flowing) begin
    void'(send(steer_line('hD9, slice), stream, 1'b1, bytes_be(8, 15)));
    for (int index = 0; index < 3; index++)
      refused = send(steer_line('hD9, others[index]), stream + 6, 1'b1, bytes_be(8, 15));
    core_wait(16);
    if (refused.id >= 0)
      fail($sformatf("%s: the third write behind a write for slice %0d was taken, so the slice was not nearly full",
                     what, slice));
  end

  release_mode = RELEASE_ON;
  wait_sent();
  stall_limit = 1000;
  flush_streams((32'h1 << stream) | (32'h1 << (stream + 6)));
  expect_lines(mark, model.writes_accepted - accepted, what);
endtask

// A relaxed 16-byte write W1 of stream 5, directly followed by a strongly
// ordered full line S of stream 5 to a slice of another copy and by a
// relaxed write W2 to W1's line. S waits for W1's line, and W2 starts a line
// of its own, which the next strongly ordered write of the stream closes.
// With stalled set, W1's slice is full of another stream's open lines and W1
// waits in IN1 with S behind it.
task automatic steer_strong_pair(int first_slice, int strong_slice, bit stalled);
  wcb_write  first;
  wcb_write  ordered;
  wcb_write  second;
  wcb_write  behind;
  bit [39:0] addr;
  int        taken;
  int        accepted;
  int        mark;
  string     what;

  what = $sformatf("W1 to slice %0d, S to slice %0d%s", first_slice, strong_slice, stalled ? ", W1 stalled" : "");
  set_registers(WCB_ENABLE_RESET, 8'd255);

  // Writes that the empty slice takes before it holds the port. IN0 then
  // holds the last two of them, and IN1 the one before.
  taken = 0;
  if (stalled) begin
    accepted = model.writes_accepted;
    steer_fill(first_slice, 30);
    taken        = model.writes_accepted - accepted;
    release_mode = RELEASE_ON;
    stall_limit  = 1000;
    flush_streams(32'h1 << 30);
    release_mode = RELEASE_OFF;
    stall_limit  = 100000;
  end

  mark     = model.lines_released;
  accepted = model.writes_accepted;
  for (int index = 0; index < taken - 3; index++)
    void'(send(steer_line('hD0, first_slice), 30, 1'b1, chunk_be(index % 4)));
  addr    = steer_line('hD5, first_slice);
  first   = send(addr, 5, 1'b1, chunk_be(0));
  ordered = send(steer_line('hD5, strong_slice), 5, 1'b0, '1);
  second  = send(addr, 5, 1'b1, chunk_be(1));

  // The same fill again leaves W1 in IN1 and S and W2 in IN0, so the port
  // refuses the write behind them
  if (stalled) begin
    behind = send(steer_line('hD0, first_slice), 30, 1'b1, chunk_be(3));
    wait_accepted(second, 400);
    core_wait(24);
    if (behind.id >= 0)
      fail($sformatf("%s: the write behind W2 was taken, so W1 did not wait in IN1", what));
    release_mode = RELEASE_ON;
    wait_sent();
    stall_limit = 1000;
    flush_streams(32'h1 << 30);
  end
  flush_streams(32'h1 << 5);
  expect_lines(mark, model.writes_accepted - accepted, what);
  if (!first.released || !ordered.released || !second.released)
    fail($sformatf("%s: W1, S or W2 did not leave", what));
  else begin
    if (ordered.release_cycle <= first.release_cycle)
      fail($sformatf("%s: S left in cycle %0d, W1 in cycle %0d", what, ordered.release_cycle, first.release_cycle));
    if (second.release_cycle == first.release_cycle)
      fail($sformatf("%s: W2 merged into W1's line after S", what));
  end
endtask

// Core reset while a write waits in IN1 for its full slice. The write never
// leaves. The write offered across the reset is taken in the first cycle of
// in_ready, and a strongly ordered write of the stalled stream to another
// copy follows it with more traffic.
task automatic steer_reset_stalled(int slice, int strong_slice, real width);
  wcb_write ordered;
  int       stream;
  int       accepted;
  int       mark;
  string    what;

  what   = $sformatf("core reset with slice %0d stalled", slice);
  stream = 20 + steer_group(slice);
  set_registers(WCB_ENABLE_RESET, 8'd4);
  steer_fill(slice, stream);
  core_wait(8);

  mark     = model.lines_released;
  accepted = model.writes_accepted;
  core_reset_pulse(width);
  release_mode = RELEASE_ON;
  ordered = send(steer_line('hD6, strong_slice), stream, 1'b0, '1);
  for (int index = 0; index < 16; index++)
    void'(send(steer_line('hD6, index % WCB_SLICES), 16 + index % 4, index % 5 != 4,
               index % 3 == 0 ? '1 : chunk_be(index % 4)));
  wait_in_ready(20);
  if (!first_ready_taken)
    fail($sformatf("%s: write offered across the reset not taken in the first cycle of in_ready", what));
  wait_sent();
  stall_limit = 1000;
  drain(600);
  expect_lines(mark, model.writes_accepted - accepted, what);
  if (!ordered.released)
    fail($sformatf("%s: strongly ordered write of stream %0d after the reset did not leave", what, stream));
  else if (ordered.release_cycle - ordered.accept_cycle > 64)
    fail($sformatf("%s: strongly ordered write of stream %0d after the reset left after %0d cycles",
                   what, stream, ordered.release_cycle - ordered.accept_cycle));

  #(round_trip);
  steer_counts_clear('{stream, 16, 17, 18, 19}, what);
endtask

// Open lines of one stream in every copy, a core reset, and a strongly
// ordered full line of that stream offered while the reset lasts. It is
// taken in the first cycle of in_ready and, with every count cleared by the
// reset, leaves at the latency of an idle block.
task automatic steer_strong_after_reset(real width, int slice);
  int       open_slices[6] = '{0, 1, 4, 3, 6, 7};
  wcb_write ordered;

  set_registers(WCB_ENABLE_RESET, 8'd255);
  foreach (open_slices[index])
    void'(send(steer_line('hD7, open_slices[index]), 9, 1'b1, chunk_be(index % 4)));
  wait_sent();
  core_wait(12);

  fork
    core_reset_pulse(width);
    begin
      core_wait(1);
      ordered = send(steer_line('hD7, slice), 9, 1'b0, '1);
    end
  join
  wait_in_ready(20);
  if (!first_ready_taken)
    fail("strongly ordered write offered across the core reset not taken in the first cycle of in_ready");
  drain(100);
  if (ordered.released && ordered.release_cycle - ordered.accept_cycle != 9)
    fail($sformatf("strongly ordered full line in the first cycle after a core reset left after %0d cycles, expected 9",
                   ordered.release_cycle - ordered.accept_cycle));
  #(round_trip);
endtask

// =============================================================================
// random: streams, ordering, byte enables and backpressure at random
// =============================================================================
task automatic test_random();
  int        streams[4];
  bit [39:0] lines[28];
  int        slices[4];
  bit [31:0] used;
  bit        done;
  int        count;
  bit [7:0]  timeouts[6] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd16};

  count       = 2500;
  watchdog_ns = $realtime + 40000.0 * core_period;
  stall_limit = 100000;

  // A few streams and lines, several lines per slice
  used = '0;
  foreach (streams[index]) begin
    do
      streams[index] = random.range(0, WCB_STREAMS - 1);
    while (used[streams[index]]);
    used[streams[index]] = 1'b1;
  end
  slices[0] = random.range(0, 7);
  slices[1] = (slices[0] + random.range(1, 3)) % WCB_SLICES;
  slices[2] = (slices[1] + random.range(1, 3)) % WCB_SLICES;
  slices[3] = random.range(0, 7);
  foreach (lines[index])
    lines[index] = wcb_line('h80, index, index < 8 ? slices[index % 3] : slices[3]);

  done = 1'b0;
  fork
    // Writes
    begin
      int stream;
      for (int index = 0; index < count; index++) begin
        stream = random.chance(95) ? streams[random.range(0, 3)] : random.range(0, WCB_STREAMS - 1);
        used[stream] = 1'b1;
        void'(send(lines[random.chance(60) ? random.range(0, 7) : random.range(8, 27)], stream,
                   !random.chance(20), random_be(),
                   random.chance(75) ? 0 : random.range(1, 4)));
        while (send_queue.size() > 3)
          core_wait(1);
      end
      wait_sent();
      done = 1'b1;
    end

    // Release port
    begin
      while (!done) begin
        case (random.range(0, 4))
          0: release_mode = RELEASE_ON;
          1: begin release_mode = RELEASE_RANDOM; release_percent = random.range(20, 90); end
          2: begin release_mode = RELEASE_PULSE;  release_period  = random.range(2, 5); end
          3: release_mode = RELEASE_OFF;
          default: begin release_mode = RELEASE_RANDOM; release_percent = 50; end
        endcase
        core_wait(release_mode == RELEASE_OFF ? random.range(20, 150) : random.range(100, 400));
      end
      release_mode = RELEASE_ON;
    end

    // Registers
    begin
      while (!done) begin
        fabric_wait(random.range(100, 400));
        ahb_write(12'h000, random.chance(50) ? WCB_ENABLE_RESET : ~(32'h1 << streams[random.range(0, 3)]));
        ahb_write(12'h004, 32'(timeouts[random.range(0, 5)]));
        ahb_poll = random.chance(50);
      end
      ahb_poll = 1'b0;
    end
  join
  set_registers(WCB_ENABLE_RESET, 8'd2);
  flush_streams(used);
endtask

