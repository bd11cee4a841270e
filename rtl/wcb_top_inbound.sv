// =============================================================================
// wcb_top_inbound.sv
// Inbound skid, slice steering and ordering hold
// =============================================================================
module wcb_top_inbound
  import wcb_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic                               in_valid,
  output logic                               in_ready,
  input  logic [DATA_BITS-1:0]               in_data,
  input  logic [LINE_BYTES-1:0]              in_be,
  input  logic [ADDR_BITS-1:0]               in_addr,
  input  logic [STREAM_BITS-1:0]             in_stream,
  input  logic                               in_relaxed,

  input  logic [STREAMS-1:0]                 stream_enable,
  input  logic [STREAMS-1:0][SLICES-1:0]     pending_nonzero,
  output logic                               count_increment,
  output logic [STREAMS-1:0]                 count_streams,
  output logic [SLICES-1:0]                  count_slices,

  output logic [SLICES-1:0]                  wr_valid,
  input  logic [SLICES-1:0]                  wr_ready,
  output logic [SLICES-1:0][DATA_BITS-1:0]   wr_data,
  output logic [SLICES-1:0][LINE_BYTES-1:0]  wr_be,
  output logic [SLICES-1:0][ADDR_BITS-1:0]   wr_addr,
  output logic [SLICES-1:0][STREAM_BITS-1:0] wr_stream,
  output logic [SLICES-1:0]                  wr_relaxed,
  output logic [SLICES-1:0]                  wr_merge_en,

  output logic                               close_valid,
  output logic [STREAM_BITS-1:0]             close_stream
);

  typedef struct packed {
    logic [DATA_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  be;
    logic [ADDR_BITS-1:0]   addr;
    logic [STREAM_BITS-1:0] stream;
    logic                   relaxed;
    logic                   merge_en;
  } write_t;

  // ---------------------------------------------------------------------------
  // Pipeline state
  // ---------------------------------------------------------------------------
  // IN0
  write_t                head;
  write_t                skid;
  logic [SLICE_BITS-1:0] skid_slice;
  logic [STREAMS-1:0]    head_streams;
  logic [SLICES-1:0]     head_target;
  logic                  head_valid;
  logic                  skid_valid;
  logic                  in_ready_q;

  // IN1
  write_t                in1;
  logic [SLICES-1:0]     in1_target;
  logic                  in1_uncounted;

  // Handshakes
  logic                  accept;
  logic                  head_free;
  logic                  hold;
  logic                  in1_busy;
  logic                  load;

  // ---------------------------------------------------------------------------
  // Slice hash and merge enable
  // ---------------------------------------------------------------------------
  // Both are taken as the write is accepted and stored with it. The ordering
  // hold in IN0 then starts from flops, and a write that waits in IN0 keeps
  // the STREAM_ENABLE value of its arrival.
  write_t                port_write;
  logic [SLICE_BITS-1:0] port_slice;
  logic [STREAMS-1:0]    merge_enables;

  // The core side of the configuration crossing sits beside the registers at
  // the far edge, so a local copy keeps the 32:1 lookup next to the port.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      merge_enables <= '1;
    else
      merge_enables <= stream_enable;
  end

  assign port_write.data     = in_data;
  assign port_write.be       = in_be;
  assign port_write.addr     = in_addr;
  assign port_write.stream   = in_stream;
  assign port_write.relaxed  = in_relaxed;
  assign port_write.merge_en = merge_enables[in_stream];

  always_comb begin
    port_slice = in_addr[ADDR_BITS-1] ? SLICE_BITS'(1) : '0;
    for (int g = 0; g < ADDR_BITS / SLICE_BITS; g++) begin
      port_slice = port_slice ^ in_addr[SLICE_BITS*g +: SLICE_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // IN0 port register and skid entry
  // ---------------------------------------------------------------------------
  assign accept    = in_valid & in_ready_q;
  assign head_free = ~head_valid | load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= ~head_free & (skid_valid | accept);
      in_ready_q <= head_free | ~(skid_valid | accept);
    end
  end

  // Only this gate follows the flop, so in_ready drops as soon as reset is asserted
  assign in_ready = in_ready_q & core_rst_n;

  // Wide data on gated clocks
  logic head_clk;
  logic skid_clk;

  wcb_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_free & (skid_valid | in_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wcb_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (~skid_valid & in_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid       <= port_write;
    skid_slice <= port_slice;
  end

  // Stream and slice are kept one-hot for the hold and the counts
  logic [STREAM_BITS-1:0] next_stream;
  logic [SLICE_BITS-1:0]  next_slice;

  assign next_stream = skid_valid ? skid.stream : in_stream;
  assign next_slice  = skid_valid ? skid_slice : port_slice;

  always_ff @(posedge head_clk) begin
    head         <= skid_valid ? skid : port_write;
    head_streams <= STREAMS'(1) << next_stream;
    head_target  <= SLICES'(1) << next_slice;
  end

  // ---------------------------------------------------------------------------
  // Ordering hold
  // ---------------------------------------------------------------------------
  // A strongly ordered write waits while another slice still counts writes of
  // its stream. Its own slice orders it internally. The write in IN1 is added
  // here for the one cycle before its count rises.
  logic [SLICES-1:0] stream_pending;

  always_comb begin
    stream_pending = {SLICES{in1_uncounted & (in1.stream == head.stream)}} & in1_target;
    for (int s = 0; s < STREAMS; s++) begin
      stream_pending = stream_pending | ({SLICES{head_streams[s]}} & pending_nonzero[s]);
    end
  end

  assign hold = head_valid & ~head.relaxed & (|(stream_pending & ~head_target));

  // Close requests while the hold lasts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= hold;
    end
  end

  always_ff @(posedge core_clk) begin
    close_stream <= head.stream;
  end

  // ---------------------------------------------------------------------------
  // IN1 copy A, in the hub
  // ---------------------------------------------------------------------------
  // The counts, the hold and the close requests read only this copy, which
  // keeps the target of all eight slices.
  assign in1_busy = |(in1_target & ~wr_ready);
  assign load     = head_valid & ~hold & ~in1_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in1_target    <= '0;
      in1_uncounted <= 1'b0;
    end else begin
      in1_uncounted <= load;
      if (load) begin
        in1_target <= head_target;
      end else if (!in1_busy) begin
        in1_target <= '0;
      end
    end
  end

  logic in1_clk;

  wcb_clock_gate u_in1_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (in1_clk)
  );

  always_ff @(posedge in1_clk) begin
    in1 <= head;
  end

  // ---------------------------------------------------------------------------
  // Count increment
  // ---------------------------------------------------------------------------
  // The count of a write loaded into IN1 rises one edge later, which keeps
  // wr_ready off the counter logic. The hold above covers that cycle, so the
  // next write is checked as if the count had risen at the load.
  assign count_increment = in1_uncounted;
  assign count_streams   = STREAMS'(1) << in1.stream;
  assign count_slices    = in1_target;

  // ---------------------------------------------------------------------------
  // Slices 0 and 1 from copy A
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 2; k++) begin : gen_copy_a
    assign wr_valid[k]    = in1_target[k];
    assign wr_data[k]     = in1.data;
    assign wr_be[k]       = in1.be;
    assign wr_addr[k]     = in1.addr;
    assign wr_stream[k]   = in1.stream;
    assign wr_relaxed[k]  = in1.relaxed;
    assign wr_merge_en[k] = in1.merge_en;
  end

  // ---------------------------------------------------------------------------
  // IN1 copies B and C, in the channels
  // ---------------------------------------------------------------------------
  // A copy reloads IN0's write in every cycle in which it holds no stalled
  // write, and its valid bits decide what a slice takes. Each valid bit equals
  // the matching bit of in1_target.

  // Slices 2 to 5, in the gather channel
  wcb_top_steer #(
    .TARGETS (4)
  ) u_in1_b (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[5:2]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[5:2]),
    .wr_ready      (wr_ready[5:2]),
    .wr_data       (wr_data[5:2]),
    .wr_be         (wr_be[5:2]),
    .wr_addr       (wr_addr[5:2]),
    .wr_stream     (wr_stream[5:2]),
    .wr_relaxed    (wr_relaxed[5:2]),
    .wr_merge_en   (wr_merge_en[5:2])
  );

  // Slices 6 and 7, in the lower channel
  wcb_top_steer #(
    .TARGETS (2)
  ) u_in1_c (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[7:6]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[7:6]),
    .wr_ready      (wr_ready[7:6]),
    .wr_data       (wr_data[7:6]),
    .wr_be         (wr_be[7:6]),
    .wr_addr       (wr_addr[7:6]),
    .wr_stream     (wr_stream[7:6]),
    .wr_relaxed    (wr_relaxed[7:6]),
    .wr_merge_en   (wr_merge_en[7:6])
  );

endmodule
