// =============================================================================
// wcb_top.sv
// Write-combining and ordering buffer, top level
// =============================================================================
module wcb_top
  import wcb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [LINE_BYTES-1:0]  in_be,
  input  logic [ADDR_BITS-1:0]   in_addr,
  input  logic [STREAM_BITS-1:0] in_stream,
  input  logic                   in_relaxed,

  output logic                   rel_valid,
  input  logic                   rel_ready,
  output logic [DATA_BITS-1:0]   rel_data,
  output logic [LINE_BYTES-1:0]  rel_mask,
  output logic [ADDR_BITS-1:0]   rel_addr,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Every core flop, in the top and in the slices, takes this one output, so
  // the whole domain leaves reset on the same edge.
  logic core_reset_n;
  logic fabric_reset_n;

  wcb_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  wcb_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------
  logic [STREAMS-1:0]                     stream_enable;
  logic [TIMEOUT_BITS-1:0]                merge_timeout;
  logic [STREAMS-1:0]                     core_stream_enable;
  logic [TIMEOUT_BITS-1:0]                core_merge_timeout;
  logic [SLICES-1:0][OCCUPANCY_BITS-1:0]  slice_occupancy;
  logic [SLICES-1:0][OCCUPANCY_BITS-1:0]  fabric_occupancy;

  wcb_top_regs u_regs (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .stream_enable (stream_enable),
    .merge_timeout (merge_timeout),
    .occupancy     (fabric_occupancy)
  );

  // Transfers are word accesses whatever ahb_hsize says, and never wait or fail
  assign ahb_hreadyout = fabric_reset_n;
  assign ahb_hresp     = 1'b0;

  wcb_top_crossing #(
    .WIDTH       (STREAMS + TIMEOUT_BITS),
    .RESET_VALUE ({{STREAMS{1'b1}}, TIMEOUT_RESET})
  ) u_config_crossing (
    .send_clk      (fabric_clk),
    .send_rst_n    (fabric_reset_n),
    .send_data     ({stream_enable, merge_timeout}),
    .receive_clk   (core_clk),
    .receive_rst_n (core_reset_n),
    .receive_data  ({core_stream_enable, core_merge_timeout})
  );

  wcb_top_crossing #(
    .WIDTH (SLICES * OCCUPANCY_BITS)
  ) u_occupancy_crossing (
    .send_clk      (core_clk),
    .send_rst_n    (core_reset_n),
    .send_data     (slice_occupancy),
    .receive_clk   (fabric_clk),
    .receive_rst_n (fabric_reset_n),
    .receive_data  (fabric_occupancy)
  );

  // ---------------------------------------------------------------------------
  // Inbound steering
  // ---------------------------------------------------------------------------
  logic [STREAMS-1:0][SLICES-1:0]     pending_nonzero;
  logic                               count_increment;
  logic [STREAMS-1:0]                 count_streams;
  logic [SLICES-1:0]                  count_slices;
  logic [SLICES-1:0]                  wr_valid;
  logic [SLICES-1:0]                  wr_ready;
  logic [SLICES-1:0][DATA_BITS-1:0]   wr_data;
  logic [SLICES-1:0][LINE_BYTES-1:0]  wr_be;
  logic [SLICES-1:0][ADDR_BITS-1:0]   wr_addr;
  logic [SLICES-1:0][STREAM_BITS-1:0] wr_stream;
  logic [SLICES-1:0]                  wr_relaxed;
  logic [SLICES-1:0]                  wr_merge_en;
  logic                               close_valid;
  logic [STREAM_BITS-1:0]             close_stream;

  wcb_top_inbound u_inbound (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_be           (in_be),
    .in_addr         (in_addr),
    .in_stream       (in_stream),
    .in_relaxed      (in_relaxed),
    .stream_enable   (core_stream_enable),
    .pending_nonzero (pending_nonzero),
    .count_increment (count_increment),
    .count_streams   (count_streams),
    .count_slices    (count_slices),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_addr         (wr_addr),
    .wr_stream       (wr_stream),
    .wr_relaxed      (wr_relaxed),
    .wr_merge_en     (wr_merge_en),
    .close_valid     (close_valid),
    .close_stream    (close_stream)
  );

  // ---------------------------------------------------------------------------
  // Outstanding counts
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                  merge_valid;
  logic [SLICES-1:0][STREAM_BITS-1:0] merge_stream;
  logic [SLICES-1:0]                  out_pop;
  logic [STREAM_BITS-1:0]             popped_stream;

  wcb_top_pending u_pending (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .increment         (count_increment),
    .increment_streams (count_streams),
    .increment_slices  (count_slices),
    .merge_valid       (merge_valid),
    .merge_stream      (merge_stream),
    .release_grant     (out_pop),
    .release_stream    (popped_stream),
    .nonzero           (pending_nonzero)
  );

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][1:0]             out_count;
  logic [SLICES-1:0][DATA_BITS-1:0]   out_data;
  logic [SLICES-1:0][LINE_BYTES-1:0]  out_mask;
  logic [SLICES-1:0][ADDR_BITS-1:0]   out_addr;
  logic [SLICES-1:0][STREAM_BITS-1:0] out_stream;

  wcb_top_release u_release (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .out_count     (out_count),
    .out_pop       (out_pop),
    .out_data      (out_data),
    .out_mask      (out_mask),
    .out_addr      (out_addr),
    .out_stream    (out_stream),
    .popped_stream (popped_stream),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .rel_mask      (rel_mask),
    .rel_addr      (rel_addr)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  // Top chain 4k+i runs through chain i of slice k. The top's own flops are
  // stitched in front after placement, and the fabric chain is empty in RTL.
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    wcb_slice u_slice (
      .core_clk          (core_clk),
      .core_rst_n        (core_reset_n),
      .wr_valid          (wr_valid[k]),
      .wr_ready          (wr_ready[k]),
      .wr_data           (wr_data[k]),
      .wr_be             (wr_be[k]),
      .wr_addr           (wr_addr[k]),
      .wr_stream         (wr_stream[k]),
      .wr_relaxed        (wr_relaxed[k]),
      .wr_merge_en       (wr_merge_en[k]),
      .out_count         (out_count[k]),
      .out_pop           (out_pop[k]),
      .out_data          (out_data[k]),
      .out_mask          (out_mask[k]),
      .out_addr          (out_addr[k]),
      .out_stream        (out_stream[k]),
      .close_valid       (close_valid),
      .close_stream      (close_stream),
      .merge_valid       (merge_valid[k]),
      .merge_stream      (merge_stream[k]),
      .cfg_merge_timeout (core_merge_timeout),
      .occupancy         (slice_occupancy[k]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[SLICE_CHAINS*k +: SLICE_CHAINS]),
      .scan_out          (scan_out[SLICE_CHAINS*k +: SLICE_CHAINS])
    );
  end

  assign scan_out[TOP_CHAINS-1] = 1'b0;

endmodule
