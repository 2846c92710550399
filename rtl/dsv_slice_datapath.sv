module dsv_slice_datapath
  import dsv_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         scan_en,
  input  logic                                         scmd_valid,
  input  fill_command_t                                scmd_data,
  input  logic                                         sbeat_valid,
  input  fill_beat_t                                   sbeat_data,
  input  logic [OUTSTANDING_MISSES-1:0][SLOT_BITS-1:0] entry_slot,
  output logic                                         bank_busy,
  input  logic                                         read_valid,
  input  logic                                         read_first,
  input  logic                                         read_last,
  input  logic                                         read_separate,
  input  logic [3:0][ROW_BITS-1:0]                     read_row,
  input  logic [3:0]                                   read_bank_enable,
  input  logic [3:0]                                   read_take,
  input  logic [3:0][1:0]                              read_texel_bank,
  input  logic [3:0]                                   read_texel_lane,
  input  logic [3:0][2:0]                              read_texel_byte,
  input  logic [TAG_BITS-1:0]                          read_tag,
  input  format_t                                      read_format,
  input  logic                                         read_stencil,
  input  logic [3:0]                                   read_mask,
  output logic                                         fill_done_valid,
  output logic [ENTRY_BITS-1:0]                        fill_done_entry,
  output logic                                         sret_valid,
  output slice_return_t                                sret_data
);

  logic [4:0] fill_enable;
  logic fill_write;
  logic [ROW_BITS-1:0] fill_row;
  logic [3:0][63:0] fill_depth_data;
  logic [63:0] fill_stencil_data;
  logic [3:0][63:0] depth_read_data;
  logic [63:0] stencil_read_data;

  dsv_fill_path u_fill_path (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scmd_valid       (scmd_valid),
    .scmd_data        (scmd_data),
    .sbeat_valid      (sbeat_valid),
    .sbeat_data       (sbeat_data),
    .entry_slot       (entry_slot),
    .depth_read_data  (depth_read_data),
    .bank_busy        (bank_busy),
    .fill_enable      (fill_enable),
    .fill_write       (fill_write),
    .fill_row         (fill_row),
    .fill_depth_data  (fill_depth_data),
    .fill_stencil_data(fill_stencil_data),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry  (fill_done_entry)
  );

  dsv_bank_array u_bank_array (
    .core_clk         (core_clk),
    .fill_active      (bank_busy),
    .fill_enable      (fill_enable),
    .fill_write       (fill_write),
    .fill_row         (fill_row),
    .fill_depth_data  (fill_depth_data),
    .fill_stencil_data(fill_stencil_data),
    .read_valid       (read_valid),
    .read_separate    (read_separate),
    .read_bank_enable (read_bank_enable),
    .read_row         (read_row),
    .depth_read_data  (depth_read_data),
    .stencil_read_data(stencil_read_data)
  );

  // stage 4
  logic texel_valid;
  logic [3:0][31:0] texel;
  logic [TAG_BITS-1:0] texel_tag;
  format_t texel_format;
  logic texel_stencil;
  logic [3:0] texel_mask;

  dsv_texel_select u_texel_select (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_separate    (read_separate),
    .read_take        (read_take),
    .read_texel_bank  (read_texel_bank),
    .read_texel_lane  (read_texel_lane),
    .read_texel_byte  (read_texel_byte),
    .read_tag         (read_tag),
    .read_format      (read_format),
    .read_stencil     (read_stencil),
    .read_mask        (read_mask),
    .depth_read_data  (depth_read_data),
    .stencil_read_data(stencil_read_data),
    .texel_valid      (texel_valid),
    .texel            (texel),
    .texel_tag        (texel_tag),
    .texel_format     (texel_format),
    .texel_stencil    (texel_stencil),
    .texel_mask       (texel_mask)
  );

  // stage 5
  logic [3:0][31:0] converted;

  for (genvar index = 0; index < 4; index++) begin : gen_texel
    dsv_depth_convert u_depth_convert (
      .word   (texel[index]),
      .format (texel_format),
      .stencil(texel_stencil),
      .value  (converted[index])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sret_valid <= 1'b0;
    end else begin
      sret_valid <= texel_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sret_data.tag <= texel_tag;
    for (int index = 0; index < 4; index++) begin
      sret_data.data[32*index +: 32] <= texel_mask[index] ? converted[index] : 32'd0;
    end
  end

  // the control schedules lookups around the fill path
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(read_valid && bank_busy));

  // a captured texel comes from a bank that this cycle reads
  for (genvar index = 0; index < 4; index++) begin : gen_take_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(read_valid && read_take[index])
        || (read_separate ? read_bank_enable[0] : read_bank_enable[read_texel_bank[index]]));
  end

endmodule
