// =============================================================================
// wcb_tb.sv
// Self-checking top-level testbench of the buffer
// =============================================================================
`timescale 1ns/1ps

`include "wcb_reference.sv"

// AHB-Lite transfer
class wcb_ahb_transfer;
  bit        write;
  bit [11:0] addr;
  bit [31:0] wdata;
  bit [31:0] rdata;
  bit [2:0]  size;
  bit [1:0]  trans;
  bit        select;
  bit        bus_busy;
  bit        ignored;
  bit        done;
  longint    taken_cycle;

  function new(bit write, bit [11:0] addr, bit [31:0] wdata);
    this.write    = write;
    this.addr     = addr;
    this.wdata    = wdata;
    this.rdata    = '0;
    this.size     = 3'd2;
    this.trans    = 2'd2;
    this.select   = 1'b1;
    this.bus_busy = 1'b0;
    this.ignored  = 1'b0;
    this.done     = 1'b0;
    this.taken_cycle = -1;
  endfunction
endclass

module wcb_tb;

  // ===========================================================================
  // Clocks, resets and run options
  // ===========================================================================
  real     core_period   = 1.176;
  real     fabric_period = 2.5;
  real     core_drive    = 0.2 * 1.176;
  realtime config_delay  = 0;
  realtime round_trip    = 0;
  realtime write_loss    = 0;
  string   test_name     = "workload";
  int      seed          = 1;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Time of the latest rising edge, set before any process sees the edge
  realtime core_rise   = -1.0;
  realtime fabric_rise = -1.0;

  // Time of the latest rise of each port's ready
  realtime in_ready_rise  = -1.0;
  realtime hreadyout_rise = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    core_drive = 0.2 * core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_rise = $realtime;
    end
  end

  // Fabric clock starts off the core edges
  initial begin
    #0.37;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
      if (fabric_clk)
        fabric_rise = $realtime;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         in_valid   = 1'b0;
  wire          in_ready;
  logic [511:0] in_data    = '0;
  logic [63:0]  in_be      = '0;
  logic [39:0]  in_addr    = '0;
  logic [4:0]   in_stream  = '0;
  logic         in_relaxed = 1'b0;

  wire          rel_valid;
  logic         rel_ready  = 1'b0;
  wire  [511:0] rel_data;
  wire  [63:0]  rel_mask;
  wire  [39:0]  rel_addr;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         ahb_bus_busy  = 1'b0;

  wire  [32:0]  scan_out;

  // Single-slave bus: HREADY is this slave's HREADYOUT unless a test holds it
  assign ahb_hready = ahb_hreadyout & ~ahb_bus_busy;

  wcb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (33'h0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_be         (in_be),
    .in_addr       (in_addr),
    .in_stream     (in_stream),
    .in_relaxed    (in_relaxed),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .rel_mask      (rel_mask),
    .rel_addr      (rel_addr),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ===========================================================================
  // Reference model and bench state
  // ===========================================================================
  wcb_reference model  = new();
  wcb_random    random = new(1);

  localparam int RELEASE_ON     = 0;
  localparam int RELEASE_OFF    = 1;
  localparam int RELEASE_RANDOM = 2;
  localparam int RELEASE_PULSE  = 3;

  // Core side
  longint   core_cycle         = 0;
  bit       checks_on          = 1'b0;
  bit       core_resetting     = 1'b0;
  bit       core_power_up      = 1'b0;
  int       core_assert_edges  = 0;
  int       core_release_edges = 0;
  int       core_reset_count   = 0;
  int       ready_after_reset  = -1;
  bit       first_ready_taken  = 1'b0;
  int       first_edge_writes  = 0;
  int       first_edge_lines   = 0;

  // Inbound driver
  wcb_write send_queue[$];
  wcb_write offer              = null;
  bit       offer_taken        = 1'b0;
  int       stall_cycles       = 0;
  int       stall_limit        = 1000;
  int       stall_longest      = 0;
  bit       expect_ready       = 1'b0;

  // Release port
  int       release_mode       = RELEASE_ON;
  int       release_percent    = 50;
  int       release_period     = 2;
  bit       expect_valid       = 1'b0;
  bit       hold_valid         = 1'b0;
  bit [39:0]  hold_addr        = '0;
  bit [63:0]  hold_mask        = '0;
  bit [511:0] hold_data        = '0;

  // Measurement windows
  bit       window_open        = 1'b0;
  longint   window_first       = 0;
  longint   window_last        = 0;
  int       window_accepts     = 0;
  bit       rate_open          = 1'b0;
  int       rate_cycles        = 0;
  int       rate_ready_cycles  = 0;
  int       rate_transfers     = 0;

  // Fabric side
  longint   fabric_cycle         = 0;
  bit       fabric_resetting     = 1'b0;
  int       fabric_assert_edges  = 0;
  int       fabric_release_edges = 0;
  int       fabric_reset_count   = 0;
  longint   fabric_ready_cycle   = 0;
  longint   fabric_first_taken   = 0;
  int       ready_after_fabric   = -1;
  longint   first_fabric_check   = 0;
  bit [31:0] reg_enable          = WCB_ENABLE_RESET;
  bit [7:0]  reg_timeout         = WCB_TIMEOUT_RESET;

  // AHB master
  wcb_ahb_transfer ahb_queue[$];
  wcb_ahb_transfer ahb_address_phase = null;
  wcb_ahb_transfer ahb_data_phase    = null;
  wcb_ahb_transfer ahb_dummy_phase   = null;
  bit       ahb_poll           = 1'b0;
  int       ahb_reads          = 0;
  int       ahb_writes         = 0;

  realtime  watchdog_ns        = 200000.0;
  bit       traffic_running    = 1'b0;
  bit       trace              = 1'b0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // ===========================================================================
  // Core monitor
  // ===========================================================================
  // Every port is judged on the values that the edge samples.
  always @(posedge core_clk) begin
    core_cycle  = core_cycle + 1;
    model.cycle = core_cycle;
    model.now   = $realtime;
    offer_taken = 1'b0;
    if (checks_on)
      core_edge();
  end

  function automatic void core_edge();
    bit [511:0] difference;
    bit         first_edge;
    bit         power_up_edge;

    // Reset window. The ports fall just after the first edge that follows
    // the assertion, so a transfer at that edge completes, and the reset then
    // discards it with the rest of the block's contents.
    first_edge = core_resetting && core_assert_edges == 0;

    // The synchronizer's output register has no clear, so before the first
    // edge of the power-up reset the ports hold whatever the flops started
    // with. Nothing is judged or counted at that edge. Later resets keep the
    // first-edge rule.
    power_up_edge = first_edge && core_power_up;
    if (power_up_edge)
      core_power_up = 1'b0;

    if (core_resetting) begin
      if (!first_edge) begin
        if (!core_rst_n || core_assert_edges <= 4) begin
          if (in_ready)
            fail($sformatf("in_ready is 1 at edge %0d of core reset", core_assert_edges + 1));
          if (rel_valid)
            fail($sformatf("rel_valid is 1 at edge %0d of core reset", core_assert_edges + 1));
        end
        else if (rel_valid)
          fail($sformatf("rel_valid is 1 at edge %0d of core reset", core_assert_edges + 1));
        else if (in_ready) begin
          core_resetting    = 1'b0;
          ready_after_reset = core_release_edges;
          first_ready_taken = in_valid;
          model.settings.allow(WCB_ENABLE_RESET, WCB_TIMEOUT_RESET, in_ready_rise + round_trip);
        end
        else if (core_release_edges >= 6) begin
          fail($sformatf("in_ready still 0 %0d edges after core_rst_n rose", core_release_edges));
          core_resetting = 1'b0;
        end
      end
      core_assert_edges++;
      if (core_rst_n)
        core_release_edges++;
    end

    // Release port
    if (!rel_ready)
      model.last_release_stall = core_cycle;
    if (hold_valid) begin
      difference = '0;
      for (int index = 0; index < WCB_LINE_BYTES; index++)
        if (hold_mask[index])
          difference[8*index +: 8] = rel_data[8*index +: 8] ^ hold_data[8*index +: 8];
      if (!rel_valid)
        fail($sformatf("rel_valid fell before line 0x%010h was transferred", hold_addr));
      else if (rel_addr != hold_addr || rel_mask != hold_mask || difference != 0)
        fail($sformatf("line changed while waiting for rel_ready: 0x%010h/0x%016h became 0x%010h/0x%016h",
                       hold_addr, hold_mask, rel_addr, rel_mask));
    end
    hold_valid = rel_valid && !rel_ready && !core_resetting;
    hold_addr  = rel_addr;
    hold_mask  = rel_mask;
    hold_data  = rel_data;
    if (expect_valid && !rel_valid && !model.empty())
      fail("rel_valid is 0 while closed lines wait in every slice");
    if ((!core_resetting || first_edge) && !power_up_edge && rel_valid) begin
      if (model.empty())
        fail($sformatf("rel_valid with line 0x%010h mask 0x%016h while no write is pending", rel_addr, rel_mask));
      else if (rel_ready) begin
        if (trace)
          $display("wcb_tb: cycle %0d: line at 0x%010h mask 0x%016h", core_cycle, rel_addr, rel_mask);
        model.release_line(rel_addr, rel_mask, rel_data);
        if (first_edge)
          first_edge_lines++;
      end
    end
    if (rate_open) begin
      rate_cycles++;
      if (rel_ready)
        rate_ready_cycles++;
      if (rel_ready && rel_valid)
        rate_transfers++;
    end

    // Inbound port
    if (first_edge && !power_up_edge && in_valid && in_ready) begin
      offer_taken = 1'b1;
      first_edge_writes++;
      if (trace)
        $display("wcb_tb: cycle %0d: write to 0x%010h taken at the first edge of a core reset", core_cycle, in_addr);
    end
    else if (!core_resetting && in_valid) begin
      if (in_ready) begin
        if (offer == null)
          fail("bench drove in_valid without a write");
        else begin
          model.accept(offer);
          if (trace)
            $display("wcb_tb: cycle %0d: write %0d stream %0d relaxed %0d at 0x%010h (slice %0d) be 0x%016h",
                     core_cycle, offer.id, offer.stream, offer.relaxed, offer.addr, wcb_slice_of(offer.addr), offer.be);
          offer_taken = 1'b1;
          if (window_open && core_cycle >= window_first && core_cycle <= window_last)
            window_accepts++;
        end
        stall_cycles = 0;
      end
      else begin
        stall_cycles++;
        if (stall_cycles > stall_longest)
          stall_longest = stall_cycles;
        if (expect_ready)
          fail("in_ready fell with no strongly ordered write waiting and no slice nearly full");
        if (stall_cycles == stall_limit + 1)
          fail($sformatf("inbound write waited more than %0d cycles for in_ready", stall_limit));
      end
    end
    else
      stall_cycles = 0;

    if (first_edge)
      model.core_reset();
  endfunction

  // Outputs change only in the time step of a rising edge of their own
  // clock, resets included
  function automatic void check_edge(string port, realtime rise, string clock);
    if (checks_on && $realtime != rise)
      fail($sformatf("%s changed at %0.3f ns, off the %s rising edge at %0.3f ns", port, $realtime, clock, rise));
  endfunction

  always @(in_ready)
    check_edge("in_ready", core_rise, "core_clk");

  always @(posedge in_ready)
    in_ready_rise = $realtime;

  always @(rel_valid)
    check_edge("rel_valid", core_rise, "core_clk");

  always @(rel_addr or rel_mask or rel_data)
    check_edge("the release line", core_rise, "core_clk");

  always @(ahb_hreadyout)
    check_edge("ahb_hreadyout", fabric_rise, "fabric_clk");

  always @(posedge ahb_hreadyout)
    hreadyout_rise = $realtime;

  always @(ahb_hrdata or ahb_hresp)
    check_edge("ahb_hrdata or ahb_hresp", fabric_rise, "fabric_clk");

  // ===========================================================================
  // Inbound and release drivers
  // ===========================================================================
  always @(posedge core_clk) begin
    #(core_drive);
    if (offer_taken)
      offer = null;
    if (offer == null && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0)
        send_queue[0].gap--;
      else
        offer = send_queue.pop_front();
    end
    if (offer != null) begin
      in_valid   = 1'b1;
      in_addr    = offer.addr;
      in_stream  = offer.stream;
      in_relaxed = offer.relaxed;
      in_be      = offer.be;
      in_data    = offer.data;
    end
    else begin
      // Idle cycles carry junk so that a write taken without in_valid shows
      in_valid   = 1'b0;
      in_addr    = {random.next()[7:0], random.next()};
      in_stream  = random.next()[4:0];
      in_relaxed = random.next()[0];
      in_be      = random.word64();
      in_data    = {8{random.word64()}};
    end

    case (release_mode)
      RELEASE_ON:     rel_ready = 1'b1;
      RELEASE_OFF:    rel_ready = 1'b0;
      RELEASE_RANDOM: rel_ready = random.chance(release_percent);
      default:        rel_ready = (core_cycle % longint'(release_period)) == 0;
    endcase
  end

  // ===========================================================================
  // Fabric monitor and AHB-Lite master
  // ===========================================================================
  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    if (checks_on)
      fabric_edge();
  end

  function automatic void fabric_edge();
    bit first_edge;

    // A synchronously reset flop shows its reset value only after the first edge in reset
    if (ahb_hresp && fabric_cycle > first_fabric_check)
      fail("ahb_hresp is not OKAY");

    // Reset window, which like the core's starts with one edge where the
    // port still works
    first_edge = fabric_resetting && fabric_assert_edges == 0;
    if (fabric_resetting) begin
      if (!first_edge) begin
        if (!fabric_rst_n) begin
          if (ahb_hreadyout)
            fail($sformatf("ahb_hreadyout is 1 at edge %0d of fabric reset", fabric_assert_edges + 1));
        end
        else if (ahb_hreadyout) begin
          fabric_resetting   = 1'b0;
          fabric_ready_cycle = fabric_cycle;
          ready_after_fabric = fabric_release_edges;
          model.settings.settle(hreadyout_rise + round_trip);
        end
        else if (fabric_release_edges >= 6) begin
          fail($sformatf("ahb_hreadyout still 0 %0d edges after fabric_rst_n rose", fabric_release_edges));
          fabric_resetting = 1'b0;
        end
      end
      fabric_assert_edges++;
      if (fabric_rst_n)
        fabric_release_edges++;
    end
    else if (!ahb_hreadyout)
      fail("ahb_hreadyout is 0 outside fabric reset");

    // Data phase ends
    if (ahb_data_phase != null && ahb_hready) begin
      ahb_complete(ahb_data_phase);
      ahb_data_phase = null;
    end

    // Address phase taken, or an ignored one dropped after its cycle
    ahb_dummy_phase = null;
    if (ahb_address_phase != null) begin
      if (ahb_address_phase.ignored) begin
        ahb_dummy_phase      = ahb_address_phase;
        ahb_dummy_phase.done = 1'b1;
        ahb_address_phase    = null;
      end
      else if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_data_phase             = ahb_address_phase;
        ahb_data_phase.taken_cycle = fabric_cycle;
        if (fabric_first_taken < 0)
          fabric_first_taken = fabric_cycle;
        ahb_address_phase          = null;
        if (first_edge)
          fail("bench: AHB address phase taken at the first fabric edge of a reset, whose outcome is not specified");
      end
    end

    // A data phase that ended at the first edge has been taken, and the
    // reset then returns the registers to their reset values
    if (first_edge) begin
      reg_enable  = WCB_ENABLE_RESET;
      reg_timeout = WCB_TIMEOUT_RESET;
      model.settings.change(WCB_ENABLE_RESET, WCB_TIMEOUT_RESET, model.settings.forever_time);
    end
  endfunction

  function automatic void ahb_complete(wcb_ahb_transfer transfer);
    bit [31:0] expected;
    bit        exact;

    if (transfer.write) begin
      ahb_writes++;
      case (transfer.addr[11:2])
        10'h000: reg_enable  = transfer.wdata;
        10'h001: reg_timeout = transfer.wdata[7:0];
        default: ;
      endcase
      if (transfer.addr[11:2] <= 10'h001)
        model.settings.write(reg_enable, reg_timeout, $realtime, $realtime + config_delay);
      if (trace)
        $display("wcb_tb: core cycle %0d: register 0x%03h written with 0x%08h", core_cycle, transfer.addr, transfer.wdata);
    end
    else begin
      ahb_reads++;
      transfer.rdata = ahb_hrdata;
      exact          = 1'b1;
      case (transfer.addr[11:2])
        10'h000: expected = reg_enable;
        10'h001: expected = {24'h0, reg_timeout};
        10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00A, 10'h00B: begin
          exact    = 1'b0;
          expected = '0;
          if (ahb_hrdata[31:6] != 0 || ahb_hrdata > WCB_ENTRIES)
            fail($sformatf("OCCUPANCY%0d reads 0x%08h", transfer.addr[4:2], ahb_hrdata));
        end
        default: expected = '0;
      endcase
      if (exact && ahb_hrdata != expected)
        fail($sformatf("AHB read of 0x%03h returned 0x%08h, expected 0x%08h", transfer.addr, ahb_hrdata, expected));
    end
    transfer.done = 1'b1;
  endfunction

  always @(posedge fabric_clk) begin
    wcb_ahb_transfer poll_read;
    #(0.2 * fabric_period);

    // Data phase
    if (ahb_data_phase != null && ahb_data_phase.write)
      ahb_hwdata = ahb_data_phase.wdata;
    else if (ahb_dummy_phase != null)
      ahb_hwdata = ahb_dummy_phase.wdata;
    else
      ahb_hwdata = random.next();

    // Address phase; an ignored one goes out only with no data phase running.
    // Nested so that the handle is tested again after the queue is read,
    // which Verilator 5.046 got wrong with two flat conditions.
    ahb_bus_busy = 1'b0;
    if (ahb_address_phase == null) begin
      if (ahb_queue.size() > 0) begin
        if (!ahb_queue[0].ignored || ahb_data_phase == null)
          ahb_address_phase = ahb_queue.pop_front();
      end
      else if (ahb_poll && fabric_rst_n && random.chance(50)) begin
        poll_read         = new(1'b0, 12'h010 + 12'(4 * random.range(0, 7)), '0);
        ahb_address_phase = poll_read;
      end
    end
    if (ahb_address_phase != null) begin
      ahb_hsel     = ahb_address_phase.select;
      ahb_haddr    = ahb_address_phase.addr;
      ahb_htrans   = ahb_address_phase.trans;
      ahb_hwrite   = ahb_address_phase.write;
      ahb_hsize    = ahb_address_phase.size;
      ahb_bus_busy = ahb_address_phase.bus_busy;
    end
    else begin
      ahb_hsel   = random.next()[0];
      ahb_haddr  = random.next()[11:0];
      ahb_htrans = 2'd0;
      ahb_hwrite = random.next()[0];
      ahb_hsize  = 3'd2;
    end
  end

  // ===========================================================================
  // Bench tasks
  // ===========================================================================
  // Tests run at the drive point of a core cycle
  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(core_drive + 0.05 * core_period);
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles)
      @(posedge fabric_clk);
    #(0.3 * fabric_period);
  endtask

  // Inbound writes
  function automatic wcb_write make_write(bit [39:0] addr, int stream, bit relaxed, bit [63:0] be, int gap = 0);
    wcb_write write;
    write = new(addr, stream, relaxed, be, gap);
    model.fill(write);
    return write;
  endfunction

  function automatic wcb_write send(bit [39:0] addr, int stream, bit relaxed, bit [63:0] be, int gap = 0);
    wcb_write write;
    write = make_write(addr, stream, relaxed, be, gap);
    send_queue.push_back(write);
    return write;
  endfunction

  task automatic wait_sent();
    while (offer != null || send_queue.size() > 0)
      core_wait(1);
  endtask

  task automatic wait_accepted(wcb_write write, int limit = 2000);
    int waited;
    waited = 0;
    while (write.id < 0 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (write.id < 0)
      fail($sformatf("write to 0x%010h stream %0d not accepted within %0d cycles", write.addr, write.stream, limit));
  endtask

  // Waits until every accepted write has left
  task automatic drain(int limit = 5000);
    int waited;
    wait_sent();
    waited = 0;
    model.settle_optional();
    while (!model.empty() && waited < limit) begin
      core_wait(1);
      waited++;
      model.settle_optional();
    end
    if (!model.empty())
      fail($sformatf("block did not drain within %0d cycles, oldest %s", limit, model.oldest_pending()));
  endtask

  // A full-line strongly ordered write of each stream closes its open lines
  task automatic flush_streams(bit [31:0] streams);
    for (int stream = 0; stream < WCB_STREAMS; stream++)
      if (streams[stream])
        void'(send(wcb_line('h1FF0, stream), stream, 1'b0, '1));
    drain();
  endtask

  function automatic int lines_since(int mark);
    return model.lines_released - mark;
  endfunction

  task automatic expect_lines(int mark, int expected, string what);
    if (lines_since(mark) != expected)
      fail($sformatf("%s: %0d lines released, expected %0d", what, lines_since(mark), expected));
  endtask

  // AHB transfers
  task automatic ahb_issue(wcb_ahb_transfer transfer);
    ahb_queue.push_back(transfer);
    while (!transfer.done)
      @(posedge fabric_clk);
    if (transfer.ignored)
      @(posedge fabric_clk);
    #(0.3 * fabric_period);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
    wcb_ahb_transfer transfer;
    transfer      = new(1'b1, addr, data);
    transfer.size = size;
    ahb_issue(transfer);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    wcb_ahb_transfer transfer;
    transfer = new(1'b0, addr, '0);
    ahb_issue(transfer);
    data = transfer.rdata;
  endtask

  task automatic ahb_check(bit [11:0] addr);
    bit [31:0] data;
    ahb_read(addr, data);
  endtask

  // Register writes that the core domain has taken
  task automatic set_registers(bit [31:0] enable, bit [7:0] timeout);
    if (enable != reg_enable)
      ahb_write(12'h000, enable);
    if (timeout != reg_timeout)
      ahb_write(12'h004, {24'h0, timeout});
    #(config_delay);
    core_wait(1);
  endtask

  task automatic read_occupancy(int slice, output int lines);
    bit [31:0] data;
    ahb_read(12'h010 + 12'(4 * slice), data);
    lines = int'(data);
  endtask

  // Every OCCUPANCY register reads the given count once the copy has settled
  task automatic expect_occupancy(int slice, int expected, string what);
    int lines;
    read_occupancy(slice, lines);
    if (lines != expected)
      fail($sformatf("%s: OCCUPANCY%0d reads %0d, expected %0d", what, slice, lines, expected));
  endtask

  task automatic check_quiet(string what);
    #(config_delay);
    for (int slice = 0; slice < WCB_SLICES; slice++)
      expect_occupancy(slice, 0, what);
    ahb_check(12'h000);
    ahb_check(12'h004);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The model drops the block's contents at the first core edge after this
  task automatic core_reset_assert();
    core_rst_n         = 1'b0;
    core_resetting     = 1'b1;
    core_assert_edges  = 0;
    core_release_edges = 0;
    core_reset_count++;
  endtask

  task automatic core_reset_release();
    core_rst_n         = 1'b1;
    core_release_edges = 0;
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n         = 1'b0;
    fabric_resetting     = 1'b1;
    fabric_assert_edges  = 0;
    fabric_release_edges = 0;
    fabric_reset_count++;
    fabric_first_taken   = -1;

    // A register write less than write_loss before the assertion may never
    // reach the core domain, so the value it replaced stays allowed until
    // the reset values are taken.
    model.settings.hold_replaced($realtime - write_loss);
    model.settings.change(WCB_ENABLE_RESET, WCB_TIMEOUT_RESET, model.settings.forever_time);
  endtask

  task automatic fabric_reset_release();
    fabric_rst_n         = 1'b1;
    fabric_release_edges = 0;
  endtask

  // Asserted a quarter into a core cycle
  task automatic core_reset_pulse(real width);
    #(0.05 * core_period);
    core_reset_assert();
    #(width - 0.001);
    core_reset_release();
  endtask

  // Asserted with the bus idle, so that no address phase meets the first
  // edge of the reset
  task automatic fabric_reset_pulse(int cycles);
    do begin
      @(posedge fabric_clk);
      #(0.45 * fabric_period);
    end while (ahb_data_phase != null || ahb_address_phase != null);
    fabric_reset_assert();
    repeat (cycles)
      @(posedge fabric_clk);
    #(0.5 * fabric_period);
    fabric_reset_release();
  endtask

  // Every OCCUPANCY register, read back to back from the first cycle of
  // ahb_hreadyout after power-up. No write has been accepted, so each read
  // must return 0.
  task automatic power_up_reads();
    wcb_ahb_transfer reads[$];
    wcb_ahb_transfer transfer;

    for (int index = 0; index < 5 * WCB_SLICES; index++) begin
      transfer = new(1'b0, 12'h010 + 12'(4 * (index % WCB_SLICES)), '0);
      reads.push_back(transfer);
      ahb_queue.push_back(transfer);
    end
    while (!reads[reads.size() - 1].done)
      @(posedge fabric_clk);
    foreach (reads[index])
      if (reads[index].rdata != 0)
        fail($sformatf("OCCUPANCY%0d read %0d after power-up returned %0d with no write accepted",
                       index % WCB_SLICES, index / WCB_SLICES, reads[index].rdata));
  endtask

  task automatic wait_in_ready(int limit);
    int waited;
    waited = 0;
    while ((core_resetting || !in_ready) && waited < limit) begin
      core_wait(1);
      waited++;
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  `include "wcb_tests.svh"

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random       = new(seed);
    config_delay = 16.0 * fabric_period + 12.0 * core_period;
    round_trip   = 32.0 * fabric_period + 16.0 * core_period;
    write_loss   = 16.0 * fabric_period + 8.0 * core_period;
    $display("wcb_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    // Both resets for more than ten cycles of each clock, with the clocks running
    #0.2;
    checks_on          = 1'b1;
    core_power_up      = 1'b1;
    first_fabric_check = 2;
    fork
      core_reset_assert();
      fabric_reset_assert();
    join
    #40.0;
    @(posedge core_clk);
    #(0.5 * core_period);
    core_reset_release();
    @(posedge fabric_clk);
    #(0.5 * fabric_period);
    fabric_reset_release();
    power_up_reads();
    wait_in_ready(20);
    fabric_wait(8);
    core_wait(2);

    // A run can chain tests, as +test=flagged,strong does
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          run_test(test_name.substr(first, index - 1));
          first = index + 1;
        end
    end

    finish_test();
  end

  task automatic run_test(string name);
    case (name)
      "workload":  test_workload();
      "latency":   test_latency();
      "flagged":   test_flagged();
      "strong":    test_strong();
      "ordering":  test_ordering();
      "registers": test_registers();
      "resets":    test_resets();
      "slices":    test_slices();
      "steer":     test_steer();
      "random":    test_random();

      // Counterexamples of the Murphi models, together or one at a time
      "model_cases":                test_model_cases();
      "strong_own_lines":           case_strong_own_lines();
      "strong_fence_other_slice":   case_strong_fence_other_slice();
      "strong_closes_stream":       case_strong_closes_stream();
      "threshold_close":            case_threshold_close();
      "count_at_in1_load":          case_count_at_in1_load();
      "entry_reuse_after_pick":     case_entry_reuse_after_pick();
      "merge_back_to_back":         case_merge_back_to_back();
      "held_write_closes_lines":    case_held_write_closes_lines();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_test();
    release_mode = RELEASE_ON;
    expect_ready = 1'b0;
    ahb_poll     = 1'b0;
    drain();
    model.finish();
    check_quiet("end of test");
    $display("wcb_tb: %0d writes accepted, %0d lines released (%0d full), %0d merges, %0d strongly ordered",
             model.writes_accepted, model.lines_released, model.full_lines, model.merged_writes,
             model.strong_writes);
    $display("wcb_tb: %0d lines timed against their merge timer", model.early_lines_checked);
    if (model.zero_writes > 0)
      $display("wcb_tb: %0d zero-byte writes, %0d empty lines, %0d zero-byte writes taken as merged behind a line",
               model.zero_writes, model.empty_lines, model.zero_merged);
    $display("wcb_tb: longest inbound stall %0d cycles, %0d AHB reads, %0d AHB writes, %0d core and %0d fabric resets",
             stall_longest, ahb_reads, ahb_writes, core_reset_count, fabric_reset_count);
    if (core_reset_count > 1)
      $display("wcb_tb: %0d writes and %0d lines transferred at the first edge of a core reset",
               first_edge_writes, first_edge_lines);
    if (model.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule

