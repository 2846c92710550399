module dsv_bank_array
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         fill_active,
  input  logic [4:0]                   fill_enable,
  input  logic                         fill_write,
  input  logic [ROW_BITS-1:0]          fill_row,
  input  logic [3:0][63:0]             fill_depth_data,
  input  logic [63:0]                  fill_stencil_data,
  input  logic                         read_valid,
  input  logic                         read_separate,
  input  logic [3:0]                   read_bank_enable,
  input  logic [3:0][ROW_BITS-1:0]     read_row,
  output logic [3:0][63:0]             depth_read_data,
  output logic [63:0]                  stencil_read_data
);

  logic [4:0] enable;
  logic [4:0][ROW_BITS-1:0] address;

  // fill writes and decoder accesses take every bank ahead of lookups
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (fill_active) begin
        enable[bank] = fill_enable[bank];
        address[bank] = fill_row;
      end else begin
        enable[bank] = read_valid && !read_separate && read_bank_enable[bank];
        address[bank] = read_row[bank];
      end
    end
    if (fill_active) begin
      enable[4] = fill_enable[4];
      address[4] = fill_row;
    end else begin
      enable[4] = read_valid && read_separate && read_bank_enable[0];
      address[4] = read_row[0];
    end
  end

  dsv_sram_128x64 u_depth_bank0 (
    .clk       (core_clk),
    .enable    (enable[0]),
    .write     (fill_write),
    .address   (address[0]),
    .write_data(fill_depth_data[0]),
    .read_data (depth_read_data[0])
  );

  dsv_sram_128x64 u_depth_bank1 (
    .clk       (core_clk),
    .enable    (enable[1]),
    .write     (fill_write),
    .address   (address[1]),
    .write_data(fill_depth_data[1]),
    .read_data (depth_read_data[1])
  );

  dsv_sram_128x64 u_depth_bank2 (
    .clk       (core_clk),
    .enable    (enable[2]),
    .write     (fill_write),
    .address   (address[2]),
    .write_data(fill_depth_data[2]),
    .read_data (depth_read_data[2])
  );

  dsv_sram_128x64 u_depth_bank3 (
    .clk       (core_clk),
    .enable    (enable[3]),
    .write     (fill_write),
    .address   (address[3]),
    .write_data(fill_depth_data[3]),
    .read_data (depth_read_data[3])
  );

  dsv_sram_128x64 u_stencil_bank (
    .clk       (core_clk),
    .enable    (enable[4]),
    .write     (fill_write),
    .address   (address[4]),
    .write_data(fill_stencil_data),
    .read_data (stencil_read_data)
  );

endmodule
