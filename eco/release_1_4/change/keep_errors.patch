--- a/rtl/top/sch_config.sv
+++ b/rtl/top/sch_config.sv
@@ -56,7 +56,7 @@
   localparam int REPLY_DEPTH = 4;
   localparam int REPLY_BITS = $clog2(REPLY_DEPTH);
   localparam logic [23:0] ID_PREFIX = 24'h484200;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [MODCOD_BITS-1:0] RESET_MODCOD = 5'd7;
   localparam logic [COST_BITS-1:0] RESET_COST = 14'h0080;
 
--- a/rtl/top/sch_select.sv
+++ b/rtl/top/sch_select.sv
@@ -150,7 +150,25 @@
   assign queue_tag = beat_first ? {beat_stream, sequence_read} : held_tag;
 
   assign packet_dropped = beat_taken & ~beat_config & beat_first & mask_zero;
-  assign keep_error_seen = beat_taken & beat_keep_error;
+
+  // Keep errors, once per packet
+  // The flag holds a counted keep error until a first beat is at this stage, so it needs no clear at
+  // the packet's last beat and reads only ingress registers besides the counted event.
+  logic keep_error_beat;
+  logic keep_error_counted;
+  logic packet_counted;
+
+  assign keep_error_beat = beat_taken & beat_keep_error;
+  assign packet_counted = keep_error_counted & ~(beat_valid & beat_first);
+  assign keep_error_seen = keep_error_beat & ~packet_counted;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      keep_error_counted <= 1'b0;
+    end else begin
+      keep_error_counted <= keep_error_beat | packet_counted;
+    end
+  end
 
   // Sequence numbers and packet counts, one clock gate per stream
 
