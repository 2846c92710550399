module dsv_return_merge
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_active,
  input  logic                         scan_en,
  input  logic [SLICES-1:0]            sret_valid,
  input  slice_return_t [SLICES-1:0]   sret_data,
  output logic [SLICES-1:0]            sret_credit,
  output logic                         ret_valid,
  input  logic                         ret_ready,
  output logic [127:0]                 ret_data,
  output logic [TAG_BITS-1:0]          ret_tag,
  output logic                         empty,
  output logic                         returned
);

  localparam int DEPTH = SLICE_RETURN_ENTRIES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  slice_return_t         entry [SLICES][DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [SLICES];
  logic [POINTER_BITS-1:0] read_pointer [SLICES];
  logic [SLICES-1:0][COUNT_BITS-1:0] count;
  logic [SLICES-1:0]       buffered;
  logic [SLICES-1:0]       candidate;
  logic [SLICES-1:0]       grant;
  logic [SLICES-1:0]       take;
  logic [SLICES-1:0]       pop;
  logic [SLICES-1:0]       store;
  slice_return_t [SLICES-1:0] head;
  logic [1:0]              last_winner;
  logic [1:0]              winner;
  logic [1:0]              contender;
  logic                    merge_ready;
  logic                    merge_valid;
  slice_return_t           merge_data;
  logic                    skid_valid;
  slice_return_t           skid_data;
  slice_return_t           out_data;
  logic                    out_load;

  // per-slice buffer, bypassed when empty
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      buffered[s] = count[s] != '0;
      candidate[s] = buffered[s] | sret_valid[s];
      head[s] = buffered[s] ? entry[s][read_pointer[s]] : sret_data[s];
    end
  end

  // round robin
  always_comb begin
    grant = '0;
    winner = last_winner;
    // unsigned slice number, because a size cast keeps a signed sum signed
    for (int step = SLICES; step >= 1; step--) begin
      contender = last_winner + 2'(step);
      if (candidate[contender]) begin
        winner = contender;
      end
    end
    grant[winner] = candidate[winner];
  end

  assign merge_ready = ~skid_valid;
  assign merge_valid = merge_ready & (|candidate);
  assign merge_data = head[winner];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take[s] = grant[s] & merge_ready;
      pop[s] = take[s] & buffered[s];
      store[s] = sret_valid[s] & ~(take[s] & ~buffered[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_winner <= '0;
      sret_credit <= '0;
    end else begin
      if (merge_valid) begin
        last_winner <= winner;
      end
      sret_credit <= take;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
      end else begin
        if (store[s]) begin
          write_pointer[s] <= (write_pointer[s] == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer[s] + 1'b1;
        end
        if (pop[s]) begin
          read_pointer[s] <= (read_pointer[s] == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer[s] + 1'b1;
        end
        count[s] <= count[s] + COUNT_BITS'(store[s]) - COUNT_BITS'(pop[s]);
      end
    end

    // entries hold data only, so their gates leave reset out
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clock;

      dsv_clock_gate u_entry_gate (
        .clk        (core_clk),
        .enable     (store[s] && write_pointer[s] == POINTER_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      slice_return_t data;

      always_ff @(posedge entry_clock) begin
        data <= sret_data[s];
      end

      assign entry[s][e] = data;
    end

    buffer_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_active)
      !(store[s] && !pop[s] && count[s] == COUNT_BITS'(DEPTH)));
  end

  // output register and skid, so ret_ready only reaches flop enables
  assign out_load = ~ret_valid | ret_ready;

  // ret_valid also drops on the first edge of a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_active) begin
      ret_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        ret_valid <= skid_valid | merge_valid;
        skid_valid <= 1'b0;
      end else if (merge_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load && (skid_valid || merge_valid)) begin
      out_data <= skid_valid ? skid_data : merge_data;
    end
    if (!out_load && merge_valid) begin
      skid_data <= merge_data;
    end
  end

  assign ret_data = out_data.data;
  assign ret_tag = out_data.tag;
  assign returned = ret_valid & ret_ready;

  always_comb begin
    empty = ~ret_valid & ~skid_valid;
    for (int s = 0; s < SLICES; s++) begin
      empty = empty & ~buffered[s];
    end
  end

endmodule
