// =============================================================================
// wcb_reference.sv
// Reference model and release checker of the buffer
// =============================================================================

// =============================================================================
// Sizes from the interface specification
// =============================================================================
localparam int        WCB_STREAMS         = 32;
localparam int        WCB_SLICES          = 8;
localparam int        WCB_ENTRIES         = 33;
localparam int        WCB_LINE_BYTES      = 64;
localparam bit [31:0] WCB_ENABLE_RESET    = 32'hFFFF_FFFF;
localparam bit [7:0]  WCB_TIMEOUT_RESET   = 8'h10;

// Nearly full slice. It stops taking writes at WCB_READY_THRESHOLD free
// entries or fewer, and the one write already on its way takes the last entry.
localparam int        WCB_READY_THRESHOLD = 1;
localparam int        WCB_READY_LIMIT     = WCB_ENTRIES - WCB_READY_THRESHOLD;

// Slice of a line address: XOR of its 3-bit groups, bit 39 folded into bit 0
function automatic bit [2:0] wcb_slice_of(bit [39:0] addr);
  bit [2:0] slice;
  slice = '0;
  for (int group = 0; group < 13; group++)
    slice ^= addr[3*group +: 3];
  slice[0] ^= addr[39];
  return slice;
endfunction

// Moves an address into a slice by its low three bits
function automatic bit [39:0] wcb_address_in_slice(bit [39:0] addr, int slice);
  bit [39:0] result;
  result       = addr;
  result[2:0] ^= wcb_slice_of(addr) ^ slice[2:0];
  return result;
endfunction

// =============================================================================
// Random numbers
// =============================================================================
class wcb_random;
  bit [63:0] state;

  function new(int seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    if (state == 0)
      state = 1;
    repeat (4) void'(next());
  endfunction

  // xorshift64
  function bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function int range(int low, int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(next() % 100) < percent;
  endfunction

  function bit [63:0] word64();
    return {next(), next()};
  endfunction
endclass

// =============================================================================
// Inbound write
// =============================================================================
class wcb_write;
  int         id;
  bit [39:0]  addr;
  bit [4:0]   stream;
  bit         relaxed;
  bit [63:0]  be;
  bit [511:0] data;
  int         gap;

  // Set at acceptance
  longint     accept_cycle;
  int         strong_before;
  bit         merge_allowed;
  bit         enable_certain;
  int         timeout_min;
  int         timeout_max;
  bit         may_stall;

  // Set at release
  bit         released;
  longint     release_cycle;
  longint     line_start;
  bit         optional;

  function new(bit [39:0] addr, int stream, bit relaxed, bit [63:0] be, int gap);
    this.addr           = addr;
    this.stream         = stream[4:0];
    this.relaxed        = relaxed;
    this.be             = be;
    this.gap            = gap;
    this.id             = -1;
    this.data           = '0;
    this.accept_cycle   = 0;
    this.strong_before  = -1;
    this.merge_allowed  = 1'b1;
    this.enable_certain = 1'b0;
    this.timeout_min    = 0;
    this.timeout_max    = 255;
    this.may_stall      = 1'b1;
    this.released       = 1'b0;
    this.release_cycle  = 0;
    this.line_start     = 0;
    this.optional       = 1'b0;
  endfunction
endclass

// =============================================================================
// Configuration values that the core domain may be using
// =============================================================================
// A register change reaches the core domain only after a crossing delay, and
// a reset of either domain brings back the reset values for a while. Every
// value that may still be in use is kept until its expiry time, with the data
// phase of the register write that replaced it.
class wcb_config_history;
  bit [31:0] enable;
  bit [7:0]  timeout;
  bit [31:0] old_enable[$];
  bit [7:0]  old_timeout[$];
  realtime   old_expiry[$];
  realtime   old_written[$];
  realtime   forever_time;

  function new();
    enable       = WCB_ENABLE_RESET;
    timeout      = WCB_TIMEOUT_RESET;
    forever_time = 1.0e15;
  endfunction

  function void keep(bit [31:0] kept_enable, bit [7:0] kept_timeout, realtime written, realtime expiry);
    old_enable.push_back(kept_enable);
    old_timeout.push_back(kept_timeout);
    old_expiry.push_back(expiry);
    old_written.push_back(written);
  endfunction

  // New fabric value from a reset, the old one in use until the given time
  function void change(bit [31:0] new_enable, bit [7:0] new_timeout, realtime expiry);
    keep(enable, timeout, -forever_time, expiry);
    enable  = new_enable;
    timeout = new_timeout;
  endfunction

  // New fabric value from a register write whose data phase ended at the given time
  function void write(bit [31:0] new_enable, bit [7:0] new_timeout, realtime written, realtime expiry);
    keep(enable, timeout, written, expiry);
    enable  = new_enable;
    timeout = new_timeout;
  endfunction

  // A value that may be in use until the given time, fabric value unchanged
  function void allow(bit [31:0] extra_enable, bit [7:0] extra_timeout, realtime expiry);
    keep(extra_enable, extra_timeout, -forever_time, expiry);
  endfunction

  // Values replaced by writes whose data phase ended after the given time
  // may stay in the core domain until a reset settles
  function void hold_replaced(realtime since);
    foreach (old_written[index])
      if (old_written[index] > since)
        old_expiry[index] = forever_time;
  endfunction

  // Gives an expiry to values held while a reset is asserted
  function void settle(realtime expiry);
    foreach (old_expiry[index])
      if (old_expiry[index] >= forever_time)
        old_expiry[index] = expiry;
  endfunction

  function void prune(realtime now);
    for (int index = old_expiry.size() - 1; index >= 0; index--)
      if (old_expiry[index] < now) begin
        old_enable.delete(index);
        old_timeout.delete(index);
        old_expiry.delete(index);
        old_written.delete(index);
      end
  endfunction

  function bit [31:0] enable_any(realtime now);
    bit [31:0] result;
    prune(now);
    result = enable;
    foreach (old_enable[index])
      result |= old_enable[index];
    return result;
  endfunction

  function bit [31:0] enable_all(realtime now);
    bit [31:0] result;
    prune(now);
    result = enable;
    foreach (old_enable[index])
      result &= old_enable[index];
    return result;
  endfunction

  function int timeout_max(realtime now);
    int result;
    prune(now);
    result = int'(timeout);
    foreach (old_timeout[index])
      if (int'(old_timeout[index]) > result)
        result = int'(old_timeout[index]);
    return result;
  endfunction

  function int timeout_min(realtime now);
    int result;
    prune(now);
    result = int'(timeout);
    foreach (old_timeout[index])
      if (int'(old_timeout[index]) < result)
        result = int'(old_timeout[index]);
    return result;
  endfunction
endclass

// =============================================================================
// Reference model
// =============================================================================
// Writes to one line address form lines in acceptance order, and those lines
// leave in that order, so every released line must be the oldest run of
// pending writes of its address. The run is found from the mask and the data,
// whose bytes identify their write, and then judged against the merge and
// ordering rules.
class wcb_reference;
  int                error_count;
  int                error_limit;
  longint            cycle;
  realtime           now;
  wcb_config_history settings;

  // Pending writes
  int                next_id;
  int                address_sequence[bit [39:0]];
  wcb_write          pending[bit [39:0]][$];
  int                stream_order[WCB_STREAMS][$];
  bit                id_released[int];
  bit                id_optional[int];
  int                pending_writes;
  int                optional_pending;
  int                strong_last[WCB_STREAMS];
  int                strong_left[WCB_STREAMS];
  int                strong_pending;
  int                slice_pending[WCB_SLICES];
  longint            slice_crowded[WCB_SLICES];
  longint            early_lines_checked;

  // Memory images
  bit [511:0]        expect_data[bit [39:0]];
  bit [63:0]         expect_mask[bit [39:0]];
  bit [511:0]        memory_data[bit [39:0]];
  bit [63:0]         memory_mask[bit [39:0]];

  // Last cycle in which rel_ready was 0
  longint            last_release_stall;

  // Counts
  int                writes_accepted;
  int                lines_released;
  int                merged_writes;
  int                full_lines;
  int                empty_lines;
  int                strong_writes;
  int                zero_writes;
  int                zero_merged;

  // Checks that a test turns on
  bit                expect_full_lines;

  function new();
    settings            = new();
    error_count         = 0;
    error_limit         = 20;
    cycle               = 0;
    now                 = 0;
    next_id             = 0;
    pending_writes      = 0;
    optional_pending    = 0;
    strong_pending      = 0;
    last_release_stall  = 0;
    writes_accepted     = 0;
    lines_released      = 0;
    merged_writes       = 0;
    full_lines          = 0;
    empty_lines         = 0;
    strong_writes       = 0;
    zero_writes         = 0;
    zero_merged         = 0;
    expect_full_lines   = 1'b0;
    foreach (strong_last[stream]) begin
      strong_last[stream] = -1;
      strong_left[stream] = -1;
    end
    foreach (slice_pending[slice]) begin
      slice_pending[slice] = 0;
      slice_crowded[slice] = -1;
    end
    early_lines_checked = 0;
  endfunction

  function void fail(string message);
    error_count++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // Byte i of the n-th write to an address is a bijection of n, so the writes
  // to one byte differ until 256 more writes have gone to its address.
  function bit [7:0] byte_value(bit [39:0] addr, int serial, int index);
    bit [7:0] offset;
    bit [7:0] mixed;
    offset = 8'(index * 29) + 8'(addr[7:0] * 13) + addr[15:8] + addr[23:16] + addr[31:24] + addr[39:32];
    mixed  = 8'(serial) + offset;
    return 8'(mixed * 8'd167) ^ 8'h5A;
  endfunction

  function void fill(wcb_write write);
    int serial;
    serial = address_sequence.exists(write.addr) ? address_sequence[write.addr] : 0;
    address_sequence[write.addr] = serial + 1;
    for (int index = 0; index < WCB_LINE_BYTES; index++)
      write.data[8*index +: 8] = byte_value(write.addr, serial, index);
  endfunction

  // ---------------------------------------------------------------------------
  // Inbound port
  // ---------------------------------------------------------------------------
  function void accept(wcb_write write);
    bit [31:0] enable_any;
    bit [31:0] enable_all;
    bit [2:0]  slice;

    enable_any           = settings.enable_any(now);
    enable_all           = settings.enable_all(now);
    slice                = wcb_slice_of(write.addr);
    write.id             = next_id++;
    write.accept_cycle   = cycle;
    write.strong_before  = strong_last[write.stream];
    write.merge_allowed  = enable_any[write.stream];
    write.enable_certain = enable_all[write.stream];
    write.timeout_max    = settings.timeout_max(now);
    write.timeout_min    = settings.timeout_min(now);

    // A write may be held inside behind a waiting strongly ordered write or a full slice
    write.may_stall = strong_pending > 0;
    foreach (slice_pending[other])
      if (slice_pending[other] >= WCB_READY_LIMIT)
        write.may_stall = 1'b1;
    slice_pending[slice]++;
    if (slice_pending[slice] >= WCB_READY_LIMIT)
      slice_crowded[slice] = cycle;
    if (!write.relaxed) begin
      strong_pending++;
      strong_last[write.stream] = write.id;
      strong_writes++;
    end

    if (write.be == 0 && pending.exists(write.addr) && pending[write.addr].size() > 0 &&
        pending[write.addr][$].optional)
      fail($sformatf("bench: zero-byte write %0d at 0x%010h behind another that may have merged, which the model cannot judge",
                     write.id, write.addr));
    pending[write.addr].push_back(write);
    stream_order[write.stream].push_back(write.id);
    id_released[write.id] = 1'b0;
    pending_writes++;
    writes_accepted++;
    if (write.be == 0)
      zero_writes++;

    if (!expect_data.exists(write.addr)) begin
      expect_data[write.addr] = '0;
      expect_mask[write.addr] = '0;
    end
    for (int index = 0; index < WCB_LINE_BYTES; index++)
      if (write.be[index])
        expect_data[write.addr][8*index +: 8] = write.data[8*index +: 8];
    expect_mask[write.addr] |= write.be;
  endfunction

  // ---------------------------------------------------------------------------
  // Release port
  // ---------------------------------------------------------------------------
  function void release_line(bit [39:0] addr, bit [63:0] mask, bit [511:0] data);
    wcb_write   run[$];
    wcb_write   first;
    wcb_write   write;
    wcb_write   filler;
    bit [63:0]  merged_mask;
    bit [511:0] merged_data;
    int         count;
    bit         data_match;
    bit         zero_head;
    longint     bound;
    int         timeout;
    string      text;

    lines_released++;

    // A zero-byte write left waiting behind the previous line merged into
    // it, unless this is the empty line of its own
    zero_head = 1'b0;
    if (mask != 0 && pending.exists(addr))
      while (pending[addr].size() > 0 && pending[addr][0].optional) begin
        retire_optional(addr);
        zero_head = 1'b1;
      end

    if (!pending.exists(addr) || pending[addr].size() == 0) begin
      fail($sformatf("line 0x%010h mask 0x%016h released with no pending write to its address",
                     addr, mask));
      return;
    end
    run = pending[addr];

    // Oldest run of writes that gives this mask and data
    merged_mask = '0;
    merged_data = '0;
    count       = 0;
    for (int position = 0; position < run.size(); position++) begin
      write        = run[position];
      merged_mask |= write.be;
      for (int index = 0; index < WCB_LINE_BYTES; index++)
        if (write.be[index])
          merged_data[8*index +: 8] = write.data[8*index +: 8];
      if ((merged_mask & ~mask) != 0)
        break;
      if (merged_mask == mask) begin
        data_match = 1'b1;
        for (int index = 0; index < WCB_LINE_BYTES; index++)
          if (mask[index] && data[8*index +: 8] != merged_data[8*index +: 8])
            data_match = 1'b0;
        if (data_match) begin
          count = position + 1;
          break;
        end
      end
    end

    if (count == 0) begin
      first = run[0];
      text  = $sformatf("line 0x%010h mask 0x%016h is not the oldest pending writes of its address", addr, mask);
      text  = {text, $sformatf(" (oldest: write %0d stream %0d mask 0x%016h, %0d pending)",
                               first.id, first.stream, first.be, run.size())};
      for (int index = 0; index < WCB_LINE_BYTES; index++)
        if (mask[index] && first.be[index] && data[8*index +: 8] != first.data[8*index +: 8]) begin
          text = {text, $sformatf(", byte %0d is 0x%02h where the oldest write has 0x%02h",
                                  index, data[8*index +: 8], first.data[8*index +: 8])};
          break;
        end
      fail(text);
      return;
    end

    // Merge rules for the run
    first       = run[0];
    merged_mask = first.be;
    filler      = first;
    for (int position = 1; position < count; position++) begin
      write = run[position];
      if (write.stream != first.stream)
        fail($sformatf("write %0d of stream %0d merged into a line of stream %0d at 0x%010h",
                       write.id, write.stream, first.stream, addr));
      if (!write.relaxed)
        fail($sformatf("strongly ordered write %0d merged into line of write %0d at 0x%010h",
                       write.id, first.id, addr));
      if (!write.merge_allowed || !first.merge_allowed)
        fail($sformatf("write %0d (cycle %0d) merged into the line of write %0d (cycle %0d) at 0x%010h while STREAM_ENABLE bit %0d was clear",
                       write.id, write.accept_cycle, first.id, first.accept_cycle, addr, write.stream));
      if (write.strong_before > first.id)
        fail($sformatf("write %0d merged into the line of write %0d past strongly ordered write %0d of stream %0d",
                       write.id, first.id, write.strong_before, write.stream));
      if (past_timer(first, write))
        fail($sformatf("write %0d merged into the line of write %0d at 0x%010h %0d cycles after it, past a merge timer of at most %0d",
                       write.id, first.id, addr, write.accept_cycle - first.accept_cycle, first.timeout_max));
      // A write close behind the one that fills a line can still hit it,
      // because the mask is merged two stages after the address compare.
      if (&merged_mask && write.accept_cycle - filler.accept_cycle > 2 && !filler.may_stall)
        fail($sformatf("write %0d merged into the line of write %0d at 0x%010h, filled by write %0d %0d cycles earlier",
                       write.id, first.id, addr, filler.id, write.accept_cycle - filler.accept_cycle));
      if (!(&merged_mask))
        filler = write;
      merged_mask |= write.be;
    end
    if (expect_full_lines && !(&mask))
      fail($sformatf("line 0x%010h left partial (mask 0x%016h) where every line is written whole", addr, mask));

    // Release time bound while rel_ready has been held at 1: 16 (T + 1)
    // cycles until the line closes, and 8 E + 32 for the lines of every
    // slice that can be ahead of it
    if (last_release_stall < first.accept_cycle) begin
      timeout = settings.timeout_max(now);
      if (first.timeout_max > timeout)
        timeout = first.timeout_max;
      bound = 16 * longint'(timeout + 1) + 8 * WCB_ENTRIES + 32;
      if (cycle - first.accept_cycle > bound)
        fail($sformatf("line 0x%010h left %0d cycles after its first write (write %0d), bound %0d",
                       addr, cycle - first.accept_cycle, first.id, bound));
    end

    // Retire the run
    if (slice_pending[wcb_slice_of(addr)] >= WCB_READY_LIMIT)
      slice_crowded[wcb_slice_of(addr)] = cycle;
    if (!first.relaxed)
      strong_pending--;
    for (int position = 0; position < count; position++) begin
      write = pending[addr].pop_front();
      if (write.optional) begin
        write.optional = 1'b0;
        optional_pending--;
        id_optional.delete(write.id);
      end
      if (strong_left[write.stream] > write.id)
        fail($sformatf("write %0d of stream %0d at 0x%010h left after the later strongly ordered write %0d",
                       write.id, write.stream, addr, strong_left[write.stream]));
      slice_pending[wcb_slice_of(addr)]--;
      write.released        = 1'b1;
      write.release_cycle   = cycle;
      write.line_start      = first.accept_cycle;
      id_released[write.id] = 1'b1;
      pending_writes--;
    end
    if (!first.relaxed && first.id > strong_left[first.stream])
      strong_left[first.stream] = first.id;

    // A zero-byte write right behind the line may have merged into it
    if (pending[addr].size() > 0) begin
      write = pending[addr][0];
      if (write.be == 0 && write.stream == first.stream && write.relaxed && write.merge_allowed &&
          first.merge_allowed && write.strong_before <= first.id && !past_timer(first, write) &&
          !(&mask && write.accept_cycle - filler.accept_cycle > 2 && !filler.may_stall)) begin
        write.optional        = 1'b1;
        write.release_cycle   = cycle;
        write.line_start      = first.accept_cycle;
        id_optional[write.id] = 1'b1;
        optional_pending++;
        if (pending[addr].size() > 1 && pending[addr][1].be == 0)
          fail($sformatf("bench: zero-byte writes %0d and %0d in a row at 0x%010h, which the model cannot judge",
                         write.id, pending[addr][1].id, addr));
      end
    end

    // A partial line that nothing but its timer can close leaves no earlier
    // than 16 (T - 1) cycles after its first write
    if (!(&mask) && !zero_head && first.relaxed && !first.may_stall && first.enable_certain && first.timeout_min > 1 &&
        strong_last[first.stream] < first.id && pending[addr].size() == 0 &&
        slice_crowded[wcb_slice_of(addr)] < first.accept_cycle) begin
      early_lines_checked++;
      if (cycle - first.accept_cycle < 16 * longint'(first.timeout_min - 1))
        fail($sformatf("partial line 0x%010h left %0d cycles after its first write (write %0d), before its timer of %0d",
                       addr, cycle - first.accept_cycle, first.id, first.timeout_min));
    end

    merged_writes += count - 1;
    if (&mask)
      full_lines++;
    if (mask == 0)
      empty_lines++;

    // A strongly ordered write leaves after every earlier write of its stream
    if (!first.relaxed) begin
      while (stream_order[first.stream].size() > 0 &&
             (id_released[stream_order[first.stream][0]] || id_optional.exists(stream_order[first.stream][0]))) begin
        id_released.delete(stream_order[first.stream][0]);
        void'(stream_order[first.stream].pop_front());
      end
      if (stream_order[first.stream].size() > 0 && stream_order[first.stream][0] < first.id)
        fail($sformatf("strongly ordered write %0d of stream %0d left before earlier write %0d",
                       first.id, first.stream, stream_order[first.stream][0]));
    end

    // Memory image
    if (!memory_data.exists(addr)) begin
      memory_data[addr] = '0;
      memory_mask[addr] = '0;
    end
    for (int index = 0; index < WCB_LINE_BYTES; index++)
      if (mask[index])
        memory_data[addr][8*index +: 8] = data[8*index +: 8];
    memory_mask[addr] |= mask;

  endfunction

  // The timer is loaded at allocation and a merge does not reload it, so a
  // write accepted more than 16 (T + 1) cycles after the line's first write
  // cannot join it. The first write is allocated three cycles after it is
  // accepted unless something held it inside.
  function bit past_timer(wcb_write first, wcb_write write);
    return !first.may_stall && write.accept_cycle - first.accept_cycle > 16 * longint'(first.timeout_max + 1);
  endfunction

  // A zero-byte write taken as merged into the line ahead of it
  function void retire_optional(bit [39:0] addr);
    wcb_write write;
    write                 = pending[addr].pop_front();
    write.optional        = 1'b0;
    write.released        = 1'b1;
    id_optional.delete(write.id);
    id_released[write.id] = 1'b1;
    slice_pending[wcb_slice_of(addr)]--;
    optional_pending--;
    pending_writes--;
    merged_writes++;
    zero_merged++;
  endfunction

  // Once only such writes are pending and none of them can still leave as a
  // line of its own within the bound of rule 5, they all merged
  function void settle_optional();
    wcb_write write;
    longint   start;
    int       timeout;
    if (optional_pending == 0 || optional_pending != pending_writes)
      return;
    foreach (pending[addr])
      for (int position = 0; position < pending[addr].size(); position++) begin
        write   = pending[addr][position];
        start   = write.accept_cycle > last_release_stall ? write.accept_cycle : last_release_stall;
        timeout = settings.timeout_max(now);
        if (write.timeout_max > timeout)
          timeout = write.timeout_max;
        if (cycle - start <= 16 * longint'(timeout + 1) + 8 * WCB_ENTRIES + 32)
          return;
      end
    foreach (pending[addr])
      while (pending[addr].size() > 0)
        retire_optional(addr);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset: the block's contents are lost
  // ---------------------------------------------------------------------------
  function void core_reset();
    pending.delete();
    foreach (stream_order[stream])
      stream_order[stream].delete();
    id_released.delete();
    id_optional.delete();
    pending_writes   = 0;
    optional_pending = 0;
    strong_pending   = 0;
    foreach (strong_last[stream]) begin
      strong_last[stream] = -1;
      strong_left[stream] = -1;
    end
    foreach (slice_pending[slice]) begin
      slice_pending[slice] = 0;
      slice_crowded[slice] = -1;
    end
    expect_data = memory_data;
    expect_mask = memory_mask;
  endfunction

  function bit empty();
    return pending_writes == 0;
  endfunction

  // Oldest pending write, for messages
  function string oldest_pending();
    foreach (pending[addr])
      if (pending[addr].size() > 0)
        return $sformatf("write %0d stream %0d at 0x%010h mask 0x%016h accepted in cycle %0d",
                         pending[addr][0].id, pending[addr][0].stream, addr,
                         pending[addr][0].be, pending[addr][0].accept_cycle);
    return "none";
  endfunction

  // ---------------------------------------------------------------------------
  // End of test: nothing left behind, memory image as last written
  // ---------------------------------------------------------------------------
  function void finish();
    int mismatches;
    if (pending_writes != 0)
      fail($sformatf("%0d accepted writes never left, oldest %s", pending_writes, oldest_pending()));
    mismatches = 0;
    foreach (expect_mask[addr]) begin
      if (!memory_mask.exists(addr) || memory_mask[addr] != expect_mask[addr]) begin
        if (mismatches++ < 4)
          fail($sformatf("memory image at 0x%010h: mask 0x%016h expected 0x%016h", addr,
                         memory_mask.exists(addr) ? memory_mask[addr] : 64'h0, expect_mask[addr]));
      end
      else
        for (int index = 0; index < WCB_LINE_BYTES; index++)
          if (expect_mask[addr][index] && memory_data[addr][8*index +: 8] != expect_data[addr][8*index +: 8]) begin
            if (mismatches++ < 4)
              fail($sformatf("memory image at 0x%010h byte %0d: 0x%02h expected 0x%02h", addr, index,
                             memory_data[addr][8*index +: 8], expect_data[addr][8*index +: 8]));
            break;
          end
    end
  endfunction
endclass
