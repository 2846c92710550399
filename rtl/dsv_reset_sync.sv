module dsv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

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

  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
