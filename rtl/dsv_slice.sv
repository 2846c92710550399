module dsv_slice
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         sreq_valid,
  input  slice_request_t               sreq_data,
  output logic                         sreq_credit,
  output logic                         sret_valid,
  output slice_return_t                sret_data,
  input  logic                         sret_credit,
  output logic                         smiss_valid,
  output slice_miss_t                  smiss_data,
  input  logic                         scmd_valid,
  input  fill_command_t                scmd_data,
  input  logic                         sbeat_valid,
  input  fill_beat_t                   sbeat_data,
  input  logic                         sinvalidate,
  output logic                         sidle,
  output slice_events_t                sevents
);

  // request buffer
  logic head_valid;
  slice_request_t head_data;
  logic lookup_load;

  // tags
  logic invalidate;
  logic [TAG_SLOTS-1:0] head_match;
  logic [TAG_SLOTS-1:0] slot_valid;
  logic [TAG_SLOTS-1:0] slot_pending;
  logic [TAG_SLOTS-1:0] protect;
  logic victim_valid;
  logic [SLOT_BITS-1:0] victim_slot;

  // lookup register
  logic lookup_valid;
  slice_request_t lookup_data;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic lookup_hit;
  logic lookup_join;
  logic lookup_miss;
  logic lookup_leave;

  // misses and queue
  logic join_found;
  logic [ENTRY_BITS-1:0] join_entry;
  logic completing;
  logic join_push;
  logic allocate;
  logic push;
  logic [SLOT_BITS-1:0] push_slot;
  logic [ENTRY_BITS-1:0] push_entry;
  logic free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [SLOT_BITS-1:0] complete_slot;
  logic [OUTSTANDING_MISSES-1:0][SLOT_BITS-1:0] entry_slot;
  logic table_empty;
  logic queue_full;
  logic queue_empty;
  logic replay_valid;
  logic [SLOT_BITS-1:0] replay_slot;
  logic [TAG_BITS-1:0] replay_tag;
  format_t replay_format;
  logic replay_stencil;
  logic [3:0][5:0] replay_offset;
  logic [3:0] replay_mask;
  logic replay_done;

  // reads
  logic bank_busy;
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_separate;
  logic [3:0][ROW_BITS-1:0] read_row;
  logic [3:0] read_bank_enable;
  logic [3:0] read_take;
  logic [3:0][1:0] read_texel_bank;
  logic [3:0] read_texel_lane;
  logic [3:0][2:0] read_texel_byte;
  logic [TAG_BITS-1:0] read_tag;
  format_t read_format;
  logic read_stencil;
  logic [3:0] read_mask;
  logic lookup_done;
  logic reference;
  logic [SLOT_BITS-1:0] reference_slot;
  logic hit;
  logic contention;
  logic scheduler_empty;
  logic fill_done_valid;
  logic [ENTRY_BITS-1:0] fill_done_entry;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= sinvalidate;
    end
  end

  // stage 1 request buffer
  dsv_request_buffer u_request_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write_valid(sreq_valid),
    .write_data (sreq_data),
    .pop        (lookup_load),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (sreq_credit)
  );

  // stage 2 tag compare
  dsv_tag_array u_tag_array (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .invalidate    (invalidate),
    .lookup_key    (head_data.key),
    .lookup_match  (head_match),
    .allocate      (allocate),
    .allocate_slot (victim_slot),
    .allocate_key  (lookup_data.key),
    .complete      (fill_done_valid),
    .complete_slot (complete_slot),
    .reference     (reference),
    .reference_slot(reference_slot),
    .protect       (protect),
    .slot_valid    (slot_valid),
    .slot_pending  (slot_pending),
    .victim_valid  (victim_valid),
    .victim_slot   (victim_slot)
  );

  // An allocation rewrites a key in this cycle, so the head compared against the old keys
  // is held and compared again.
  assign lookup_leave = lookup_done || push;
  assign lookup_load = head_valid && (!lookup_valid || lookup_leave) && !allocate;

  dsv_lookup u_lookup (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .load        (lookup_load),
    .leave       (lookup_leave),
    .head_data   (head_data),
    .head_match  (head_match),
    .slot_valid  (slot_valid),
    .slot_pending(slot_pending),
    .lookup_valid(lookup_valid),
    .lookup_data (lookup_data),
    .lookup_slot (lookup_slot),
    .lookup_hit  (lookup_hit),
    .lookup_join (lookup_join),
    .lookup_miss (lookup_miss)
  );

  // stage 3 join or allocate
  // A join on an entry that completes in this cycle would miss its ready broadcast, so the
  // request waits one cycle and then reads as a hit.
  assign completing = fill_done_valid && fill_done_entry == join_entry;
  assign join_push = lookup_join && !completing && !queue_full;
  assign allocate = lookup_miss && free_valid && victim_valid && !queue_full;
  assign push = join_push || allocate;
  assign push_slot = allocate ? victim_slot : lookup_slot;
  assign push_entry = allocate ? free_entry : join_entry;

  dsv_miss_table u_miss_table (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .allocate      (allocate),
    .allocate_slot (victim_slot),
    .complete      (fill_done_valid),
    .complete_entry(fill_done_entry),
    .lookup_slot   (lookup_slot),
    .lookup_found  (join_found),
    .lookup_entry  (join_entry),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .complete_slot (complete_slot),
    .entry_slot    (entry_slot),
    .empty         (table_empty)
  );

  dsv_miss_queue u_miss_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_entry    (push_entry),
    .push_slot     (push_slot),
    .push_tag      (lookup_data.tag),
    .push_format   (lookup_data.format),
    .push_stencil  (lookup_data.stencil),
    .push_offset   (lookup_data.offset),
    .push_mask     (lookup_data.mask),
    .complete      (fill_done_valid),
    .complete_entry(fill_done_entry),
    .replay_done   (replay_done),
    .replay_valid  (replay_valid),
    .replay_slot   (replay_slot),
    .replay_tag    (replay_tag),
    .replay_format (replay_format),
    .replay_stencil(replay_stencil),
    .replay_offset (replay_offset),
    .replay_mask   (replay_mask),
    .full          (queue_full),
    .empty         (queue_empty),
    .protect       (protect)
  );

  // stage 3 read scheduling
  dsv_read_scheduler u_read_scheduler (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .return_credit   (sret_credit),
    .bank_busy       (bank_busy),
    .lookup_hit      (lookup_hit),
    .lookup_slot     (lookup_slot),
    .lookup_tag      (lookup_data.tag),
    .lookup_format   (lookup_data.format),
    .lookup_stencil  (lookup_data.stencil),
    .lookup_offset   (lookup_data.offset),
    .lookup_mask     (lookup_data.mask),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_tag      (replay_tag),
    .replay_format   (replay_format),
    .replay_stencil  (replay_stencil),
    .replay_offset   (replay_offset),
    .replay_mask     (replay_mask),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_separate   (read_separate),
    .read_row        (read_row),
    .read_bank_enable(read_bank_enable),
    .read_take       (read_take),
    .read_texel_bank (read_texel_bank),
    .read_texel_lane (read_texel_lane),
    .read_texel_byte (read_texel_byte),
    .read_tag        (read_tag),
    .read_format     (read_format),
    .read_stencil    (read_stencil),
    .read_mask       (read_mask),
    .lookup_done     (lookup_done),
    .replay_done     (replay_done),
    .reference       (reference),
    .reference_slot  (reference_slot),
    .hit             (hit),
    .contention      (contention),
    .empty           (scheduler_empty)
  );

  // stages 4 and 5, banks and fills
  dsv_slice_datapath u_datapath (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scmd_valid      (scmd_valid),
    .scmd_data       (scmd_data),
    .sbeat_valid     (sbeat_valid),
    .sbeat_data      (sbeat_data),
    .entry_slot      (entry_slot),
    .bank_busy       (bank_busy),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_separate   (read_separate),
    .read_row        (read_row),
    .read_bank_enable(read_bank_enable),
    .read_take       (read_take),
    .read_texel_bank (read_texel_bank),
    .read_texel_lane (read_texel_lane),
    .read_texel_byte (read_texel_byte),
    .read_tag        (read_tag),
    .read_format     (read_format),
    .read_stencil    (read_stencil),
    .read_mask       (read_mask),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .sret_valid      (sret_valid),
    .sret_data       (sret_data)
  );

  // output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      smiss_valid <= 1'b0;
      sevents <= '0;
      sidle <= 1'b0;
    end else begin
      smiss_valid <= allocate;
      sevents.hit <= hit;
      sevents.miss <= allocate;
      sevents.joined <= join_push;
      sevents.contention <= contention;
      sidle <= !head_valid && !lookup_valid && queue_empty && table_empty && scheduler_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      smiss_data.entry <= free_entry;
      smiss_data.view <= lookup_data.view;
      smiss_data.tile <= lookup_data.tile;
    end
  end

  // slice invariants
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !lookup_join || join_found);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !allocate || !u_miss_queue.named[victim_slot]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !allocate || !(replay_valid && replay_slot == victim_slot));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !invalidate || (!head_valid && !lookup_valid && queue_empty && table_empty && scheduler_empty));

endmodule
