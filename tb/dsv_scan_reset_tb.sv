`timescale 1ns/1ps

module dsv_scan_reset_tb;

  import dsv_pkg::*;

  localparam logic [11:0] STAGE_CONFIG = 12'h100;
  localparam logic [11:0] STAGE_DEPTH_BASE = 12'h104;
  localparam logic [11:0] STAGE_META_BASE = 12'h108;
  localparam logic [11:0] STAGE_DEPTH_CLEAR = 12'h10C;
  localparam logic [11:0] STAGE_STENCIL_CLEAR = 12'h110;
  localparam logic [11:0] COMMIT = 12'h114;
  localparam logic [11:0] STATUS = 12'h204;
  localparam logic [11:0] DROPPED_BEATS = 12'h318;
  localparam int VIEW = 5;
  localparam logic [7:0] STRAY_ID = 8'h5C;
  localparam int RESET_CYCLES = 8;
  localparam int APB_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] CORE_PATTERN = 32'hA5C3_0F96;
  localparam logic [31:0] APB_PATTERN = 32'h3C69_E1B4;

  // clocks and resets start low by declaration, so no clock edge at time zero comes ahead of the reset
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en;
  logic scan_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic ret_valid;
  logic ret_ready;
  logic [127:0] ret_data;
  logic [TAG_BITS-1:0] ret_tag;
  logic rfq_valid;
  logic [63:0] rfq_data;
  logic rfq_credit;
  logic rfr_valid;
  logic [255:0] rfr_data;
  logic [7:0] rfr_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  dsv_top dut (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_tag    (ret_tag),
    .rfq_valid  (rfq_valid),
    .rfq_data   (rfq_data),
    .rfq_credit (rfq_credit),
    .rfr_valid  (rfr_valid),
    .rfr_data   (rfr_data),
    .rfr_id     (rfr_id),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  real period_ns;
  int cycle;
  int error_count;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) $fatal(1, "BENCH FAIL: watchdog expired after %0d core_clk cycles", cycle);
  end

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      $fatal(1, "BENCH FAIL: apb %s of %03h got no pready after %0d cycles", write ? "write" : "read", address, waits);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("apb write %03h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("apb read %03h: pslverr %b", address, error));
    if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_drain();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'h0, data, error);
      polls++;
      if (polls > 50) $fatal(1, "BENCH FAIL: the drain never ended (status %08h)", data);
    end while (data[1] !== 1'b0);
  endtask

  // a beat on an id that is never outstanding, which counter 6 counts
  task automatic stray_beat();
    @(negedge core_clk);
    rfr_valid = 1'b1;
    rfr_id = STRAY_ID;
    rfr_data = {8{32'h5CA1_AB1E}};
    @(negedge core_clk);
    rfr_valid = 1'b0;
    rfr_id = '0;
    rfr_data = '0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_req_ready(input string what);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (req_ready !== 1'b1) fail($sformatf("req_ready %b 200 cycles after %s", req_ready, what));
  endtask

  task automatic stage_words(input logic [31:0] pattern);
    apb_write(STAGE_CONFIG, 32'h0000_0007);
    apb_write(STAGE_DEPTH_BASE, pattern & 32'hFFFF_FE00);
    apb_write(STAGE_META_BASE, ~pattern);
    apb_write(STAGE_DEPTH_CLEAR, pattern ^ 32'h00FF_FF00);
    apb_write(STAGE_STENCIL_CLEAR, {24'h0, pattern[7:0]});
  endtask

  task automatic expect_stage(input logic [31:0] pattern, input bit cleared, input string what);
    apb_expect(STAGE_CONFIG, cleared ? 32'h0 : 32'h0000_0007, what);
    apb_expect(STAGE_DEPTH_BASE, cleared ? 32'h0 : pattern & 32'hFFFF_FE00, what);
    apb_expect(STAGE_META_BASE, cleared ? 32'h0 : ~pattern, what);
    apb_expect(STAGE_DEPTH_CLEAR, cleared ? 32'h0 : pattern ^ 32'h00FF_FF00, what);
    apb_expect(STAGE_STENCIL_CLEAR, cleared ? 32'h0 : {24'h0, pattern[7:0]}, what);
  endtask

  task automatic expect_descriptor(input logic [31:0] pattern, input bit cleared, input string what);
    logic [11:0] base;
    base = 12'(32 * VIEW);
    apb_expect(base + 12'h00, cleared ? 32'h0 : 32'h0000_0007, what);
    apb_expect(base + 12'h04, cleared ? 32'h0 : pattern & 32'hFFFF_FE00, what);
    apb_expect(base + 12'h08, cleared ? 32'h0 : ~pattern, what);
    apb_expect(base + 12'h0C, cleared ? 32'h0 : pattern ^ 32'h00FF_FF00, what);
    apb_expect(base + 12'h10, cleared ? 32'h0 : {24'h0, pattern[7:0]}, what);
  endtask

  initial begin
    error_count = 0;
    cycle = 0;

    // capture mode throughout
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    ret_ready = 1'b1;
    rfq_credit = 1'b0;
    rfr_valid = 1'b0;
    rfr_data = '0;
    rfr_id = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    #(40.3 * period_ns + 30.0);
    apb_rst_n = 1'b1;
    #(3.1 * period_ns);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge apb_clk);
    wait_req_ready("the first release");
    expect_stage(32'h0, 1'b1, "after the first release");
    apb_expect(DROPPED_BEATS, 32'h0, "counter 6 after the first release");

    // core reset through the bypass
    stage_words(CORE_PATTERN);
    stray_beat();
    apb_expect(DROPPED_BEATS, 32'h1, "counter 6 before the core reset");

    // stray beats at every edge of the reset, which must not be counted
    @(posedge core_clk);
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
    rfr_valid = 1'b1;
    rfr_id = STRAY_ID;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
      #(0.1 * period_ns);
      if (req_ready !== 1'b0) fail($sformatf("req_ready %b while core_rst_n is low", req_ready));
    end
    #(0.3 * period_ns);
    rfr_valid = 1'b0;
    rfr_id = '0;
    core_rst_n = 1'b1;
    wait_req_ready("the core reset");
    apb_expect(DROPPED_BEATS, 32'h0, "counter 6 after the core reset");
    expect_stage(CORE_PATTERN, 1'b0, "staging after the core reset");
    if (error_count == 0) $display("core_rst_n in scan mode: req_ready low, beats in the reset dropped, counter 6 cleared, staging kept");

    // apb reset through the bypass
    stage_words(APB_PATTERN);
    apb_write(COMMIT, VIEW);
    wait_drain();
    expect_descriptor(APB_PATTERN, 1'b0, "descriptor after the commit");
    stray_beat();
    apb_expect(DROPPED_BEATS, 32'h1, "counter 6 before the apb reset");

    // a read is held on the bus while the reset is low, which must get no answer
    @(posedge apb_clk);
    #3.3;
    apb_rst_n = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = STAGE_META_BASE;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (RESET_CYCLES) begin
      @(posedge apb_clk);
      #0.5;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        fail($sformatf("apb_rst_n low but pready %b pslverr %b prdata %08h", apb_pready, apb_pslverr, apb_prdata));
      end
      if (req_ready !== 1'b0) fail($sformatf("req_ready %b while apb_rst_n is low", req_ready));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #2.9;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    wait_req_ready("the apb reset");
    expect_stage(APB_PATTERN, 1'b1, "staging after the apb reset");
    expect_descriptor(APB_PATTERN, 1'b1, "descriptor after the apb reset");
    apb_expect(DROPPED_BEATS, 32'h1, "counter 6 after the apb reset");
    if (error_count == 0) $display("apb_rst_n in scan mode: apb outputs and req_ready low, staging and view %0d cleared, counter 6 kept", VIEW);

    if (error_count != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    end
    $display("scan-mode resets checked in %0d core_clk cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
