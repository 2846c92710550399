module dsv_miss_queue
  import dsv_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [ENTRY_BITS-1:0]    push_entry,
  input  logic [SLOT_BITS-1:0]     push_slot,
  input  logic [TAG_BITS-1:0]      push_tag,
  input  format_t                  push_format,
  input  logic                     push_stencil,
  input  logic [3:0][5:0]          push_offset,
  input  logic [3:0]               push_mask,
  input  logic                     complete,
  input  logic [ENTRY_BITS-1:0]    complete_entry,
  input  logic                     replay_done,
  output logic                     replay_valid,
  output logic [SLOT_BITS-1:0]     replay_slot,
  output logic [TAG_BITS-1:0]      replay_tag,
  output format_t                  replay_format,
  output logic                     replay_stencil,
  output logic [3:0][5:0]          replay_offset,
  output logic [3:0]               replay_mask,
  output logic                     full,
  output logic                     empty,
  output logic [TAG_SLOTS-1:0]     protect
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // entry layout
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0] tag;
    format_t format;
    logic stencil;
    logic [3:0][5:0] offset;
    logic [3:0] mask;
  } replay_t;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    replay_t request;
  } queue_entry_t;

  queue_entry_t push_data;
  queue_entry_t entry_data [QUEUE_DEPTH];
  replay_t replay_data;
  replay_t take_data;
  logic [QUEUE_DEPTH-1:0] occupied;
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [INDEX_BITS-1:0] push_index;
  logic [INDEX_BITS-1:0] take_index;
  logic take;
  logic [TAG_SLOTS-1:0] named;

  assign push_data.entry = push_entry;
  assign push_data.request.slot = push_slot;
  assign push_data.request.tag = push_tag;
  assign push_data.request.format = push_format;
  assign push_data.request.stencil = push_stencil;
  assign push_data.request.offset = push_offset;
  assign push_data.request.mask = push_mask;

  // lowest free entry and lowest ready entry
  assign waiting = occupied & ready;

  always_comb begin
    push_index = '0;
    take_index = '0;
    for (int index = QUEUE_DEPTH - 1; index >= 0; index--) begin
      if (!occupied[index]) begin
        push_index = INDEX_BITS'(index);
      end
      if (waiting[index]) begin
        take_index = INDEX_BITS'(index);
      end
    end
  end

  assign full = &occupied;
  assign take = |waiting && (!replay_valid || replay_done);

  // entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    queue_entry_t data;

    assign entry_enable = (push && push_index == INDEX_BITS'(index)) || !core_rst_n;

    dsv_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[index] = data;
  end

  // occupancy and ready bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupied <= '0;
      ready <= '0;
    end else begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (push && push_index == INDEX_BITS'(index)) begin
          occupied[index] <= 1'b1;
          ready[index] <= 1'b0;
        end else if (take && take_index == INDEX_BITS'(index)) begin
          occupied[index] <= 1'b0;
          ready[index] <= 1'b0;
        end else if (complete && occupied[index] && entry_data[index].entry == complete_entry) begin
          ready[index] <= 1'b1;
        end
      end
    end
  end

  // replay register
  assign take_data = entry_data[take_index].request;

  logic replay_enable;
  logic replay_clk;

  assign replay_enable = take || !core_rst_n;

  dsv_clock_gate u_replay_gate (
    .clk        (core_clk),
    .enable     (replay_enable),
    .test_enable(scan_en),
    .gated_clk  (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_data <= take_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_valid <= 1'b0;
    end else if (take) begin
      replay_valid <= 1'b1;
    end else if (replay_done) begin
      replay_valid <= 1'b0;
    end
  end

  assign replay_slot = replay_data.slot;
  assign replay_tag = replay_data.tag;
  assign replay_format = replay_data.format;
  assign replay_stencil = replay_data.stencil;
  assign replay_offset = replay_data.offset;
  assign replay_mask = replay_data.mask;

  assign empty = !(|occupied) && !replay_valid;

  // Slots named by a queued or replaying request are kept from the victim choice. The vector is
  // registered to keep it off the allocation path; a slot is still pending for the first cycle
  // after its request is queued, so the delay opens no gap.
  always_comb begin
    named = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (occupied[index]) begin
        named[entry_data[index].request.slot] = 1'b1;
      end
    end
    if (replay_valid) begin
      named[replay_data.slot] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      protect <= '0;
    end else begin
      protect <= named;
    end
  end

  // queue invariants
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !push || !full);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(push && complete && push_entry == complete_entry));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !replay_done || replay_valid);

endmodule
