module scan_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       scan_en,
  input  logic       data_in,
  output logic       data_out,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic [2:0] shift_a;
  logic [1:0] shift_b;
  logic       gated_clk;

  dsv_clock_gate u_gate (
    .clk        (clk_a),
    .enable     (data_in),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    shift_a <= {shift_a[1:0], data_in};
  end

  always_ff @(posedge clk_b) begin
    shift_b <= {shift_b[0], data_in};
  end

  dsv_sync u_sync (
    .clk     (clk_b),
    .data_in (shift_a[2] ^ shift_b[1]),
    .data_out(data_out)
  );

  assign scan_out = '0;

endmodule
