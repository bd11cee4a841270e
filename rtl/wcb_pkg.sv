// =============================================================================
// wcb_pkg.sv
// Sizes common to the top and the slices
// =============================================================================
package wcb_pkg;

  // Line and write format
  localparam int LINE_BYTES  = 64;
  localparam int DATA_BITS   = 8 * LINE_BYTES;
  localparam int ADDR_BITS   = 40;
  localparam int STREAMS     = 32;
  localparam int STREAM_BITS = 5;

  // Partitioning
  localparam int SLICES      = 8;
  localparam int SLICE_BITS  = 3;
  localparam int ENTRIES     = 33;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int COUNT_BITS  = $clog2(ENTRIES + 1);

  // Slice occupancy as reported to the registers
  localparam int OCCUPANCY_BITS = 6;

  // Merge timer, in units of TICK_CYCLES core cycles
  localparam int TIMEOUT_BITS  = 8;
  localparam int TICK_CYCLES   = 16;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 8'd16;

  // Writes that a slice can still take after its registered wr_ready falls:
  // the one write in S0, which allocates in the cycle after its acceptance.
  // wr_ready is registered from the count that already includes S0's
  // allocation, and IN1 offers a write only while wr_ready is 1.
  localparam int WRITES_AFTER_READY = 1;

  // Free entries at or below which a slice stops taking writes and closes
  // its oldest open line: exactly the writes that can still arrive, so that
  // every entry can hold a line
  localparam int READY_THRESHOLD = WRITES_AFTER_READY;

  // Slice memories (fakeregfile_64x64) and output queue
  localparam int DATA_RAMS     = LINE_BYTES / 8;
  localparam int RAM_WIDTH     = 64;
  localparam int RAM_ADDR_BITS = 6;
  localparam int OUT_DEPTH     = 4;

  // Top-level counts of outstanding writes per stream and slice
  localparam int PENDING_BITS = 7;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = SLICES * SLICE_CHAINS + 1;

endpackage
