module dsv_lookup
  import dsv_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 load,
  input  logic                 leave,
  input  slice_request_t       head_data,
  input  logic [TAG_SLOTS-1:0] head_match,
  input  logic [TAG_SLOTS-1:0] slot_valid,
  input  logic [TAG_SLOTS-1:0] slot_pending,
  output logic                 lookup_valid,
  output slice_request_t       lookup_data,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic                 lookup_hit,
  output logic                 lookup_join,
  output logic                 lookup_miss
);

  logic [TAG_SLOTS-1:0] match;
  logic [SLOT_BITS-1:0] head_slot;

  // slot number of the match
  always_comb begin
    head_slot = '0;
    for (int slot = 0; slot < TAG_SLOTS; slot++) begin
      if (head_match[slot]) begin
        head_slot = head_slot | SLOT_BITS'(slot);
      end
    end
  end

  // lookup register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else if (load) begin
      lookup_valid <= 1'b1;
    end else if (leave) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      lookup_data <= head_data;
      match <= head_match;
      lookup_slot <= head_slot;
    end
  end

  // The slot state is read again here, so a fill that completed since the compare turns a
  // pending match into a hit.
  assign lookup_hit = lookup_valid && |(match & slot_valid);
  assign lookup_join = lookup_valid && |(match & slot_pending);
  assign lookup_miss = lookup_valid && !(|(match & (slot_valid | slot_pending)));

  // the match is checked only where it is taken, because an empty request buffer presents an
  // entry that may never have been written
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !load || (head_match & (head_match - 1'b1)) == '0);

endmodule
