--- a/tb/holbaek_tb.sv
+++ b/tb/holbaek_tb.sv
@@ -670,7 +670,7 @@
     end else if (!top_register(address)) begin
       reply.hole = 1'b1;
     end else if (address == ADDRESS_ID) begin
-      reply.value = 32'h4842_0002;
+      reply.value = 32'h4842_0003;
     end else if (address == ADDRESS_STREAMS) begin
       reply.value = NUM_STREAMS;
     end else if (address == ADDRESS_DROPPED) begin
@@ -1567,9 +1567,13 @@
     $readmemh("tests/cases/config_commands.hex", commands_file);
     $readmemh("tests/cases/config_replies.hex", replies_file);
 
-    // The model's vectors hold revision 0x01 in the reply to ID, and release 1.4 reads 0x02
+    // The model's vectors hold grade 0x00 and revision 0x01 in the reply to ID, and the
+    // 134.4 MHz grade reads grade 0x00 and revision 0x03
     for (int i = 0; i + 6 <= 8192 && replies_file[i] !== '1; i += 6) begin
-      if (replies_file[i][7:0] == 8'h80 && replies_file[i + 1][7:0] == 8'h00) replies_file[i + 5] = 16'h0002;
+      if (replies_file[i][7:0] == 8'h80 && replies_file[i + 1][7:0] == 8'h00) begin
+        replies_file[i + 4] = 16'h0000;
+        replies_file[i + 5] = 16'h0003;
+      end
     end
 
     for (int i = 0; i < 1024 && commands_file[i] !== '1; i++) commands.push_back(commands_file[i][31:0]);
