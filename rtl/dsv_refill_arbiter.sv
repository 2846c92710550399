module dsv_refill_arbiter
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_active,
  input  logic [SLICES-1:0]            smiss_valid,
  input  slice_miss_t [SLICES-1:0]     smiss_data,
  input  logic [VIEWS-1:0][1:0]        descriptor_format,
  input  logic [VIEWS-1:0][22:0]       descriptor_depth_base,
  input  logic [VIEWS-1:0][31:0]       descriptor_meta_base,
  input  logic [VIEWS-1:0][31:0]       descriptor_depth_clear,
  input  logic [VIEWS-1:0][7:0]        descriptor_stencil_clear,
  output logic                         meta_lookup,
  output logic                         meta_fill,
  output logic [7:0]                   meta_index,
  output logic [21:0]                  meta_tag,
  output logic [31:0]                  meta_fill_word,
  input  logic                         meta_result_valid,
  input  logic                         meta_result_hit,
  input  logic [31:0]                  meta_result_word,
  output logic                         rfq_valid,
  output logic [63:0]                  rfq_data,
  input  logic                         rfq_credit,
  input  logic                         rfr_valid,
  input  logic [255:0]                 rfr_data,
  input  logic [7:0]                   rfr_id,
  output logic [SLICES-1:0]            scmd_valid,
  output fill_command_t                scmd_data,
  output logic [SLICES-1:0]            sbeat_valid,
  output fill_beat_t [SLICES-1:0]      sbeat_data,
  output logic                         meta_miss,
  output logic                         beat_dropped,
  output logic                         idle
);

  localparam int FIFO_DEPTH = OUTSTANDING_MISSES;
  localparam int FIFO_POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(REFILL_CREDITS + 1);
  localparam int PAIRS = SLICES / 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DESCRIPTOR,
    STATE_ADDRESS,
    STATE_LOOKUP,
    STATE_RESULT,
    STATE_META_REQUEST,
    STATE_META_WAIT,
    STATE_ISSUE
  } state_t;

  state_t state;

  // miss fifos
  slice_miss_t                 fifo_entry [SLICES][FIFO_DEPTH];
  logic [FIFO_POINTER_BITS-1:0] fifo_write_pointer [SLICES];
  logic [FIFO_POINTER_BITS-1:0] fifo_read_pointer [SLICES];
  logic [SLICES-1:0][FIFO_COUNT_BITS-1:0] fifo_count;
  logic [SLICES-1:0]            fifo_ready;
  logic [SLICES-1:0]            fifo_pop;
  logic [1:0]                   last_slice;
  logic [1:0]                   next_slice;
  logic [1:0]                   candidate_slice;
  logic                         start;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fifo_ready[s] = fifo_count[s] != '0;
    end
    // unsigned slice number, because a size cast keeps a signed sum signed and slices 2 and 3
    // would then index -2 and -1
    next_slice = last_slice;
    for (int step = SLICES; step >= 1; step--) begin
      candidate_slice = last_slice + 2'(step);
      if (fifo_ready[candidate_slice]) begin
        next_slice = candidate_slice;
      end
    end
    start = (state == STATE_IDLE) & (|fifo_ready);
    for (int s = 0; s < SLICES; s++) begin
      fifo_pop[s] = start & (next_slice == 2'(s));
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        fifo_write_pointer[s] <= '0;
        fifo_read_pointer[s] <= '0;
        fifo_count[s] <= '0;
      end else begin
        if (smiss_valid[s]) begin
          fifo_write_pointer[s] <= (fifo_write_pointer[s] == FIFO_POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_write_pointer[s] + 1'b1;
        end
        if (fifo_pop[s]) begin
          fifo_read_pointer[s] <= (fifo_read_pointer[s] == FIFO_POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_read_pointer[s] + 1'b1;
        end
        fifo_count[s] <= fifo_count[s] + FIFO_COUNT_BITS'(smiss_valid[s]) - FIFO_COUNT_BITS'(fifo_pop[s]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (smiss_valid[s]) begin
        fifo_entry[s][fifo_write_pointer[s]] <= smiss_data[s];
      end
    end

    fifo_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_active)
      !(smiss_valid[s] && !fifo_pop[s] && fifo_count[s] == FIFO_COUNT_BITS'(FIFO_DEPTH)));
  end

  // current miss
  logic [1:0]             current_slice;
  slice_miss_t            current_miss;
  slice_miss_t            next_miss;
  format_t                format;
  logic [22:0]            depth_base;
  logic [31:0]            meta_base;
  logic [31:0]            depth_clear;
  logic [7:0]             stencil_clear;
  logic [KEY_BITS-1:0]    key;
  logic [29:0]            group;
  logic [2:0]             nibble_select;
  logic [31:0]            meta_byte;
  logic [KEY_BITS-1:0]    tile_offset;

  assign next_miss = fifo_entry[next_slice][fifo_read_pointer[next_slice]];

  always_ff @(posedge core_clk) begin
    if (start) begin
      current_slice <= next_slice;
      current_miss <= next_miss;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_slice <= '0;
    end else if (start) begin
      last_slice <= next_slice;
    end
  end

  // descriptor of the miss, then metadata group and tile address
  always_ff @(posedge core_clk) begin
    if (state == STATE_DESCRIPTOR) begin
      format <= format_t'(descriptor_format[current_miss.view]);
      depth_base <= descriptor_depth_base[current_miss.view];
      meta_base <= descriptor_meta_base[current_miss.view];
      depth_clear <= descriptor_depth_clear[current_miss.view];
      stencil_clear <= descriptor_stencil_clear[current_miss.view];
    end
  end

  assign meta_byte = meta_base + {9'b0, current_miss.tile[TILE_BITS-1:1]};
  assign tile_offset = (format == FMT_D32F_S8X24) ? {current_miss.tile[TILE_BITS-2:0], 1'b0} : current_miss.tile;

  always_ff @(posedge core_clk) begin
    if (state == STATE_ADDRESS) begin
      key <= {depth_base, 1'b0} + tile_offset;
      group <= meta_byte[31:2];
      nibble_select <= {meta_byte[1:0], current_miss.tile[0]};
    end
  end

  assign meta_index = group[7:0];
  assign meta_tag = group[29:8];

  // fill command from the metadata nibble
  logic [2:0]     nibble;
  meta_mode_t     mode;
  logic           stencil_flag;
  logic           separate;
  logic           has_stencil;
  fill_kind_t     raw_kind;
  fill_command_t  command;
  fill_command_t  command_q;
  logic [3:0]     last_beat;
  logic [3:0]     last_beat_q;

  assign nibble = meta_result_word[4*nibble_select +: 3];
  assign mode = meta_mode_t'(nibble[1:0]);
  assign stencil_flag = nibble[2];
  assign separate = format == FMT_D32F_S8X24;
  assign has_stencil = (format == FMT_D24S8) | separate;
  assign raw_kind = separate ? FILL_RAW64 : FILL_RAW32;

  always_comb begin
    command.entry = current_miss.entry;
    command.separate = separate;
    command.depth24 = (format == FMT_D24S8) | (format == FMT_D24X8);
    command.depth_clear = depth_clear;
    command.stencil_clear = stencil_clear;
    command.kind = raw_kind;
    command.replace_depth = 1'b0;
    command.replace_stencil = 1'b0;
    case (mode)
      MODE_CLEAR: begin
        command.replace_depth = 1'b1;
        if (!has_stencil || stencil_flag) begin
          command.kind = FILL_CLEAR;
          command.replace_stencil = has_stencil;
        end
      end
      MODE_DELTA8,
      MODE_DELTA16: begin
        // a separate-plane tile with deltas but no stencil clear is stored raw
        if (!separate || stencil_flag) begin
          command.kind = (mode == MODE_DELTA8) ? FILL_DELTA8 : FILL_DELTA16;
          command.replace_stencil = has_stencil & stencil_flag;
        end
      end
      default: begin
        command.replace_stencil = has_stencil & stencil_flag;
      end
    endcase
  end

  always_comb begin
    case (command.kind)
      FILL_DELTA8: last_beat = 4'd2;
      FILL_DELTA16: last_beat = 4'd4;
      FILL_RAW32: last_beat = 4'd7;
      default: last_beat = 4'd15;
    endcase
  end

  // refill credits
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_return;
  logic                   credit_available;
  logic                   credit_use;

  assign credit_available = (credit_count != '0) | credit_return;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_BITS'(REFILL_CREDITS);
    end else begin
      credit_return <= rfq_credit;
      credit_count <= credit_count - CREDIT_BITS'(credit_use) + CREDIT_BITS'(credit_return);
    end
  end

  credit_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_active)
    !(credit_return && !credit_use && credit_count == CREDIT_BITS'(REFILL_CREDITS)));

  credit_range: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_active)
    credit_count <= CREDIT_BITS'(REFILL_CREDITS));

  // sequence
  logic meta_beat;
  logic meta_outstanding;
  logic tile_issue;
  logic meta_issue;
  logic command_issue;

  assign meta_issue = (state == STATE_META_REQUEST) & credit_available;
  assign tile_issue = (state == STATE_ISSUE) & (command_q.kind != FILL_CLEAR) & credit_available;
  assign command_issue = (state == STATE_ISSUE) & ((command_q.kind == FILL_CLEAR) | credit_available);
  assign credit_use = meta_issue | tile_issue;
  assign meta_lookup = state == STATE_LOOKUP;
  assign meta_fill = (state == STATE_META_WAIT) & meta_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DESCRIPTOR;
          end
        end
        STATE_DESCRIPTOR: begin
          state <= STATE_ADDRESS;
        end
        STATE_ADDRESS: begin
          state <= STATE_LOOKUP;
        end
        STATE_LOOKUP: begin
          state <= STATE_RESULT;
        end
        STATE_RESULT: begin
          if (meta_result_valid) begin
            state <= meta_result_hit ? STATE_ISSUE : STATE_META_REQUEST;
          end
        end
        STATE_META_REQUEST: begin
          if (meta_issue) begin
            state <= STATE_META_WAIT;
          end
        end
        STATE_META_WAIT: begin
          if (meta_beat) begin
            state <= STATE_LOOKUP;
          end
        end
        STATE_ISSUE: begin
          if (command_issue) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_RESULT && meta_result_valid && meta_result_hit) begin
      command_q <= command;
      last_beat_q <= last_beat;
    end
  end

  assign meta_miss = (state == STATE_RESULT) & meta_result_valid & ~meta_result_hit;

  // fill command and refill request registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scmd_valid <= '0;
      rfq_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        scmd_valid[s] <= command_issue & (current_slice == 2'(s));
      end
      rfq_valid <= credit_use & core_active;
    end
  end

  logic [63:0] request_word;

  always_comb begin
    request_word = '0;
    if (meta_issue) begin
      request_word[RFQ_ADDRESS_LSB +: 27] = group[29:3];
      request_word[RFQ_COUNT_LSB +: 5] = 5'd1;
      request_word[RFQ_ID_LSB +: 8] = META_ID;
    end else begin
      request_word[RFQ_ADDRESS_LSB +: 27] = {key, 3'b000};
      request_word[RFQ_COUNT_LSB +: 5] = 5'(last_beat_q) + 5'd1;
      request_word[RFQ_ID_LSB +: 8] = {2'b00, current_slice, 4'(current_miss.entry)};
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_issue) begin
      scmd_data <= command_q;
    end
    if (credit_use) begin
      rfq_data <= request_word;
    end
  end

  // outstanding ids and beat counts
  logic [SLICES-1:0][OUTSTANDING_MISSES-1:0] outstanding;
  logic [3:0]            received [SLICES][OUTSTANDING_MISSES];
  logic [3:0]            expected_last [SLICES][OUTSTANDING_MISSES];
  logic                  beat_valid_q;
  logic [7:0]            beat_id_q;
  logic [255:0]          beat_data_q;
  logic [1:0]            beat_slice;
  logic [ENTRY_BITS-1:0] beat_entry;
  logic                  tile_id;
  logic                  tile_beat;
  logic                  meta_id_beat;
  logic [3:0]            beat_index;
  logic                  any_outstanding;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rfr_valid & core_active;
    end
  end

  // the beat is captured every cycle, so the pins see no enable fan-out
  always_ff @(posedge core_clk) begin
    beat_id_q <= rfr_id;
    beat_data_q <= rfr_data;
  end

  // the id table is set on the edge that launches a request and read a cycle after a beat is sampled,
  // so it leads the port by two edges. A beat sampled on the launch edge or on the transfer edge, whose
  // id equals the one being launched or the one on the port, is marked early and is not outstanding
  logic beat_early_q;

  always_ff @(posedge core_clk) begin
    beat_early_q <= (credit_use & (rfr_id == request_word[RFQ_ID_LSB +: 8]))
                  | (rfq_valid & (rfr_id == rfq_data[RFQ_ID_LSB +: 8]));
  end

  assign beat_slice = beat_id_q[5:4];
  assign beat_entry = beat_id_q[ENTRY_BITS-1:0];
  assign tile_id = (beat_id_q[7:6] == 2'b00) & ({4'b0, beat_id_q[3:0]} < 8'(OUTSTANDING_MISSES));
  assign tile_beat = beat_valid_q & ~beat_early_q & tile_id & outstanding[beat_slice][beat_entry];
  assign meta_id_beat = beat_valid_q & ~beat_early_q & (beat_id_q == META_ID) & meta_outstanding;
  assign beat_index = received[beat_slice][beat_entry];
  assign beat_dropped = beat_valid_q & ~tile_beat & ~meta_id_beat;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < OUTSTANDING_MISSES; e++) begin
        if (!core_rst_n) begin
          outstanding[s][e] <= 1'b0;
        end else if (tile_issue && current_slice == 2'(s) && current_miss.entry == ENTRY_BITS'(e)) begin
          outstanding[s][e] <= 1'b1;
        end else if (tile_beat && beat_slice == 2'(s) && beat_entry == ENTRY_BITS'(e)) begin
          if (received[s][e] == expected_last[s][e]) begin
            outstanding[s][e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < OUTSTANDING_MISSES; e++) begin
        if (tile_issue && current_slice == 2'(s) && current_miss.entry == ENTRY_BITS'(e)) begin
          received[s][e] <= '0;
          expected_last[s][e] <= last_beat_q;
        end else if (tile_beat && beat_slice == 2'(s) && beat_entry == ENTRY_BITS'(e)) begin
          received[s][e] <= received[s][e] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    any_outstanding = meta_outstanding;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < OUTSTANDING_MISSES; e++) begin
        any_outstanding = any_outstanding | outstanding[s][e];
      end
    end
  end

  id_reuse: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_active)
    !(tile_issue && outstanding[current_slice][current_miss.entry]));

  // metadata beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      meta_outstanding <= 1'b0;
      meta_beat <= 1'b0;
    end else begin
      if (meta_issue) begin
        meta_outstanding <= 1'b1;
      end else if (meta_id_beat) begin
        meta_outstanding <= 1'b0;
      end
      meta_beat <= meta_id_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (meta_id_beat) begin
      meta_fill_word <= beat_data_q[32*group[2:0] +: 32];
    end
  end

  // beat fan-out, one register per slice pair
  fill_beat_t [PAIRS-1:0] pair_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sbeat_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        sbeat_valid[s] <= tile_beat & (beat_slice == 2'(s));
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge core_clk) begin
      if (tile_beat && beat_slice[1] == 1'(p)) begin
        pair_beat[p].entry <= beat_entry;
        pair_beat[p].index <= beat_index;
        pair_beat[p].data <= beat_data_q;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_beat_port
    assign sbeat_data[s] = pair_beat[s / 2];
  end

  // idle for the drain and status
  always_comb begin
    idle = (state == STATE_IDLE) & ~any_outstanding & ~beat_valid_q & ~meta_beat & ~rfq_valid;
    idle = idle & ~(|scmd_valid) & ~(|sbeat_valid);
    for (int s = 0; s < SLICES; s++) begin
      idle = idle & ~fifo_ready[s];
    end
  end

endmodule
