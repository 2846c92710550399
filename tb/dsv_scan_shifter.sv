`timescale 1ns/1ps

module dsv_scan_shifter #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF = 5.0;
  localparam realtime SAMPLE_AHEAD = 1.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 16384;
  localparam int SEARCH = 16;
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] table_word [MAX_CHAINS];
  int length [CHAINS];
  logic parity [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failed;

  function automatic int differences(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_difference(int chain);
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // the delay and inversion that the chain shows instead, if any nearby
  task automatic explain(int chain);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      if (delay >= 0 && cycles - delay >= EXTRA_CYCLES / 2) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (differences(chain, delay, logic'(invert)) == 0) begin
            $display("chain %0d: the sequence comes out after %0d clocks with %s parity", chain, delay,
                     invert != 0 ? "odd" : "even");
            return;
          end
        end
      end
    end
    $display("chain %0d: no delay within %0d clocks of %0d gives the sequence", chain, SEARCH, length[chain]);
  endtask

  initial begin
    string table_file;
    int longest;
    int errors;

    clk = 1'b0;
    scan_in = '0;
    failed = 0;

    // chain table from the netlist trace
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chain_table=FILE");
    end
    for (int index = 0; index < MAX_CHAINS; index++) begin
      table_word[index] = 'x;
    end
    $readmemh(table_file, table_word);
    longest = 0;
    for (int index = 0; index < MAX_CHAINS; index++) begin
      if (index < CHAINS && $isunknown(table_word[index])) begin
        $fatal(1, "SCAN SHIFT FAIL: %s has no entry for chain %0d", table_file, index);
      end
      if (index >= CHAINS && !$isunknown(table_word[index])) begin
        $fatal(1, "SCAN SHIFT FAIL: %s lists more than %0d chains", table_file, CHAINS);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_word[chain][30:0]);
      parity[chain] = table_word[chain][31];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT FAIL: a chain of %0d flops is longer than the bench holds", longest);
    end

    // shift: new bits while the clock is low, scan outputs sampled just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? TAPS : 32'h0);
      end
      #(HALF - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(SAMPLE_AHEAD);
      clk = 1'b1;
      #(HALF);
      clk = 1'b0;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = differences(chain, length[chain], parity[chain]);
      $display("chain %0d: length %0d, %s parity, %0d bits compared, %s", chain, length[chain],
               parity[chain] ? "odd" : "even", cycles - length[chain], errors == 0 ? "pass" : "FAIL");
      if (errors != 0) begin
        failed++;
        $display("chain %0d: %0d bits differ, the first at clock %0d", chain, errors, first_difference(chain));
        explain(chain);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d clocks", failed, CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d clocks", CHAINS, cycles);
    end
    $finish;
  end

endmodule
