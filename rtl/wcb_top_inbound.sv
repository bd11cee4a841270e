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
  logic [STREAM_BITS-1:0] in1_stream;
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
    stream_pending = {SLICES{in1_uncounted & (in1_stream == head.stream)}} & in1_target;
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
  // IN1 target and stream, in the hub
  // ---------------------------------------------------------------------------
  // The counts, the hold and the close requests read only these, which keep
  // the target of all eight slices. The copies below carry the write itself.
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
    in1_stream <= head.stream;
  end

  // ---------------------------------------------------------------------------
  // Count increment
  // ---------------------------------------------------------------------------
  // The count of a write loaded into IN1 rises one edge later, which keeps
  // wr_ready off the counter logic. The hold above covers that cycle, so the
  // next write is checked as if the count had risen at the load.
  assign count_increment = in1_uncounted;
  assign count_streams   = STREAMS'(1) << in1_stream;
  assign count_slices    = in1_target;

  // ---------------------------------------------------------------------------
  // IN1 copies A0 and A1, in the hub
  // ---------------------------------------------------------------------------
  // One copy for each of slices 0 and 1, along its bus edge, so that no
  // output runs along the hub from one slice to the other.

  // Copy A0: slice 0
  wcb_top_steer #(
    .TARGETS (1)
  ) u_in1_a0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[0]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_data       (wr_data[0]),
    .wr_be         (wr_be[0]),
    .wr_addr       (wr_addr[0]),
    .wr_stream     (wr_stream[0]),
    .wr_relaxed    (wr_relaxed[0]),
    .wr_merge_en   (wr_merge_en[0])
  );

  // Copy A1: slice 1
  wcb_top_steer #(
    .TARGETS (1)
  ) u_in1_a1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[1]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_data       (wr_data[1]),
    .wr_be         (wr_be[1]),
    .wr_addr       (wr_addr[1]),
    .wr_stream     (wr_stream[1]),
    .wr_relaxed    (wr_relaxed[1]),
    .wr_merge_en   (wr_merge_en[1])
  );

  // ---------------------------------------------------------------------------
  // IN1 copies B and C, in the channels, one of each for each slice column
  // ---------------------------------------------------------------------------
  // Like copies A0 and A1, a copy reloads IN0's write in every cycle in which
  // it holds no stalled write, and its valid bits decide what a slice takes.
  // Each valid bit equals the matching bit of in1_target. Column 0 of the right half holds slices
  // 2, 4 and 6, and column 1 slices 3, 5 and 7. A copy that serves one column
  // stands between the pins that it drives, which lie at the same x, so its
  // outputs need no wire along a channel.

  // Copy B0: slices 2 and 4, in the gather channel
  logic [1:0]                          b0_valid;
  logic [1:0][DATA_BITS-1:0]           b0_data;
  logic [1:0][LINE_BYTES-1:0]          b0_be;
  logic [1:0][ADDR_BITS-1:0]           b0_addr;
  logic [1:0][STREAM_BITS-1:0]         b0_stream;
  logic [1:0]                          b0_relaxed;
  logic [1:0]                          b0_merge_en;

  wcb_top_steer #(
    .TARGETS (2)
  ) u_in1_b0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   ({head_target[4], head_target[2]}),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (b0_valid),
    .wr_ready      ({wr_ready[4], wr_ready[2]}),
    .wr_data       (b0_data),
    .wr_be         (b0_be),
    .wr_addr       (b0_addr),
    .wr_stream     (b0_stream),
    .wr_relaxed    (b0_relaxed),
    .wr_merge_en   (b0_merge_en)
  );

  assign wr_valid[2]        = b0_valid[0];
  assign wr_data[2]         = b0_data[0];
  assign wr_be[2]           = b0_be[0];
  assign wr_addr[2]         = b0_addr[0];
  assign wr_stream[2]       = b0_stream[0];
  assign wr_relaxed[2]      = b0_relaxed[0];
  assign wr_merge_en[2]     = b0_merge_en[0];

  assign wr_valid[4]        = b0_valid[1];
  assign wr_data[4]         = b0_data[1];
  assign wr_be[4]           = b0_be[1];
  assign wr_addr[4]         = b0_addr[1];
  assign wr_stream[4]       = b0_stream[1];
  assign wr_relaxed[4]      = b0_relaxed[1];
  assign wr_merge_en[4]     = b0_merge_en[1];

  // Copy B1: slices 3 and 5, in the gather channel
  logic [1:0]                          b1_valid;
  logic [1:0][DATA_BITS-1:0]           b1_data;
  logic [1:0][LINE_BYTES-1:0]          b1_be;
  logic [1:0][ADDR_BITS-1:0]           b1_addr;
  logic [1:0][STREAM_BITS-1:0]         b1_stream;
  logic [1:0]                          b1_relaxed;
  logic [1:0]                          b1_merge_en;

  wcb_top_steer #(
    .TARGETS (2)
  ) u_in1_b1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   ({head_target[5], head_target[3]}),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (b1_valid),
    .wr_ready      ({wr_ready[5], wr_ready[3]}),
    .wr_data       (b1_data),
    .wr_be         (b1_be),
    .wr_addr       (b1_addr),
    .wr_stream     (b1_stream),
    .wr_relaxed    (b1_relaxed),
    .wr_merge_en   (b1_merge_en)
  );

  assign wr_valid[3]        = b1_valid[0];
  assign wr_data[3]         = b1_data[0];
  assign wr_be[3]           = b1_be[0];
  assign wr_addr[3]         = b1_addr[0];
  assign wr_stream[3]       = b1_stream[0];
  assign wr_relaxed[3]      = b1_relaxed[0];
  assign wr_merge_en[3]     = b1_merge_en[0];

  assign wr_valid[5]        = b1_valid[1];
  assign wr_data[5]         = b1_data[1];
  assign wr_be[5]           = b1_be[1];
  assign wr_addr[5]         = b1_addr[1];
  assign wr_stream[5]       = b1_stream[1];
  assign wr_relaxed[5]      = b1_relaxed[1];
  assign wr_merge_en[5]     = b1_merge_en[1];

  // Copy C0: slice 6, in the lower channel
  wcb_top_steer #(
    .TARGETS (1)
  ) u_in1_c0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[6]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[6]),
    .wr_ready      (wr_ready[6]),
    .wr_data       (wr_data[6]),
    .wr_be         (wr_be[6]),
    .wr_addr       (wr_addr[6]),
    .wr_stream     (wr_stream[6]),
    .wr_relaxed    (wr_relaxed[6]),
    .wr_merge_en   (wr_merge_en[6])
  );

  // Copy C1: slice 7, in the lower channel
  wcb_top_steer #(
    .TARGETS (1)
  ) u_in1_c1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .head_target   (head_target[7]),
    .head_data     (head.data),
    .head_be       (head.be),
    .head_addr     (head.addr),
    .head_stream   (head.stream),
    .head_relaxed  (head.relaxed),
    .head_merge_en (head.merge_en),
    .wr_valid      (wr_valid[7]),
    .wr_ready      (wr_ready[7]),
    .wr_data       (wr_data[7]),
    .wr_be         (wr_be[7]),
    .wr_addr       (wr_addr[7]),
    .wr_stream     (wr_stream[7]),
    .wr_relaxed    (wr_relaxed[7]),
    .wr_merge_en   (wr_merge_en[7])
  );

endmodule
