`timescale 1ns/1ps

module dsv_reset_x_tb;

  import dsv_pkg::*;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime APB_HALF = 5.0;
  localparam realtime APB_PHASE = 0.3;
  localparam realtime ASSERT_START = 5.0;
  localparam realtime CHECK_START = 30.0;
  localparam realtime RESET_END = 50.25;
  localparam int CHECK_CYCLES = 500;
  localparam int APB_TIMEOUT = 100;
  localparam int REPORT_LIMIT = 10;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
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

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // known inputs from time 0
  bit core_reset_x;

  initial begin
    core_reset_x = $test$plusargs("core_reset_x");
    core_rst_n = core_reset_x ? 1'bx : 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    ret_ready = 1'b1;
    rfq_credit = 1'b0;
    rfr_valid = 1'b0;
    rfr_id = '0;
    rfr_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // unknown outputs
  bit checking;
  int sample_count;
  int unknown_count;
  int unknown_by_signal [string];
  realtime first_by_signal [string];

  task automatic note_unknown(string name, logic [255:0] value, string clock_name);
    unknown_count++;
    if (!unknown_by_signal.exists(name)) begin
      unknown_by_signal[name] = 0;
      first_by_signal[name] = $realtime;
    end
    unknown_by_signal[name]++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("UNKNOWN %s = %0h at %0t (%s falling edge)", name, value, $realtime, clock_name);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample_count++;
      if ($isunknown(req_ready)) note_unknown("req_ready", 256'(req_ready), "core_clk");
      if ($isunknown(ret_valid)) note_unknown("ret_valid", 256'(ret_valid), "core_clk");
      if ($isunknown(rfq_valid)) note_unknown("rfq_valid", 256'(rfq_valid), "core_clk");
      if (ret_valid === 1'b1 && $isunknown(ret_data)) note_unknown("ret_data", 256'(ret_data), "core_clk");
      if (ret_valid === 1'b1 && $isunknown(ret_tag)) note_unknown("ret_tag", 256'(ret_tag), "core_clk");
      if (rfq_valid === 1'b1 && $isunknown(rfq_data)) note_unknown("rfq_data", 256'(rfq_data), "core_clk");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample_count++;
      if ($isunknown(apb_pready)) note_unknown("apb_pready", 256'(apb_pready), "apb_clk");
      if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr", 256'(apb_pslverr), "apb_clk");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) note_unknown("apb_prdata", 256'(apb_prdata), "apb_clk");
    end
  end

  // apb master
  int apb_transfers;
  int apb_timeouts;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    apb_transfers++;
    if (apb_pready !== 1'b1) begin
      apb_timeouts++;
      $display("APB %s 0x%h got no pready after %0d cycles (pready %b)", write ? "write" : "read",
               address, waits, apb_pready);
    end else begin
      $display("APB %s 0x%h: prdata %h pslverr %b after %0d wait states at %0t", write ? "write" : "read",
               address, apb_prdata, apb_pslverr, waits - 1, $realtime);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // reset and run
  logic start_ready;

  // the design's assertions are disabled by the synchronized core reset, which is itself unknown
  // until the second core_clk edge, so they are held off for the first few edges. with the core
  // reset held unknown they stay off, so that only the port check judges that run
  initial begin
    $timeformat(-9, 2, " ns", 0);
    $assertoff(0, dut);
    #0.1;
    start_ready = req_ready;
    $display("start state: req_ready %b ret_valid %b rfq_valid %b apb_pready %b", req_ready, ret_valid, rfq_valid,
             apb_pready);

    // checking begins within the reset, once the synchronizers of both clocks have cleared
    #(ASSERT_START - 0.1);
    if (!core_reset_x) begin
      $asserton(0, dut);
    end
    #(CHECK_START - ASSERT_START);
    checking = 1'b1;
    #(RESET_END - CHECK_START);
    if (!core_reset_x) begin
      core_rst_n = 1'b1;
    end
    apb_rst_n = 1'b1;
    $display("resets released at %0t", $realtime);

    repeat (20) @(posedge core_clk);
    apb_transfer(1'b0, 12'h204, 32'h0);
    apb_transfer(1'b1, 12'h10C, 32'hA5C3_0F96);
    apb_transfer(1'b0, 12'h10C, 32'h0);
    apb_transfer(1'b0, 12'h300, 32'h0);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // verdict
    if (start_ready !== 1'bx) begin
      $display("RESET X FAIL: req_ready was %b before the first clock edge, so the run did not start from X",
               start_ready);
      $fatal(1, "the design did not start unknown");
    end else if (unknown_count != 0 || apb_timeouts != 0) begin
      foreach (unknown_by_signal[name]) begin
        $display("unknown %s: %0d samples, first at %0t", name, unknown_by_signal[name], first_by_signal[name]);
      end
      $display("RESET X FAIL: %0d unknown values in %0d samples, %0d of %0d APB transfers without pready",
               unknown_count, sample_count, apb_timeouts, apb_transfers);
      $fatal(1, "unknown control output after reset");
    end else begin
      $display("RESET X PASS: %0d samples from %0t to %0t, no unknown control output, %0d APB transfers",
               sample_count, CHECK_START, $realtime, apb_transfers);
      $finish;
    end
  end

endmodule
