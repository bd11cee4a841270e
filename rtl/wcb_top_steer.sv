// =============================================================================
// wcb_top_steer.sv
// Copy of the IN1 steer register for one slice group
// =============================================================================
module wcb_top_steer
  import wcb_pkg::*;
#(
  parameter int TARGETS = 4
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  input  logic                                  load,
  input  logic [TARGETS-1:0]                    head_target,
  input  logic [DATA_BITS-1:0]                  head_data,
  input  logic [LINE_BYTES-1:0]                 head_be,
  input  logic [ADDR_BITS-1:0]                  head_addr,
  input  logic [STREAM_BITS-1:0]                head_stream,
  input  logic                                  head_relaxed,
  input  logic                                  head_merge_en,

  output logic [TARGETS-1:0]                    wr_valid,
  input  logic [TARGETS-1:0]                    wr_ready,
  output logic [TARGETS-1:0][DATA_BITS-1:0]     wr_data,
  output logic [TARGETS-1:0][LINE_BYTES-1:0]    wr_be,
  output logic [TARGETS-1:0][ADDR_BITS-1:0]     wr_addr,
  output logic [TARGETS-1:0][STREAM_BITS-1:0]   wr_stream,
  output logic [TARGETS-1:0]                    wr_relaxed,
  output logic [TARGETS-1:0]                    wr_merge_en
);

  logic [TARGETS-1:0]     valid;
  logic [TARGETS-1:0]     stalled;
  logic [DATA_BITS-1:0]   data;
  logic [LINE_BYTES-1:0]  be;
  logic [ADDR_BITS-1:0]   addr;
  logic [STREAM_BITS-1:0] stream;
  logic                   relaxed;
  logic                   merge_en;

  assign stalled = valid & ~wr_ready;

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  // These flops stay off the data gate, so a write that its slice has taken
  // is dropped at the next edge even when no load follows.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      valid <= '0;
    else if (load)
      valid <= head_target;
    else
      valid <= stalled;
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // The gate opens in every cycle without a stalled write. The copy then
  // follows IN0, and its enable needs nothing from the load logic in the hub.
  logic data_clk;

  wcb_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (~|stalled),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data     <= head_data;
    be       <= head_be;
    addr     <= head_addr;
    stream   <= head_stream;
    relaxed  <= head_relaxed;
    merge_en <= head_merge_en;
  end

  // ---------------------------------------------------------------------------
  // Slice outputs
  // ---------------------------------------------------------------------------
  assign wr_valid = valid;

  for (genvar k = 0; k < TARGETS; k++) begin : gen_target
    assign wr_data[k]     = data;
    assign wr_be[k]       = be;
    assign wr_addr[k]     = addr;
    assign wr_stream[k]   = stream;
    assign wr_relaxed[k]  = relaxed;
    assign wr_merge_en[k] = merge_en;
  end

endmodule
