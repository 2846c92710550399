module dsv_meta_cache (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear_n,
  input  logic        lookup_valid,
  input  logic        fill_valid,
  input  logic [7:0]  index,
  input  logic [21:0] tag,
  input  logic [31:0] fill_word,
  input  logic        invalidate,
  output logic        result_valid,
  output logic        result_hit,
  output logic [31:0] result_word
);

  localparam int SETS = 256;

  logic [SETS-1:0] way_valid [2];
  logic [1:0]      set_valid;
  logic [1:0]      set_valid_q;
  logic            lookup_q;
  logic [21:0]     tag_q;
  logic            round_robin;
  logic [1:0]      victim;
  logic [1:0]      way_enable;
  logic [1:0]      hit;
  logic [63:0]     write_data;
  logic [63:0]     read_data [2];

  assign set_valid[0] = way_valid[0][index];
  assign set_valid[1] = way_valid[1][index];

  // victim: an invalid way first, else the round-robin way
  always_comb begin
    if (!set_valid[0]) begin
      victim = 2'b01;
    end else if (!set_valid[1]) begin
      victim = 2'b10;
    end else begin
      victim = round_robin ? 2'b10 : 2'b01;
    end
  end

  assign write_data = {10'b0, tag, fill_word};

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_enable[w] = lookup_valid | (fill_valid & victim[w]);
  end

  dsv_sram_256x64 u_meta_way0 (
    .clk       (core_clk),
    .enable    (way_enable[0]),
    .write     (fill_valid),
    .address   (index),
    .write_data(write_data),
    .read_data (read_data[0])
  );

  dsv_sram_256x64 u_meta_way1 (
    .clk       (core_clk),
    .enable    (way_enable[1]),
    .write     (fill_valid),
    .address   (index),
    .write_data(write_data),
    .read_data (read_data[1])
  );

  // valid bits and replacement
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || invalidate) begin
      way_valid[0] <= '0;
      way_valid[1] <= '0;
      round_robin <= 1'b0;
    end else if (fill_valid) begin
      if (victim[0]) begin
        way_valid[0][index] <= 1'b1;
      end
      if (victim[1]) begin
        way_valid[1][index] <= 1'b1;
      end
      if (&set_valid) begin
        round_robin <= ~round_robin;
      end
    end
  end

  // lookup: macro read, then tag compare into the result register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_q <= lookup_valid;
      result_valid <= lookup_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_valid) begin
      set_valid_q <= set_valid;
      tag_q <= tag;
    end
  end

  assign hit[0] = set_valid_q[0] & (read_data[0][63:32] == {10'b0, tag_q});
  assign hit[1] = set_valid_q[1] & (read_data[1][63:32] == {10'b0, tag_q});

  always_ff @(posedge core_clk) begin
    if (lookup_q) begin
      result_hit <= |hit;
      result_word <= hit[1] ? read_data[1][31:0] : read_data[0][31:0];
    end
  end

  lookup_during_fill: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
    !(lookup_valid && fill_valid));

  two_way_hit: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
    !(lookup_q && (&hit)));

endmodule
