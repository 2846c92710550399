`timescale 1ns/1ps

module dsv_slice_scan_tb;

  localparam int CHAINS = 4;

  logic shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: reset released, functional inputs quiet
  dsv_slice dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sreq_valid (1'b0),
    .sreq_data  ('0),
    .sreq_credit(),
    .sret_valid (),
    .sret_data  (),
    .sret_credit(1'b0),
    .smiss_valid(),
    .smiss_data (),
    .scmd_valid (1'b0),
    .scmd_data  ('0),
    .sbeat_valid(1'b0),
    .sbeat_data ('0),
    .sinvalidate(1'b0),
    .sidle      (),
    .sevents    ()
  );

  dsv_scan_shifter #(
    .CHAINS(CHAINS)
  ) u_shifter (
    .clk     (shift_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
