--- rtl/demapper.sv
+++ rtl/demapper.sv
@@ -118,6 +118,8 @@
     logic        collecting;
     logic [7:0]  forward_read_pointer;
     logic        forward_toggle;
+    logic        forward_hit;
+    logic        restart_due;
     logic [8:0]  fill_difference;
     logic        c1_zero;
     logic        c2_zero;
@@ -293,8 +295,17 @@
     end
 
     // take the desynchronizer's fields from its write in phase 4
-    assign forward_read_pointer = (cal_write_valid && cal_write_trib == seq_trib) ? cal_write_read_pointer : context_read_data[18:11];
-    assign forward_toggle = (cal_write_valid && cal_write_trib == seq_trib) ? cal_write_toggle : context_read_data[40];
+    assign forward_hit = cal_write_valid && (cal_write_trib == seq_trib);
+    assign forward_read_pointer = forward_hit ? cal_write_read_pointer : context_read_data[18:11];
+    assign forward_toggle = forward_hit ? cal_write_toggle : context_read_data[40];
+
+    // Until its first visit in a new enable epoch, a tributary's store counts
+    // as empty. That visit restarts it at the write pointer from before the
+    // lane byte of its slot, even when it is read in this byte's own slot and
+    // comes after the byte, so a byte is checked and written against its own
+    // write pointer. The read pointer in word B still dates from before the
+    // enable fell, because no visit is made while it is low.
+    assign restart_due = !forward_hit && (context_read_data[43:42] != lane_epoch);
     assign fill_difference = {1'b0, context_read_data[7:0]} - {1'b0, forward_read_pointer};
 
     // S bits are data when the C bits vote 0
@@ -350,13 +361,18 @@
     always_ff @(posedge clk_core) begin
         if (phase == 3'd5) begin
             write_pointer <= context_read_data[7:0];
-            read_pointer <= forward_read_pointer;
             slip_toggle <= forward_toggle;
             slip_seen <= context_read_data[41];
-            if (fill_difference[8]) begin
-                fill <= fill_difference[7:0] + 8'(POINTER_LIMIT);
+            if (restart_due) begin
+                read_pointer <= context_read_data[7:0];
+                fill <= 8'd0;
             end else begin
-                fill <= fill_difference[7:0];
+                read_pointer <= forward_read_pointer;
+                if (fill_difference[8]) begin
+                    fill <= fill_difference[7:0] + 8'(POINTER_LIMIT);
+                end else begin
+                    fill <= fill_difference[7:0];
+                end
             end
             if (context_read_data[7:0] >= 8'(STORE_BITS)) begin
                 write_position <= 7'(context_read_data[7:0] - 8'(STORE_BITS));
