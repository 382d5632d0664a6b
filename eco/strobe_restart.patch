--- rtl/lane_slot_timer.sv
+++ rtl/lane_slot_timer.sv
@@ -4,16 +4,25 @@
     input  logic       clk_core,
     input  logic       rst_n,
     input  logic       lane_in_strobe,
-    output logic [2:0] phase
+    output logic [2:0] phase,
+    output logic       slot_live
 );
 
-    logic started;
+    // Slots left to run without a strobe. A strobe sets the count to
+    // RUN_ON_SLOTS and each phase 0 without one takes one off, so that the
+    // visits, requests and answers already under way end before the phase
+    // holds at 0, as it does from reset, until the next strobe.
+    localparam logic [2:0] RUN_ON_SLOTS = 3'd4;
+
+    logic [2:0] remaining;
 
     always_ff @(posedge clk_core or negedge rst_n) begin
         if (!rst_n) begin
-            started <= 1'b0;
+            remaining <= 3'd0;
         end else if (lane_in_strobe) begin
-            started <= 1'b1;
+            remaining <= RUN_ON_SLOTS;
+        end else if (phase == 3'd0 && remaining != 3'd0) begin
+            remaining <= remaining - 3'd1;
         end
     end
 
@@ -25,9 +34,12 @@
             phase <= 3'd1;
         end else if (phase == 3'd6) begin
             phase <= 3'd0;
-        end else if (phase != 3'd0 || started) begin
+        end else if (phase != 3'd0 || remaining != 3'd0) begin
             phase <= phase + 3'd1;
         end
     end
 
+    // the slot opened with a strobe
+    assign slot_live = (remaining == RUN_ON_SLOTS);
+
 endmodule
--- rtl/map_lane.sv
+++ rtl/map_lane.sv
@@ -50,6 +50,7 @@
     logic [6:0][11:0] pass;
     logic [11:0] pass_last;
     logic [2:0]  phase;
+    logic        slot_live;
     logic        seq_tu;
     logic [6:0]  seq_trib;
     logic [1:0]  seq_frame;
@@ -152,7 +153,8 @@
         .clk_core       (clk_core),
         .rst_n          (rst_core_n),
         .lane_in_strobe (lane_in_strobe),
-        .phase          (phase)
+        .phase          (phase),
+        .slot_live      (slot_live)
     );
 
     slot_sequencer u_sequencer (
@@ -180,6 +182,7 @@
         .cfg_lane_mode   (lane_mode),
         .cfg_lane_enable (lane_enable),
         .cfg_ready       (cfg_ready),
+        .slot_live       (slot_live),
         .cal_trib        (cal_trib),
         .cal_valid       (cal_valid)
     );
--- rtl/tributary_calendar.sv
+++ rtl/tributary_calendar.sv
@@ -7,6 +7,7 @@
     input  logic       cfg_lane_mode,
     input  logic       cfg_lane_enable,
     input  logic       cfg_ready,
+    input  logic       slot_live,
     output logic [6:0] cal_trib,
     output logic       cal_valid
 );
@@ -15,18 +16,25 @@
 
     assign last_trib = cfg_lane_mode ? 7'd83 : 7'd62;
 
-    // step at the end of every slot
+    // Step at the end of every slot that opened with a strobe. A slot
+    // without one leaves T_c where it is and makes the next slot's visit
+    // invalid, so that the calendar goes on after a restart with the
+    // tributary after the last one visited.
     always_ff @(posedge clk_core or negedge rst_n) begin
         if (!rst_n) begin
             cal_trib <= 7'd0;
             cal_valid <= 1'b0;
         end else if (phase == 3'd6) begin
-            if (cal_trib >= last_trib) begin
-                cal_trib <= 7'd0;
+            if (slot_live) begin
+                if (cal_trib >= last_trib) begin
+                    cal_trib <= 7'd0;
+                end else begin
+                    cal_trib <= cal_trib + 7'd1;
+                end
+                cal_valid <= cfg_lane_enable & cfg_ready;
             end else begin
-                cal_trib <= cal_trib + 7'd1;
+                cal_valid <= 1'b0;
             end
-            cal_valid <= cfg_lane_enable & cfg_ready;
         end
     end
 
