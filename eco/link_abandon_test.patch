diff -ruN a/tb/avezzano_tmo_tb.sv b/tb/avezzano_tmo_tb.sv
--- a/tb/avezzano_tmo_tb.sv
+++ b/tb/avezzano_tmo_tb.sv
@@ -59,6 +59,7 @@
   localparam int  INJECT_LENGTH    = 21;
   localparam int  BESIDE_RELEASE   = 330;
   localparam int  BESIDE_WORDS     = 24;
+  localparam int  ABANDON_MARGIN   = 16;
 
   // ----------------------------------------------------------------
   // Ports of the design
@@ -420,6 +421,12 @@
   int     freeze_length [2] = '{0, 0};
   longint freeze_at     [2] = '{-1, -1};
 
+  int     abandon_from  [2] = '{-1, -1};
+  int     abandon_first [2] = '{0, 0};
+  int     abandon_last  [2] = '{0, 0};
+  int     abandon_began [2] = '{-1, -1};
+  bit     abandon_freed [2] = '{0, 0};
+
   // ----------------------------------------------------------------
   // Video source
   // ----------------------------------------------------------------
@@ -621,9 +628,10 @@
 
   // A neighbour sends the set for frame f once its own build after frame
   // f - 1 is done, which is taken as the end of this tile's hold-off.
-  int builds_done   = 0;
-  int build_session = 0;
-  bit build_pending = 0;
+  int     builds_done   = 0;
+  int     build_session = 0;
+  bit     build_pending = 0;
+  longint build_end [FRAME_DEPTH];
 
   always @(posedge clk_core) begin : build_monitor
     if (build_session != session) begin
@@ -633,6 +641,7 @@
     end else if (vin_tvalid && vin_tready && pixel_last[source_index]) begin
       build_pending <= 1;
     end else if (build_pending && vin_tready === 1'b1) begin
+      if (builds_done < FRAME_DEPTH) build_end[builds_done] <= cycle;
       builds_done   <= builds_done + 1;
       build_pending <= 0;
     end
@@ -659,6 +668,8 @@
     bit    held;
     bit    quiet;
     bit    released;
+    bit    taken;
+    bit    freed;
     longint release_at;
     if (link_session != session) begin
       link_session <= session;
@@ -716,15 +727,28 @@
         rx_index[side] <= next;
         rx_junk[side]  <= junk;
 
-        if (tx_valid_w[side] && tx_ready[side]) begin
+        taken = tx_valid_w[side] && tx_ready[side];
+        if (taken) begin
           if (tx_check) begin
             if (tx_index[side] >= tx_count[side])
               fail($sformatf("%s link sent word %08h beyond the %0d expected", side_label[side], tx_data_w[side], tx_count[side]));
+            else if (abandon_from[side] >= 0 && tx_index[side] == abandon_from[side] + 1 &&
+                     tx_data_w[side] !== tx_mem[side][tx_index[side]] && !tx_data_w[side][31])
+              fail($sformatf("%s link sent %08h after the word on the port of the set abandoned at the build after frame %0d, expected the header %08h of the next set",
+                             side_label[side], tx_data_w[side], abandon_first[side], tx_mem[side][tx_index[side]]));
+            else if (abandon_from[side] >= 0 && tx_index[side] == abandon_from[side] + 1 &&
+                     tx_data_w[side] !== tx_mem[side][tx_index[side]])
+              fail($sformatf("%s link header after the set abandoned at the build after frame %0d is %08h, expected %08h",
+                             side_label[side], abandon_first[side], tx_data_w[side], tx_mem[side][tx_index[side]]));
             else if (tx_data_w[side] !== tx_mem[side][tx_index[side]])
               fail($sformatf("%s link word %0d is %08h, expected %08h", side_label[side], tx_index[side],
                              tx_data_w[side], tx_mem[side][tx_index[side]]));
           end
           tx_index[side] <= tx_index[side] + 1;
+          if (abandon_from[side] >= 0 && tx_index[side] == abandon_from[side] + 1 && !failed)
+            $display("%s send held from word %0d (%08h) across the builds after frames %0d to %0d, then header %08h",
+                     side_label[side], abandon_from[side], tx_mem[side][abandon_from[side]], abandon_first[side],
+                     abandon_last[side], tx_data_w[side]);
           if (side == 1 && quiet && released && beside_takes < BESIDE_WORDS) begin
             beside_take[beside_takes] <= cycle - release_at;
             beside_takes <= beside_takes + 1;
@@ -733,6 +757,25 @@
         tx_ready[side] <= (tx_ready_level >= 100) || ($urandom_range(99, 0) < tx_ready_level);
         if (side == 1 && held) tx_ready[side] <= 1'b0;
         else if (side == 1 && quiet) tx_ready[side] <= 1'b1;
+
+        // Send held from a word inside a set until a margin after the last
+        // build it spans, as by a neighbour in core reset
+        freed = abandon_from[side] >= 0 && builds_done > abandon_last[side] &&
+                cycle >= build_end[abandon_last[side]] + ABANDON_MARGIN;
+        if (abandon_from[side] >= 0 && !freed && tx_index[side] + taken >= abandon_from[side]) begin
+          tx_ready[side] <= 1'b0;
+          if (abandon_began[side] < 0) abandon_began[side] <= builds_done;
+        end
+        if (freed && !abandon_freed[side]) begin
+          abandon_freed[side] <= 1;
+          if (abandon_began[side] != abandon_first[side])
+            fail($sformatf("%s send hold began after %0d builds, expected %0d, so it spans the wrong builds",
+                           side_label[side], abandon_began[side], abandon_first[side]));
+          else if (tx_index[side] != abandon_from[side] || tx_valid_w[side] !== 1'b1 ||
+                   tx_data_w[side] !== tx_mem[side][abandon_from[side]])
+            fail($sformatf("%s link does not hold word %0d (%08h) of the abandoned set on its port at the release",
+                           side_label[side], abandon_from[side], tx_mem[side][abandon_from[side]]));
+        end
       end
     end
   end
@@ -1991,11 +2034,43 @@
     beside_frame   = 1;
     beside_release = BESIDE_RELEASE;
     beside_span    = 4 * BESIDE_WORDS;
+    prepare_abandon(0, 0, 1, 20);
+    prepare_abandon(1, 2, 2, 40);
     play_case();
     if (rx_junk[0] != 0 || rx_junk[1] != 0) fail("the cut-short neighbour sets were not all sent");
     check_beside_build();
   endtask
 
+  // The set sent after the build after frame f is held from the given word
+  // across the next builds and is abandoned. Only the word on the port may
+  // follow, so the expected words skip to the header of the set of the last
+  // of those builds. Frames inside the hold wait only for the words before it.
+  task automatic prepare_abandon(input int side, input int f, input int builds, input int offset);
+    int from;
+    int header;
+    int removed;
+    if (builds < 1 || offset < 1 || offset > 64 || f + builds >= frame_total) begin
+      fail($sformatf("%s send cannot be held from word %0d of set %0d over %0d builds", side_label[side], offset, f, builds));
+      return;
+    end
+    for (int g = f; g <= f + builds; g++)
+      if (tx_need[side][g + 1] - tx_need[side][g] != 65 || !tx_mem[side][tx_need[side][g]][31]) begin
+        fail($sformatf("%s link sends no full set after the build after frame %0d, so no set is abandoned there",
+                       side_label[side], g));
+        return;
+      end
+    from    = tx_need[side][f] + offset;
+    header  = tx_need[side][f + builds];
+    removed = header - from - 1;
+    for (int i = from + 1; i + removed < tx_count[side]; i++) tx_mem[side][i] = tx_mem[side][i + removed];
+    tx_count[side] = tx_count[side] - removed;
+    for (int g = f + 1; g < FRAME_DEPTH; g++)
+      tx_need[side][g] = (g <= f + builds) ? from : tx_need[side][g] - removed;
+    abandon_from[side]  = from;
+    abandon_first[side] = f + 1;
+    abandon_last[side]  = f + builds;
+  endtask
+
   // BESIDE_RELEASE cycles after the last pixel of frame 2, the build after
   // it works on zone 2 in bank 0, so the east send (banks 1 and 3) meets no
   // other access and must keep the pace it has with its banks free. A
