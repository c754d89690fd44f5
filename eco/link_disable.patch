diff -ruN a/rtl/exchange_link.sv b/rtl/exchange_link.sv
--- a/rtl/exchange_link.sv
+++ b/rtl/exchange_link.sv
@@ -238,15 +238,17 @@
   assign rx_wr_addr = {1'b1, recv_copy, recv_index[5], recv_index[3:0]};
   assign rx_wr_data = word_data;
 
+  // A disable closes the set being received in every cycle, so that a
+  // data word after the link is enabled again finds no set open.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       recv_open   <= 1'b0;
       recv_index  <= 6'd0;
       recv_number <= 8'd0;
+    end else if (!enable) begin
+      recv_open <= 1'b0;
     end else if (word_valid) begin
-      if (!enable) begin
-        recv_open <= 1'b0;
-      end else if (word_header) begin
+      if (word_header) begin
         recv_open   <= 1'b1;
         recv_index  <= 6'd0;
         recv_number <= word_data[7:0];
