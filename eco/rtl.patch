--- a/rtl/dsv_registers.sv
+++ b/rtl/dsv_registers.sv
@@ -213,12 +213,26 @@
     end
   end
 
+  // counter freeze
+  logic freeze;
+  logic control_write;
+
+  assign control_write = write & ~access_error & (page == PAGE_CONTROL) & (word == 3'd0);
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      freeze <= 1'b0;
+    end else if (control_write) begin
+      freeze <= access_write_data[1];
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (!core_rst_n) begin
         counter[i] <= '0;
       end else begin
-        counter[i] <= counter[i] + 32'(increment[i]);
+        counter[i] <= counter[i] + (freeze ? 32'd0 : 32'(increment[i]));
       end
     end
   end
@@ -254,7 +268,7 @@
       case (page)
         PAGE_DESCRIPTOR: access_read_data = descriptor_word;
         PAGE_STAGING: access_read_data = staging_word;
-        PAGE_CONTROL: access_read_data = (word == 3'd0) ? {31'b0, invalidate_busy} : {30'b0, drain_busy, idle};
+        PAGE_CONTROL: access_read_data = (word == 3'd0) ? {30'b0, freeze, invalidate_busy} : {30'b0, drain_busy, idle};
         default: access_read_data = counter[word];
       endcase
     end
