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
@@ -2034,6 +2045,132 @@
     audit();
   endtask
 
+  // Keep errors, once per packet
+  task automatic queue_keep_packet(logic [5:0] user, logic [3:0] keeps[$], int gaps[$]);
+    foreach (keeps[b]) queue_beat({4{8'(b + 1)}}, keeps[b], user, b == keeps.size() - 1, 1'b0, gaps[b]);
+  endtask
+
+  // Counts at the start of a case, in the model and as read
+  int unsigned keep_case_model;
+  int unsigned keep_case_read;
+
+  task automatic start_keep_case();
+    int addresses[$] = '{ADDRESS_KEEP_ERRORS};
+    probe_reads(addresses);
+    keep_case_model = model_keep_errors;
+    keep_case_read = (probe_value.size() == 1) ? probe_value[0] : 0;
+  endtask
+
+  // Ingress must not be held while a case's beats go in, because a held beat would fill the idle
+  // cycles that the case leaves at the select stage. Each case also judges the rise of its own
+  // read, because the scoreboard carries an earlier miscount into every later read.
+  task automatic finish_keep_case(string what, int packets);
+    bit [31:0] commands[$];
+    int addresses[$] = '{ADDRESS_KEEP_ERRORS};
+    int held = 0;
+    int unsigned rise;
+    while (send_queue.size() > 0 || s_axis_tvalid || send_idle > 0) begin
+      @(posedge clk);
+      if (!s_axis_tready) held++;
+    end
+    if (held > 0) report_error($sformatf("keep errors, %s: ingress held for %0d cycles", what, held));
+    if (model_keep_errors - keep_case_model != packets) begin
+      report_error($sformatf("keep errors, %s: the model counted %0d packets, the case has %0d",
+                             what, model_keep_errors - keep_case_model, packets));
+    end
+
+    commands.push_back(command_read(ADDRESS_KEEP_ERRORS));
+    commands.push_back(command_read(ADDRESS_DROPPED));
+    commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
+    queue_config(commands);
+    wait_sent();
+    probe_reads(addresses);
+    if (probe_value.size() != 1) return;
+    rise = probe_value[0] - keep_case_read;
+    $display("keep errors, %s: KEEP_ERRORS rose by %0d to %0d", what, rise, probe_value[0]);
+    if (rise != packets) report_error($sformatf("keep errors, %s: KEEP_ERRORS rose by %0d, expected %0d", what, rise, packets));
+    keep_case_model = model_keep_errors;
+    keep_case_read = probe_value[0];
+  endtask
+
+  task automatic case_keep_errors();
+    logic [5:0] data_user = 6'(3);
+    logic [5:0] dropped_user = 6'(MAPPED_STREAMS + 1);
+    logic [5:0] config_user = 6'b100000;
+    logic [3:0] keeps[$];
+    int gaps[$];
+
+    start_keep_case();
+
+    keeps = '{4'b0111, 4'b1110, 4'b1111, 4'b0011};
+    gaps = '{0, 1, 0, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("bad first beat, one idle cycle, bad beat", 1);
+
+    keeps = '{4'b0111, 4'b0000, 4'b0101};
+    gaps = '{0, 0, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("bad beats back to back", 1);
+
+    keeps = '{4'b1110, 4'b0111, 4'b1111, 4'b0011};
+    gaps = '{0, 2, 0, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("two idle cycles", 1);
+
+    keeps = '{4'b0000, 4'b1110, 4'b0101};
+    gaps = '{0, 5, 3};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("five and three idle cycles, three bad beats", 1);
+
+    keeps = '{4'b1111, 4'b0111, 4'b1110, 4'b1111, 4'b0001};
+    gaps = '{0, 0, 1, 0, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b1111, 4'b0111, 4'b1011};
+    gaps = '{0, 0, 1};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("first bad beat after the first beat", 2);
+
+    keeps = '{4'b0101};
+    gaps = '{0};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b0000};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b1011};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b0111, 4'b0111, 4'b0011};
+    gaps = '{0, 1, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("one-beat bad packets back to back", 4);
+
+    keeps = '{4'b0101};
+    gaps = '{0};
+    queue_keep_packet(data_user, keeps, gaps);
+    gaps = '{1};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b0111, 4'b0011};
+    gaps = '{2, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    keeps = '{4'b1111, 4'b0111, 4'b0011};
+    gaps = '{1, 0, 0};
+    queue_keep_packet(data_user, keeps, gaps);
+    finish_keep_case("bad packets with idle cycles between them", 4);
+
+    // Reads inside the packet see the count of its first bad beat
+    queue_beat(command_read(ADDRESS_ID), 4'b0111, config_user, 1'b0, 1'b0, 0);
+    queue_beat(command_read(ADDRESS_KEEP_ERRORS), 4'b1111, config_user, 1'b0, 1'b0, 1);
+    queue_beat(command_read(ADDRESS_ID), 4'b1110, config_user, 1'b0, 1'b0, 1);
+    queue_beat(command_read(ADDRESS_KEEP_ERRORS), 4'b1111, config_user, 1'b1, 1'b0, 2);
+    finish_keep_case("configuration packet", 1);
+
+    keeps = '{4'b0111, 4'b1110, 4'b1111, 4'b0011};
+    gaps = '{0, 1, 0, 0};
+    queue_keep_packet(dropped_user, keeps, gaps);
+    keeps = '{4'b1111, 4'b0000, 4'b0101};
+    gaps = '{0, 0, 2};
+    queue_keep_packet(dropped_user, keeps, gaps);
+    finish_keep_case("dropped packets", 2);
+  endtask
+
   // 8. Bad inputs
   task automatic test_bad_inputs();
     bit [31:0] commands[$];
@@ -2050,6 +2187,7 @@
     plan_full_rate(12, 18, 20, 24);
     for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = (s < MAPPED_STREAMS) ? 4'h1 + (s % 15) : 4'h0;
     send_plan();
+    case_keep_errors();
 
     for (int i = 0; i < 300; i++) begin
       pick = random_range(0, 99);
