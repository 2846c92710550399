module dsv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  // the pin reset reaches the flops directly in scan mode, so the chains can load them
  assign clear_n = scan_mode | rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // assertion reaches synchronous logic and gate enables only through two plain flops,
  // because an asynchronous edge inside a gate's setup window can load part of a register
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // scan-mode bypass of both outputs
  dsv_scan_mux u_async_bypass (
    .scan_mode (scan_mode),
    .functional(second_stage),
    .bypass    (rst_n),
    .selected  (rst_async_n)
  );

  dsv_scan_mux u_sync_bypass (
    .scan_mode (scan_mode),
    .functional(fourth_stage),
    .bypass    (rst_n),
    .selected  (rst_sync_n)
  );

endmodule
