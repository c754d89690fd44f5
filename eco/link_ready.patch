diff -ruN a/rtl/exchange_link.sv b/rtl/exchange_link.sv
--- a/rtl/exchange_link.sv
+++ b/rtl/exchange_link.sv
@@ -137,9 +137,14 @@
 
   logic        tx_skid_valid;
   logic [31:0] tx_skid_data;
-  logic        tx_open;
+  logic        tx_empty;
 
-  assign tx_open    = ~tx_valid | tx_ready;
+  // A neighbour's core reset clears tx_ready at once, at any point of the
+  // clock period, so tx_valid is the only flip-flop that reads it. The
+  // word register and the skid load only while the port is empty, which
+  // is the cycle after a word is taken at the soonest; the sender pushes
+  // a word every three cycles at most.
+  assign tx_empty   = ~tx_valid;
   assign push_ready = ~tx_skid_valid;
 
   // A new build or a disable also drops the word waiting in the skid, so
@@ -153,15 +158,17 @@
       tx_valid      <= 1'b0;
       tx_skid_valid <= 1'b0;
     end else begin
-      if (tx_open) begin
+      if (tx_valid) begin
+        tx_valid <= ~tx_ready;
+      end else begin
         tx_valid <= tx_skid_kept | push;
       end
-      tx_skid_valid <= ~tx_open & (tx_skid_kept | push);
+      tx_skid_valid <= tx_valid & (tx_skid_kept | push);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (tx_open) begin
+    if (tx_empty) begin
       tx_data <= tx_skid_valid ? tx_skid_data : push_word;
     end
     if (!tx_skid_valid) begin
