diff -ru a/rtl/hub_ctrl.sv b/rtl/hub_ctrl.sv
--- a/rtl/hub_ctrl.sv
+++ b/rtl/hub_ctrl.sv
@@ -20,6 +20,7 @@
     input  logic        status_acknowledge,
 
     input  logic        protocol_error,
+    input  logic        map_saturated,
 
     output logic        load_valid,
     output job_t        load_job,
@@ -225,8 +226,15 @@
     end
 
     // status mailbox
+    // The snapshot loads in one cycle of each handshake round. A saturation
+    // event waits in saturate_pending_q until that cycle, so every event goes
+    // into exactly one snapshot.
     logic        status_request_q;
-    logic [24:0] status_snapshot_q;
+    logic        snapshot_load;
+    logic        saturate_pending_q;
+    logic [25:0] status_snapshot_q;
+
+    assign snapshot_load = !status_request_q && !status_acknowledge_sync;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -237,12 +245,20 @@
     end
 
     always_ff @(posedge clk) begin
-        if (!status_request_q && !status_acknowledge_sync) begin
-            status_snapshot_q <= {entry_valid_q[0], error_count_q, done_count_q};
+        if (reset) begin
+            saturate_pending_q <= 1'b0;
+        end else begin
+            saturate_pending_q <= (saturate_pending_q | map_saturated) & !snapshot_load;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (snapshot_load) begin
+            status_snapshot_q <= {saturate_pending_q | map_saturated, entry_valid_q[0], error_count_q, done_count_q};
         end
     end
 
     assign status_request = status_request_q;
-    assign status_payload = {7'd0, status_snapshot_q};
+    assign status_payload = {6'd0, status_snapshot_q};
 
 endmodule
diff -ru a/rtl/hub_propagate.sv b/rtl/hub_propagate.sv
--- a/rtl/hub_propagate.sv
+++ b/rtl/hub_propagate.sv
@@ -29,7 +29,9 @@
     output logic [63:0]      map_data,
     output logic             map_row_last,
     output logic             map_job_last,
-    input  logic             map_ready
+    input  logic             map_ready,
+
+    output logic             map_saturated
 );
 
     localparam int QUEUE_DEPTH = 2;
@@ -711,6 +713,21 @@
         end
     end
 
+    // saturation event
+    // An entry at the ceiling counts as its beat moves. The flop runs on the
+    // ungated clock, so the gate's enable keeps a stopped cycle from counting.
+    logic map_saturated_q;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            map_saturated_q <= 1'b0;
+        end else begin
+            map_saturated_q <= map_valid_q & map_ready & (active_q | exec_start) & (&map_entry_q);
+        end
+    end
+
+    assign map_saturated = map_saturated_q;
+
     assign map_valid    = map_valid_q;
     assign map_data     = {40'd0, map_entry_q};
     assign map_row_last = map_row_last_q;
diff -ru a/rtl/hub_regs.sv b/rtl/hub_regs.sv
--- a/rtl/hub_regs.sv
+++ b/rtl/hub_regs.sv
@@ -45,6 +45,7 @@
     localparam int IRQ_COMMAND_REFUSED   = 2;
     localparam int IRQ_COMMAND_CANCELLED = 3;
     localparam int IRQ_CORE_RESET        = 4;
+    localparam int IRQ_MAP_SATURATED     = 5;
 
     localparam logic [1:0] REFUSE_NO_CREDIT   = 2'd1;
     localparam logic [1:0] REFUSE_NOT_READY   = 2'd2;
@@ -106,7 +107,7 @@
     logic [2:0]  ref_count_q;
     logic [1:0]  ref_index_q;
     logic [15:0] distances_q;
-    logic [4:0]  irq_enable_q;
+    logic [5:0]  irq_enable_q;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -123,7 +124,7 @@
         end else if (serve_write) begin
             case (reg_addr)
                 ADDRESS_IRQ_ENABLE: begin
-                    irq_enable_q <= reg_wdata[4:0];
+                    irq_enable_q <= reg_wdata[5:0];
                 end
                 ADDRESS_LAMBDA: begin
                     lambda_q <= reg_wdata[7:0];
@@ -260,9 +261,9 @@
     // The first capture after a register reset only loads the counts, since
     // there is no earlier one to compare with.
     logic       core_ready_seen_q;
-    logic [4:0] irq_event;
-    logic [4:0] irq_clear;
-    logic [4:0] irq_status_q;
+    logic [5:0] irq_event;
+    logic [5:0] irq_clear;
+    logic [5:0] irq_status_q;
     logic [1:0] refuse_reason_q;
     logic       reg_irq_q;
 
@@ -272,7 +273,9 @@
     assign irq_event[IRQ_COMMAND_CANCELLED] = cancel;
     assign irq_event[IRQ_CORE_RESET]        = core_ready_seen_q && !core_ready_sync;
 
-    assign irq_clear = (serve_write && (reg_addr == ADDRESS_IRQ_STATUS)) ? reg_wdata[4:0] : 5'd0;
+    assign irq_event[IRQ_MAP_SATURATED] = status_capture && status_seen_q && status_payload[25];
+
+    assign irq_clear = (serve_write && (reg_addr == ADDRESS_IRQ_STATUS)) ? reg_wdata[5:0] : 6'd0;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -307,8 +310,8 @@
         case (reg_addr)
             ADDRESS_ID:             read_value = ID_VALUE;
             ADDRESS_STATUS:         read_value = status_word;
-            ADDRESS_IRQ_STATUS:     read_value = {27'd0, irq_status_q};
-            ADDRESS_IRQ_ENABLE:     read_value = {27'd0, irq_enable_q};
+            ADDRESS_IRQ_STATUS:     read_value = {26'd0, irq_status_q};
+            ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable_q};
             ADDRESS_LAMBDA:         read_value = {24'd0, lambda_q};
             ADDRESS_KEEP_THRESHOLD: read_value = {24'd0, threshold_q};
             ADDRESS_GEOMETRY:       read_value = {16'd0, height_q, width_q};
diff -ru a/rtl/hubnerite.sv b/rtl/hubnerite.sv
--- a/rtl/hubnerite.sv
+++ b/rtl/hubnerite.sv
@@ -100,6 +100,7 @@
     logic exec_start;
     logic exec_done;
     logic protocol_error;
+    logic map_saturated;
 
     hub_ctrl u_ctrl (
         .clk                 (clk_core),
@@ -113,6 +114,7 @@
         .status_payload      (status_payload),
         .status_acknowledge  (status_acknowledge),
         .protocol_error      (protocol_error),
+        .map_saturated       (map_saturated),
         .load_valid          (load_valid),
         .load_job            (load_job),
         .load_start          (load_start),
@@ -253,7 +255,8 @@
         .map_data         (map_data),
         .map_row_last     (map_row_last),
         .map_job_last     (map_job_last),
-        .map_ready        (map_ready)
+        .map_ready        (map_ready),
+        .map_saturated    (map_saturated)
     );
 
     // decision
