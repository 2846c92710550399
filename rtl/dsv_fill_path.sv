module dsv_fill_path
  import dsv_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,
  input  logic                                       scmd_valid,
  input  fill_command_t                              scmd_data,
  input  logic                                       sbeat_valid,
  input  fill_beat_t                                 sbeat_data,
  input  logic [OUTSTANDING_MISSES-1:0][SLOT_BITS-1:0] entry_slot,
  input  logic [3:0][63:0]                           depth_read_data,
  output logic                                       bank_busy,
  output logic [4:0]                                 fill_enable,
  output logic                                       fill_write,
  output logic [ROW_BITS-1:0]                        fill_row,
  output logic [3:0][63:0]                           fill_depth_data,
  output logic [63:0]                                fill_stencil_data,
  output logic                                       fill_done_valid,
  output logic [ENTRY_BITS-1:0]                      fill_done_entry
);

  // input registers
  logic command_valid;
  fill_command_t command;
  logic beat_valid;
  fill_beat_t beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      command_valid <= scmd_valid;
      beat_valid <= sbeat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    command <= scmd_data;
    beat <= sbeat_data;
  end

  // replacement is kept per byte group (low 24 bits, high byte) with the high byte's
  // clear value already chosen, to keep the beat path short
  logic command_packed_stencil;
  logic command_replace_low;
  logic command_replace_high;
  logic [31:0] command_clear_word;

  assign command_packed_stencil = command.replace_stencil && !command.separate;
  assign command_replace_low = command.replace_depth;
  assign command_replace_high = (command.replace_depth && !command.depth24) || command_packed_stencil;
  assign command_clear_word[23:0] = command.depth_clear[23:0];
  assign command_clear_word[31:24] = command_packed_stencil ? command.stencil_clear : command.depth_clear[31:24];

  // fill command table
  fill_kind_t [OUTSTANDING_MISSES-1:0] entry_kind;
  logic [OUTSTANDING_MISSES-1:0] entry_separate;
  logic [OUTSTANDING_MISSES-1:0] entry_replace_low;
  logic [OUTSTANDING_MISSES-1:0] entry_replace_high;
  logic [OUTSTANDING_MISSES-1:0] entry_replace_stencil;
  logic [OUTSTANDING_MISSES-1:0][31:0] entry_clear_word;
  logic [OUTSTANDING_MISSES-1:0][7:0] entry_stencil_clear;

  for (genvar entry = 0; entry < OUTSTANDING_MISSES; entry++) begin : gen_entry
    logic load;
    logic gated_clk;
    fill_kind_t kind;
    logic separate;
    logic replace_low;
    logic replace_high;
    logic replace_stencil;
    logic [31:0] clear_word;
    logic [7:0] stencil_clear;

    assign load = command_valid && command.entry == ENTRY_BITS'(entry);

    dsv_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (load || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        kind <= FILL_CLEAR;
        separate <= 1'b0;
        replace_low <= 1'b0;
        replace_high <= 1'b0;
        replace_stencil <= 1'b0;
        clear_word <= '0;
        stencil_clear <= '0;
      end else begin
        kind <= command.kind;
        separate <= command.separate;
        replace_low <= command_replace_low;
        replace_high <= command_replace_high;
        replace_stencil <= command.replace_stencil;
        clear_word <= command_clear_word;
        stencil_clear <= command.stencil_clear;
      end
    end

    assign entry_kind[entry] = kind;
    assign entry_separate[entry] = separate;
    assign entry_replace_low[entry] = replace_low;
    assign entry_replace_high[entry] = replace_high;
    assign entry_replace_stencil[entry] = replace_stencil;
    assign entry_clear_word[entry] = clear_word;
    assign entry_stencil_clear[entry] = stencil_clear;
  end

  // beat landing
  fill_kind_t beat_kind;
  logic beat_replace_low;
  logic beat_replace_high;
  logic beat_replace_stencil;
  logic [31:0] beat_clear_word;
  logic [7:0] beat_stencil_clear;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [7:0][31:0] beat_word;
  logic beat_last;
  logic beat_raw;

  assign beat_kind = entry_kind[beat.entry];
  assign beat_replace_low = entry_replace_low[beat.entry];
  assign beat_replace_high = entry_replace_high[beat.entry];
  assign beat_replace_stencil = entry_replace_stencil[beat.entry];
  assign beat_clear_word = entry_clear_word[beat.entry];
  assign beat_stencil_clear = entry_stencil_clear[beat.entry];
  assign beat_slot = entry_slot[beat.entry];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      beat_word[word][23:0] = beat_replace_low ? beat_clear_word[23:0] : beat.data[32*word +: 24];
      beat_word[word][31:24] = beat_replace_high ? beat_clear_word[31:24] : beat.data[32*word+24 +: 8];
    end
  end

  always_comb begin
    case (beat_kind)
      FILL_RAW32: beat_last = beat.index == 4'd7;
      FILL_RAW64: beat_last = beat.index == 4'd15;
      FILL_DELTA8: beat_last = beat.index == 4'd2;
      FILL_DELTA16: beat_last = beat.index == 4'd4;
      default: beat_last = 1'b0;
    endcase
  end

  assign beat_raw = beat_kind == FILL_RAW32 || beat_kind == FILL_RAW64;

  // pairing register for the stencil half of an even 64-bit beat
  logic [31:0] stencil_pair;
  logic [31:0] beat_stencil;

  always_comb begin
    for (int texel = 0; texel < 4; texel++) begin
      beat_stencil[8*texel +: 8] = beat.data[64*texel+32 +: 8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_kind == FILL_RAW64 && !beat.index[0]) begin
      stencil_pair <= beat_stencil;
    end
  end

  // beat write port
  // texel i of a block goes to bank {i[2], i[0]}, lane i[1]
  logic [4:0] beat_enable;
  logic [ROW_BITS-1:0] beat_row;
  logic [3:0][63:0] beat_depth_data;
  logic [63:0] beat_stencil_data;

  always_comb begin
    beat_enable = 5'b01111;
    beat_row = {beat_slot, beat.index[2:0]};
    case (beat_kind)
      FILL_RAW32: begin
        beat_depth_data[0] = {beat_word[2], beat_word[0]};
        beat_depth_data[1] = {beat_word[3], beat_word[1]};
        beat_depth_data[2] = {beat_word[6], beat_word[4]};
        beat_depth_data[3] = {beat_word[7], beat_word[5]};
      end
      FILL_RAW64: begin
        beat_enable = {beat.index[0], {2{beat.index[0]}}, {2{!beat.index[0]}}};
        beat_row = {beat_slot, beat.index[3:1]};
        beat_depth_data[0] = {beat_word[4], beat_word[0]};
        beat_depth_data[1] = {beat_word[6], beat_word[2]};
        beat_depth_data[2] = {beat_word[4], beat_word[0]};
        beat_depth_data[3] = {beat_word[6], beat_word[2]};
      end
      default: begin
        beat_depth_data = beat.data;
      end
    endcase
    beat_stencil_data = beat_replace_stencil ? {8{beat_stencil_clear}} : {beat_stencil, stencil_pair};
  end

  // decoder
  logic [OUTSTANDING_MISSES-1:0] job_arrival;
  logic [ENTRY_BITS-1:0] job_entry;
  logic decode_request;
  logic decode_request_next;
  logic decode_write;
  logic decode_stencil;
  logic [ROW_BITS-1:0] decode_row;
  logic [3:0][63:0] decode_depth_data;
  logic [63:0] decode_stencil_data;
  logic decode_done;

  always_comb begin
    job_arrival = '0;
    if (beat_valid && beat_last && !beat_raw) begin
      job_arrival[beat.entry] = 1'b1;
    end
    if (command_valid && command.kind == FILL_CLEAR) begin
      job_arrival[command.entry] = 1'b1;
    end
  end

  dsv_tile_decoder u_tile_decoder (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .job_arrival          (job_arrival),
    .entry_slot           (entry_slot),
    .banks_taken          (beat_valid),
    .job_entry            (job_entry),
    .job_kind             (entry_kind[job_entry]),
    .job_separate         (entry_separate[job_entry]),
    .job_replace_low      (entry_replace_low[job_entry]),
    .job_replace_high     (entry_replace_high[job_entry]),
    .job_replace_stencil  (entry_replace_stencil[job_entry]),
    .job_clear_word       (entry_clear_word[job_entry]),
    .job_stencil_clear    (entry_stencil_clear[job_entry]),
    .depth_read_data      (depth_read_data),
    .bank_request         (decode_request),
    .bank_request_next    (decode_request_next),
    .bank_write           (decode_write),
    .stencil_write        (decode_stencil),
    .bank_row             (decode_row),
    .depth_write_data     (decode_depth_data),
    .stencil_write_data   (decode_stencil_data),
    .job_done             (decode_done)
  );

  // bank_busy is a flop of its own, because it starts the control's longest paths
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_busy <= 1'b0;
    end else begin
      bank_busy <= sbeat_valid || decode_request_next;
    end
  end

  // beats have no backpressure, so they take the banks first
  always_comb begin
    if (beat_valid) begin
      fill_enable = beat_enable;
      fill_write = 1'b1;
      fill_row = beat_row;
      fill_depth_data = beat_depth_data;
      fill_stencil_data = beat_stencil_data;
    end else begin
      fill_enable = {decode_stencil, {4{decode_request}}};
      fill_write = decode_write;
      fill_row = decode_row;
      fill_depth_data = decode_depth_data;
      fill_stencil_data = decode_stencil_data;
    end
  end

  // fill completion
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_done_valid <= 1'b0;
      fill_done_entry <= '0;
    end else begin
      fill_done_valid <= (beat_valid && beat_last && beat_raw) || decode_done;
      fill_done_entry <= beat_valid ? beat.entry : job_entry;
    end
  end

  // the early copy matches the port it stands for
  assert property (@(posedge core_clk) disable iff (!core_rst_n) bank_busy == (beat_valid || decode_request));

  // a raw landing and the decoder never finish in one cycle
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(beat_valid && decode_done));

  // no beat for an entry that expects none
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !beat_valid || beat_kind != FILL_CLEAR);

  // the l1 keeps a request's beats together, so the pairing register is free at every even beat;
  // these flops serve the assertions alone
  logic pair_held;
  logic [ENTRY_BITS-1:0] pair_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_held <= 1'b0;
    end else if (beat_valid && beat_kind == FILL_RAW64) begin
      pair_held <= !beat.index[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_kind == FILL_RAW64 && !beat.index[0]) begin
      pair_entry <= beat.entry;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(beat_valid && pair_held && beat.entry != pair_entry));
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(beat_valid && beat_kind == FILL_RAW64 && !beat.index[0] && pair_held));

endmodule
