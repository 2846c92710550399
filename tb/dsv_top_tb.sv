`timescale 1ns/1ps

module dsv_top_tb;

  import dsv_pkg::*;
  import dsv_tb_pkg::*;

  localparam int TAGS = 1 << TAG_BITS;
  localparam int GROUPS = 16;
  localparam int RESET_GRACE = 1;
  localparam int APB_RESET_GRACE = 3;

  // dut ports
  // clocks and resets start low by declaration, so that no clock edge at time zero comes
  // ahead of the reset when the simulator starts every other variable at one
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

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  int error_count;
  longint cycle;
  bit finished;
  bit trace;
  realtime apb_start_time;
  realtime apb_end_time;
  int apb_waits;
  realtime reset_fall_time;

  // requests by tag
  typedef struct {
    bit [2:0] view;
    bit [23:0] tile;
    bit [3:0][5:0] offset;
    bit [3:0] mask;
    int expected_latency;
    bit conflict_free;
    int group;
    longint accept_cycle;
    longint ready_low_mark;
    bit [127:0] old_value;
    bit [127:0] new_value;
    bit two_candidates;
    int side;
    int reads;
  } request_t;

  request_t request [TAGS];
  int tag_state [TAGS];
  int send_queue [$];
  int next_tag;
  int outstanding;
  int request_gap_percent;
  bit request_pause;

  // returns
  int ready_mode;
  int ready_percent;
  longint ready_low_cycles;
  bit hold_valid;
  bit [TAG_BITS-1:0] hold_tag;
  bit [127:0] hold_data;
  longint last_progress_cycle;
  longint total_returns;
  int latency_max;
  int group_returns [GROUPS];
  longint group_first [GROUPS];
  longint group_last [GROUPS];
  longint group_reads [GROUPS];
  int group_first_reads [GROUPS];
  bit commit_watch;
  bit commit_closed;
  int window_old_only;
  int window_new_only;
  longint window_old_last_accept;
  longint window_new_first_accept;

  // counts since the last core reset
  longint accepted_count;
  longint returned_count;
  longint contention_count;
  longint dropped_count;

  // descriptors as software wrote them
  descriptor_t view_desc [VIEWS];
  descriptor_t view_next [VIEWS];
  bit view_changing [VIEWS];
  descriptor_t history [$];

  // reset observation
  int core_reset_edges;
  int overlap_outcome [3];
  int apb_reset_edges;

  // l1 model
  typedef struct {
    bit [26:0] address;
    int count;
    bit [7:0] id;
    longint ready_cycle;
  } fill_t;

  fill_t l1_waiting [$];
  fill_t l1_current;
  bit l1_streaming;
  int l1_beat;
  bit l1_busy [256];
  int l1_credits;
  int l1_min_credits;
  longint l1_credit_due [$];
  int l1_latency_min;
  int l1_latency_max;
  int l1_credit_min;
  int l1_credit_max;
  int l1_gap_percent;
  longint l1_ready_floor;
  bit l1_random_order;
  bit [7:0] l1_bogus_ids [$];
  bit [7:0] l1_last_id [4];
  int l1_bogus_sent;
  int l1_requests;
  int l1_in_flight;
  int l1_in_flight_max;
  int l1_meta_requests;
  int l1_slice_outstanding [4];
  int l1_slice_max [4];
  int l1_slice_requests [4];
  longint l1_slice_last_request [4];
  longint l1_slice_first_beat [4];
  int l1_address_requests [bit [26:0]];
  bit meta_fetched [bit [26:0]];

  // clocks
  // the period is read here too, because this block can run before the main one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #2.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  descriptor_t surface [4];
  bit used_tile [bit [23:0]];
  bit [23:0] pool [4][64];
  int pool_size [4];
  int view_map [VIEWS];
  int progress;
  bit feeding;

  class bench;

    // reporting
    static function void fail(string message);
      error_count++;
      if (error_count <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    static function string quad_text(bit [127:0] value);
      return $sformatf("%08h %08h %08h %08h", value[127:96], value[95:64], value[63:32], value[31:0]);
    endfunction

    static function string desc_text(descriptor_t d);
      return $sformatf("format %0d plane %0d base %08h meta %08h clear %08h/%02h",
                       d.format, d.plane, d.depth_base, d.meta_base, d.depth_clear, d.stencil_clear);
    endfunction

    static task finish_run();
      if (finished) return;
      finished = 1'b1;
      if (outstanding != 0 || send_queue.size() != 0) begin
        fail($sformatf("%0d requests outstanding and %0d unsent at the end", outstanding, send_queue.size()));
      end
      $display("FIGURE cycles %0d", cycle);
      $display("summary: test %s, %0d returns, %0d refill requests, %0d errors", test_name, total_returns, l1_requests, error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static task fatal(string message);
      fail(message);
      finish_run();
    endtask

    // sampler side
    static function void sampler_reset();
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] = 0;
      end
      send_queue.delete();
      outstanding = 0;
      hold_valid = 1'b0;
      accepted_count = 0;
      returned_count = 0;
      contention_count = 0;
      dropped_count = 0;
    endfunction

    static function int allocate_tag();
      for (int n = 0; n < TAGS; n++) begin
        int t;
        t = (next_tag + n) % TAGS;
        if (tag_state[t] == 0) begin
          next_tag = (t + 1) % TAGS;
          return t;
        end
      end
      return -1;
    endfunction

    static function int queue_request(int view, bit [23:0] tile, bit [3:0][5:0] offset, bit [3:0] mask,
                                         int expected_latency = 0, bit conflict_free = 1'b0, int group = 0);
      int t;
      t = allocate_tag();
      if (t < 0) begin
        fail("no free tag");
        return -1;
      end
      request[t].view = 3'(view);
      request[t].tile = tile;
      request[t].offset = offset;
      request[t].mask = mask;
      request[t].expected_latency = expected_latency;
      request[t].conflict_free = conflict_free;
      request[t].group = group;
      tag_state[t] = 1;
      send_queue.push_back(t);
      return t;
    endfunction

    static function void accept_request(bit [127:0] word);
      int t;
      descriptor_t d;
      if (send_queue.size() == 0) begin
        fail("request accepted that the bench never presented");
        return;
      end
      t = send_queue.pop_front();
      if (word[9:0] != 10'(t)) begin
        fail($sformatf("accepted word has tag %0d, presented %0d", word[9:0], t));
      end
      if (apb_reset_edges > APB_RESET_GRACE) begin
        fail($sformatf("tag %0d accepted while the apb reset is asserted", t));
      end
      d = view_desc[request[t].view];
      request[t].accept_cycle = cycle;
      request[t].ready_low_mark = ready_low_cycles;
      request[t].old_value = model::quad_value(d, request[t].tile, request[t].offset, request[t].mask);
      request[t].two_candidates = view_changing[request[t].view];
      request[t].side = 0;
      if (request[t].two_candidates && commit_watch) request[t].side = commit_closed ? 2 : 1;
      if (request[t].two_candidates) begin
        request[t].new_value = model::quad_value(view_next[request[t].view], request[t].tile, request[t].offset, request[t].mask);
      end
      request[t].reads = model::read_count(d, request[t].offset, request[t].mask);
      if (trace) $display("trace %0d: accept tag %0d view %0d tile %06h offsets %h mask %h", cycle, t, request[t].view,
                          request[t].tile, request[t].offset, request[t].mask);
      tag_state[t] = 2;
      outstanding++;
      accepted_count++;
    endfunction

    static function void take_return();
      int t;
      int latency;
      bit old_match;
      bit new_match;
      int g;
      t = int'(ret_tag);
      if (trace) $display("trace %0d: return tag %0d %s", cycle, t, quad_text(ret_data));
      if (tag_state[t] != 2) begin
        fail($sformatf("return of tag %0d, which is not outstanding (state %0d)", t, tag_state[t]));
        return;
      end
      old_match = (ret_data == request[t].old_value);
      new_match = request[t].two_candidates && (ret_data == request[t].new_value);
      if (!old_match && !new_match) begin
        fail($sformatf("tag %0d view %0d tile %06h offsets %h mask %h: returned %s, expected %s%s (%s)",
                       t, request[t].view, request[t].tile, request[t].offset, request[t].mask,
                       quad_text(ret_data), quad_text(request[t].old_value),
                       request[t].two_candidates ? {" or ", quad_text(request[t].new_value)} : "",
                       desc_text(view_desc[request[t].view])));
      end
      if (request[t].side == 1 && !old_match) begin
        fail($sformatf("tag %0d accepted before the commit drain closed req_ready was served with the new descriptor", t));
      end
      if (request[t].side == 2 && !new_match) begin
        fail($sformatf("tag %0d accepted after the commit drain reopened req_ready was served with the old descriptor", t));
      end
      if (request[t].two_candidates && request[t].old_value != request[t].new_value) begin
        if (old_match) begin
          window_old_only++;
          if (request[t].accept_cycle > window_old_last_accept) window_old_last_accept = request[t].accept_cycle;
        end else if (new_match) begin
          window_new_only++;
          if (request[t].accept_cycle < window_new_first_accept) window_new_first_accept = request[t].accept_cycle;
        end
      end
      latency = int'(cycle - request[t].accept_cycle);
      if (request[t].ready_low_mark == ready_low_cycles) begin
        if (request[t].expected_latency != 0 && latency != request[t].expected_latency) begin
          fail($sformatf("tag %0d view %0d tile %06h offsets %h mask %h (%0d reads): latency %0d, expected %0d",
                         t, request[t].view, request[t].tile, request[t].offset, request[t].mask,
                         request[t].reads, latency, request[t].expected_latency));
        end
        if (request[t].conflict_free && latency > latency_max) latency_max = latency;
      end
      g = request[t].group;
      if (group_returns[g] == 0) begin
        group_first[g] = cycle;
        group_first_reads[g] = request[t].reads;
      end
      group_returns[g]++;
      group_last[g] = cycle;
      group_reads[g] += request[t].reads;
      returned_count++;
      contention_count += request[t].reads - 1;
      total_returns++;
      tag_state[t] = 0;
      outstanding--;
      last_progress_cycle = cycle;
    endfunction

    static function void check_held_return();
      if (hold_valid && (!ret_valid || ret_tag != hold_tag || ret_data != hold_data)) begin
        fail($sformatf("return of tag %0d changed or vanished before ret_ready", hold_tag));
      end
      hold_valid = ret_valid && !ret_ready;
      hold_tag = ret_tag;
      hold_data = ret_data;
    endfunction

    // l1 model
    static function void l1_reset();
      l1_waiting.delete();
      l1_credit_due.delete();
      l1_streaming = 1'b0;
      l1_beat = 0;
      for (int i = 0; i < 256; i++) begin
        l1_busy[i] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        l1_slice_outstanding[s] = 0;
      end
      l1_credits = REFILL_CREDITS;
      l1_min_credits = REFILL_CREDITS;
      l1_in_flight = 0;
      meta_fetched.delete();
    endfunction

    static function void l1_clear_statistics();
      for (int s = 0; s < 4; s++) begin
        l1_slice_max[s] = l1_slice_outstanding[s];
        l1_slice_requests[s] = 0;
        l1_slice_last_request[s] = -1;
        l1_slice_first_beat[s] = -1;
      end
      l1_min_credits = l1_credits;
      l1_in_flight_max = l1_in_flight;
      l1_address_requests.delete();
    endfunction

    static function bit fill_matches(bit [26:0] address, int count, bit [1:0] slice);
      foreach (history[h]) begin
        descriptor_t d;
        bit [31:0] offset;
        bit [31:0] tile;
        d = history[h];
        offset = {address, 5'd0} - {d.depth_base[31:9], 9'd0};
        if (offset % model::tile_size(d) == 0) begin
          tile = offset / model::tile_size(d);
          if (tile < 32'h0100_0000 && tile[1:0] == slice && model::fetch_beats(d, tile[23:0]) == count) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function void l1_take_request(bit [63:0] word);
      fill_t fill;
      longint due;
      int position;
      fill.address = word[26:0];
      fill.count = int'(word[31:27]);
      fill.id = word[39:32];
      if (trace) $display("trace %0d: refill request id %02h address %07h count %0d", cycle, fill.id, fill.address, fill.count);
      if (word[63:40] != 0) fail($sformatf("refill request %016h has reserved bits set", word));
      if (l1_credits <= 0) begin
        fail($sformatf("refill request id %02h sent without a credit", fill.id));
      end else begin
        l1_credits--;
      end
      if (l1_credits < l1_min_credits) l1_min_credits = l1_credits;
      if (l1_busy[fill.id]) fail($sformatf("refill request reuses id %02h, which is still outstanding", fill.id));
      if (fill.count < 1 || fill.count > 16) fail($sformatf("refill request id %02h asks for %0d beats", fill.id, fill.count));
      if (fill.id == META_ID) begin
        if (fill.count != 1) fail($sformatf("metadata request asks for %0d beats", fill.count));
        l1_meta_requests++;
        meta_fetched[fill.address] = 1'b1;
      end else begin
        if (fill.id[7:6] != 2'b00 || int'(fill.id[3:0]) >= OUTSTANDING_MISSES) begin
          fail($sformatf("refill request has id %02h, outside the id map", fill.id));
        end else if (!fill_matches(fill.address, fill.count, fill.id[5:4])) begin
          fail($sformatf("refill request id %02h address %07h count %0d matches no tile of any descriptor",
                         fill.id, fill.address, fill.count));
        end
        l1_slice_outstanding[fill.id[5:4]]++;
        l1_last_id[fill.id[5:4]] = fill.id;
        l1_slice_requests[fill.id[5:4]]++;
        l1_slice_last_request[fill.id[5:4]] = cycle;
        if (l1_slice_outstanding[fill.id[5:4]] > l1_slice_max[fill.id[5:4]]) begin
          l1_slice_max[fill.id[5:4]] = l1_slice_outstanding[fill.id[5:4]];
        end
        if (l1_address_requests.exists(fill.address)) begin
          l1_address_requests[fill.address]++;
        end else begin
          l1_address_requests[fill.address] = 1;
        end
      end
      l1_busy[fill.id] = 1'b1;

      // the credit comes back when the request leaves the l1 queue, and no beat comes before that
      due = cycle + longint'(model::random_range(l1_credit_min, l1_credit_max));
      fill.ready_cycle = cycle + longint'(model::random_range(l1_latency_min, l1_latency_max));
      if (fill.ready_cycle <= due) fill.ready_cycle = due + 1;
      if (fill.ready_cycle < l1_ready_floor) fill.ready_cycle = l1_ready_floor;
      l1_waiting.push_back(fill);
      l1_requests++;
      l1_in_flight++;
      if (l1_in_flight > l1_in_flight_max) l1_in_flight_max = l1_in_flight;
      position = l1_credit_due.size();
      while (position > 0 && l1_credit_due[position - 1] > due) position--;
      l1_credit_due.insert(position, due);
    endfunction

    static function void l1_pick();
      int ready [$];
      int pick;
      if (l1_waiting.size() == 0) return;
      if (!l1_random_order) begin
        if (l1_waiting[0].ready_cycle > cycle) return;
        pick = 0;
      end else begin
        foreach (l1_waiting[i]) begin
          if (l1_waiting[i].ready_cycle <= cycle) ready.push_back(i);
        end
        if (ready.size() == 0) return;
        pick = ready[model::random_range(0, ready.size() - 1)];
      end
      l1_current = l1_waiting[pick];
      l1_waiting.delete(pick);
      l1_streaming = 1'b1;
      l1_beat = 0;
    endfunction

    static task l1_step();
      bit [255:0] noise;
      // a credit is usable from the cycle after it arrives
      if (rfq_valid) l1_take_request(rfq_data);
      if (rfq_credit) l1_credits++;

      // credit pulses
      if (l1_credit_due.size() > 0 && l1_credit_due[0] <= cycle) begin
        void'(l1_credit_due.pop_front());
        rfq_credit <= 1'b1;
      end else begin
        rfq_credit <= 1'b0;
      end

      // beats, never interleaved between requests
      for (int w = 0; w < 8; w++) begin
        noise[32*w +: 32] = model::random32();
      end
      if (!l1_streaming && l1_bogus_ids.size() > 0 && !l1_busy[l1_bogus_ids[0]]) begin
        rfr_valid <= 1'b1;
        rfr_id <= l1_bogus_ids.pop_front();
        rfr_data <= noise;
        l1_bogus_sent++;
        dropped_count++;
        return;
      end
      if (!l1_streaming) l1_pick();
      if (l1_streaming && !(l1_gap_percent > 0 && model::chance(l1_gap_percent))) begin
        int s;
        s = l1_current.id[5:4];
        rfr_valid <= 1'b1;
        rfr_id <= l1_current.id;
        rfr_data <= model::memory_beat(l1_current.address + 27'(l1_beat));
        if (trace) $display("trace %0d: beat %0d of id %02h", cycle, l1_beat, l1_current.id);
        if (l1_current.id != META_ID && l1_slice_first_beat[s] < 0) l1_slice_first_beat[s] = cycle;
        l1_beat++;
        if (l1_beat == l1_current.count) begin
          l1_streaming = 1'b0;
          l1_in_flight--;
          l1_busy[l1_current.id] = 1'b0;
          if (l1_current.id != META_ID) l1_slice_outstanding[s]--;
        end
      end else begin
        rfr_valid <= 1'b0;
        rfr_id <= noise[7:0];
        rfr_data <= ~noise;
      end
    endtask

    static function void report_hang();
      int shown;
      shown = 0;
      for (int t = 0; t < TAGS && shown < 12; t++) begin
        if (tag_state[t] == 2) begin
          $display("  outstanding tag %0d view %0d tile %06h slice %0d offsets %h mask %h accepted at cycle %0d (%s)", t, request[t].view,
                   request[t].tile, request[t].tile[1:0], request[t].offset, request[t].mask, request[t].accept_cycle,
                   desc_text(view_desc[request[t].view]));
          shown++;
        end
      end
      $display("  l1: %0d requests waiting, streaming %0d, credits %0d, %0d credits due, req_ready %b ret_valid %b ret_ready %b",
               l1_waiting.size(), l1_streaming, l1_credits, l1_credit_due.size(), req_ready, ret_valid, ret_ready);
      foreach (l1_waiting[i]) begin
        $display("  l1: id %02h address %07h count %0d due at cycle %0d, now %0d", l1_waiting[i].id, l1_waiting[i].address,
                 l1_waiting[i].count, l1_waiting[i].ready_cycle, cycle);
      end
    endfunction

    static function int oldest_tag();
      int oldest;
      oldest = -1;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_state[t] == 2 && (oldest < 0 || request[t].accept_cycle < request[oldest].accept_cycle)) oldest = t;
      end
      return oldest;
    endfunction

    // waiting
    static task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task wait_idle(int limit = 20000);
      int waited;
      waited = 0;
      while (send_queue.size() > 0 || outstanding > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          int t;
          t = oldest_tag();
          report_hang();
          if (t >= 0) begin
            fatal($sformatf("%0d requests still outstanding after %0d cycles, oldest tag %0d view %0d tile %06h accepted at cycle %0d",
                            outstanding, limit, t, request[t].view, request[t].tile, request[t].accept_cycle));
          end else begin
            fatal($sformatf("%0d requests never accepted after %0d cycles", send_queue.size(), limit));
          end
        end
      end
      @(posedge core_clk);
    endtask

    static task wait_queue_below(int size);
      while (send_queue.size() >= size) @(posedge core_clk);
    endtask

    // apb master
    static task apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output bit error);
      int waited;
      @(posedge apb_clk);
      apb_start_time = $realtime;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= write ? data : model::random32();
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge apb_clk);
        waited++;
        if (waited > 3000) fatal($sformatf("apb transfer to %03h never completed", address));
      end while (apb_pready !== 1'b1);
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_end_time = $realtime;
      apb_waits = waited - 1;
      if (error && read_data != 32'h0) fail($sformatf("apb error response to %03h carries data %08h", address, read_data));
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= 12'(model::random32());
    endtask

    static task apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
      bit [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (error != expect_error) fail($sformatf("apb write %03h: pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    static task apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
      bit error;
      apb_access(1'b0, address, 32'h0, data, error);
      if (error != expect_error) fail($sformatf("apb read %03h: pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    static task apb_expect(bit [11:0] address, bit [31:0] expected);
      bit [31:0] data;
      apb_read(address, data);
      if (data != expected) fail($sformatf("apb read %03h: %08h, expected %08h", address, data, expected));
    endtask

    static task wait_status_clear(int bit_index);
      bit [31:0] data;
      int polls;
      polls = 0;
      do begin
        apb_read(12'h204, data);
        polls++;
        if (polls > 200) fatal($sformatf("status bit %0d never cleared", bit_index));
      end while (data[bit_index]);
    endtask

    static task read_counter(int index, output bit [31:0] value);
      apb_read(12'(12'h300 + 4 * index), value);
    endtask

    static task read_counters(output bit [31:0] value [COUNTERS]);
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, value[i]);
      end
    endtask

    static function void remember(descriptor_t d);
      foreach (history[h]) begin
        if (history[h] == d) return;
      end
      history.push_back(d);
    endfunction

    static function bit [31:0] config_word(descriptor_t d);
      return {29'd0, d.plane, d.format};
    endfunction

    static task check_descriptor(int view, descriptor_t d);
      bit [11:0] base;
      base = 12'(32 * view);
      apb_expect(base + 12'h0, config_word(d));
      apb_expect(base + 12'h4, {d.depth_base[31:9], 9'd0});
      apb_expect(base + 12'h8, d.meta_base);
      apb_expect(base + 12'hc, d.depth_clear);
      apb_expect(base + 12'h10, {24'd0, d.stencil_clear});
    endtask

    // requests to the view during a commit may see either descriptor
    static task program_view(int view, descriptor_t d, bit check = 1'b0);
      remember(d);
      view_next[view] = d;
      view_changing[view] = 1'b1;
      apb_write(12'h100, config_word(d));
      apb_write(12'h104, d.depth_base);
      apb_write(12'h108, d.meta_base);
      apb_write(12'h10c, d.depth_clear);
      apb_write(12'h110, {24'd0, d.stencil_clear});
      apb_write(12'h114, 32'(view));
      wait_status_clear(1);
      if (check) check_descriptor(view, d);
      view_desc[view] = d;
      view_changing[view] = 1'b0;
    endtask

    static task invalidate();
      bit [31:0] data;
      int polls;
      apb_write(12'h200, 32'h1);
      polls = 0;
      do begin
        apb_read(12'h200, data);
        polls++;
        if (polls > 200) fatal("invalidate never completed");
      end while (data[0]);
      meta_fetched.delete();
    endtask

    // counters against the bench's own counts
    static task check_counters(string label);
      bit [31:0] value [COUNTERS];
      wait_idle();
      read_counters(value);
      if (value[0] != 32'(accepted_count)) fail($sformatf("%s: counter 0 (quads accepted) %0d, expected %0d", label, value[0], accepted_count));
      if (value[1] != 32'(returned_count)) fail($sformatf("%s: counter 1 (quads returned) %0d, expected %0d", label, value[1], returned_count));
      if (value[6] != 32'(dropped_count)) fail($sformatf("%s: counter 6 (beats dropped) %0d, expected %0d", label, value[6], dropped_count));
      if (value[7] != 32'(contention_count)) fail($sformatf("%s: counter 7 (contention cycles) %0d, expected %0d", label, value[7], contention_count));
      if (value[2] + value[3] + value[4] != value[0]) fail($sformatf("%s: counters 2, 3 and 4 add up to %0d for %0d requests", label, value[2] + value[3] + value[4], value[0]));
      $display("%s: counters %0d %0d %0d %0d %0d %0d %0d %0d", label, value[0], value[1], value[2], value[3],
               value[4], value[5], value[6], value[7]);
    endtask

    static function void clear_groups();
      for (int g = 0; g < GROUPS; g++) begin
        group_returns[g] = 0;
        group_first[g] = 0;
        group_last[g] = 0;
        group_reads[g] = 0;
        group_first_reads[g] = 0;
      end
    endfunction

    // quads
    static function bit [3:0][5:0] footprint(int x, int y);
      bit [3:0][5:0] offset;
      offset[0] = {3'(y), 3'(x)};
      offset[1] = {3'(y), 3'(x + 1)};
      offset[2] = {3'(y + 1), 3'(x)};
      offset[3] = {3'(y + 1), 3'(x + 1)};
      return offset;
    endfunction

    static function bit [3:0][5:0] shuffle(bit [3:0][5:0] offset);
      for (int i = 3; i > 0; i--) begin
        int j;
        bit [5:0] swap;
        j = model::random_range(0, i);
        swap = offset[i];
        offset[i] = offset[j];
        offset[j] = swap;
      end
      return offset;
    endfunction

    // a quad that reads each macro once for this view
    static function bit [3:0][5:0] clean_quad(descriptor_t d);
      bit [3:0][5:0] offset;
      if (d.format == 2'd3 && d.plane) begin
        int block;
        block = model::random_range(0, 7);
        for (int i = 0; i < 4; i++) begin
          offset[i] = {2'(block >> 1), 1'(model::random_range(0, 1)), 1'(block & 1), 2'(model::random_range(0, 3))};
        end
        return offset;
      end
      if (model::chance(10)) begin
        offset[0] = 6'(model::random32());
        offset[1] = offset[0];
        offset[2] = model::chance(50) ? offset[0] : offset[0] ^ 6'b000100;
        offset[3] = offset[0];
        if (model::read_count(d, offset, 4'hf) != 1) offset[2] = offset[0];
        return offset;
      end
      return shuffle(footprint(model::random_range(0, 6), model::random_range(0, 6)));
    endfunction

    static function bit [3:0][5:0] any_quad();
      bit [3:0][5:0] offset;
      if (model::chance(50)) return shuffle(footprint(model::random_range(0, 6), model::random_range(0, 6)));
      for (int i = 0; i < 4; i++) begin
        offset[i] = 6'(model::random32());
      end
      return offset;
    endfunction

    static function bit [3:0] any_mask();
      if (model::chance(70)) return 4'hf;
      if (model::chance(10)) return 4'h0;
      return 4'(model::random32());
    endfunction

    static function descriptor_t make_desc(int format, bit plane, bit [31:0] base, bit [31:0] meta,
                                              bit [31:0] depth_clear, bit [7:0] stencil_clear);
      descriptor_t d;
      d.format = 2'(format);
      d.plane = plane;
      d.depth_base = base;
      d.meta_base = meta;
      d.depth_clear = depth_clear;
      d.stencil_clear = stencil_clear;
      return d;
    endfunction

    // metadata the block may hold is never changed, because it would not be seen until an invalidate
    static function void set_mode(descriptor_t d, bit [23:0] tile, int mode, bit flag);
      bit [31:0] address;
      address = model::meta_address(d, tile);
      if (meta_fetched.exists(address[31:5])) begin
        fail($sformatf("bench changes the metadata of tile %06h after the block may have cached it", tile));
      end
      model::set_meta_nibble(d, tile, {1'b0, flag, 2'(mode)});
    endfunction

    // four surfaces, one per format, seen by views 2f (depth) and 2f+1 (stencil)

    static function void make_standard_surfaces();
      for (int f = 0; f < 4; f++) begin
        bit [31:0] clear;
        clear = model::random32();
        if (f == 0) clear = 32'h00ff_ffff;
        if (f == 1) clear = 32'h0000_0001;
        surface[f] = make_desc(f, 1'b0, 32'h1000_0000 * (f + 1) + (model::random32() & 32'h00ff_fe00),
                               32'hc000_0000 + 32'h0010_0000 * f + 32'h40 * f, clear, 8'(model::random32()));
      end
    endfunction

    static task setup_standard_views(bit check = 1'b0);
      make_standard_surfaces();
      for (int f = 0; f < 4; f++) begin
        program_view(2 * f, surface[f], check);
        surface[f].plane = 1'b1;
        program_view(2 * f + 1, surface[f], check);
        surface[f].plane = 1'b0;
      end
    endtask

    static function descriptor_t view_of(int format, bit plane);
      descriptor_t d;
      d = surface[format];
      d.plane = plane;
      return d;
    endfunction

    // a distinct tile index on a chosen slice

    static function bit [23:0] fresh_tile(int slice, int range = 4096, descriptor_t d = '0);
      bit [23:0] tile;
      bit [31:0] address;
      bit taken;
      int attempts;
      taken = 1'b1;
      attempts = 0;
      while (taken) begin
        tile = 24'(model::random_range(0, range - 1));
        tile[1:0] = 2'(slice);
        address = model::meta_address(d, tile);
        taken = used_tile.exists(tile) || meta_fetched.exists(address[31:5]);

        // widen the range once nearly every metadata word in it may be cached
        attempts++;
        if (attempts % 64 == 0 && range < (1 << 22)) range = range * 2;
      end
      used_tile[tile] = 1'b1;
      return tile;
    endfunction

    static task isolated(int view, bit [23:0] tile, bit [3:0][5:0] offset, bit [3:0] mask, bit timed);
      int latency;
      latency = 0;
      if (timed) latency = 6 + model::read_count(view_desc[view], offset, mask);
      void'(queue_request(view, tile, offset, mask, latency, 1'b0, 0));
      wait_idle();
    endtask

    static function void configure_l1(int latency_min, int latency_max, int credit_min, int credit_max,
                                         int gap_percent, bit random_order);
      l1_latency_min = latency_min;
      l1_latency_max = latency_max;
      l1_credit_min = credit_min;
      l1_credit_max = credit_max;
      l1_gap_percent = gap_percent;
      l1_random_order = random_order;
    endfunction

    // returns of a group in 1,000 cycles
    static task measure_rate(int group, int settle, output int rate);
      longint start;
      while (group_returns[group] < settle) @(posedge core_clk);
      start = group_returns[group];
      repeat (1000) @(posedge core_clk);
      rate = int'(group_returns[group] - start);
    endtask

    // tile pools per surface

    static function void fill_pool(int f, int count, int range, bit random_modes);
      pool_size[f] = count;
      for (int k = 0; k < count; k++) begin
        pool[f][k] = fresh_tile(k % 4, range, surface[f]);
        if (random_modes) set_mode(surface[f], pool[f][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
      end
    endfunction

    static function bit [23:0] pool_tile(int f);
      return pool[f][model::random_range(0, pool_size[f] - 1)];
    endfunction

    // one request of a random view onto a pool tile
    static function void queue_random(int group = 0);
      int view;
      view = model::random_range(0, VIEWS - 1);
      void'(queue_request(view, pool_tile(view_surface(view)), any_quad(), any_mask(), 0, 1'b0, group));
    endfunction


    static function int view_surface(int view);
      return view_map[view];
    endfunction

    static task warm_pools(int first, int last);
      for (int f = first; f <= last; f++) begin
        for (int k = 0; k < pool_size[f]; k++) begin
          void'(queue_request(2 * f, pool[f][k], any_quad(), 4'hf));
          void'(queue_request(2 * f + 1, pool[f][k], any_quad(), 4'hf));
        end
      end
      wait_idle();
    endtask

    static task test_workload();
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      int rate_all;
      int rate_tile;
      int quads;
      longint start_ns;
      configure_l1(10, 40, 1, 3, 0, 1'b1);
      setup_standard_views();
      for (int f = 0; f < 4; f++) begin
        fill_pool(f, 8, 4096, 1'b0);
        for (int k = 0; k < 8; k++) begin
          set_mode(surface[f], pool[f][k], (k + f) % 4, 1'(((k + f) / 4) % 2));
        end
      end
      warm_pools(0, 3);

      // one hit per slice, alone
      for (int s = 0; s < 4; s++) begin
        for (int f = 0; f < 4; f++) begin
          isolated(2 * f + (s % 2), pool[f][s], clean_quad(view_of(f, 1'(s % 2))), 4'hf, 1'b1);
        end
      end
      check_counters("warm-up");
      read_counters(earlier);

      // sustained hits over every view kind
      quads = 0;
      start_ns = longint'($realtime);
      $display("FIGURE hit_window_start_ns %0d", start_ns);
      fork
        begin
          for (int n = 0; n < 1400; n++) begin
            int view;
            int f;
            wait_queue_below(24);
            view = model::random_range(0, VIEWS - 1);
            f = view / 2;
            void'(queue_request(view, pool[f][model::random_range(0, 7)], clean_quad(view_desc[view]),
                                model::chance(95) ? 4'hf : 4'(model::random32()), 7, 1'b1, 1));
            quads++;
          end
        end
        measure_rate(1, 100, rate_all);
      join
      wait_idle();

      // one tile of one slice
      fork
        begin
          for (int n = 0; n < 1400; n++) begin
            int view;
            wait_queue_below(24);
            view = model::random_range(0, 1);
            void'(queue_request(view, pool[0][0], clean_quad(view_desc[view]), 4'hf, 7, 1'b1, 2));
            quads++;
          end
        end
        measure_rate(2, 100, rate_tile);
      join
      wait_idle();
      $display("FIGURE hit_window_end_ns %0d", longint'($realtime));
      read_counters(later);
      if (later[3] != earlier[3]) fail($sformatf("%0d tile misses during the hit stream", later[3] - earlier[3]));
      if (later[2] - earlier[2] != 32'(quads)) fail($sformatf("counter 2 counted %0d hits for %0d hit quads", later[2] - earlier[2], quads));
      if (later[7] != earlier[7]) fail("contention counted during conflict-free hits");
      if (rate_all != 1000) fail($sformatf("hit rate over every view kind %0d quads per 1000 cycles, expected 1000", rate_all));
      if (rate_tile != 1000) fail($sformatf("hit rate within one tile %0d quads per 1000 cycles, expected 1000", rate_tile));
      if (latency_max != 7) fail($sformatf("longest conflict-free hit took %0d cycles, expected 7", latency_max));
      $display("workload: %0d quads per 1000 cycles over every view kind, %0d within one tile", rate_all, rate_tile);
      $display("FIGURE hit_quads_per_kcycle %0d", rate_all < rate_tile ? rate_all : rate_tile);
      $display("FIGURE hit_latency_max_cycles %0d", latency_max);
      check_counters("workload");

    endtask

    // every format, mode and flag, metadata misses and hits
    static task misses_round(int round);
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      int expected_meta;
      int tiles;
      bit groups [bit [29:0]];
      int sets [bit [7:0]];
      for (int f = 0; f < 4; f++) begin
        bit [31:0] base;
        bit [31:0] meta;
        base = 32'h1000_0000 * (f + 1 + 4 * round) + (model::random32() & 32'h000f_fe00);
        meta = 32'hc000_0000 + 32'h0010_0000 * f + 32'h40 * f;
        if (round == 1 && f == 1) meta = meta + 32'h3;
        if (round == 1 && f == 2) base = 32'hffff_f1a5;
        surface[f] = make_desc(f, 1'b0, base, meta, model::random32(), 8'(model::random32()));
        if (round == 0 && f == 0) surface[f].depth_clear = 32'h0;
        if (round == 1 && f == 0) surface[f].depth_clear = 32'h00ff_ffff;
        program_view(2 * f, surface[f], 1'b1);
        surface[f].plane = 1'b1;
        program_view(2 * f + 1, surface[f], 1'b1);
        surface[f].plane = 1'b0;
        pool_size[f] = 16;
        for (int k = 0; k < 16; k++) begin
          int combo;
          pool[f][k] = 24'(64 * (f + 1) + k);
          if (round == 1 && f == 2) pool[f][k] = 24'(12 + k);
          combo = (k + 3 * round + f) % 8;
          set_mode(surface[f], pool[f][k], combo % 4, 1'(combo / 4));
        end
      end

      // a compressed base that wraps
      set_mode(surface[0], pool[0][5], 1, 1'b0);
      model::write_memory_word(model::tile_address(surface[0], pool[0][5]), 32'hffff_fff0);

      // sixteen tiles per slice fill every slot, and the metadata words fit the two ways
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < 16; k++) begin
          bit [31:0] address;
          address = model::meta_address(surface[f], pool[f][k]);
          if (!groups.exists(address[31:2])) begin
            groups[address[31:2]] = 1'b1;
            if (sets.exists(address[9:2])) sets[address[9:2]]++;
            else sets[address[9:2]] = 1;
          end
        end
      end
      foreach (sets[index]) begin
        if (sets[index] > 2) fail($sformatf("round %0d: the bench put %0d metadata words on set %0d", round, sets[index], index));
      end
      expected_meta = groups.num();
      tiles = 64;

      read_counters(earlier);
      for (int k = 0; k < 16; k++) begin
        for (int f = 0; f < 4; f++) begin
          void'(queue_request(2 * f, pool[f][k], any_quad(), any_mask()));
          void'(queue_request(2 * f + 1, pool[f][k], any_quad(), any_mask()));
        end
      end
      for (int n = 0; n < 64; n++) begin
        int f;
        f = model::random_range(0, 3);
        void'(queue_request(2 * f + model::random_range(0, 1), pool[f][model::random_range(0, 15)], any_quad(), any_mask()));
      end
      wait_idle();
      read_counters(later);
      if (later[3] - earlier[3] != 32'(tiles)) fail($sformatf("round %0d: %0d tile misses, expected %0d", round, later[3] - earlier[3], tiles));
      if (later[5] - earlier[5] != 32'(expected_meta)) fail($sformatf("round %0d: %0d metadata misses, expected %0d", round, later[5] - earlier[5], expected_meta));
      foreach (l1_address_requests[a]) begin
        if (l1_address_requests[a] > 1) fail($sformatf("beat address %07h fetched %0d times", a, l1_address_requests[a]));
      end

      // resident now: every tile hits
      read_counters(earlier);
      for (int k = 0; k < 16; k++) begin
        for (int f = 0; f < 4; f++) begin
          void'(queue_request(2 * f + model::random_range(0, 1), pool[f][k], any_quad(), any_mask()));
        end
      end
      for (int n = 0; n < 32; n++) begin
        int f;
        f = n % 4;
        void'(queue_request(2 * f + model::random_range(0, 1), pool[f][model::random_range(0, 15)], any_quad(), any_mask()));
      end
      wait_idle();
      read_counters(later);
      if (later[3] != earlier[3]) fail($sformatf("round %0d: %0d tile misses on resident tiles", round, later[3] - earlier[3]));
      if (later[5] != earlier[5]) fail($sformatf("round %0d: %0d metadata misses on cached words", round, later[5] - earlier[5]));
    endtask

    static task test_misses();
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      bit [23:0] crowd [3];
      int rate_refill;
      int refills;
      configure_l1(10, 60, 1, 4, 20, 1'b1);
      l1_clear_statistics();
      misses_round(0);

      // three metadata words on one set of the two ways
      for (int i = 0; i < 3; i++) begin
        crowd[i] = 24'(1000 + 2048 * i);
        set_mode(surface[3], crowd[i], 3, 1'(i % 2));
        set_mode(surface[3], crowd[i] + 24'd1, i, 1'b1);
      end
      read_counters(earlier);
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 3; i++) begin
          void'(queue_request(6 + pass, crowd[i] + 24'(pass), any_quad(), 4'hf));
          wait_idle();
        end
      end
      read_counters(later);
      if (later[5] - earlier[5] < 4) fail($sformatf("three words on one metadata set took only %0d metadata misses", later[5] - earlier[5]));
      check_counters("round 0");

      invalidate();
      model::memory_seed = model::mix(model::memory_seed + 32'd1);
      l1_clear_statistics();
      misses_round(1);
      check_counters("round 1");

      // hits over every slice while raw refills land in slice 0, rate reported
      configure_l1(20, 40, 1, 3, 0, 1'b0);
      refills = 0;
      fork
        begin
          for (int n = 0; n < 1400; n++) begin
            int view;
            bit [23:0] tile;
            wait_queue_below(24);
            if (n % 25 == 0) begin
              tile = fresh_tile(0, 4096, surface[0]);
              set_mode(surface[0], tile, 3, 1'b0);
              void'(queue_request(0, tile, any_quad(), 4'hf, 0, 1'b0, 10));
              refills++;
            end else begin
              view = model::random_range(0, VIEWS - 1);
              void'(queue_request(view, pool[view / 2][model::random_range(0, 7)], clean_quad(view_desc[view]), 4'hf, 0, 1'b0, 9));
            end
          end
        end
        measure_rate(9, 100, rate_refill);
      join
      wait_idle();
      $display("misses: %0d hit quads per 1000 cycles while %0d raw tiles refilled slice 0", rate_refill, refills);
      $display("FIGURE hit_quads_per_kcycle_under_refill %0d", rate_refill);
      check_counters("refills under hits");
    endtask

    static task test_outstanding();
      descriptor_t warm;
      descriptor_t raw;
      descriptor_t compressed;
      descriptor_t compressed_sibling;
      descriptor_t separate;
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      int tiles;
      tiles = 4 * OUTSTANDING_MISSES;
      configure_l1(20, 40, 1, 3, 0, 1'b0);
      warm = make_desc(0, 1'b0, 32'h2000_0000, 32'hd000_0000, model::random32(), 8'(model::random32()));
      raw = make_desc(0, 1'b0, 32'h3000_0000, 32'hd000_0000, model::random32(), 8'(model::random32()));
      program_view(0, warm);
      program_view(1, raw);
      for (int t = 0; t < tiles; t++) begin
        set_mode(raw, 24'(t), 3, 1'(model::random_range(0, 1)));
      end
      for (int t = 0; t < tiles; t += 8) begin
        void'(queue_request(0, 24'(t), any_quad(), 4'hf));
      end
      wait_idle();

      // every miss entry of every slice at the l1 before any data, on 8 credits
      configure_l1(500, 500, 1, 3, 0, 1'b0);
      l1_clear_statistics();
      read_counters(earlier);
      for (int t = 0; t < tiles; t++) begin
        void'(queue_request(1, 24'(t), any_quad(), any_mask()));
      end
      wait_idle(5000);
      read_counters(later);
      for (int s = 0; s < 4; s++) begin
        if (l1_slice_max[s] != OUTSTANDING_MISSES) fail($sformatf("slice %0d had %0d raw misses at the l1 at once, expected %0d", s, l1_slice_max[s], OUTSTANDING_MISSES));
        if (l1_slice_last_request[s] >= l1_slice_first_beat[s]) fail($sformatf("slice %0d sent a request at cycle %0d after its first beat at %0d", s, l1_slice_last_request[s], l1_slice_first_beat[s]));
        $display("slice %0d: %0d requests, %0d at once, last request cycle %0d, first beat cycle %0d", s,
                 l1_slice_requests[s], l1_slice_max[s], l1_slice_last_request[s], l1_slice_first_beat[s]);
      end
      $display("outstanding: %0d raw fills at the l1 at once on %0d credits", l1_in_flight_max, REFILL_CREDITS);
      if (l1_in_flight_max != tiles) fail($sformatf("%0d raw fills at the l1 at once, expected %0d", l1_in_flight_max, tiles));
      if (later[5] != earlier[5]) fail("metadata misses during the outstanding phase");

      // compressed misses are bounded only by the miss table
      compressed = make_desc(0, 1'b0, 32'h4000_0000, 32'hd010_0000, model::random32(), 8'(model::random32()));
      compressed_sibling = make_desc(0, 1'b0, 32'h4800_0000, 32'hd010_0000, model::random32(), 8'(model::random32()));
      program_view(2, compressed);
      program_view(3, compressed_sibling);
      for (int t = 0; t < 32 + tiles; t++) begin
        set_mode(compressed, 24'(t), 1 + t % 2, 1'(model::random_range(0, 1)));
      end
      configure_l1(20, 40, 1, 3, 0, 1'b0);
      for (int t = 32; t < 32 + tiles; t += 8) begin
        void'(queue_request(3, 24'(t), any_quad(), 4'hf));
      end
      wait_idle();
      configure_l1(500, 500, 1, 3, 0, 1'b0);
      l1_clear_statistics();
      for (int t = 32; t < 32 + tiles; t++) begin
        void'(queue_request(2, 24'(t), any_quad(), any_mask()));
      end
      wait_idle(5000);
      for (int s = 0; s < 4; s++) begin
        if (l1_slice_max[s] != OUTSTANDING_MISSES) fail($sformatf("slice %0d had %0d compressed misses at the l1 at once, expected %0d", s, l1_slice_max[s], OUTSTANDING_MISSES));
        if (l1_slice_last_request[s] >= l1_slice_first_beat[s]) fail($sformatf("slice %0d sent a compressed miss at cycle %0d after its first beat at %0d", s, l1_slice_last_request[s], l1_slice_first_beat[s]));
      end

      // compressed and raw tiles back to back, beats without gaps
      separate = make_desc(3, 1'b0, 32'h5000_0000, 32'hd020_0000, model::random32(), 8'(model::random32()));
      program_view(4, separate);
      separate.plane = 1'b1;
      program_view(5, separate);
      separate.plane = 1'b0;
      for (int t = 0; t < 32; t++) begin
        case (t % 4)
          0: set_mode(separate, 24'(t), 1, 1'b1);
          1: set_mode(separate, 24'(t), 2, 1'b1);
          2: set_mode(separate, 24'(t), 3, 1'(model::random_range(0, 1)));
          default: set_mode(separate, 24'(t), 0, 1'b0);
        endcase
      end
      configure_l1(5, 15, 1, 3, 0, 1'b0);
      for (int t = 0; t < 32; t++) begin
        void'(queue_request(4, 24'(t), any_quad(), any_mask()));
        void'(queue_request(5, 24'(t), any_quad(), any_mask()));
        void'(queue_request(2, 24'(t), any_quad(), any_mask()));
      end
      wait_idle();
      configure_l1(5, 15, 1, 3, 50, 1'b1);
      invalidate();
      for (int t = 0; t < 32; t++) begin
        void'(queue_request(5, 24'(t), any_quad(), any_mask()));
        void'(queue_request(2, 24'(t + 32), any_quad(), any_mask()));
      end
      wait_idle();
      check_counters("outstanding");
    endtask

    static task test_backpressure();
      bit [23:0] resident [4][4];
      int rate;
      configure_l1(10, 60, 1, 4, 30, 1'b1);
      setup_standard_views();
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < 4; k++) begin
          resident[f][k] = fresh_tile(k % 2, 4096, surface[f]);
          set_mode(surface[f], resident[f][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
          void'(queue_request(2 * f, resident[f][k], any_quad(), 4'hf));
          void'(queue_request(2 * f + 1, resident[f][k], any_quad(), 4'hf));
        end
      end
      wait_idle();

      // random, toggling and stopped ret_ready, hits and misses on slices 0 and 1
      for (int phase = 0; phase < 3; phase++) begin
        ready_mode = (phase == 0) ? 1 : (phase == 1) ? 2 : 3;
        ready_percent = 50;
        feeding = 1'b1;
        if (phase == 2) begin
          fork
            while (feeding) begin
              ready_mode = 3;
              wait_cycles(60);
              ready_mode = 0;
              wait_cycles(15);
            end
          join_none
        end
        for (int n = 0; n < 400; n++) begin
          int view;
          bit [23:0] tile;
          wait_queue_below(16);
          view = model::random_range(0, VIEWS - 1);
          if (model::chance(20)) begin
            tile = fresh_tile(n % 2, 4096, surface[view / 2]);
            set_mode(surface[view / 2], tile, model::random_range(0, 3), 1'(model::random_range(0, 1)));
          end else begin
            tile = resident[view / 2][(n % 2) + 2 * model::random_range(0, 1)];
          end
          void'(queue_request(view, tile, any_quad(), any_mask()));
        end
        feeding = 1'b0;
        wait_cycles(80);
        ready_mode = 0;
        wait_idle();
      end

      // full rate from two slices
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < 4; k++) begin
          void'(queue_request(2 * f, resident[f][k], any_quad(), 4'hf));
        end
      end
      wait_idle();
      fork
        begin
          for (int n = 0; n < 1300; n++) begin
            int view;
            wait_queue_below(24);
            view = model::random_range(0, VIEWS - 1);
            void'(queue_request(view, resident[view / 2][(n % 2) + 2 * model::random_range(0, 1)], clean_quad(view_desc[view]), 4'hf, 7, 1'b1, 3));
          end
        end
        measure_rate(3, 100, rate);
      join
      wait_idle();
      $display("backpressure: %0d quads per 1000 cycles from two slices", rate);
      if (rate != 1000) fail($sformatf("two slices returned %0d quads per 1000 cycles, expected 1000", rate));
      check_counters("backpressure");
    endtask

    static task conflict_stream(int view, bit [23:0] tile, int group, int count, int kind, output int rate);
      rate = 0;
      fork
        begin
          for (int n = 0; n < count; n++) begin
            bit [3:0][5:0] offset;
            wait_queue_below(24);
            if (kind == 0) begin
              offset = footprint((n % 49) % 7, (n % 49) / 7);
            end else begin
              offset = any_quad();
            end
            void'(queue_request(view, tile, offset, 4'hf, 0, 1'b0, group));
          end
        end
      join
      wait_idle();
      if (group_last[group] > group_first[group]) begin
        rate = int'((1000 * (group_returns[group] - 1) + (group_last[group] - group_first[group]) / 2) / (group_last[group] - group_first[group]));
      end
      if (group_last[group] - group_first[group] != group_reads[group] - group_first_reads[group]) begin
        fail($sformatf("view %0d: %0d quads returned over %0d cycles, expected %0d from their read counts", view,
                       group_returns[group], group_last[group] - group_first[group], group_reads[group] - group_first_reads[group]));
      end
    endtask

    static task test_conflicts();
      bit [23:0] tile [4];
      bit [3:0][5:0] directed [12];
      bit [3:0] directed_mask [12];
      int rate;
      int unused;
      configure_l1(10, 30, 1, 3, 0, 1'b0);
      setup_standard_views();
      for (int f = 0; f < 4; f++) begin
        tile[f] = fresh_tile(f, 4096, surface[f]);
        set_mode(surface[f], tile[f], f, 1'(f % 2));
        void'(queue_request(2 * f, tile[f], any_quad(), 4'hf));
      end
      wait_idle();

      // directed quads, alone, with their cycle counts
      directed[0] = footprint(0, 0);
      directed[1] = footprint(3, 1);
      directed[2] = footprint(6, 6);
      directed[3] = {6'o33, 6'o33, 6'o33, 6'o33};
      directed[4] = {6'o60, 6'o40, 6'o20, 6'o00};
      directed[5] = {6'o15, 6'o11, 6'o04, 6'o00};
      directed[6] = {6'o06, 6'o04, 6'o02, 6'o00};
      directed[7] = {6'o11, 6'o10, 6'o20, 6'o00};
      directed[8] = footprint(3, 0);
      directed[9] = footprint(0, 1);
      directed[10] = footprint(3, 3);
      directed[11] = {6'o77, 6'o00, 6'o70, 6'o07};
      for (int i = 0; i < 12; i++) begin
        directed_mask[i] = 4'hf;
      end
      directed_mask[7] = 4'b1101;
      for (int view = 0; view < VIEWS; view++) begin
        for (int i = 0; i < 12; i++) begin
          isolated(view, tile[view / 2], directed[i], directed_mask[i], 1'b1);
        end
        for (int n = 0; n < 6; n++) begin
          isolated(view, tile[view / 2], any_quad(), any_mask(), 1'b1);
        end
      end

      // separate stencil plane, every footprint alone
      for (int y = 0; y < 7; y++) begin
        for (int x = 0; x < 7; x++) begin
          isolated(7, tile[3], footprint(x, y), 4'hf, 1'b1);
        end
      end

      // streams of footprints and arbitrary quads
      clear_groups();
      conflict_stream(7, tile[3], 4, 980, 0, rate);
      conflict_stream(0, tile[0], 5, 300, 1, unused);
      conflict_stream(1, tile[0], 6, 300, 1, unused);
      conflict_stream(6, tile[3], 8, 300, 1, unused);
      $display("conflicts: separate stencil footprints %0d quads per 1000 cycles (%0d reads for %0d quads)", rate,
               group_reads[4], group_returns[4]);
      if (rate != 612) fail($sformatf("separate stencil footprints at %0d quads per 1000 cycles, expected 612", rate));
      $display("FIGURE stencil_footprint_quads_per_kcycle %0d", rate);
      check_counters("conflicts");
    endtask

    // One miss per commit, offered a stepped number of cycles after the commit write starts. Only
    // the drain closes req_ready here, so a request taken before it closed must be served with the
    // old descriptor throughout, its fill included, and one taken after it reopened with the new one.
    static task commit_sweep(int trials);
      descriptor_t pair [2];
      bit [23:0] tile;
      int to;
      pair[0] = make_desc(0, 1'b0, 32'h7a00_0000, 32'he200_0000, model::random32(), 8'(model::random32()));
      pair[1] = make_desc(0, 1'b0, 32'h7c00_0000, 32'he300_0000, model::random32(), 8'(model::random32()));
      for (int k = 0; k < trials; k++) begin
        set_mode(pair[0], 24'(16384 + k), model::random_range(0, 3), 1'(model::random_range(0, 1)));
        set_mode(pair[1], 24'(16384 + k), model::random_range(0, 3), 1'(model::random_range(0, 1)));
      end
      set_mode(pair[0], 24'(16384 + trials), 3, 1'b0);
      set_mode(pair[1], 24'(16384 + trials), 3, 1'b0);
      program_view(0, pair[0]);
      for (int k = 0; k < trials; k++) begin
        to = 1 - k % 2;
        remember(pair[to]);
        view_next[0] = pair[to];
        apb_write(12'h100, config_word(pair[to]));
        apb_write(12'h104, pair[to].depth_base);
        apb_write(12'h108, pair[to].meta_base);
        apb_write(12'h10c, pair[to].depth_clear);
        apb_write(12'h110, {24'd0, pair[to].stencil_clear});
        tile = 24'(16384 + k);
        view_changing[0] = 1'b1;
        commit_closed = 1'b0;
        commit_watch = 1'b1;
        fork
          apb_write(12'h114, 32'h0);
          begin
            @(posedge apb_clk);
            wait_cycles(10 + k);
            void'(queue_request(0, tile, any_quad(), 4'hf));
          end
        join
        wait_status_clear(1);
        wait_idle();
        commit_watch = 1'b0;
        view_desc[0] = pair[to];
        view_changing[0] = 1'b0;
      end

      // a second commit and a staging write wait for the drain in progress
      configure_l1(600, 600, 1, 3, 0, 1'b0);
      to = 1 - trials % 2;
      remember(pair[to]);
      apb_write(12'h100, config_word(pair[to]));
      apb_write(12'h104, pair[to].depth_base);
      apb_write(12'h108, pair[to].meta_base);
      apb_write(12'h10c, pair[to].depth_clear);
      apb_write(12'h110, {24'd0, pair[to].stencil_clear});
      void'(queue_request(0, 24'(16384 + trials), any_quad(), 4'hf));
      wait_refill_request();
      apb_write(12'h114, 32'h0);
      apb_write(12'h114, 32'h1);
      if (apb_waits < 10) fail($sformatf("a commit during the drain of another completed after %0d wait states", apb_waits));
      apb_write(12'h10c, ~pair[to].depth_clear);
      wait_status_clear(1);
      view_desc[0] = pair[to];
      view_desc[1] = pair[to];
      check_descriptor(0, pair[to]);
      check_descriptor(1, pair[to]);
      apb_expect(12'h10c, ~pair[to].depth_clear);
      wait_idle();
      configure_l1(10, 80, 1, 4, 10, 1'b1);
    endtask

    // until the block has sent a refill request
    static task wait_refill_request();
      int sent;
      sent = l1_requests;
      while (l1_requests == sent) @(posedge core_clk);
    endtask

    static task test_invalidate();
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      int first_requests;
      int distinct;
      descriptor_t next;
      descriptor_t shared;
      bit [23:0] clear_tiles [4];
      configure_l1(150, 250, 1, 4, 0, 1'b1);
      setup_standard_views();
      for (int v = 0; v < VIEWS; v++) view_map[v] = v / 2;
      for (int f = 0; f < 4; f++) fill_pool(f, 8, 4096, 1'b1);
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < 4; k++) begin
          void'(queue_request(2 * f, pool[f][k], any_quad(), 4'hf));
        end
      end
      wait_idle();

      // invalidate while misses wait at the l1
      first_requests = l1_requests;
      for (int n = 0; n < 24; n++) begin
        int f;
        f = n % 4;
        void'(queue_request(2 * f + model::random_range(0, 1), pool[f][4 + model::random_range(0, 3)], any_quad(), any_mask()));
      end
      while (l1_requests < first_requests + 4) @(posedge core_clk);
      fork
        invalidate();
        begin
          for (int n = 0; n < 40; n++) begin
            wait_cycles(model::random_range(0, 20));
            queue_random();
          end
        end
      join
      wait_idle();

      // after an idle invalidate every tile and metadata word is fetched again
      configure_l1(10, 40, 1, 4, 10, 1'b1);
      invalidate();
      model::memory_seed = model::mix(model::memory_seed ^ 32'h00c0_ffee);
      distinct = 0;
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < pool_size[f]; k++) begin
          set_mode(surface[f], pool[f][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
          distinct++;
        end
      end
      read_counters(earlier);
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < pool_size[f]; k++) begin
          void'(queue_request(2 * f + model::random_range(0, 1), pool[f][k], any_quad(), any_mask()));
        end
      end
      wait_idle();
      read_counters(later);
      if (later[3] - earlier[3] != 32'(distinct)) fail($sformatf("%0d tile misses after invalidate, expected %0d", later[3] - earlier[3], distinct));
      if (later[5] == earlier[5]) fail("no metadata miss after invalidate");

      // descriptor rewrite with requests to the view in flight
      next = make_desc(surface[0].format, 1'b0, 32'h7000_0000 + (model::random32() & 32'h00ff_fe00), 32'he000_0000,
                       model::random32(), 8'(model::random32()));
      for (int k = 0; k < pool_size[0]; k++) begin
        set_mode(next, pool[0][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
      end
      configure_l1(10, 80, 1, 4, 10, 1'b1);
      fork
        begin
          for (int n = 0; n < 700; n++) begin
            wait_queue_below(8);
            void'(queue_request(0, pool_tile(0), any_quad(), any_mask()));
            wait_cycles(model::random_range(0, 3));
          end
        end
        begin
          wait_cycles(100);
          program_view(0, next);
        end
      join
      wait_idle();
      $display("rewrite: %0d requests saw only the old descriptor, %0d only the new one", window_old_only, window_new_only);
      if (window_new_only == 0) fail("no request in the rewrite window saw the new descriptor");
      if (window_old_only > 0 && window_new_only > 0 && window_old_last_accept > window_new_first_accept) begin
        fail($sformatf("a request accepted at cycle %0d saw the old descriptor after one accepted at %0d saw the new one",
                       window_old_last_accept, window_new_first_accept));
      end
      commit_sweep(36);

      // clear values changed on two views of one surface, then invalidate
      shared = make_desc(0, 1'b0, 32'h7800_0000, 32'he100_0000, 32'h0012_3456, 8'h5a);
      for (int k = 0; k < 4; k++) begin
        clear_tiles[k] = fresh_tile(k, 4096, shared);
      end
      set_mode(shared, clear_tiles[0], 0, 1'b1);
      set_mode(shared, clear_tiles[1], 0, 1'b0);
      set_mode(shared, clear_tiles[2], 1, 1'b1);
      set_mode(shared, clear_tiles[3], 3, 1'b1);
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          shared.depth_clear = 32'h00fe_dcba;
          shared.stencil_clear = 8'ha5;
        end
        shared.plane = 1'b0;
        program_view(2, shared);
        program_view(3, shared);
        shared.plane = 1'b1;
        program_view(4, shared);
        program_view(5, shared);
        if (pass == 1) invalidate();
        for (int k = 0; k < 4; k++) begin
          for (int view = 2; view < 6; view++) begin
            void'(queue_request(view, clear_tiles[k], any_quad(), 4'hf));
          end
        end
        wait_idle();
      end
      check_counters("invalidate");
    endtask

    static task test_credits();
      int misses;
      int order [16];
      configure_l1(10, 30, 1, 3, 0, 1'b1);
      setup_standard_views();
      for (int v = 0; v < VIEWS; v++) view_map[v] = v / 2;

      // twelve raw tiles per surface on two metadata words, which the last four tiles load
      order = '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 6, 7, 14, 15};
      for (int f = 0; f < 4; f++) begin
        pool_size[f] = 16;
        for (int k = 0; k < 16; k++) begin
          pool[f][k] = 24'(4096 * (f + 1) + order[k]);
          used_tile[pool[f][k]] = 1'b1;
          set_mode(surface[f], pool[f][k], (k < 12) ? 3 : model::random_range(0, 3), 1'(model::random_range(0, 1)));
        end
        for (int k = 12; k < 16; k++) begin
          void'(queue_request(2 * f, pool[f][k], any_quad(), 4'hf));
        end
      end
      wait_idle();
      configure_l1(10, 30, 80, 120, 0, 1'b1);

      // slow credits: the block uses every credit and never one more
      l1_clear_statistics();
      for (int k = 0; k < 12; k++) begin
        for (int f = 0; f < 4; f++) begin
          void'(queue_request(2 * f + model::random_range(0, 1), pool[f][k], any_quad(), any_mask()));
        end
      end
      wait_idle(20000);
      $display("credits: lowest credit count %0d over %0d refill requests", l1_min_credits, l1_requests);
      if (l1_min_credits != 0) fail($sformatf("the block kept %0d credits unused with requests waiting", l1_min_credits));

      // beats with ids that are not outstanding, between and among refills
      configure_l1(30, 80, 1, 4, 10, 1'b1);
      for (int n = 0; n < 40; n++) queue_random();
      // among refills only ids the block never issues, because an id that is free at the l1 may
      // leave the block in the same cycle as the stray beat
      l1_bogus_ids.push_back(8'hff);
      l1_bogus_ids.push_back(8'h47);
      l1_bogus_ids.push_back(8'h0f);
      l1_bogus_ids.push_back(8'h8f);
      l1_bogus_ids.push_back(8'h3c);
      wait_idle();
      l1_bogus_ids.push_back(8'h12);
      l1_bogus_ids.push_back(META_ID);
      l1_bogus_ids.push_back(8'h23);
      l1_bogus_ids.push_back(8'h30);
      wait_cycles(20);
      for (int n = 0; n < 20; n++) queue_random();
      wait_idle();
      if (l1_bogus_ids.size() != 0) fail("bogus beats never sent");
      check_counters("credits");

      // a beat on a free id at each offset around the refill request that takes that id next: it is
      // dropped and counted, and the fill is built from its own beats alone
      configure_l1(8, 8, 2, 2, 0, 1'b0);
      for (int round = 0; round < 2; round++) begin
        int f;
        f = (round == 0) ? 3 : 0;
        for (int delay = 0; delay < 24; delay++) begin
          bit [23:0] tile;
          tile = fresh_tile(0, 4096, surface[f]);
          used_tile[tile + 24'd1] = 1'b1;
          set_mode(surface[f], tile, 3, 1'b0);
          set_mode(surface[f], tile + 24'd1, 3, 1'b0);

          // the odd neighbour loads the metadata word, so the fetch follows the miss by a set time
          void'(queue_request(2 * f, tile + 24'd1, any_quad(), 4'hf));
          wait_idle();
          void'(queue_request(2 * f + model::random_range(0, 1), tile, any_quad(), 4'hf));
          wait_cycles(delay);
          l1_bogus_ids.push_back(l1_last_id[0]);
          wait_idle();
          while (l1_bogus_ids.size() > 0) @(posedge core_clk);
        end
      end

      // the same around metadata fetches, on tiles whose metadata word is not loaded
      for (int delay = 0; delay < 30; delay++) begin
        bit [23:0] tile;
        tile = fresh_tile(0, 4096, surface[0]);
        set_mode(surface[0], tile, 3, 1'b0);
        void'(queue_request(0, tile, any_quad(), 4'hf));
        wait_cycles(delay);
        l1_bogus_ids.push_back(META_ID);
        wait_idle();
        while (l1_bogus_ids.size() > 0) @(posedge core_clk);
      end
      check_counters("stray ids");
    endtask

    // a short core reset that falls a set time after an apb edge
    static task pulse_core_reset(real delay_ns, real low_ns);
      @(posedge apb_clk);
      #(delay_ns);
      core_rst_n = 1'b0;
      reset_fall_time = $realtime;
      #(low_ns);
      core_rst_n = 1'b1;
    endtask

    // The core answers every transfer once, through the normal handshake: pslverr 0 means that
    // the transfer took effect, and pslverr 1 that it had none.
    static function void check_overlap(string kind, realtime start_time, realtime end_time, int waits,
                                       bit error, bit effect, bit no_effect);
      string timing;
      timing = $sformatf("transfer %0.1f to %0.1f ns, reset fell at %0.1f ns", start_time, end_time, reset_fall_time);
      if (!effect && !no_effect) begin
        fail($sformatf("%s across a core reset left a value that is neither the old nor the new one (%s)", kind, timing));
      end
      if (waits > 5) fail($sformatf("%s across a core reset took %0d wait states (%s)", kind, waits, timing));
      if (reset_fall_time > end_time) begin
        if (error) fail($sformatf("%s completed before the core reset reported an error (%s)", kind, timing));
        if (!effect) fail($sformatf("%s completed before the core reset had no effect (%s)", kind, timing));
        overlap_outcome[0]++;
      end else if (!error) begin
        if (!effect) fail($sformatf("%s across the core reset reported no error and had no effect (%s)", kind, timing));
        overlap_outcome[1]++;
      end else begin
        if (!no_effect) fail($sformatf("%s across the core reset reported an error and had an effect (%s)", kind, timing));
        overlap_outcome[2]++;
      end
    endfunction

    static task test_core_reset();
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] previous;
      bit error;
      int waited;
      realtime start_time;
      realtime end_time;
      configure_l1(20, 80, 1, 6, 20, 1'b1);
      setup_standard_views(1'b1);
      for (int v = 0; v < VIEWS; v++) view_map[v] = v / 2;
      for (int f = 0; f < 4; f++) fill_pool(f, 6, 4096, 1'b1);
      ready_mode = 1;
      ready_percent = 80;
      for (int n = 0; n < 120; n++) queue_random();

      // core reset alone with refills in flight
      waited = 0;
      while (!(l1_streaming && outstanding >= 4 && l1_waiting.size() > 0) && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000) fail("no refill in flight to reset");
      $display("core reset at cycle %0d with %0d requests outstanding and %0d refills at the l1", cycle, outstanding, l1_waiting.size() + 1);
      #(0.37 * period_ns);
      core_rst_n = 1'b0;
      wait_cycles(2);
      model::memory_seed = model::mix(model::memory_seed ^ 32'h0bad_cafe);
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < pool_size[f]; k++) begin
          set_mode(surface[f], pool[f][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
        end
      end
      wait_cycles(60);

      // apb transfers while the core is in reset get an error and no effect after the normal handshake
      apb_write(12'h104, 32'hdead_0000, 1'b1);
      if (apb_waits > 5) fail($sformatf("staging write in the core reset took %0d wait states", apb_waits));
      apb_read(12'h004, data, 1'b1);
      if (apb_waits > 5) fail($sformatf("descriptor read in the core reset took %0d wait states", apb_waits));
      apb_write(12'h114, 32'h2, 1'b1);
      if (apb_waits > 5) fail($sformatf("commit in the core reset took %0d wait states", apb_waits));
      wait_cycles(10);
      @(negedge core_clk);
      #(0.2 * period_ns);
      core_rst_n = 1'b1;
      void'(queue_request(3, pool[1][0], any_quad(), 4'hf));
      ready_mode = 0;
      wait_idle();
      for (int v = 0; v < VIEWS; v++) begin
        check_descriptor(v, view_desc[v]);
      end
      apb_expect(12'h104, surface[3].depth_base);

      // every tile fetched again from the changed memory
      ready_mode = 1;
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < pool_size[f]; k++) begin
          void'(queue_request(2 * f + model::random_range(0, 1), pool[f][k], any_quad(), any_mask()));
        end
      end
      for (int n = 0; n < 60; n++) queue_random();
      wait_idle();
      ready_mode = 0;

      // all credits usable after the reset
      configure_l1(10, 30, 80, 120, 0, 1'b1);
      l1_clear_statistics();
      for (int k = 0; k < 24; k++) begin
        set_mode(surface[0], 24'(8192 + k), 3, 1'b0);
      end
      for (int k = 0; k < 24; k++) begin
        void'(queue_request(k % 2, 24'(8192 + k), any_quad(), 4'hf));
      end
      wait_idle();
      if (l1_min_credits != 0) fail($sformatf("after the core reset the block kept %0d credits unused", l1_min_credits));
      check_counters("after core reset");

      // short core resets swept across an apb write and an apb read
      configure_l1(10, 40, 1, 4, 0, 1'b1);
      for (int i = 0; i < 3; i++) overlap_outcome[i] = 0;
      for (int k = 0; k < 60; k++) begin
        real delay_ns;
        real low_ns;
        delay_ns = 0.6 + 2.5 * (k / 2);
        low_ns = (k % 2 == 0) ? 5.0 * period_ns : 45.0;
        apb_read(12'h108, previous);
        value = model::random32();
        fork
          apb_access(1'b1, 12'h108, value, data, error);
          pulse_core_reset(delay_ns, low_ns);
        join
        start_time = apb_start_time;
        end_time = apb_end_time;
        waited = apb_waits;
        repeat (6) @(posedge apb_clk);
        apb_read(12'h108, data);
        check_overlap("write", start_time, end_time, waited, error, data == value, data == previous);
        if (trace) $display("trace %0d: reset of %0.1f ns from %0.1f ns into a write: pslverr %0d, %s", cycle, low_ns, delay_ns, error, data == value ? "took effect" : "no effect");
        fork
          apb_access(1'b0, 12'h028, 32'h0, data, error);
          pulse_core_reset(delay_ns, low_ns);
        join
        check_overlap("read", apb_start_time, apb_end_time, apb_waits, error, data == view_desc[1].meta_base, data == 32'h0);
        repeat (6) @(posedge apb_clk);
        apb_expect(12'h02c, view_desc[1].depth_clear);
      end
      $display("core reset across apb transfers: %0d completed before the reset, %0d acted with pslverr 0, %0d refused with pslverr 1",
               overlap_outcome[0], overlap_outcome[1], overlap_outcome[2]);
      if (overlap_outcome[1] == 0 || overlap_outcome[2] == 0) fail("the sweep never met both outcomes of a transfer that overlaps the core reset");
      for (int n = 0; n < 40; n++) queue_random();
      wait_idle();
      check_counters("after short core resets");
    endtask

    static task test_apb_reset();
      bit [31:0] data;
      bit error;
      int waited;
      descriptor_t zero;
      zero = '0;
      configure_l1(20, 100, 1, 4, 10, 1'b1);
      setup_standard_views();
      for (int v = 0; v < VIEWS; v++) view_map[v] = v / 2;
      for (int f = 0; f < 4; f++) fill_pool(f, 6, 4096, 1'b1);
      warm_pools(0, 1);
      ready_mode = 1;
      ready_percent = 80;
      for (int n = 0; n < 150; n++) queue_random();
      waited = 0;
      while (!(outstanding >= 6 && l1_waiting.size() > 0) && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end

      // apb reset alone in mid-traffic
      $display("apb reset at cycle %0d with %0d requests outstanding", cycle, outstanding);
      #(0.41 * period_ns);
      apb_rst_n = 1'b0;
      wait_cycles(APB_RESET_GRACE + 1);
      for (int v = 0; v < VIEWS; v++) view_desc[v] = zero;
      @(posedge apb_clk);
      for (int n = 0; n < 30; n++) begin
        @(posedge apb_clk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) fail($sformatf("apb reset asserted but pready %b pslverr %b prdata %08h", apb_pready, apb_pslverr, apb_prdata));
      end

      // a write and a request in the first cycle after release
      @(posedge apb_clk);
      #3.3;
      apb_rst_n = 1'b1;
      fork
        apb_access(1'b1, 12'h10c, 32'h1234_5678, data, error);
        void'(queue_request(3, pool[1][0], any_quad(), 4'hf));
      join
      if (error) fail("first apb write after the apb reset reported an error");
      apb_expect(12'h10c, 32'h1234_5678);
      apb_write(12'h10c, 32'h0);
      ready_mode = 0;
      wait_idle();
      for (int v = 0; v < VIEWS; v++) begin
        check_descriptor(v, zero);
      end
      for (int i = 0; i < 5; i++) begin
        apb_expect(12'(12'h100 + 4 * i), 32'h0);
      end
      check_counters("after apb reset");

      // register map edges
      apb_write(12'h100, 32'hffff_ffff);
      apb_expect(12'h100, 32'h7);
      apb_write(12'h104, 32'hffff_ffff);
      apb_expect(12'h104, 32'hffff_fe00);
      apb_write(12'h110, 32'hffff_ffff);
      apb_expect(12'h110, 32'hff);
      apb_read(12'h114, data, 1'b1);
      apb_write(12'h004, 32'h1, 1'b1);
      apb_write(12'h204, 32'h1, 1'b1);
      apb_write(12'h300, 32'h1, 1'b1);
      apb_read(12'h0f4, data, 1'b1);
      apb_read(12'h118, data, 1'b1);
      apb_read(12'h208, data, 1'b1);
      apb_read(12'h320, data, 1'b1);
      apb_read(12'h400, data, 1'b1);
      apb_write(12'h200, 32'h0);
      apb_expect(12'h200, 32'h0);
      apb_expect(12'h103, 32'h7);
      check_descriptor(0, zero);

      // programmed again, traffic resumes
      setup_standard_views(1'b1);
      for (int f = 0; f < 4; f++) fill_pool(f, 6, 4096, 1'b1);
      for (int n = 0; n < 100; n++) queue_random();
      wait_idle();
      check_counters("apb reset");

      // apb reset of an idle block, whose clear acts while the reset is still asserted
      @(posedge apb_clk);
      #2.9;
      apb_rst_n = 1'b0;
      wait_cycles(APB_RESET_GRACE + 1);
      for (int v = 0; v < VIEWS; v++) view_desc[v] = zero;
      repeat (20) @(posedge apb_clk);
      apb_rst_n = 1'b1;
      void'(queue_request(5, pool[2][0], any_quad(), 4'hf));
      wait_idle();
      for (int v = 0; v < VIEWS; v++) begin
        check_descriptor(v, zero);
      end
      apb_expect(12'h108, 32'h0);
      check_counters("idle apb reset");
    endtask

    static task test_same_tile();
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      bit [23:0] tile;
      bit [23:0] resident;
      bit [23:0] stress [27];
      bit [7:0] victim_id;
      longint victim_ready;
      int combos [6][2];
      int tiles;
      int fetched;
      configure_l1(100, 120, 1, 3, 0, 1'b0);
      setup_standard_views();

      // two requests to one missing tile
      tile = fresh_tile(2, 4096, surface[0]);
      set_mode(surface[0], tile, 3, 1'b0);
      l1_clear_statistics();
      read_counters(earlier);
      void'(queue_request(0, tile, any_quad(), 4'hf));
      void'(queue_request(0, tile, any_quad(), 4'hf));
      wait_idle();
      read_counters(later);
      if (later[3] - earlier[3] != 1) fail($sformatf("two requests to one missing tile made %0d misses", later[3] - earlier[3]));
      if (later[4] - earlier[4] != 1) fail($sformatf("two requests to one missing tile made %0d joins", later[4] - earlier[4]));
      if (l1_slice_requests[2] != 1) fail($sformatf("two requests to one missing tile made %0d refill requests", l1_slice_requests[2]));

      // both planes of one packed and one separate surface, missing on one tile back to back
      combos = '{'{0, 0}, '{3, 1}, '{0, 1}, '{1, 1}, '{2, 0}, '{3, 0}};
      tiles = 0;
      fetched = 0;
      l1_clear_statistics();
      read_counters(earlier);
      for (int f = 0; f < 4; f += 3) begin
        for (int c = 0; c < 6; c++) begin
          for (int order = 0; order < 2; order++) begin
            tile = fresh_tile(model::random_range(0, 3), 4096, surface[f]);
            set_mode(surface[f], tile, combos[c][0], 1'(combos[c][1]));
            if (model::fetch_beats(surface[f], tile) != 0) fetched++;
            tiles++;
            void'(queue_request(2 * f + order, tile, any_quad(), any_mask()));
            void'(queue_request(2 * f + 1 - order, tile, any_quad(), any_mask()));
          end
        end
      end
      wait_idle();
      read_counters(later);
      if (later[3] - earlier[3] != 32'(tiles)) fail($sformatf("%0d tiles missed by both planes made %0d misses", tiles, later[3] - earlier[3]));
      if (later[4] - earlier[4] < 32'(fetched) || later[4] - earlier[4] > 32'(tiles)) begin
        fail($sformatf("%0d joins for %0d fetched and %0d tiles", later[4] - earlier[4], fetched, tiles));
      end
      foreach (l1_address_requests[a]) begin
        if (l1_address_requests[a] > 1) fail($sformatf("beat address %07h fetched %0d times", a, l1_address_requests[a]));
      end

      // joins on a pending tile, and hits under the miss in the same slice
      resident = fresh_tile(1, 4096, surface[2]);
      set_mode(surface[2], resident, 3, 1'b0);
      void'(queue_request(4, resident, any_quad(), 4'hf));
      wait_idle();
      tile = fresh_tile(1, 4096, surface[2]);
      set_mode(surface[2], tile, 3, 1'b1);
      read_counters(earlier);
      l1_clear_statistics();
      void'(queue_request(4, tile, any_quad(), any_mask()));
      while (l1_slice_requests[1] == 0) @(posedge core_clk);
      for (int n = 0; n < 3; n++) begin
        void'(queue_request(4 + n % 2, tile, any_quad(), any_mask()));
      end
      for (int n = 0; n < 12; n++) begin
        int view;
        view = 4 + n % 2;
        void'(queue_request(view, resident, clean_quad(view_desc[view]), 4'hf, 7, 1'b1));
      end
      wait_idle();
      read_counters(later);
      if (later[4] - earlier[4] != 3) fail($sformatf("three requests to a pending tile made %0d joins", later[4] - earlier[4]));
      if (later[3] - earlier[3] != 1) fail($sformatf("a pending tile and hits under it made %0d misses", later[3] - earlier[3]));
      check_counters("same tile");

      // A tile completes with twelve four-read replays waiting, and the beats of the next fill keep
      // the banks from them. A miss taken then finds every other valid slot recently used, so only
      // the rule that a slot named by a queued request is never the victim keeps it off that tile.
      invalidate();
      configure_l1(10, 20, 1, 3, 0, 1'b1);
      for (int k = 0; k < 27; k++) begin
        stress[k] = 24'(40000 + 4 * k);
        used_tile[stress[k]] = 1'b1;
        set_mode(surface[3], stress[k], 3, 1'b0);
        set_mode(surface[3], stress[k] + 24'd1, 3, 1'b0);
        void'(queue_request(6, stress[k] + 24'd1, any_quad(), 4'hf));
      end
      wait_idle();
      for (int k = 0; k < 10; k++) begin
        void'(queue_request(6, stress[k], any_quad(), 4'hf));
      end
      wait_idle();
      configure_l1(300, 300, 1, 3, 0, 1'b1);
      for (int n = 0; n < 12; n++) begin
        void'(queue_request(7, stress[10], footprint(3, 1), 4'hf));
      end
      wait_refill_request();
      victim_id = l1_waiting[l1_waiting.size() - 1].id;
      victim_ready = l1_waiting[l1_waiting.size() - 1].ready_cycle;
      configure_l1(10, 20, 1, 3, 0, 1'b1);
      for (int k = 11; k < 16; k++) begin
        void'(queue_request(6, stress[k], any_quad(), 4'hf));
      end
      wait_cycles(150);
      l1_ready_floor = victim_ready + 2;
      for (int k = 16; k < 26; k++) begin
        void'(queue_request(6, stress[k], any_quad(), 4'hf));
      end
      while (l1_busy[victim_id]) @(posedge core_clk);
      l1_ready_floor = 0;
      wait_cycles(4);
      configure_l1(10, 20, 1, 3, 0, 1'b1);
      void'(queue_request(6, stress[26], any_quad(), 4'hf));
      wait_idle();
      check_counters("evictions under replays");

      // every slot named while the replays cannot read
      configure_l1(10, 20, 1, 3, 0, 1'b0);
      for (int repeats = 9; repeats >= 1; repeats--) begin
        named_slots(repeats);
      end
      check_counters("named slots");
    endtask

    static task wait_slice_refills(int count);
      while (l1_slice_requests[0] < count || l1_slice_outstanding[0] > 0) @(posedge core_clk);
      wait_cycles(20);
    endtask

    // with ret_ready low the return path of a slice holds 7 quads (5 buffer entries, the output
    // register and its skid), so 7 hits leave slice 0 without return credits and its replays stop.
    // After an invalidate 16 tiles miss and each keeps a waiting request, so every slot is named
    // and one more miss must wait. Repeated requests on the second tile move the requests of the
    // other 14 through the queue positions.
    static task named_slots(int repeats);
      bit [23:0] resident;
      bit [23:0] first;
      bit [23:0] shared;
      bit [23:0] late;
      bit [23:0] single [14];
      resident = fresh_tile(0, 4096, surface[0]);
      first = fresh_tile(0, 4096, surface[0]);
      shared = fresh_tile(0, 4096, surface[0]);
      late = fresh_tile(0, 4096, surface[0]);
      for (int k = 0; k < 14; k++) begin
        single[k] = fresh_tile(0, 4096, surface[0]);
      end
      set_mode(surface[0], resident, 3, 1'b0);
      set_mode(surface[0], first, 3, 1'b0);
      set_mode(surface[0], shared, 3, 1'b0);
      set_mode(surface[0], late, 3, 1'b0);
      for (int k = 0; k < 14; k++) begin
        set_mode(surface[0], single[k], 3, 1'b0);
      end
      void'(queue_request(0, resident, any_quad(), 4'hf));
      wait_idle();

      // no return credit left in slice 0
      ready_mode = 3;
      for (int n = 0; n < 7; n++) begin
        void'(queue_request(0, resident, clean_quad(view_desc[0]), 4'hf));
      end
      wait_queue_below(1);
      wait_cycles(20);
      invalidate();
      l1_clear_statistics();

      void'(queue_request(0, first, any_quad(), 4'hf));
      wait_slice_refills(1);
      for (int n = 0; n < repeats; n++) begin
        void'(queue_request(0, shared, any_quad(), 4'hf));
      end
      for (int k = 0; k < 14; k++) begin
        void'(queue_request(0, single[k], any_quad(), 4'hf));
      end
      wait_slice_refills(16);

      void'(queue_request(0, late, any_quad(), 4'hf));
      wait_cycles(200);
      if (l1_slice_requests[0] != 16) begin
        fail($sformatf("a miss was sent to the l1 while all 16 slots of slice 0 were named by waiting requests (%0d requests on the second tile)", repeats));
      end
      ready_mode = 0;
      wait_idle();
    endtask


    static task test_random();
      descriptor_t next;
      int total;
      int view;
      configure_l1(model::random_range(5, 20), model::random_range(30, 90), 1, model::random_range(2, 12), model::random_range(0, 30), 1'b1);
      make_standard_surfaces();
      for (int v = 0; v < VIEWS; v++) begin
        view_map[v] = model::random_range(0, 3);
        view_desc[v] = view_of(view_map[v], 1'(model::random_range(0, 1)));
        program_view(v, view_desc[v]);
      end
      for (int f = 0; f < 4; f++) fill_pool(f, 24, 2048, 1'b1);
      ready_mode = 1;
      ready_percent = model::random_range(50, 100);
      request_gap_percent = model::random_range(0, 30);
      total = 2400;
      progress = 0;
      fork
        begin
          for (int n = 0; n < total; n++) begin
            wait_queue_below(16);
            queue_random();
            progress = n;
          end
        end
        begin
          wait (progress >= total / 3);
          invalidate();
          wait (progress >= total / 2);
          l1_bogus_ids.push_back(8'hfe);
          l1_bogus_ids.push_back(8'h0e);
          l1_bogus_ids.push_back(8'h1d);

          // a view moves to another surface of its format with traffic in flight
          wait (progress >= 2 * total / 3);
          view = model::random_range(0, VIEWS - 1);
          next = view_desc[view];
          next.depth_base = 32'h6000_0000 + (model::random32() & 32'h00ff_fe00);
          next.meta_base = 32'he800_0000;
          next.depth_clear = model::random32();
          next.stencil_clear = 8'(model::random32());
          for (int k = 0; k < pool_size[view_map[view]]; k++) begin
            set_mode(next, pool[view_map[view]][k], model::random_range(0, 3), 1'(model::random_range(0, 1)));
          end
          program_view(view, next);
        end
      join
      wait_idle();
      ready_mode = 0;
      request_gap_percent = 0;
      check_counters("random");
    endtask

  endclass

  // edge monitor and drivers
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!ret_ready) ready_low_cycles++;

    // outputs held in reset
    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (!apb_rst_n) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
    if (core_reset_edges > RESET_GRACE && (req_ready !== 1'b0 || ret_valid !== 1'b0 || rfq_valid !== 1'b0)) begin
      bench::fail($sformatf("core reset asserted but req_ready %b ret_valid %b rfq_valid %b", req_ready, ret_valid, rfq_valid));
    end
    if (apb_reset_edges > APB_RESET_GRACE && req_ready !== 1'b0) begin
      bench::fail("apb reset asserted but req_ready is high");
    end

    if (core_rst_n) begin
      bench::check_held_return();
      if (ret_valid && ret_ready) bench::take_return();
      if (commit_watch && !req_ready) commit_closed = 1'b1;
      if (req_valid && req_ready) bench::accept_request(req_data);
      bench::l1_step();
      if (outstanding > 0 && cycle - last_progress_cycle > 20000) begin
        bench::report_hang();
        bench::fatal($sformatf("no return for 20000 cycles with %0d requests outstanding", outstanding));
      end
    end else begin
      bench::sampler_reset();
      bench::l1_reset();
      rfq_credit <= 1'b0;
      rfr_valid <= 1'b0;
      last_progress_cycle = cycle;
    end

    // next request
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else if (!(req_valid && !req_ready)) begin
      if (send_queue.size() > 0 && !request_pause && !(request_gap_percent > 0 && model::chance(request_gap_percent))) begin
        int t;
        t = send_queue[0];
        req_valid <= 1'b1;
        req_data <= model::request_word(10'(t), request[t].view, request[t].tile, request[t].offset, request[t].mask);
      end else begin
        req_valid <= 1'b0;
        req_data <= {model::random32(), model::random32(), model::random32(), model::random32()};
      end
    end

    // ret_ready pattern
    case (ready_mode)
      0: ret_ready <= 1'b1;
      1: ret_ready <= model::chance(ready_percent);
      2: ret_ready <= ~ret_ready;
      default: ret_ready <= 1'b0;
    endcase

    if (cycle > watchdog_cycles) bench::fatal("watchdog expired");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    trace = $test$plusargs("trace");
    watchdog_cycles = 400000;
    model::seed_random(32'(seed) ^ 32'h2545_f491);
    model::memory_seed = model::mix(32'(seed));
    model::override_data.delete();
    model::override_mask.delete();
    error_count = 0;
    finished = 1'b0;
    cycle = 0;
    next_tag = 0;
    request_gap_percent = 0;
    request_pause = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    ready_low_cycles = 0;
    total_returns = 0;
    latency_max = 0;
    last_progress_cycle = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    commit_watch = 1'b0;
    commit_closed = 1'b0;
    window_old_only = 0;
    window_new_only = 0;
    window_old_last_accept = 0;
    window_new_first_accept = 64'h7fff_ffff_ffff_ffff;
    l1_bogus_sent = 0;
    l1_ready_floor = 0;
    l1_requests = 0;
    l1_meta_requests = 0;
    bench::configure_l1(10, 60, 1, 4, 0, 1'b0);
    for (int v = 0; v < VIEWS; v++) begin
      view_desc[v] = '0;
      view_next[v] = '0;
      view_changing[v] = 1'b0;
    end
    bench::remember('0);
    bench::clear_groups();
    bench::sampler_reset();
    bench::l1_reset();
    bench::l1_clear_statistics();

    // pins at reset
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    ret_ready = 1'b0;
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
    bench::wait_cycles(8);
    repeat (4) @(posedge apb_clk);

    case (test_name)
      "workload": bench::test_workload();
      "misses": bench::test_misses();
      "outstanding": bench::test_outstanding();
      "backpressure": bench::test_backpressure();
      "conflicts": bench::test_conflicts();
      "invalidate": bench::test_invalidate();
      "credits": bench::test_credits();
      "core_reset": bench::test_core_reset();
      "apb_reset": bench::test_apb_reset();
      "same_tile": bench::test_same_tile();
      "random": bench::test_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_idle();
    bench::finish_run();
  end

endmodule
