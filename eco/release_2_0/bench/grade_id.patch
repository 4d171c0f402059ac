--- a/tb/holbaek_tb.sv
+++ b/tb/holbaek_tb.sv
@@ -670,7 +670,7 @@
     end else if (!top_register(address)) begin
       reply.hole = 1'b1;
     end else if (address == ADDRESS_ID) begin
-      reply.value = 32'h4842_0002;
+      reply.value = 32'h4842_0101;
     end else if (address == ADDRESS_STREAMS) begin
       reply.value = NUM_STREAMS;
     end else if (address == ADDRESS_DROPPED) begin
