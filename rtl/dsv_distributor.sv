module dsv_distributor
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_clear_n,
  input  logic                         head_valid,
  input  logic [TAG_BITS-1:0]          head_tag,
  input  logic [2:0]                   head_view,
  input  logic [TILE_BITS-1:0]         head_tile,
  input  logic [3:0][5:0]              head_offset,
  input  logic [3:0]                   head_mask,
  output logic                         head_pop,
  input  format_t                      head_format,
  input  logic                         head_stencil,
  input  logic [22:0]                  head_depth_base,
  input  logic [SLICES-1:0]            sreq_credit,
  output logic [SLICES-1:0]            sreq_valid,
  output slice_request_t               sreq_data
);

  localparam int CREDIT_BITS = $clog2(SLICE_REQUEST_ENTRIES + 1);

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [SLICES-1:0]      credit_available;
  logic [1:0]             slice;
  logic [KEY_BITS-1:0]    tile_offset;

  // tile key from the descriptor fields stored with the request
  assign tile_offset = (head_format == FMT_D32F_S8X24) ? {head_tile[TILE_BITS-2:0], 1'b0} : head_tile;
  assign slice = head_tile[1:0];

  always_comb begin
    sreq_data.tag = head_tag;
    sreq_data.view = head_view;
    sreq_data.tile = head_tile;
    sreq_data.key = {head_depth_base, 1'b0} + tile_offset;
    sreq_data.format = head_format;
    sreq_data.stencil = head_stencil;
    sreq_data.offset = head_offset;
    sreq_data.mask = head_mask;
  end

  // slice select against request credits; a credit is used from the cycle after it arrives,
  // so the valid and the skid's pop never wait on the wire from a far slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_available[s] = credit_count[s] != '0;
      sreq_valid[s] = head_valid & (slice == 2'(s)) & credit_available[s];
    end
  end

  assign head_pop = |sreq_valid;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        credit_count[s] <= CREDIT_BITS'(SLICE_REQUEST_ENTRIES);
      end else begin
        credit_count[s] <= credit_count[s] - CREDIT_BITS'(sreq_valid[s]) + CREDIT_BITS'(sreq_credit[s]);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
    credit_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
      !(sreq_credit[s] && credit_count[s] == CREDIT_BITS'(SLICE_REQUEST_ENTRIES)));
    credit_range: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
      credit_count[s] <= CREDIT_BITS'(SLICE_REQUEST_ENTRIES));
  end

endmodule
