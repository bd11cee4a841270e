// =============================================================================
// wcb_top_release.sv
// Release arbiter, line gather and release buffer
// =============================================================================
module wcb_top_release
  import wcb_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  input  logic [SLICES-1:0][1:0]                out_count,
  output logic [SLICES-1:0]                     out_pop,
  input  logic [SLICES-1:0][DATA_BITS-1:0]      out_data,
  input  logic [SLICES-1:0][LINE_BYTES-1:0]     out_mask,
  input  logic [SLICES-1:0][ADDR_BITS-1:0]      out_addr,
  input  logic [SLICES-1:0][STREAM_BITS-1:0]    out_stream,
  output logic [STREAM_BITS-1:0]                popped_stream,

  output logic                                  rel_valid,
  input  logic                                  rel_ready,
  output logic [DATA_BITS-1:0]                  rel_data,
  output logic [LINE_BYTES-1:0]                 rel_mask,
  output logic [ADDR_BITS-1:0]                  rel_addr
);

  typedef struct packed {
    logic [DATA_BITS-1:0]  data;
    logic [LINE_BYTES-1:0] mask;
    logic [ADDR_BITS-1:0]  addr;
  } line_t;

  logic [SLICES-1:0] grant;
  logic [1:0]        level;
  logic              rel_valid_q;
  logic              release_pop;

  assign release_pop = rel_valid_q & rel_ready;

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------
  // A slice's out_count still includes the line that the current grant pops,
  // so that line is taken off before the slice can be granted again.
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] preferred;
  logic [SLICES-1:0] preferred_first;
  logic [SLICES-1:0] eligible_first;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] above_mask;
  logic              buffer_tight;
  logic              room;

  for (genvar k = 0; k < SLICES; k++) begin : gen_eligible
    assign eligible[k] = out_count[k][1] | (out_count[k][0] & ~grant[k]);
  end

  assign preferred       = eligible & above_mask;
  assign preferred_first = preferred & (~preferred + 1'b1);
  assign eligible_first  = eligible & (~eligible + 1'b1);
  assign pick            = (|preferred) ? preferred_first : eligible_first;

  // Lines in the buffer plus the one being gathered. With two of them a new
  // grant needs the pop of this cycle, taken from rel_ready directly, because
  // waiting for the registered count would leave one cycle in three idle.
  assign buffer_tight = (level + {1'b0, |grant}) == 2'd2;
  assign room         = ~buffer_tight | release_pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant      <= '0;
      above_mask <= '0;
    end else begin
      grant <= room ? pick : '0;
      if (room && (|eligible)) begin
        above_mask <= ~(pick | (pick - 1'b1));
      end
    end
  end

  assign out_pop = grant;

  // ---------------------------------------------------------------------------
  // Gather
  // ---------------------------------------------------------------------------
  // Each floorplan column has its own partial gather, which synthesis keeps as
  // a module of its own. One wire per bit then leaves each column, and the
  // partial can be placed beside its slices.
  localparam int COLUMNS = 3;

  logic [COLUMNS-1:0][DATA_BITS-1:0]   column_data;
  logic [COLUMNS-1:0][LINE_BYTES-1:0]  column_mask;
  logic [COLUMNS-1:0][ADDR_BITS-1:0]   column_addr;
  logic [COLUMNS-1:0][STREAM_BITS-1:0] column_stream;

  // Slices 0 and 1, above the hub
  wcb_top_gather #(
    .SOURCES (2)
  ) u_gather_left (
    .grant      ({grant[1], grant[0]}),
    .out_data   ({out_data[1], out_data[0]}),
    .out_mask   ({out_mask[1], out_mask[0]}),
    .out_addr   ({out_addr[1], out_addr[0]}),
    .out_stream ({out_stream[1], out_stream[0]}),
    .data       (column_data[0]),
    .mask       (column_mask[0]),
    .addr       (column_addr[0]),
    .stream     (column_stream[0])
  );

  // Slices 2, 4 and 6
  wcb_top_gather #(
    .SOURCES (3)
  ) u_gather_middle (
    .grant      ({grant[6], grant[4], grant[2]}),
    .out_data   ({out_data[6], out_data[4], out_data[2]}),
    .out_mask   ({out_mask[6], out_mask[4], out_mask[2]}),
    .out_addr   ({out_addr[6], out_addr[4], out_addr[2]}),
    .out_stream ({out_stream[6], out_stream[4], out_stream[2]}),
    .data       (column_data[1]),
    .mask       (column_mask[1]),
    .addr       (column_addr[1]),
    .stream     (column_stream[1])
  );

  // Slices 3, 5 and 7
  wcb_top_gather #(
    .SOURCES (3)
  ) u_gather_right (
    .grant      ({grant[7], grant[5], grant[3]}),
    .out_data   ({out_data[7], out_data[5], out_data[3]}),
    .out_mask   ({out_mask[7], out_mask[5], out_mask[3]}),
    .out_addr   ({out_addr[7], out_addr[5], out_addr[3]}),
    .out_stream ({out_stream[7], out_stream[5], out_stream[3]}),
    .data       (column_data[2]),
    .mask       (column_mask[2]),
    .addr       (column_addr[2]),
    .stream     (column_stream[2])
  );

  line_t gathered;
  logic  gather_valid;

  assign gathered.data = column_data[0] | column_data[1] | column_data[2];
  assign gathered.mask = column_mask[0] | column_mask[1] | column_mask[2];
  assign gathered.addr = column_addr[0] | column_addr[1] | column_addr[2];
  assign popped_stream = column_stream[0] | column_stream[1] | column_stream[2];

  assign gather_valid = |grant;

  // ---------------------------------------------------------------------------
  // Release buffer
  // ---------------------------------------------------------------------------
  line_t      slot0;
  line_t      slot1;
  logic       write_pointer;
  logic [1:0] level_next;

  logic slot0_clk;
  logic slot1_clk;

  wcb_clock_gate u_slot0_gate (
    .clk         (core_clk),
    .enable      (gather_valid & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  wcb_clock_gate u_slot1_gate (
    .clk         (core_clk),
    .enable      (gather_valid & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= gathered;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= gathered;
  end

  assign level_next = level + {1'b0, gather_valid} - {1'b0, release_pop};

  // The pointers and count move on the raw handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 1'b0;
      level         <= '0;
      rel_valid_q   <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ gather_valid;
      level         <= level_next;
      rel_valid_q   <= level_next != '0;
    end
  end

  // The read pointer selects all 616 release outputs along 300 um of pins.
  // It is held in one copy for each eighth of the pins, so that each copy
  // drives a short local tree instead of one long one.
  localparam int POINTER_COPIES = 8;
  localparam int COPY_BYTES     = LINE_BYTES / POINTER_COPIES;

  logic [POINTER_COPIES-1:0] read_pointers;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointers <= '0;
    end else begin
      read_pointers <= read_pointers ^ {POINTER_COPIES{release_pop}};
    end
  end

  // Only this gate follows the flop, so rel_valid drops as soon as reset is asserted
  assign rel_valid = rel_valid_q & core_rst_n;

  // Each copy selects its own bytes, and the last one the address
  for (genvar copy = 0; copy < POINTER_COPIES; copy++) begin : gen_head
    localparam int LOW_BYTE = copy * COPY_BYTES;

    assign rel_data[8 * LOW_BYTE +: 8 * COPY_BYTES] = read_pointers[copy]
        ? slot1.data[8 * LOW_BYTE +: 8 * COPY_BYTES]
        : slot0.data[8 * LOW_BYTE +: 8 * COPY_BYTES];
    assign rel_mask[LOW_BYTE +: COPY_BYTES] = read_pointers[copy]
        ? slot1.mask[LOW_BYTE +: COPY_BYTES]
        : slot0.mask[LOW_BYTE +: COPY_BYTES];
  end

  assign rel_addr = read_pointers[POINTER_COPIES-1] ? slot1.addr : slot0.addr;

endmodule
