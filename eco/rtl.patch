--- a/rtl/dsv_registers.sv
+++ b/rtl/dsv_registers.sv
@@ -171,6 +171,22 @@
     assign descriptor_stencil_clear[v] = stencil_clear;
   end
 
+  // counter freeze; an event is sampled as none when freeze will be 1 in the cycle that counts it
+  logic freeze;
+  logic freeze_next;
+  logic control_write;
+
+  assign control_write = write & ~access_error & (page == PAGE_CONTROL) & (word == 3'd0);
+  assign freeze_next = control_write ? access_write_data[1] : freeze;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      freeze <= 1'b0;
+    end else begin
+      freeze <= freeze_next;
+    end
+  end
+
   // event counters
   logic [31:0]          counter [COUNTERS];
   logic [2:0]           increment [COUNTERS];
@@ -188,11 +204,11 @@
       dropped_q <= 1'b0;
       slice_events_q <= '0;
     end else begin
-      accepted_q <= quad_accepted;
-      returned_q <= quad_returned;
-      meta_miss_q <= meta_miss;
-      dropped_q <= beat_dropped;
-      slice_events_q <= slice_events;
+      accepted_q <= quad_accepted & ~freeze_next;
+      returned_q <= quad_returned & ~freeze_next;
+      meta_miss_q <= meta_miss & ~freeze_next;
+      dropped_q <= beat_dropped & ~freeze_next;
+      slice_events_q <= freeze_next ? '0 : slice_events;
     end
   end
 
@@ -254,7 +270,7 @@
       case (page)
         PAGE_DESCRIPTOR: access_read_data = descriptor_word;
         PAGE_STAGING: access_read_data = staging_word;
-        PAGE_CONTROL: access_read_data = (word == 3'd0) ? {31'b0, invalidate_busy} : {30'b0, drain_busy, idle};
+        PAGE_CONTROL: access_read_data = (word == 3'd0) ? {30'b0, freeze, invalidate_busy} : {30'b0, drain_busy, idle};
         default: access_read_data = counter[word];
       endcase
     end
