--- a/rtl/top/holbaek_sch.sv
+++ b/rtl/top/holbaek_sch.sv
@@ -256,6 +256,7 @@
   sch_config u_config (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .command_valid(command_valid),
     .command(beat_data),
     .command_keep_full(beat_keep_full),
--- a/rtl/top/sch_bank.sv
+++ b/rtl/top/sch_bank.sv
@@ -60,7 +60,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The port A address loads only with a write.
+  logic write_clock;
+
+  hb_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write),
+    .scan_en(scan_en),
+    .gated_clk(write_clock)
+  );
+
+  always_ff @(posedge write_clock) begin
     write_address_q <= write_pointer[7:0];
   end
 
@@ -168,10 +178,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Each stage of the read pipeline loads only behind a valid word, from a gate of its own. The
+  // bank holds its output until its next read, so the capture at the pins loads only in the cycle
+  // after a read. While q_valid is low the partition reads none of its q_ inputs.
+  logic issue_clock;
+  logic access_clock;
+  logic output_clock;
+
+  hb_clock_gate u_issue_gate (
+    .clk(clk),
+    .enable(issue),
+    .scan_en(scan_en),
+    .gated_clk(issue_clock)
+  );
+
+  hb_clock_gate u_access_gate (
+    .clk(clk),
+    .enable(read_enable_q),
+    .scan_en(scan_en),
+    .gated_clk(access_clock)
+  );
+
+  hb_clock_gate u_output_gate (
+    .clk(clk),
+    .enable(access_valid),
+    .scan_en(scan_en),
+    .gated_clk(output_clock)
+  );
+
+  always_ff @(posedge issue_clock) begin
     read_address_q <= read_pointer[7:0];
     read_meta <= issue_meta;
+  end
+
+  always_ff @(posedge access_clock) begin
     access_meta <= read_meta;
+  end
+
+  always_ff @(posedge output_clock) begin
     output_meta <= access_meta;
     q_data <= bank_read_data;
   end
--- a/rtl/top/sch_config.sv
+++ b/rtl/top/sch_config.sv
@@ -9,6 +9,7 @@
 (
   input  logic                                          clk,
   input  logic                                          rst_n,
+  input  logic                                          scan_en,
 
   // Command at the select stage
   input  logic                                          command_valid,
@@ -155,32 +156,14 @@
         active_modcod[c] <= RESET_MODCOD;
         pending_modcod[c] <= RESET_MODCOD;
         pending[c] <= 1'b0;
-        staged_cost[c] <= RESET_COST;
         latest_cost[c] <= RESET_COST;
-        latest_cost_delayed[c] <= RESET_COST;
-        pending_cost[c] <= RESET_COST;
-        pending_modcod_delayed[c] <= RESET_MODCOD;
-        pending_modcod_switch[c] <= RESET_MODCOD;
         modcod_recent[c] <= 1'b0;
         modcod_recent_delayed[c] <= 1'b0;
-        skew[c] <= '1;
       end
     end else begin
       for (int c = 0; c < NUM_CARRIERS; c++) begin
         modcod_valid[c] <= write_effective && carrier_space && carrier_field == CARRIER_BITS'(c)
                            && register_field == 2'd0;
-        if (write_effective && carrier_space && carrier_field == CARRIER_BITS'(c)) begin
-          if (register_field == 2'd1) begin
-            staged_cost[c] <= write_value[COST_BITS-1:0];
-          end
-          if (register_field == 2'd2) begin
-            skew[c] <= write_value[SKEW_BITS-1:0];
-          end
-        end
-        latest_cost_delayed[c] <= latest_cost[c];
-        pending_cost[c] <= latest_cost_delayed[c];
-        pending_modcod_delayed[c] <= pending_modcod[c];
-        pending_modcod_switch[c] <= pending_modcod_delayed[c];
         modcod_recent[c] <= modcod_valid[c];
         modcod_recent_delayed[c] <= modcod_recent[c];
         if (setting_switch[c]) begin
@@ -201,21 +184,136 @@
     end
   end
 
+  // Registers of one carrier that load rarely, each group behind its own gate
+  // The delayed copies of the latest setting change only in the cycle after the setting did, so
+  // their gates open on modcod_recent and modcod_recent_delayed.
+  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_setting
+    logic carrier_write;
+    logic cost_clock;
+    logic skew_clock;
+    logic delayed_clock;
+    logic switch_clock;
+
+    assign carrier_write = write_effective && carrier_space && carrier_field == CARRIER_BITS'(c);
+
+    hb_clock_gate u_cost_gate (
+      .clk(clk),
+      .enable(carrier_write && register_field == 2'd1),
+      .scan_en(scan_en),
+      .gated_clk(cost_clock)
+    );
+
+    hb_clock_gate u_skew_gate (
+      .clk(clk),
+      .enable(carrier_write && register_field == 2'd2),
+      .scan_en(scan_en),
+      .gated_clk(skew_clock)
+    );
+
+    hb_clock_gate u_delayed_gate (
+      .clk(clk),
+      .enable(modcod_recent[c]),
+      .scan_en(scan_en),
+      .gated_clk(delayed_clock)
+    );
+
+    hb_clock_gate u_switch_gate (
+      .clk(clk),
+      .enable(modcod_recent_delayed[c]),
+      .scan_en(scan_en),
+      .gated_clk(switch_clock)
+    );
+
+    always_ff @(posedge cost_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        staged_cost[c] <= RESET_COST;
+      end else begin
+        staged_cost[c] <= write_value[COST_BITS-1:0];
+      end
+    end
+
+    always_ff @(posedge skew_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        skew[c] <= '1;
+      end else begin
+        skew[c] <= write_value[SKEW_BITS-1:0];
+      end
+    end
+
+    always_ff @(posedge delayed_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        latest_cost_delayed[c] <= RESET_COST;
+        pending_modcod_delayed[c] <= RESET_MODCOD;
+      end else begin
+        latest_cost_delayed[c] <= latest_cost[c];
+        pending_modcod_delayed[c] <= pending_modcod[c];
+      end
+    end
+
+    always_ff @(posedge switch_clock or negedge rst_n) begin
+      if (!rst_n) begin
+        pending_cost[c] <= RESET_COST;
+        pending_modcod_switch[c] <= RESET_MODCOD;
+      end else begin
+        pending_cost[c] <= latest_cost_delayed[c];
+        pending_modcod_switch[c] <= pending_modcod_delayed[c];
+      end
+    end
+  end
+
   // Error counters
 
   logic [31:0] dropped_count;
   logic [31:0] keep_error_count;
   logic [31:0] config_error_count;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Each counter takes its clock only when it counts.
+  logic dropped_clock;
+  logic keep_error_clock;
+  logic config_error_clock;
+
+  hb_clock_gate u_dropped_gate (
+    .clk(clk),
+    .enable(packet_dropped),
+    .scan_en(scan_en),
+    .gated_clk(dropped_clock)
+  );
+
+  hb_clock_gate u_keep_error_gate (
+    .clk(clk),
+    .enable(keep_error),
+    .scan_en(scan_en),
+    .gated_clk(keep_error_clock)
+  );
+
+  hb_clock_gate u_config_error_gate (
+    .clk(clk),
+    .enable(command_error),
+    .scan_en(scan_en),
+    .gated_clk(config_error_clock)
+  );
+
+  always_ff @(posedge dropped_clock or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
+    end else begin
+      dropped_count <= dropped_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge keep_error_clock or negedge rst_n) begin
+    if (!rst_n) begin
       keep_error_count <= '0;
+    end else begin
+      keep_error_count <= keep_error_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge config_error_clock or negedge rst_n) begin
+    if (!rst_n) begin
       config_error_count <= '0;
     end else begin
-      dropped_count <= dropped_count + 32'(packet_dropped);
-      keep_error_count <= keep_error_count + 32'(keep_error);
-      config_error_count <= config_error_count + 32'(command_error);
+      config_error_count <= config_error_count + 32'd1;
     end
   end
 
--- a/rtl/top/sch_queue.sv
+++ b/rtl/top/sch_queue.sv
@@ -33,9 +33,18 @@
 );
 
   // Port A data for all banks, the write enable picks the bank
+  // It loads only with a write to some bank.
   logic [31:0] write_data_q;
+  logic        write_data_clock;
 
-  always_ff @(posedge clk) begin
+  hb_clock_gate u_write_data_gate (
+    .clk(clk),
+    .enable(|queue_write),
+    .scan_en(scan_en),
+    .gated_clk(write_data_clock)
+  );
+
+  always_ff @(posedge write_data_clock) begin
     write_data_q <= queue_data;
   end
 
