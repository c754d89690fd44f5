diff -ruN a/rtl/exchange_link.sv b/rtl/exchange_link.sv
--- a/rtl/exchange_link.sv
+++ b/rtl/exchange_link.sv
@@ -140,15 +140,21 @@
   assign tx_open    = ~tx_valid | tx_ready;
   assign push_ready = ~tx_skid_valid;
 
+  // A new build or a disable also drops the word waiting in the skid, so
+  // that only the word on the port is left of the abandoned set.
+  logic tx_skid_kept;
+
+  assign tx_skid_kept = tx_skid_valid & ~send_stop;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_valid      <= 1'b0;
       tx_skid_valid <= 1'b0;
     end else begin
       if (tx_open) begin
-        tx_valid <= tx_skid_valid | push;
+        tx_valid <= tx_skid_kept | push;
       end
-      tx_skid_valid <= ~tx_open & (tx_skid_valid | push);
+      tx_skid_valid <= ~tx_open & (tx_skid_kept | push);
     end
   end
 
