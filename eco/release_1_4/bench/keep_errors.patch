--- a/tb/holbaek_tb.sv
+++ b/tb/holbaek_tb.sv
@@ -340,6 +340,7 @@
 
   // Ingress monitor
   bit     ingress_in_packet = 1'b0;
+  bit     ingress_keep_error = 1'b0;
   int     ingress_kind = KIND_DROPPED;
   Packet  ingress_packet;
   bit     capture_replies = 1'b0;
@@ -669,7 +670,7 @@
     end else if (!top_register(address)) begin
       reply.hole = 1'b1;
     end else if (address == ADDRESS_ID) begin
-      reply.value = 32'h4842_0001;
+      reply.value = 32'h4842_0002;
     end else if (address == ADDRESS_STREAMS) begin
       reply.value = NUM_STREAMS;
     end else if (address == ADDRESS_DROPPED) begin
@@ -738,6 +739,7 @@
     int key;
     if (!ingress_in_packet) begin
       ingress_in_packet = 1'b1;
+      ingress_keep_error = 1'b0;
       stream = beat.user[4:0];
       if (beat.user[5]) begin
         ingress_kind = KIND_CONFIG;
@@ -761,8 +763,11 @@
         model_packets[stream]++;
       end
     end
-    if (!beat.last && beat.keep != 4'hF) model_keep_errors++;
-    if (beat.last && !(beat.keep inside {4'h1, 4'h3, 4'h7, 4'hF})) model_keep_errors++;
+    // Release 1.4 counts a packet once, at its first beat with a keep error
+    if ((!beat.last && beat.keep != 4'hF) || (beat.last && !(beat.keep inside {4'h1, 4'h3, 4'h7, 4'hF}))) begin
+      if (!ingress_keep_error) model_keep_errors++;
+      ingress_keep_error = 1'b1;
+    end
     if (ingress_kind == KIND_CONFIG) begin
       config_beat(beat.data, beat.keep);
     end else begin
@@ -1561,6 +1566,12 @@
     for (int i = 0; i < 8192; i++) replies_file[i] = '1;
     $readmemh("tests/cases/config_commands.hex", commands_file);
     $readmemh("tests/cases/config_replies.hex", replies_file);
+
+    // The model's vectors hold revision 0x01 in the reply to ID, and release 1.4 reads 0x02
+    for (int i = 0; i + 6 <= 8192 && replies_file[i] !== '1; i += 6) begin
+      if (replies_file[i][7:0] == 8'h80 && replies_file[i + 1][7:0] == 8'h00) replies_file[i + 5] = 16'h0002;
+    end
+
     for (int i = 0; i < 1024 && commands_file[i] !== '1; i++) commands.push_back(commands_file[i][31:0]);
     if (commands.size() == 0) begin
       report_error("tests/cases/config_commands.hex is missing or holds no command");
