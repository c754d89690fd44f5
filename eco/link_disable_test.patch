diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -88,7 +88,9 @@
 choice open:
 
 * The link enable of CONTROL acts at once on sending and receiving, and it is
-  sampled at frame start for availability.
+  sampled at frame start for availability. A write that clears it discards the
+  set being received, even when no word arrives before the link is enabled
+  again.
 * Clamped registers compare the whole 16-bit written value (a write of 2000 to
   FRAME_WIDTH reads back 1920).
 * LUT addresses with channel 3 or a node above 728 are unmapped (error 3).
diff -ruN a/model/avezzano_model.py b/model/avezzano_model.py
--- a/model/avezzano_model.py
+++ b/model/avezzano_model.py
@@ -305,6 +305,9 @@
                 return copy
         raise ModelError('no free neighbour copy')
 
+    def disable(self):
+        self.receiving = None
+
     def receive(self, word, enabled, write_word):
         if not enabled:
             self.receiving = None
@@ -438,6 +441,9 @@
         data &= 0xFFFF
         if address == ADDR_CONTROL:
             self.control = data & 3
+            for side in (WEST, EAST):
+                if not self.link_enabled(side):
+                    self.receivers[side].disable()
         elif address == ADDR_FRAME_WIDTH:
             self.frame_width = clamp_frame_width(data, self.hist_bins)
         elif address == ADDR_FRAME_HEIGHT:
diff -ruN a/tb/avezzano_tmo_tb.sv b/tb/avezzano_tmo_tb.sv
--- a/tb/avezzano_tmo_tb.sv
+++ b/tb/avezzano_tmo_tb.sv
@@ -60,6 +60,7 @@
   localparam int  BESIDE_RELEASE   = 330;
   localparam int  BESIDE_WORDS     = 24;
   localparam int  ABANDON_MARGIN   = 16;
+  localparam int  LONE_SETTLE      = 16;
 
   // ----------------------------------------------------------------
   // Ports of the design
@@ -427,6 +428,8 @@
   int     abandon_began [2] = '{-1, -1};
   bit     abandon_freed [2] = '{0, 0};
 
+  int     start_held    = -1;
+
   // ----------------------------------------------------------------
   // Video source
   // ----------------------------------------------------------------
@@ -449,6 +452,7 @@
   function automatic bit frame_may_start(input int f);
     int east_need;
     east_need = (f > 0 && f == beside_frame + 1) ? tx_need[1][f - 1] : tx_need[1][f];
+    if (f == start_held) return 0;
     return rx_accepted[0] >= rx_need[0][f] && rx_accepted[1] >= rx_need[1][f] &&
            tx_index[0] >= tx_need[0][f] && tx_index[1] >= east_need;
   endfunction
@@ -1113,15 +1117,22 @@
     end
   endtask
 
+  int ring_entries_begun = 0;
+  int ring_entries_ended = 0;
+
   task automatic ring_case_frames();
     int f;
+    ring_entries_begun = 0;
+    ring_entries_ended = 0;
     for (int i = 0; i < ring_count; i++) begin
       f = ring_mem[i][39:32];
       if (f != 8'hFF) begin
         ring_frames_done = (ring_frames_done > f) ? ring_frames_done : f;
         while (sof_accepted <= f) @(posedge clk_ring);
         ring_take();
+        ring_entries_begun = i + 1;
         ring_case_entry(i);
+        ring_entries_ended = i + 1;
         ring_give();
       end
     end
@@ -2383,6 +2394,127 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Link disable
+  // ----------------------------------------------------------------
+
+  int disable_first       = -1;
+  int disable_last        = -1;
+  int lone_word       [2] = '{-1, -1};
+  int offered_between [2] = '{-1, -1};
+
+  // words offered from the first CONTROL write of frame 0 to the answer of the last
+  always @(posedge clk_core) begin : disable_window
+    for (int side = 0; side < 2; side++)
+      if (disable_first >= 0 && ring_entries_begun > disable_first && ring_entries_ended <= disable_last &&
+          rx_valid[side] && offered_between[side] < 0)
+        offered_between[side] <= rx_index[side];
+  end
+
+  // Each link takes the header and 63 data words of a set before frame 0,
+  // the CONTROL writes of frame 0 disable it and enable it again, and the
+  // last data word follows alone before frame 1. Frame 1 is held until
+  // LINK_WEST and LINK_EAST have been read after the lone words.
+  task automatic run_link_disable();
+    bit cleared [2];
+    for (int side = 0; side < 2; side++) cleared[side] = 0;
+    for (int i = 0; i < ring_count; i++)
+      if (ring_mem[i][47:40] == 8'h00 && ring_mem[i][39:32] == 8'h00 && ring_mem[i][31:16] == REG_CONTROL) begin
+        if (disable_first < 0) disable_first = i;
+        disable_last = i;
+        for (int side = 0; side < 2; side++) if (!ring_mem[i][side]) cleared[side] = 1;
+      end
+    if (disable_first < 0 || ring_mem[disable_last][1:0] != 2'b11 || !cleared[0] || !cleared[1])
+      fail("case does not disable both links and enable them again with CONTROL writes in frame 0");
+
+    for (int side = 0; side < 2; side++) begin
+      lone_word[side] = rx_need[side][0];
+      if (lone_word[side] != 64 || rx_need[side][1] != 65 || !rx_mem[side][0][31] || rx_mem[side][64][31])
+        fail($sformatf("case does not send the %s link 63 data words of a set before frame 0 and one data word before frame 1",
+                       side_label[side]));
+      for (int i = 1; i < 64; i++)
+        if (rx_mem[side][i][31]) fail($sformatf("%s link word %0d before frame 0 is a header", side_label[side], i));
+    end
+
+    rx_gap         = 30;
+    sink_ready     = 100;
+    latency_strict = 1;
+    start_held     = 1;
+    start_case();
+    fork
+      run_case();
+      check_lone_words();
+    join
+    finish_case();
+  endtask
+
+  task automatic check_lone_words();
+    logic [15:0] link [2];
+    string       found;
+
+    wait (ring_entries_begun > disable_first);
+    for (int side = 0; side < 2; side++)
+      if (rx_accepted[side] != lone_word[side] || rx_valid[side])
+        fail($sformatf("run order not kept, %s link took %0d words before the first CONTROL write, expected the %0d of the partial set and none on the port",
+                       side_label[side], rx_accepted[side], lone_word[side]));
+
+    wait (ring_entries_ended > disable_last);
+    for (int side = 0; side < 2; side++) begin
+      if (offered_between[side] >= 0)
+        fail($sformatf("run order not kept, %s link word %0d was offered between the disable and the enable of CONTROL",
+                       side_label[side], offered_between[side]));
+      if (rx_accepted[side] != lone_word[side] || rx_valid[side])
+        fail($sformatf("run order not kept, %s link lone data word was offered before the last CONTROL write was answered",
+                       side_label[side]));
+    end
+
+    wait (rx_accepted[0] > lone_word[0] && rx_accepted[1] > lone_word[1]);
+    repeat (LONE_SETTLE) @(posedge clk_core);
+    ring_take();
+    ring_read(REG_LINK_WEST, link[0]);
+    ring_read(REG_LINK_EAST, link[1]);
+    ring_give();
+    found = "";
+    if (link[0] !== 16'h0000) found = $sformatf(" on the west link (LINK_WEST reads %04h)", link[0]);
+    if (link[1] !== 16'h0000)
+      found = $sformatf("%s%s the east link (LINK_EAST reads %04h)", found, (found == "") ? " on" : " and", link[1]);
+    if (found != "")
+      fail({"set abandoned by the CONTROL disable completed by the lone data word after the enable", found, ", expected 0000"});
+    else
+      $display("lone data words after the enable discarded, LINK_WEST %04h, LINK_EAST %04h", link[0], link[1]);
+    start_held = -1;
+  endtask
+
+  // The sign-off takes twelve runs at most, so the link_disable case follows
+  // the late_set run after a core reset, in the same run.
+  task automatic run_late_set_link_disable();
+    logic [1:0]  reply_kind;
+    logic [15:0] reply_data;
+    int          tries;
+    run_late_set();
+    repeat (200) @(posedge clk_core);
+
+    @(posedge clk_ring);
+    #(7.0);
+    rst_core_n = 1'b0;
+    frames_since_reset = 0;
+    #(RESET_NS - 10.0);
+    abort_session();
+    #(10.0);
+    rst_core_n = 1'b1;
+    tries = 0;
+    forever begin
+      ring_transfer(KIND_READ, REG_ID, 16'h0, reply_kind, reply_data);
+      if (reply_kind == KIND_OK) break;
+      tries++;
+      if (tries > 8) fail("ring accesses still refused long after the core reset ended");
+    end
+
+    case_name = "link_disable";
+    load_case(case_name);
+    run_link_disable();
+  endtask
+
+  // ----------------------------------------------------------------
   // Main sequence
   // ----------------------------------------------------------------
 
@@ -2397,6 +2529,8 @@
     case (test_name)
       "workload", "exchange_span":                   case_name = "workload";
       "late_set":                                    case_name = "b0_late";
+      "link_disable":                                case_name = "link_disable";
+      "late_set_link_disable":                       case_name = "b0_late";
       "tables":                                      case_name = "tables";
       "exchange":                                    case_name = "exchange";
       "edges":                                       case_name = "edges";
@@ -2423,6 +2557,8 @@
       "table_stall":     run_table_stall();
       "exchange_span":   run_exchange_span();
       "late_set":        run_late_set();
+      "link_disable":    run_link_disable();
+      "late_set_link_disable": run_late_set_link_disable();
       default:           fail({"unknown test ", test_name});
     endcase
 
