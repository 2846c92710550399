`timescale 1ns/1ps

module dsv_top_scan_tb;

  localparam int CHAINS = 17;

  logic shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks from one 10 ns source, resets released, functional inputs quiet
  dsv_top dut (
    .core_clk   (shift_clk),
    .apb_clk    (shift_clk),
    .core_rst_n (1'b1),
    .apb_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_data   ('0),
    .ret_valid  (),
    .ret_ready  (1'b0),
    .ret_data   (),
    .ret_tag    (),
    .rfq_valid  (),
    .rfq_data   (),
    .rfq_credit (1'b0),
    .rfr_valid  (1'b0),
    .rfr_data   ('0),
    .rfr_id     ('0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr()
  );

  dsv_scan_shifter #(
    .CHAINS(CHAINS)
  ) u_shifter (
    .clk     (shift_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
