module dsv_tile_decoder
  import dsv_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         scan_en,
  input  logic [OUTSTANDING_MISSES-1:0]                job_arrival,
  input  logic [OUTSTANDING_MISSES-1:0][SLOT_BITS-1:0] entry_slot,
  input  logic                                         banks_taken,
  output logic [ENTRY_BITS-1:0]                        job_entry,
  input  fill_kind_t                                   job_kind,
  input  logic                                         job_separate,
  input  logic                                         job_replace_low,
  input  logic                                         job_replace_high,
  input  logic                                         job_replace_stencil,
  input  logic [31:0]                                  job_clear_word,
  input  logic [7:0]                                   job_stencil_clear,
  input  logic [3:0][63:0]                             depth_read_data,
  output logic                                         bank_request,
  output logic                                         bank_request_next,
  output logic                                         bank_write,
  output logic                                         stencil_write,
  output logic [ROW_BITS-1:0]                          bank_row,
  output logic [3:0][63:0]                             depth_write_data,
  output logic [63:0]                                  stencil_write_data,
  output logic                                         job_done
);

  logic [OUTSTANDING_MISSES-1:0] job_waiting;
  logic [ENTRY_BITS-1:0] last_entry;
  logic job_active;
  logic job_setup;
  logic job_clear;
  logic job_delta16;
  logic [SLOT_BITS-1:0] job_slot;
  logic reading;
  logic [2:0] read_count;
  logic capture_valid;
  logic [2:0] capture_row;
  logic [3:0] compute_block;
  logic write_valid;
  logic [2:0] write_block;

  // round-robin pick among tiles waiting for the decoder
  logic pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;

  always_comb begin
    int candidate;
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int step = OUTSTANDING_MISSES; step >= 1; step--) begin
      candidate = int'(last_entry) + step;
      if (candidate >= OUTSTANDING_MISSES) begin
        candidate = candidate - OUTSTANDING_MISSES;
      end
      if (job_waiting[candidate]) begin
        pick_valid = 1'b1;
        pick_entry = ENTRY_BITS'(candidate);
      end
    end
  end

  logic start;
  logic read_fire;
  logic compute_fire;
  logic write_fire;
  logic [2:0] last_row;
  logic reading_next;
  logic write_valid_next;

  assign start = !job_active && pick_valid;
  assign read_fire = reading && !banks_taken;
  assign compute_fire = job_active && !job_setup && !reading && !capture_valid && !compute_block[3] && (!write_valid || write_fire);
  assign write_fire = write_valid && !banks_taken;
  assign last_row = job_delta16 ? 3'd4 : 3'd2;
  assign job_done = write_fire && write_block == 3'd7;

  // the kind and slot are taken one cycle after the pick, which keeps the pick off those paths
  always_comb begin
    reading_next = reading;
    if (job_setup) begin
      reading_next = job_kind != FILL_CLEAR;
    end else if (read_fire && read_count == last_row) begin
      reading_next = 1'b0;
    end
  end

  assign write_valid_next = compute_fire || (write_valid && !write_fire);
  assign bank_request_next = reading_next || write_valid_next;

  // job sequencing
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_waiting <= '0;
      last_entry <= '0;
      job_active <= 1'b0;
      job_setup <= 1'b0;
      job_entry <= '0;
      job_clear <= 1'b0;
      job_delta16 <= 1'b0;
      job_slot <= '0;
      reading <= 1'b0;
      read_count <= '0;
      capture_valid <= 1'b0;
      capture_row <= '0;
      compute_block <= '0;
      write_valid <= 1'b0;
      write_block <= '0;
    end else begin
      job_waiting <= (job_waiting & ~(start ? OUTSTANDING_MISSES'(1) << pick_entry : '0)) | job_arrival;

      if (start) begin
        last_entry <= pick_entry;
        job_active <= 1'b1;
        job_setup <= 1'b1;
        job_entry <= pick_entry;
      end else if (job_done) begin
        job_active <= 1'b0;
      end

      if (job_setup) begin
        job_setup <= 1'b0;
        job_clear <= job_kind == FILL_CLEAR;
        job_delta16 <= job_kind == FILL_DELTA16;
        job_slot <= entry_slot[job_entry];
        read_count <= '0;
        compute_block <= '0;
      end

      reading <= reading_next;
      if (read_fire) begin
        read_count <= read_count + 3'd1;
      end
      capture_valid <= read_fire;
      capture_row <= read_count;

      write_valid <= write_valid_next;
      if (compute_fire) begin
        compute_block <= compute_block + 4'd1;
        write_block <= compute_block[2:0];
      end
    end
  end

  // decode buffer, one gate per row
  logic [31:0] base;
  logic [4:1][255:0] delta_row;
  logic base_clk;

  dsv_clock_gate u_base_gate (
    .clk        (core_clk),
    .enable     ((capture_valid && capture_row == 3'd0) || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!core_rst_n) begin
      base <= '0;
    end else begin
      base <= depth_read_data[0][31:0];
    end
  end

  for (genvar row = 1; row <= 4; row++) begin : gen_delta_row
    logic gated_clk;
    logic [255:0] deltas;

    dsv_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     ((capture_valid && capture_row == 3'(row)) || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        deltas <= '0;
      end else begin
        deltas <= depth_read_data;
      end
    end

    assign delta_row[row] = deltas;
  end

  // block decode
  logic [511:0] delta8_stream;
  logic [1023:0] delta16_stream;
  logic [63:0] block_delta8;
  logic [127:0] block_delta16;
  logic [7:0][31:0] block_word;

  assign delta8_stream = {delta_row[2], delta_row[1]};
  assign delta16_stream = {delta_row[4], delta_row[3], delta_row[2], delta_row[1]};
  assign block_delta8 = delta8_stream[64*compute_block[2:0] +: 64];
  assign block_delta16 = delta16_stream[128*compute_block[2:0] +: 128];

  always_comb begin
    logic [31:0] delta;
    logic [31:0] start_word;
    for (int texel = 0; texel < 8; texel++) begin
      delta = job_delta16 ? {16'd0, block_delta16[16*texel +: 16]} : {24'd0, block_delta8[8*texel +: 8]};
      start_word = job_clear ? 32'd0 : base + delta;
      block_word[texel][23:0] = job_replace_low ? job_clear_word[23:0] : start_word[23:0];
      block_word[texel][31:24] = job_replace_high ? job_clear_word[31:24] : start_word[31:24];
    end
  end

  // write register, permuted to the bank layout
  logic [3:0][63:0] write_data;
  logic write_clk;

  dsv_clock_gate u_write_gate (
    .clk        (core_clk),
    .enable     (compute_fire || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // no reset, because every block is computed before it is written and the reset would
  // otherwise sit at the end of the adder paths
  always_ff @(posedge write_clk) begin
    write_data[0] <= {block_word[2], block_word[0]};
    write_data[1] <= {block_word[3], block_word[1]};
    write_data[2] <= {block_word[6], block_word[4]};
    write_data[3] <= {block_word[7], block_word[5]};
  end

  // bank port
  assign bank_request = reading || write_valid;
  assign bank_write = write_valid;
  assign stencil_write = write_valid && job_separate;
  assign bank_row = {job_slot, reading ? read_count : write_block};
  assign depth_write_data = write_data;
  assign stencil_write_data = job_replace_stencil ? {8{job_stencil_clear}} : 64'd0;

  // an entry is queued once per fill
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (job_arrival & (job_waiting | (job_active ? OUTSTANDING_MISSES'(1) << job_entry : '0))) == '0);

endmodule
