--- a/rtl/common/hb_revision.sv
+++ b/rtl/common/hb_revision.sv
@@ -0,0 +1,32 @@
+// Revision field of tie cells, one tie-high and one tie-low per bit
+//
+// Both cells of a bit are drawn in every revision, so that a metal-only change moves the bit's net
+// from one cell's output to the other's. The cell that does not drive the bit has its output open,
+// so synthesis and layout must keep all 16 cells by name.
+module hb_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  for (genvar i = 0; i < 8; i++) begin : g_bit
+    if (REVISION[i]) begin : g_cells
+      sg13g2_tiehi u_high (
+        .L_HI(revision[i])
+      );
+
+      sg13g2_tielo u_low (
+        .L_LO()
+      );
+    end else begin : g_cells
+      sg13g2_tiehi u_high (
+        .L_HI()
+      );
+
+      sg13g2_tielo u_low (
+        .L_LO(revision[i])
+      );
+    end
+  end
+
+endmodule
--- a/rtl/top/sch_config.sv
+++ b/rtl/top/sch_config.sv
@@ -55,7 +55,8 @@
   localparam int CARRIER_BITS = $clog2(NUM_CARRIERS);
   localparam int REPLY_DEPTH = 4;
   localparam int REPLY_BITS = $clog2(REPLY_DEPTH);
-  localparam logic [31:0] ID_VALUE = 32'h4842_0001;
+  localparam logic [23:0] ID_PREFIX = 24'h484200;
+  localparam logic [7:0] REVISION = 8'h01;
   localparam logic [MODCOD_BITS-1:0] RESET_MODCOD = 5'd7;
   localparam logic [COST_BITS-1:0] RESET_COST = 14'h0080;
 
@@ -317,6 +318,16 @@
     end
   end
 
+  // Revision field
+
+  logic [7:0] revision;
+
+  hb_revision #(
+    .REVISION(REVISION)
+  ) u_revision (
+    .revision(revision)
+  );
+
   // Top register read
   //
   // A MODCOD read right after a MODCOD write already shows the new pending setting.
@@ -334,7 +345,7 @@
     read_mapped = 1'b1;
     if (general_space) begin
       case (offset[2:0])
-        3'd0: read_value = ID_VALUE;
+        3'd0: read_value = {ID_PREFIX, revision};
         3'd1: read_value = 32'(NUM_STREAMS);
         3'd2: read_value = dropped_count;
         3'd3: read_value = keep_error_count;
