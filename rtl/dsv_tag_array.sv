module dsv_tag_array
  import dsv_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 invalidate,
  input  logic [KEY_BITS-1:0]  lookup_key,
  output logic [TAG_SLOTS-1:0] lookup_match,
  input  logic                 allocate,
  input  logic [SLOT_BITS-1:0] allocate_slot,
  input  logic [KEY_BITS-1:0]  allocate_key,
  input  logic                 complete,
  input  logic [SLOT_BITS-1:0] complete_slot,
  input  logic                 reference,
  input  logic [SLOT_BITS-1:0] reference_slot,
  input  logic [TAG_SLOTS-1:0] protect,
  output logic [TAG_SLOTS-1:0] slot_valid,
  output logic [TAG_SLOTS-1:0] slot_pending,
  output logic                 victim_valid,
  output logic [SLOT_BITS-1:0] victim_slot
);

  logic [TAG_SLOTS-1:0] allocate_select;
  logic [TAG_SLOTS-1:0] complete_select;
  logic [TAG_SLOTS-1:0] reference_select;
  logic [TAG_SLOTS-1:0] referenced;
  logic [TAG_SLOTS-1:0] referenced_next;
  logic [TAG_SLOTS-1:0] eligible;
  logic [TAG_SLOTS-1:0] preferred;
  logic [SLOT_BITS-1:0] choice;

  // slot decode
  always_comb begin
    allocate_select = '0;
    complete_select = '0;
    reference_select = '0;
    allocate_select[allocate_slot] = allocate;
    complete_select[complete_slot] = complete;
    reference_select[reference_slot] = reference;
  end

  // slots
  for (genvar slot = 0; slot < TAG_SLOTS; slot++) begin : g_slot
    logic slot_enable;
    logic slot_clk;
    logic [KEY_BITS-1:0] key;
    logic valid;
    logic pending;

    assign slot_enable = allocate_select[slot] || complete_select[slot] || invalidate || !core_rst_n;

    dsv_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (slot_enable),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (allocate_select[slot]) begin
        key <= allocate_key;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
        pending <= 1'b0;
      end else if (invalidate) begin
        valid <= 1'b0;
      end else if (allocate_select[slot]) begin
        valid <= 1'b0;
        pending <= 1'b1;
      end else if (complete_select[slot]) begin
        valid <= 1'b1;
        pending <= 1'b0;
      end
    end

    assign slot_valid[slot] = valid;
    assign slot_pending[slot] = pending;
    assign lookup_match[slot] = (key == lookup_key) && (valid || pending);

    // keys of live slots stay unique
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(allocate && (valid || pending) && key == allocate_key));
  end

  // not recently used bits
  assign referenced_next = referenced | allocate_select | reference_select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || invalidate) begin
      referenced <= '0;
    end else if (&referenced_next) begin
      referenced <= allocate_select | reference_select;
    end else begin
      referenced <= referenced_next;
    end
  end

  // victim choice
  assign eligible = ~slot_pending & ~protect;

  always_comb begin
    if (|(eligible & ~slot_valid)) begin
      preferred = eligible & ~slot_valid;
    end else if (|(eligible & ~referenced)) begin
      preferred = eligible & ~referenced;
    end else begin
      preferred = eligible;
    end
  end

  always_comb begin
    choice = '0;
    for (int slot = TAG_SLOTS - 1; slot >= 0; slot--) begin
      if (preferred[slot]) begin
        choice = SLOT_BITS'(slot);
      end
    end
  end

  // The victim is registered and so one cycle old. Allocations are at least two cycles apart,
  // because the lookup after an allocation is repeated, so the stale choice is never a pending slot.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      victim_valid <= 1'b0;
      victim_slot <= '0;
    end else begin
      victim_valid <= |eligible;
      victim_slot <= choice;
    end
  end

  // tag invariants
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (slot_valid & slot_pending) == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !allocate || !slot_pending[allocate_slot]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !complete || slot_pending[complete_slot]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !invalidate || slot_pending == '0);

endmodule
