--- a/rtl/carrier/car_buffer.sv
+++ b/rtl/carrier/car_buffer.sv
@@ -61,9 +61,28 @@
   );
 
   // Read capture
-  // The output is registered every cycle with nothing in front of the flops, because the macro's
-  // clock-to-output leaves no room for a load enable. The macro holds its output until its next read.
-  always_ff @(posedge clk) begin
+  // Nothing may stand in front of the flops, because the macro's clock-to-output leaves no room for
+  // a load enable. The macro holds its output until its next read, so the flops take their clock
+  // only in the cycle after a read, from a gate whose enable is a flop.
+  logic read_issued;
+  logic read_clock;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_issued <= 1'b0;
+    end else begin
+      read_issued <= enable_held & ~write_held;
+    end
+  end
+
+  hb_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_issued),
+    .scan_en(scan_en),
+    .gated_clk(read_clock)
+  );
+
+  always_ff @(posedge read_clock) begin
     read_word <= sram_read_data;
   end
 
--- a/rtl/carrier/car_counters.sv
+++ b/rtl/carrier/car_counters.sv
@@ -22,11 +22,20 @@
   localparam int INDEX_BITS = $clog2(NUM_STREAMS);
 
   // Update register, with the stream decoded to one row select
+  // It loads while an update enters or leaves it. The select then clears as it would every cycle.
   logic [NUM_STREAMS-1:0] read_select;
   logic                   read_start;
   logic [2:0]             read_bytes;
+  logic                   read_clock;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  hb_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(count_valid | (|read_select)),
+    .scan_en(scan_en),
+    .gated_clk(read_clock)
+  );
+
+  always_ff @(posedge read_clock or negedge rst_n) begin
     if (!rst_n) begin
       read_select <= '0;
     end else begin
@@ -36,7 +45,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clock) begin
     read_start <= count_start;
     read_bytes <= count_bytes;
   end
@@ -66,10 +75,22 @@
   end
 
   assign forward = |(read_select & update_select);
+
+  // Sums stage
+  // It loads while a row is read or written back. In other cycles the held row and the select are
+  // not read, and the select is already clear.
+  logic update_clock;
+
+  hb_clock_gate u_update_gate (
+    .clk(clk),
+    .enable((|read_select) | (|update_select)),
+    .scan_en(scan_en),
+    .gated_clk(update_clock)
+  );
   assign packets_sum = packets_held + {31'd0, update_start};
   assign bytes_sum = bytes_held + {29'd0, update_bytes};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge update_clock or negedge rst_n) begin
     if (!rst_n) begin
       update_select <= '0;
     end else begin
@@ -77,7 +98,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge update_clock) begin
     update_start <= read_start;
     update_bytes <= read_bytes;
     packets_held <= forward ? packets_sum : packets_row;
--- a/rtl/carrier/car_input.sv
+++ b/rtl/carrier/car_input.sv
@@ -35,8 +35,10 @@
   localparam int WORD_BITS = TAG_BITS + 37;
 
   // Input register
+  // The word loads only with q_valid. Nothing reads it while in_valid is low.
   logic                 in_valid;
   logic [WORD_BITS-1:0] in_word;
+  logic                 word_clock;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -46,7 +48,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  hb_clock_gate u_word_gate (
+    .clk(clk),
+    .enable(q_valid),
+    .scan_en(scan_en),
+    .gated_clk(word_clock)
+  );
+
+  always_ff @(posedge word_clock) begin
     in_word <= {q_tag, q_eop, q_sop, q_nbytes, q_data};
   end
 
--- a/rtl/carrier/car_taglog.sv
+++ b/rtl/carrier/car_taglog.sv
@@ -96,7 +96,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The port registers load only for an access, since the macro ignores them otherwise.
+  logic port_clock;
+
+  hb_clock_gate u_port_gate (
+    .clk(clk),
+    .enable(tag_valid | log_issue),
+    .scan_en(scan_en),
+    .gated_clk(port_clock)
+  );
+
+  always_ff @(posedge port_clock) begin
     a_address <= {slot, 1'b0};
     a_data <= tag[23:8];
     b_address <= tag_valid ? {slot, 1'b1} : log_address;
@@ -118,7 +128,28 @@
   );
 
   // Read capture at the macro pins, with no logic in front of the flops
-  always_ff @(posedge clk) begin
+  // Read capture
+  // The macro holds its output until its next read, so the flops take their clock only in the
+  // cycle after one.
+  logic log_read;
+  logic log_clock;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      log_read <= 1'b0;
+    end else begin
+      log_read <= b_enable & ~b_write;
+    end
+  end
+
+  hb_clock_gate u_log_gate (
+    .clk(clk),
+    .enable(log_read),
+    .scan_en(scan_en),
+    .gated_clk(log_clock)
+  );
+
+  always_ff @(posedge log_clock) begin
     log_data <= b_read_data;
   end
 
