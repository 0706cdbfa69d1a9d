diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -28,11 +28,12 @@
   input  logic [15:0] ingress_resync_event,
   input  logic [15:0] egress_drop_event,
   input  logic [3:0]  schedule_error_increment,
+  input  logic [3:1]  schedule_error_causes,
   input  logic        schedule_resync_event,
   input  logic        vote_fall_event
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5842_5301;
+  localparam logic [31:0] IDENTIFICATION = 32'h5842_5302;
 
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_CONTROL = 10'd1;
@@ -76,6 +77,8 @@
   logic [31:0] read_value;
 
   logic [15:0] schedule_errors;
+  logic [3:1]  schedule_flags;
+  logic [3:1]  schedule_flags_clear;
   logic [15:0] schedule_resyncs;
   logic [15:0] vote_falls;
   logic [15:0] ingress_errors [16];
@@ -116,7 +119,7 @@
         WORD_CONTROL: read_value = {20'd0, lead, lane_number, 3'd0, enable};
         WORD_PORT_ENABLE: read_value = {16'd0, port_enable};
         WORD_STATUS: read_value = {port_hold, port_lock};
-        WORD_SCH_STATUS: read_value = {31'd0, schedule_aligned};
+        WORD_SCH_STATUS: read_value = {28'd0, schedule_flags, schedule_aligned};
         WORD_SCH_ERRORS: read_value = {16'd0, schedule_errors};
         WORD_SCH_RESYNCS: read_value = {16'd0, schedule_resyncs};
         WORD_VOTE_FALLS: read_value = {16'd0, vote_falls};
@@ -176,6 +179,19 @@
     end
   end
 
+  // sticky cause flags of SCH_STATUS
+  // Each is set in the cycle that judges its cause, one edge before SCH_ERRORS counts it. A write with the
+  // strobe of byte 0 clears each flag written as 1; a cause in the same cycle sets it again.
+  assign schedule_flags_clear = (write_access && word == WORD_SCH_STATUS && link_wstrb[0]) ? link_wdata[3:1] : 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      schedule_flags <= '0;
+    end else begin
+      schedule_flags <= schedule_error_causes | (schedule_flags & ~schedule_flags_clear);
+    end
+  end
+
   // per-port counters
   for (genvar p = 0; p < 16; p++) begin : g_port
     logic       clear_port;
diff -ru a/rtl/schedule_queue.sv b/rtl/schedule_queue.sv
--- a/rtl/schedule_queue.sv
+++ b/rtl/schedule_queue.sv
@@ -13,6 +13,7 @@
   output logic [63:0] cell_select,
   output logic        aligned,
   output logic [3:0]  error_increment,
+  output logic [3:1]  error_causes,
   output logic        resync_event
 );
 
@@ -392,4 +393,8 @@
     end
   end
 
+  // the causes that error_increment adds up, in the cycle that judges them:
+  // 3 stale entries dropped at a boundary, 2 a malformed entry, 1 an arriving entry dropped out of order
+  assign error_causes = {boundary && plan_drops != 4'd0, entry_malformed, dropped && !realign};
+
 endmodule
diff -ru a/rtl/xbs_slice.sv b/rtl/xbs_slice.sv
--- a/rtl/xbs_slice.sv
+++ b/rtl/xbs_slice.sv
@@ -73,6 +73,7 @@
   logic [63:0] cell_select;
   logic        schedule_aligned;
   logic [3:0]  schedule_error_increment;
+  logic [3:1]  schedule_error_causes;
   logic        schedule_resync_event;
 
   logic [15:0][63:0] pair_data;
@@ -185,6 +186,7 @@
     .ingress_resync_event     (ingress_resync_event),
     .egress_drop_event        (egress_drop_event),
     .schedule_error_increment (schedule_error_increment),
+    .schedule_error_causes    (schedule_error_causes),
     .schedule_resync_event    (schedule_resync_event),
     .vote_fall_event          (vote_fall_event)
   );
@@ -205,6 +207,7 @@
     .cell_select     (cell_select),
     .aligned         (schedule_aligned),
     .error_increment (schedule_error_increment),
+    .error_causes    (schedule_error_causes),
     .resync_event    (schedule_resync_event)
   );
 
