module dsv_read_scheduler
  import dsv_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      return_credit,
  input  logic                      bank_busy,
  input  logic                      lookup_hit,
  input  logic [SLOT_BITS-1:0]      lookup_slot,
  input  logic [TAG_BITS-1:0]       lookup_tag,
  input  format_t                   lookup_format,
  input  logic                      lookup_stencil,
  input  logic [3:0][5:0]           lookup_offset,
  input  logic [3:0]                lookup_mask,
  input  logic                      replay_valid,
  input  logic [SLOT_BITS-1:0]      replay_slot,
  input  logic [TAG_BITS-1:0]       replay_tag,
  input  format_t                   replay_format,
  input  logic                      replay_stencil,
  input  logic [3:0][5:0]           replay_offset,
  input  logic [3:0]                replay_mask,
  output logic                      read_valid,
  output logic                      read_first,
  output logic                      read_last,
  output logic                      read_separate,
  output logic [3:0][ROW_BITS-1:0]  read_row,
  output logic [3:0]                read_bank_enable,
  output logic [3:0]                read_take,
  output logic [3:0][1:0]           read_texel_bank,
  output logic [3:0]                read_texel_lane,
  output logic [3:0][2:0]           read_texel_byte,
  output logic [TAG_BITS-1:0]       read_tag,
  output format_t                   read_format,
  output logic                      read_stencil,
  output logic [3:0]                read_mask,
  output logic                      lookup_done,
  output logic                      replay_done,
  output logic                      reference,
  output logic [SLOT_BITS-1:0]      reference_slot,
  output logic                      hit,
  output logic                      contention,
  output logic                      empty
);

  localparam int CREDIT_BITS = $clog2(SLICE_RETURN_ENTRIES + 1);
  localparam int FLIGHT_STAGES = 3;

  logic return_credit_q;
  logic [CREDIT_BITS-1:0] credit_count;
  logic credit_available;
  logic active;
  logic active_replay;
  logic [3:1] remaining;
  logic [3:0] left_over;
  logic select_replay;
  logic candidate;
  logic [SLOT_BITS-1:0] slot;
  logic [3:0][5:0] offset;
  logic [3:0] pending_texels;
  logic [3:0][1:0] macro;
  logic [3:0][2:0] block;
  logic [3:0] leader;
  logic [FLIGHT_STAGES-1:0] in_flight;

  // A request keeps the banks from its first read to its last. Between requests a replay goes
  // ahead of the lookup register.
  assign select_replay = active ? active_replay : replay_valid;
  assign candidate = select_replay ? replay_valid : lookup_hit;
  assign slot = select_replay ? replay_slot : lookup_slot;
  assign offset = select_replay ? replay_offset : lookup_offset;
  assign read_tag = select_replay ? replay_tag : lookup_tag;
  assign read_format = select_replay ? replay_format : lookup_format;
  assign read_stencil = select_replay ? replay_stencil : lookup_stencil;
  assign read_mask = select_replay ? replay_mask : lookup_mask;
  assign pending_texels = active ? {remaining, 1'b0} : read_mask;
  assign read_separate = (read_format == FMT_D32F_S8X24) && read_stencil;

  // texel placement
  for (genvar texel = 0; texel < 4; texel++) begin : g_texel
    assign block[texel] = {offset[texel][5:4], offset[texel][2]};
    assign macro[texel] = read_separate ? 2'd0 : {offset[texel][3], offset[texel][0]};
    assign read_texel_bank[texel] = {offset[texel][3], offset[texel][0]};
    assign read_texel_lane[texel] = offset[texel][1];
    assign read_texel_byte[texel] = {offset[texel][3], offset[texel][1:0]};
  end

  // The lowest pending texel of each macro leads and names the row. Every pending texel in the
  // same macro and row is taken with it. Texels left over wait for the next read cycle.
  always_comb begin
    leader = pending_texels;
    read_take = '0;
    read_bank_enable = '0;
    read_row = '0;
    for (int texel = 0; texel < 4; texel++) begin
      for (int other = 0; other < texel; other++) begin
        if (pending_texels[other] && macro[other] == macro[texel]) begin
          leader[texel] = 1'b0;
        end
      end
    end
    for (int texel = 0; texel < 4; texel++) begin
      for (int other = 0; other <= texel; other++) begin
        if (leader[other] && macro[other] == macro[texel] && block[other] == block[texel]) begin
          read_take[texel] = pending_texels[texel];
        end
      end
    end
    for (int texel = 0; texel < 4; texel++) begin
      if (leader[texel]) begin
        read_bank_enable[macro[texel]] = 1'b1;
        read_row[macro[texel]] = {slot, block[texel]};
      end
    end
  end

  // issue
  assign credit_available = (credit_count != '0) || return_credit_q;
  assign read_first = !active;
  assign left_over = pending_texels & ~read_take;
  assign read_last = (left_over == '0);
  assign read_valid = candidate && !bank_busy && (active || credit_available);
  assign lookup_done = read_valid && read_last && !select_replay;
  assign replay_done = read_valid && read_last && select_replay;
  assign reference = read_valid && read_first;
  assign reference_slot = slot;
  assign hit = read_valid && read_first && !select_replay;
  assign contention = read_valid && !read_first;

  // Texel 0 leads the first read, so only texels 1 to 3 can be left over.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      active_replay <= 1'b0;
      remaining <= '0;
    end else if (read_valid) begin
      active <= !read_last;
      active_replay <= select_replay;
      remaining <= left_over[3:1];
    end
  end

  // return credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_credit_q <= 1'b0;
      credit_count <= CREDIT_BITS'(SLICE_RETURN_ENTRIES);
    end else begin
      return_credit_q <= return_credit;
      credit_count <= credit_count + CREDIT_BITS'(return_credit_q) - CREDIT_BITS'(read_valid && read_first);
    end
  end

  // requests between the last read and the slice return register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[FLIGHT_STAGES-2:0], read_valid && read_last};
    end
  end

  assign empty = !active && (in_flight == '0);

  // scheduler invariants
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    credit_count <= CREDIT_BITS'(SLICE_RETURN_ENTRIES));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !active || candidate);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !read_valid || !bank_busy);

endmodule
