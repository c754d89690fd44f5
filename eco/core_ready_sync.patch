diff -ruN a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -39,6 +39,7 @@
   ring_state_t ring_state;
   logic        request;
   logic        core_ready;
+  logic        core_ok;
   logic        ack_sync;
   logic        free_sync;
 
@@ -59,6 +60,17 @@
     .rst_n_out (core_ready)
   );
 
+  // core_ready falls at any point of the ring clock period, so the state machine reads
+  // only this two-flop copy of it
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_core_ready_sync (
+    .clk   (clk_ring),
+    .rst_n (rst_ring_n),
+    .d     (core_ready),
+    .q     (core_ok)
+  );
+
   sync_2ff #(
     .WIDTH (1)
   ) u_ack_sync (
@@ -96,7 +108,7 @@
       ring_done <= 1'b0;
       case (ring_state)
         RING_IDLE: begin
-          if (ring_start && !core_ready) begin
+          if (ring_start && !core_ok) begin
             ring_done <= 1'b1;
             ring_err <= ERROR_CORE_RESET;
           end else if (ring_start) begin
@@ -104,7 +116,7 @@
           end
         end
         RING_PENDING: begin
-          if (!core_ready) begin
+          if (!core_ok) begin
             ring_done <= 1'b1;
             ring_err <= ERROR_CORE_RESET;
             ring_state <= RING_IDLE;
@@ -119,7 +131,7 @@
             ring_err <= acc_err;
             request <= 1'b0;
             ring_state <= RING_IDLE;
-          end else if (!core_ready) begin
+          end else if (!core_ok) begin
             ring_done <= 1'b1;
             ring_err <= ERROR_CORE_RESET;
             request <= 1'b0;
