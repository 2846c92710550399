module dsv_miss_table
  import dsv_pkg::*;
(
  input  logic                                            core_clk,
  input  logic                                            core_rst_n,
  input  logic                                            scan_en,
  input  logic                                            allocate,
  input  logic [SLOT_BITS-1:0]                            allocate_slot,
  input  logic                                            complete,
  input  logic [ENTRY_BITS-1:0]                           complete_entry,
  input  logic [SLOT_BITS-1:0]                            lookup_slot,
  output logic                                            lookup_found,
  output logic [ENTRY_BITS-1:0]                           lookup_entry,
  output logic                                            free_valid,
  output logic [ENTRY_BITS-1:0]                           free_entry,
  output logic [SLOT_BITS-1:0]                            complete_slot,
  output logic [OUTSTANDING_MISSES-1:0][SLOT_BITS-1:0]    entry_slot,
  output logic                                            empty
);

  logic [OUTSTANDING_MISSES-1:0] busy;
  logic [OUTSTANDING_MISSES-1:0] found;

  // lowest free entry
  always_comb begin
    free_entry = '0;
    for (int entry = OUTSTANDING_MISSES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign free_valid = !(&busy);

  // entries
  for (genvar entry = 0; entry < OUTSTANDING_MISSES; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [SLOT_BITS-1:0] slot;

    assign entry_enable = (allocate && free_entry == ENTRY_BITS'(entry)) || !core_rst_n;

    dsv_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= allocate_slot;
    end

    assign entry_slot[entry] = slot;
    assign found[entry] = busy[entry] && slot == lookup_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
    end else begin
      for (int entry = 0; entry < OUTSTANDING_MISSES; entry++) begin
        if (allocate && free_entry == ENTRY_BITS'(entry)) begin
          busy[entry] <= 1'b1;
        end else if (complete && complete_entry == ENTRY_BITS'(entry)) begin
          busy[entry] <= 1'b0;
        end
      end
    end
  end

  // entry of a pending slot
  always_comb begin
    lookup_entry = '0;
    for (int entry = 0; entry < OUTSTANDING_MISSES; entry++) begin
      if (found[entry]) begin
        lookup_entry = lookup_entry | ENTRY_BITS'(entry);
      end
    end
  end

  assign lookup_found = |found;
  assign complete_slot = entry_slot[complete_entry];
  assign empty = (busy == '0);

  // entry invariants
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !allocate || free_valid);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !complete || busy[complete_entry]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (found & (found - 1'b1)) == '0);

endmodule
