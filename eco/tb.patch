--- a/tb/dsv_top_tb.sv
+++ b/tb/dsv_top_tb.sv
@@ -77,6 +77,8 @@
 
   // run control
   string test_name;
+  string test_list;
+  int test_start;
   int seed;
   real period_ns;
   longint watchdog_cycles;
@@ -124,6 +126,7 @@
   bit [127:0] hold_data;
   longint last_progress_cycle;
   longint total_returns;
+  longint last_return_cycle;
   int latency_max;
   int group_returns [GROUPS];
   longint group_first [GROUPS];
@@ -143,6 +146,14 @@
   longint contention_count;
   longint dropped_count;
 
+  // handshakes and falls of req_ready since the last core reset, by cycle, for the counter freeze
+  longint accept_cycles [$];
+  longint return_cycles [$];
+  longint ready_fall_cycles [$];
+  bit ready_high;
+  int release_edges;
+  int early_beats;
+
   // descriptors as software wrote them
   descriptor_t view_desc [VIEWS];
   descriptor_t view_next [VIEWS];
@@ -384,6 +395,7 @@
       group_last[g] = cycle;
       group_reads[g] += request[t].reads;
       returned_count++;
+      last_return_cycle = cycle;
       contention_count += request[t].reads - 1;
       total_returns++;
       tag_state[t] = 0;
@@ -2145,6 +2157,247 @@
     endtask
 
 
+    // counter freeze
+
+    static function int count_before(longint times [$], longint at);
+      int count;
+      count = 0;
+      foreach (times[i]) begin
+        if (times[i] < at) count++;
+      end
+      return count;
+    endfunction
+
+    static function bit present(longint times [$], longint at);
+      foreach (times[i]) begin
+        if (times[i] == at) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // a CONTROL write that sets bit 0 is performed three cycles before req_ready falls for its drain
+    static function longint control_write_cycle(longint start);
+      foreach (ready_fall_cycles[i]) begin
+        if (ready_fall_cycles[i] > start) return ready_fall_cycles[i] - 3;
+      end
+      fail($sformatf("req_ready never fell after the CONTROL write that started at cycle %0d", start));
+      return start;
+    endfunction
+
+    // the stream must hand over a request in every cycle from the one before the write to the drain,
+    // and a return in the cycle before the write and in its own
+    static function void check_dense(string label, longint written);
+      for (longint c = written - 1; c <= written + 2; c++) begin
+        if (!present(accept_cycles, c)) fail($sformatf("%s: no request handshake in cycle %0d, the write was performed in cycle %0d", label, c, written));
+      end
+      for (longint c = written - 1; c <= written; c++) begin
+        if (!present(return_cycles, c)) fail($sformatf("%s: no return handshake in cycle %0d, the write was performed in cycle %0d", label, c, written));
+      end
+    endfunction
+
+    // every counter twice while frozen
+    static task read_frozen(string label, output bit [31:0] value [COUNTERS]);
+      bit [31:0] again [COUNTERS];
+      read_counters(value);
+      read_counters(again);
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (again[i] != value[i]) fail($sformatf("%s: counter %0d read %0d and then %0d while frozen", label, i, value[i], again[i]));
+      end
+      $display("%s: frozen counters %0d %0d %0d %0d %0d %0d %0d %0d", label, value[0], value[1], value[2], value[3],
+               value[4], value[5], value[6], value[7]);
+    endtask
+
+    static task expect_counter(string label, int index, longint expected);
+      bit [31:0] value;
+      read_counter(index, value);
+      if (value != 32'(expected)) fail($sformatf("%s: counter %0d %0d, expected %0d", label, index, value, expected));
+    endtask
+
+    static task wait_dense(int cycles);
+      longint since;
+      since = cycle;
+      while (accept_cycles.size() < cycles || accept_cycles[accept_cycles.size() - 1] - accept_cycles[accept_cycles.size() - cycles] != cycles - 1) begin
+        @(posedge core_clk);
+        if (cycle - since > 5000) fatal("the request stream never ran at one quad a cycle");
+      end
+    endtask
+
+    static task test_freeze();
+      bit [31:0] snapshot [COUNTERS];
+      bit [31:0] value [COUNTERS];
+      bit [31:0] data;
+      bit [31:0] returned_before;
+      descriptor_t zero;
+      bit [23:0] tile;
+      longint accepted_before;
+      longint returns_before;
+      longint start;
+      longint frozen_from;
+      longint counted_from;
+      int accepts_cleared;
+      int returns_cleared;
+      int polls;
+      bit streaming;
+      zero = '0;
+      configure_l1(10, 40, 1, 3, 0, 1'b1);
+      setup_standard_views();
+      for (int v = 0; v < VIEWS; v++) view_map[v] = v / 2;
+      for (int f = 0; f < 4; f++) fill_pool(f, 8, 4096, 1'b1);
+      warm_pools(0, 3);
+      apb_expect(12'h200, 32'h0);
+      check_counters("before freeze");
+
+      // frozen while idle, with traffic behind it: the snapshot keeps the idle block's sums
+      accepted_before = accepted_count;
+      apb_write(12'h200, 32'h2);
+      apb_expect(12'h200, 32'h2);
+      apb_write(12'h220, 32'h0, 1'b1);
+      apb_write(12'h204, 32'h0, 1'b1);
+      apb_expect(12'h200, 32'h2);
+      for (int f = 0; f < 4; f++) begin
+        isolated(2 * f, pool[f][f], clean_quad(view_desc[2 * f]), 4'hf, 1'b1);
+      end
+      ready_mode = 1;
+      ready_percent = 70;
+      for (int n = 0; n < 150; n++) queue_random();
+      while (outstanding < 4) @(posedge core_clk);
+      read_frozen("idle freeze", snapshot);
+      if (snapshot[0] != 32'(accepted_before) || snapshot[1] != snapshot[0] || snapshot[2] + snapshot[3] + snapshot[4] != snapshot[0]) begin
+        fail($sformatf("idle freeze: counters 0 and 1 read %0d and %0d, counters 2, 3 and 4 add up to %0d, for %0d requests",
+                       snapshot[0], snapshot[1], snapshot[2] + snapshot[3] + snapshot[4], accepted_before));
+      end
+      wait_idle();
+      ready_mode = 0;
+      read_frozen("idle freeze, drained", value);
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (value[i] != snapshot[i]) fail($sformatf("counter %0d moved from %0d to %0d while frozen", i, snapshot[i], value[i]));
+      end
+      apb_write(12'h200, 32'h0);
+      apb_expect(12'h200, 32'h0);
+      expect_counter("cleared", 0, snapshot[0]);
+      accepts_cleared = accept_cycles.size();
+      returns_cleared = return_cycles.size();
+
+      // set with an invalidate in a stream of one quad a cycle, and cleared with another
+      streaming = 1'b1;
+      fork
+        while (streaming) begin
+          int view;
+          wait_queue_below(24);
+          view = model::random_range(0, VIEWS - 1);
+          void'(queue_request(view, pool_tile(view / 2), clean_quad(view_desc[view]), 4'hf));
+        end
+        begin
+          wait_dense(100);
+          start = cycle;
+          apb_write(12'h200, 32'h3);
+          frozen_from = control_write_cycle(start);
+          check_dense("freeze", frozen_from);
+          read_frozen("stream", value);
+          accepted_before = snapshot[0] + count_before(accept_cycles, frozen_from) - accepts_cleared;
+          returns_before = snapshot[1] + count_before(return_cycles, frozen_from) - returns_cleared;
+          if (value[0] != 32'(accepted_before) || value[1] != 32'(returns_before)) begin
+            fail($sformatf("counters 0 and 1 frozen at %0d and %0d, expected %0d and %0d with the handshakes before cycle %0d",
+                           value[0], value[1], accepted_before, returns_before, frozen_from));
+          end
+          apb_expect(12'h200, 32'h2);
+          wait_dense(100);
+          start = cycle;
+          apb_write(12'h200, 32'h1);
+          counted_from = control_write_cycle(start);
+          check_dense("clear", counted_from);
+          wait_cycles(100);
+          streaming = 1'b0;
+        end
+      join
+      wait_idle();
+      meta_fetched.delete();
+      $display("freeze: frozen from cycle %0d, counting again from cycle %0d", frozen_from, counted_from);
+      expect_counter("stream", 0, 64'(value[0]) + accept_cycles.size() - count_before(accept_cycles, counted_from));
+      expect_counter("stream", 1, 64'(value[1]) + return_cycles.size() - count_before(return_cycles, counted_from));
+
+      // a write held by an invalidate drain; the fill that the drain waits for returns during the hold and is counted
+      configure_l1(600, 600, 1, 3, 0, 1'b0);
+      tile = fresh_tile(0, 4096, surface[0]);
+      set_mode(surface[0], tile, 3, 1'b0);
+      void'(queue_request(0, tile, any_quad(), 4'hf));
+      wait_refill_request();
+      read_counter(1, returned_before);
+      apb_write(12'h200, 32'h1);
+      returns_before = returned_count;
+      start = cycle;
+      apb_write(12'h200, 32'h2);
+      if (apb_waits < 10) fail($sformatf("a CONTROL write during a drain completed after %0d wait states", apb_waits));
+      if (returned_count != returns_before + 1 || last_return_cycle <= start) begin
+        fail($sformatf("the fill that the drain waited for returned at cycle %0d, the held write started at %0d", last_return_cycle, start));
+      end
+      meta_fetched.delete();
+      apb_expect(12'h200, 32'h2);
+      read_frozen("held write", value);
+      if (value[1] != returned_before + 1) fail($sformatf("counter 1 went from %0d to %0d over a return during the held write", returned_before, value[1]));
+      configure_l1(20, 80, 1, 6, 20, 1'b1);
+
+      // freeze kept and an invalidate started by one write
+      apb_write(12'h200, 32'h3);
+      polls = 0;
+      do begin
+        apb_read(12'h200, data);
+        polls++;
+        if (polls > 200) fatal("invalidate never completed");
+      end while (data[0]);
+      meta_fetched.delete();
+      if (data != 32'h2) fail($sformatf("CONTROL read %08h after an invalidate started with freeze set", data));
+
+      // core reset while frozen, with stray beats from the release on and a request waiting for req_ready
+      ready_mode = 1;
+      ready_percent = 80;
+      for (int n = 0; n < 80; n++) queue_random();
+      while (outstanding < 4) @(posedge core_clk);
+      early_beats = 0;
+      #(0.37 * period_ns);
+      core_rst_n = 1'b0;
+      wait_cycles(12);
+      meta_fetched.delete();
+      @(negedge core_clk);
+      #(0.2 * period_ns);
+      core_rst_n = 1'b1;
+      for (int k = 0; k < 8; k++) l1_bogus_ids.push_back(8'h2f);
+      void'(queue_request(2, pool[1][0], any_quad(), 4'hf));
+      ready_mode = 0;
+      apb_expect(12'h200, 32'h0);
+      wait_idle();
+      if (early_beats != 3) fail($sformatf("%0d stray beats were sampled on the four edges after the release, expected 3", early_beats));
+      dropped_count -= early_beats;
+      check_counters("after core reset while frozen");
+      for (int n = 0; n < 60; n++) queue_random();
+      wait_idle();
+      check_counters("traffic after core reset");
+
+      // apb reset while frozen; the first transfer after the release finds freeze set
+      apb_write(12'h200, 32'h2);
+      read_frozen("before apb reset", snapshot);
+      @(posedge apb_clk);
+      #2.9;
+      apb_rst_n = 1'b0;
+      wait_cycles(APB_RESET_GRACE + 1);
+      for (int v = 0; v < VIEWS; v++) view_desc[v] = zero;
+      repeat (20) @(posedge apb_clk);
+      @(posedge apb_clk);
+      #3.3;
+      apb_rst_n = 1'b1;
+      apb_expect(12'h200, 32'h2);
+      read_frozen("after apb reset", value);
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (value[i] != snapshot[i]) fail($sformatf("counter %0d moved from %0d to %0d over an apb reset while frozen", i, snapshot[i], value[i]));
+      end
+      apb_write(12'h200, 32'h0);
+      setup_standard_views();
+      for (int f = 0; f < 4; f++) fill_pool(f, 6, 4096, 1'b1);
+      for (int n = 0; n < 100; n++) queue_random();
+      wait_idle();
+      check_counters("after freeze");
+    endtask
+
     static task test_random();
       descriptor_t next;
       int total;
@@ -2267,6 +2520,24 @@
     if (cycle > watchdog_cycles) bench::fatal("watchdog expired");
   end
 
+  // handshakes, falls of req_ready, and beats sampled on the four edges after core_rst_n rises,
+  // which the core reset still drops without counting
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      accept_cycles.delete();
+      return_cycles.delete();
+      ready_fall_cycles.delete();
+      release_edges = 0;
+    end else begin
+      if (req_valid && req_ready) accept_cycles.push_back(cycle);
+      if (ret_valid && ret_ready) return_cycles.push_back(cycle);
+      if (ready_high && !req_ready) ready_fall_cycles.push_back(cycle);
+      release_edges++;
+      if (release_edges <= 4 && rfr_valid) early_beats++;
+    end
+    ready_high = req_ready === 1'b1;
+  end
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2298,6 +2569,10 @@
     window_old_last_accept = 0;
     window_new_first_accept = 64'h7fff_ffff_ffff_ffff;
     l1_bogus_sent = 0;
+    last_return_cycle = -1;
+    release_edges = 0;
+    early_beats = 0;
+    ready_high = 1'b0;
     l1_ready_floor = 0;
     l1_requests = 0;
     l1_meta_requests = 0;
@@ -2339,20 +2614,31 @@
     bench::wait_cycles(8);
     repeat (4) @(posedge apb_clk);
 
-    case (test_name)
-      "workload": bench::test_workload();
-      "misses": bench::test_misses();
-      "outstanding": bench::test_outstanding();
-      "backpressure": bench::test_backpressure();
-      "conflicts": bench::test_conflicts();
-      "invalidate": bench::test_invalidate();
-      "credits": bench::test_credits();
-      "core_reset": bench::test_core_reset();
-      "apb_reset": bench::test_apb_reset();
-      "same_tile": bench::test_same_tile();
-      "random": bench::test_random();
-      default: bench::fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a run may name several tests, separated by commas, which run one after another
+    test_list = {test_name, ","};
+    test_start = 0;
+    for (int k = 0; k < test_list.len(); k++) begin
+      if (test_list[k] == ",") begin
+        string name;
+        name = test_list.substr(test_start, k - 1);
+        test_start = k + 1;
+        case (name)
+          "workload": bench::test_workload();
+          "misses": bench::test_misses();
+          "outstanding": bench::test_outstanding();
+          "backpressure": bench::test_backpressure();
+          "conflicts": bench::test_conflicts();
+          "invalidate": bench::test_invalidate();
+          "credits": bench::test_credits();
+          "core_reset": bench::test_core_reset();
+          "apb_reset": bench::test_apb_reset();
+          "same_tile": bench::test_same_tile();
+          "random": bench::test_random();
+          "freeze": bench::test_freeze();
+          default: bench::fail($sformatf("unknown test %s", name));
+        endcase
+      end
+    end
     bench::wait_idle();
     bench::finish_run();
   end
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,7 +5,7 @@
 +test=conflicts
 +test=invalidate
 +test=credits
-+test=core_reset
++test=core_reset,freeze
 +test=apb_reset
 +test=same_tile
 +test=random +seed=1
