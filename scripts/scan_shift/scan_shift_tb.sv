// =============================================================================
// scan_shift_tb.sv
// Scan shift harness for the slice and top netlists
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef WCB_TOP
  localparam int CHAINS = 33;
`else
  localparam int CHAINS = 4;
`endif
  localparam int      MARGIN      = 32;
  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime SAMPLE_AT   = 4.0;

  // ---------------------------------------------------------------------------
  // Shift clock and chain ports
  // ---------------------------------------------------------------------------
  // Both clocks come from one 100 MHz source, so the two domains shift on
  // the same edge.
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = ~clock;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  // Resets stay asserted throughout, since test_mode must hold them off.
`ifdef WCB_TOP
  wcb_top dut (
    .core_clk      (clock),
    .core_rst_n    (1'b0),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b0),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_be         ('0),
    .in_addr       ('0),
    .in_stream     ('0),
    .in_relaxed    (1'b0),
    .rel_valid     (),
    .rel_ready     (1'b0),
    .rel_data      (),
    .rel_mask      (),
    .rel_addr      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wcb_slice dut (
    .core_clk          (clock),
    .core_rst_n        (1'b0),
    .wr_valid          (1'b0),
    .wr_ready          (),
    .wr_data           ('0),
    .wr_be             ('0),
    .wr_addr           ('0),
    .wr_stream         ('0),
    .wr_relaxed        (1'b0),
    .wr_merge_en       (1'b0),
    .out_count         (),
    .out_pop           (1'b0),
    .out_data          (),
    .out_mask          (),
    .out_addr          (),
    .out_stream        (),
    .close_valid       (1'b0),
    .close_stream      ('0),
    .merge_valid       (),
    .merge_stream      (),
    .cfg_merge_timeout ('0),
    .occupancy         (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Chain table from the tracer, one row per scan_out bit
  // ---------------------------------------------------------------------------
  int source [CHAINS];
  int length [CHAINS];
  int parity [CHAINS];
  bit listed [CHAINS];

  task automatic read_table(output bit ok);
    string path;
    int    file;
    int    fields;
    int    out_index;
    int    in_index;
    int    bits;
    int    inverted;
    int    rows;

    ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("error: no +chains=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("error: cannot open %s", path);
      return;
    end
    rows = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", out_index, in_index, bits, inverted);
      if (fields == 4) begin
        if (out_index < 0 || out_index >= CHAINS || in_index < 0 || in_index >= CHAINS || listed[out_index]) begin
          $display("error: bad row %0d %0d %0d %0d in %s", out_index, in_index, bits, inverted, path);
          $fclose(file);
          return;
        end
        source[out_index] = in_index;
        length[out_index] = bits;
        parity[out_index] = inverted;
        listed[out_index] = 1'b1;
        rows++;
      end else if (fields > 0 || !$feof(file)) begin
        $display("error: unreadable row in %s", path);
        $fclose(file);
        return;
      end
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("error: %s lists %0d chains, the design has %0d", path, rows, CHAINS);
      return;
    end
    ok = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Pattern source
  // ---------------------------------------------------------------------------
  // xorshift32 keeps the pattern the same under any simulator for a given seed.
  int unsigned random_state;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // One packed word per cycle. Verilator 5.046 drops writes into an unpacked
  // array of dynamic arrays, which left every pattern at 0, so the patterns
  // are also counted and a pattern of one value fails.
  bit [CHAINS-1:0] history [];
  int ones [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    bit ok;
    int cycles;
    int seed;
    int failed;
    bit expected;

    read_table(ok);
    if (!ok) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ seed;

    // The pattern is the longest chain plus the margin, and it is shifted
    // until all of it has come out of the longest chain again.
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > cycles)
        cycles = length[chain];
    cycles = 2 * cycles + MARGIN;
    history = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      first_mismatch[chain] = -1;
    $display("shifting %0d cycles into %0d chains, seed %0d", cycles, CHAINS, seed);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[cycle][chain] = next_bit();
        scan_in[chain] = history[cycle][chain];
        ones[chain] += history[cycle][chain];
      end

      #(SAMPLE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[cycle - length[chain]][source[chain]] ^ parity[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_out[%0d] from scan_in[%0d]: length %0d, parity %0d, %0d bits compared, %0d mismatches%s",
               chain, source[chain], length[chain], parity[chain], compared[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(" (first at cycle %0d)", first_mismatch[chain]));
      if (ones[chain] == 0 || ones[chain] == cycles) begin
        $display("error: the pattern into scan_in[%0d] holds one value", chain);
        failed++;
      end else if (mismatches[chain] != 0 || compared[chain] < length[chain] + MARGIN)
        failed++;
    end
    $display("%0d of %0d chains failed", failed, CHAINS);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
