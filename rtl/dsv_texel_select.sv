module dsv_texel_select
  import dsv_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  read_valid,
  input  logic                  read_first,
  input  logic                  read_last,
  input  logic                  read_separate,
  input  logic [3:0]            read_take,
  input  logic [3:0][1:0]       read_texel_bank,
  input  logic [3:0]            read_texel_lane,
  input  logic [3:0][2:0]       read_texel_byte,
  input  logic [TAG_BITS-1:0]   read_tag,
  input  format_t               read_format,
  input  logic                  read_stencil,
  input  logic [3:0]            read_mask,
  input  logic [3:0][63:0]      depth_read_data,
  input  logic [63:0]           stencil_read_data,
  output logic                  texel_valid,
  output logic [3:0][31:0]      texel,
  output logic [TAG_BITS-1:0]   texel_tag,
  output format_t               texel_format,
  output logic                  texel_stencil,
  output logic [3:0]            texel_mask
);

  // selects of the read in flight
  logic select_valid;
  logic select_last;
  logic select_separate;
  logic [3:0] select_take;
  logic [3:0][1:0] select_bank;
  logic [3:0] select_lane;
  logic [3:0][2:0] select_byte;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    select_last <= read_last;
    select_separate <= read_separate;
    select_take <= read_take;
    select_bank <= read_texel_bank;
    select_lane <= read_texel_lane;
    select_byte <= read_texel_byte;
  end

  // request fields, held from the first read until the texels move on
  logic [TAG_BITS-1:0] request_tag;
  format_t request_format;
  logic request_stencil;
  logic [3:0] request_mask;

  always_ff @(posedge core_clk) begin
    if (read_valid && read_first) begin
      request_tag <= read_tag;
      request_format <= read_format;
      request_stencil <= read_stencil;
      request_mask <= read_mask;
    end
  end

  // crossbar
  // a separate stencil byte goes to bits [31:24], where a packed stencil sits
  logic [3:0][31:0] selected;

  always_comb begin
    logic [63:0] bank_word;
    for (int index = 0; index < 4; index++) begin
      bank_word = depth_read_data[select_bank[index]];
      if (select_separate) begin
        selected[index] = {stencil_read_data[8*select_byte[index] +: 8], 24'd0};
      end else begin
        selected[index] = bank_word[32*select_lane[index] +: 32];
      end
    end
  end

  // texel register
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (select_valid && select_take[index]) begin
        texel[index] <= selected[index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      texel_valid <= 1'b0;
    end else begin
      texel_valid <= select_valid && select_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_valid && select_last) begin
      texel_tag <= request_tag;
      texel_format <= request_format;
      texel_stencil <= request_stencil;
      texel_mask <= request_mask;
    end
  end

endmodule
