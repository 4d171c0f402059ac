--- a/rtl/top/sch_finish.sv
+++ b/rtl/top/sch_finish.sv
@@ -395,6 +395,12 @@
   // Header bytes can be credited before their overhead charge lands, so while a carrier's charge
   // is on its way its F may go below zero instead of saturating, and the credit is not lost. The
   // carrier is held meanwhile, and a negative F orders above every other one. Read-back shows 0.
+  // The charge counts as on its way while it is pending or in the operand or product stage, also
+  // in a cycle in which a rebuild job of the carrier lands ahead of it. F also keeps a deficit
+  // while a live rebuild of the carrier runs, from the cycle of its snapshot, because the rebuild
+  // adds back what F took since then, credits at the new cost included. Outside that window a
+  // clamp loses nothing, since the next rebuild takes F anew from the bytes, and the snapshot
+  // then never holds a negative F.
 
   logic [NUM_CARRIERS-1:0][STATE_BITS-1:0] finish_time;
   logic [NUM_CARRIERS-1:0]                 overhead_waiting;
@@ -402,7 +408,11 @@
   always_comb begin
     for (int c = 0; c < NUM_CARRIERS; c++) begin
       finish[c] = finish_time[c][FINISH_BITS] ? '0 : finish_time[c][FINISH_BITS-1:0];
-      overhead_waiting[c] = overhead_open[c] & ~(adjust_valid & (adjust_carrier == CARRIER_BITS'(c)));
+      overhead_waiting[c] = overhead_pending[c]
+                          | (operand_valid & (operand_kind == JOB_OVERHEAD) & (operand_carrier == CARRIER_BITS'(c)))
+                          | (product_valid & (product_kind == JOB_OVERHEAD) & (product_carrier == CARRIER_BITS'(c)))
+                          | (rebuild_start & (rebuild_pick == CARRIER_BITS'(c)))
+                          | (rebuild_active & rebuild_live & (rebuild_carrier == CARRIER_BITS'(c)));
     end
   end
 
@@ -555,7 +565,18 @@
        && setting_cost[c][0] != '0 && setting_cost[c][1] != '0) |-> outstanding[c] == '0);
 
     a_deficit_only_while_charging: assert property (@(posedge clk) disable iff (!rst_n)
-      finish_time[c][FINISH_BITS] |-> overhead_open[c]);
+      finish_time[c][FINISH_BITS] |-> overhead_open[c] | rebuild_busy[c]);
+
+    // A credit that takes F below zero while bytes remain is never dropped, but while a rebuild
+    // waits for its snapshot
+    a_deficit_kept: assert property (@(posedge clk) disable iff (!rst_n)
+      (outstanding_next[c] != '0 && $signed(charged[c] ? finish_charged[c] : finish_base[c]) < 0
+       && !(rebuild_request[c] && !(rebuild_start && rebuild_pick == CARRIER_BITS'(c))))
+      |-> finish_next[c][FINISH_BITS]);
+
+    // The snapshot reads F clamped at zero, so F must not be below zero when it is taken
+    a_snapshot_not_negative: assert property (@(posedge clk) disable iff (!rst_n)
+      (rebuild_start && rebuild_pick == CARRIER_BITS'(c)) |-> !finish_time[c][FINISH_BITS]);
 
     a_overhead_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
       overhead_valid[c] |-> !overhead_pending[c]);
