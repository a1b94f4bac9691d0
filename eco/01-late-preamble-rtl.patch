--- a/rtl/lane/bmrx_lane.v
+++ b/rtl/lane/bmrx_lane.v
@@ -125,6 +125,7 @@
     wire [12:0]  y_tap;
     wire         acq_done;
     wire         acq_found;
+    wire         acq_late;
     wire [6:0]   acq_timing;
     wire         acq_swap;
     wire         acq_stored_used;
@@ -156,6 +157,7 @@
         .y_tap(y_tap),
         .done(acq_done),
         .found(acq_found),
+        .late(acq_late),
         .timing(acq_timing),
         .swap(acq_swap),
         .stored_used(acq_stored_used),
@@ -274,6 +276,7 @@
         .cfg(cfg),
         .acq_done(acq_done),
         .acq_found(acq_found),
+        .acq_late(acq_late),
         .acq_timing(acq_timing),
         .acq_swap(acq_swap),
         .acq_stored_used(acq_stored_used),
--- a/rtl/lane/lane_acq_peak.v
+++ b/rtl/lane/lane_acq_peak.v
@@ -10,7 +10,8 @@
     output reg  [103:0]  held,
     output wire [14:0]   metric,
     output wire          take_first,
-    output wire          take_second
+    output wire          take_second,
+    output reg           late
 );
 
     // correlation at position n is compared when age is n + 4
@@ -55,6 +56,23 @@
         end
     end
 
+    // a burst that starts after the window keeps rising past the window's last position, so a metric of more than
+    // 1.5 times the best from there up to two positions before the best's repeat in the second half marks it late
+    wire        guard = (age > SEARCH_LAST_AGE) && ({1'b0, age} <= {2'b00, position} + 9'd128);
+    wire [16:0] metric_twice = {1'b0, metric, 1'b0};
+    wire [16:0] best_thrice = {2'b00, best} + {1'b0, best, 1'b0};
+    wire        rising = (metric_twice > best_thrice);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            late <= 1'b0;
+        end else if (age == SEARCH_FIRST_AGE) begin
+            late <= 1'b0;
+        end else if (guard && rising) begin
+            late <= 1'b1;
+        end
+    end
+
     always @(posedge clk) begin
         if (replace) begin
             best <= metric;
--- a/rtl/lane/lane_acquisition.v
+++ b/rtl/lane/lane_acquisition.v
@@ -20,6 +20,7 @@
     output wire [12:0]   y_tap,
     output wire          done,
     output wire          found,
+    output wire          late,
     output wire [6:0]    timing,
     output wire          swap,
     output wire          stored_used,
@@ -125,7 +126,8 @@
         .held(held),
         .metric(metric_now),
         .take_first(take_first),
-        .take_second(take_second)
+        .take_second(take_second),
+        .late(late)
     );
 
     lane_acq_polarization u_polarization (
--- a/rtl/lane/lane_burst_ctrl.v
+++ b/rtl/lane/lane_burst_ctrl.v
@@ -17,6 +17,7 @@
     /* verilator lint_on UNUSEDSIGNAL */
     input  wire          acq_done,
     input  wire          acq_found,
+    input  wire          acq_late,
     input  wire [6:0]    acq_timing,
     input  wire          acq_swap,
     input  wire          acq_stored_used,
@@ -168,7 +169,9 @@
 
     // a slot that ends before its first payload sample arrived fails the burst
     wire        abort = slot_end && ((state == ACQUIRE) || (state == TRAIN)) && (!decided || ($signed(offset) < $signed(PAYLOAD_ARRIVAL)));
-    wire        miss = acq_done && !acq_found && (state == ACQUIRE);
+    // a found preamble that came after the window fails like a missed one
+    wire        reject = decided && acq_found && acq_late && (state == ACQUIRE);
+    wire        miss = (acq_done && !acq_found && (state == ACQUIRE)) || reject;
 
     wire wb_active = (state == DRAIN) && (drain_count >= WRITEBACK_FIRST) && (drain_count <= WRITEBACK_LAST);
     wire wb_final = (state == DRAIN) && (drain_count == WRITEBACK_LAST);
@@ -229,7 +232,7 @@
             end else if (acq_done) begin
                 decided <= 1'b1;
             end
-            if (slot_start || abort || stream_final) begin
+            if (slot_start || abort || stream_final || reject) begin
                 streaming <= 1'b0;
             end else if (acq_done && acq_found && (state == ACQUIRE)) begin
                 streaming <= 1'b1;
@@ -313,7 +316,7 @@
             late_seeds <= 8'd0;
         end else begin
             if (conclude_fail || conclude_good) begin
-                result <= {2'b00, abort, acq_stored_used, acq_swap, conclude_fail, conclude_good, decided && acq_found};
+                result <= {1'b0, reject, abort, acq_stored_used, acq_swap, conclude_fail, conclude_good, decided && acq_found && !reject};
                 last_metric <= acq_metric;
                 last_frequency <= acq_frequency;
                 last_timing <= acq_timing;
