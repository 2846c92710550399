module dsv_request_input
  import dsv_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        core_clear_n,
  input  logic                        open,
  input  logic                        req_valid,
  output logic                        req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                req_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [VIEWS-1:0][1:0]       descriptor_format,
  input  logic [VIEWS-1:0]            descriptor_stencil,
  input  logic [VIEWS-1:0][22:0]      descriptor_depth_base,
  output logic                        head_valid,
  output logic [TAG_BITS-1:0]         head_tag,
  output logic [2:0]                  head_view,
  output logic [TILE_BITS-1:0]        head_tile,
  output logic [3:0][5:0]             head_offset,
  output logic [3:0]                  head_mask,
  output format_t                     head_format,
  output logic                        head_stencil,
  output logic [22:0]                 head_depth_base,
  input  logic                        head_pop,
  output logic                        empty,
  output logic                        accepted
);

  localparam int FIELD_BITS = 23 + 1 + 2 + 4 + 24 + TILE_BITS + 3 + TAG_BITS;

  logic [FIELD_BITS-1:0] incoming;
  logic [FIELD_BITS-1:0] head;
  logic [FIELD_BITS-1:0] spare;
  logic                  spare_valid;
  logic                  push;
  logic                  head_load;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [2:0]            view;
  logic [1:0]            head_format_code;

  // the descriptor is read on acceptance, so the distributor's key add starts from a register
  assign view = req_data[REQ_VIEW_LSB +: 3];

  // reserved request bits are not stored
  assign incoming = {descriptor_depth_base[view],
                     descriptor_stencil[view],
                     descriptor_format[view],
                     req_data[REQ_MASK_LSB +: 4],
                     req_data[REQ_OFFSET_LSB +: 24],
                     req_data[REQ_TILE_LSB +: TILE_BITS],
                     req_data[REQ_VIEW_LSB +: 3],
                     req_data[REQ_TAG_LSB +: TAG_BITS]};

  assign push = req_valid & req_ready;
  assign head_load = head_pop | ~head_valid;
  assign count = {1'b0, head_valid} + {1'b0, spare_valid};
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // occupancy and ready
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      req_ready <= open & (count_next < 2'd2);
    end
  end

  // entry data
  always_ff @(posedge core_clk) begin
    if (head_load && (spare_valid || push)) begin
      head <= spare_valid ? spare : incoming;
    end
    if (push && !head_load) begin
      spare <= incoming;
    end
  end

  assign {head_depth_base, head_stencil, head_format_code, head_mask, head_offset, head_tile, head_view, head_tag} = head;
  assign head_format = format_t'(head_format_code);
  assign empty = ~head_valid;
  assign accepted = push;

  skid_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
    !(push && spare_valid));

  pop_empty: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
    !(head_pop && !head_valid));

endmodule
