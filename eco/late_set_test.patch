diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -76,3 +76,15 @@
   in use when the link is disabled.
 * Each set sent after a build is complete before the next build writes the
   curve banks, so every expected set holds the curves of a single build.
+
+5. Late link words
+------------------
+
+A frame's ``late_rx`` words reach the tile inside the frame, at the frame's
+``sync_op``, which must open its ring list. The tile sets the late-set flag
+(STATUS bit 15) when they complete a set, since the frame is open from its
+start to the end of the build after it, and a read of STATUS clears the flag.
+In ``west_rx.hex`` and ``east_rx.hex`` such words carry bit 7 of their frame
+number. For each side whose set they complete, ``ring.hex`` holds a poll
+(operation 4) of LINK_WEST or LINK_EAST, which the testbench repeats until the
+register reads the value given.
diff -ruN a/model/avezzano_model.py b/model/avezzano_model.py
--- a/model/avezzano_model.py
+++ b/model/avezzano_model.py
@@ -364,6 +364,8 @@
         self.meta_active = [0x02] * 16
 
         self.curves_valid = False
+        self.late_set = False
+        self.frame_open = False
         self.frame_count = 0
         self.frame_index = -1
         self.curve_banks = [[None] * 256 for _ in range(4)]
@@ -388,7 +390,7 @@
     def status_word(self):
         west = self.receivers[WEST].available
         east = self.receivers[EAST].available
-        return int(self.curves_valid) | int(west) << 1 | int(east) << 2
+        return int(self.curves_valid) | int(west) << 1 | int(east) << 2 | int(self.late_set) << 15
 
     def ring_read(self, address):
         if address == ADDR_ID:
@@ -408,7 +410,9 @@
         if address == ADDR_CURVE_STRENGTH:
             return RESPONSE_OK, self.curve_strength
         if address == ADDR_STATUS:
-            return RESPONSE_OK, self.status_word()
+            word = self.status_word()
+            self.late_set = False
+            return RESPONSE_OK, word
         if address == ADDR_FRAME_COUNT:
             return RESPONSE_OK, self.frame_count
         if address == ADDR_LINK_WEST:
@@ -473,7 +477,11 @@
         return word
 
     def link_receive(self, side, word):
-        self.receivers[side].receive(word, self.link_enabled(side), self.write_curve_word)
+        receiver = self.receivers[side]
+        completed = receiver.sets_completed
+        receiver.receive(word, self.link_enabled(side), self.write_curve_word)
+        if receiver.sets_completed != completed and self.frame_open:
+            self.late_set = True
 
     def send_set(self, side):
         words = [SET_HEADER | self.set_number[side]]
@@ -501,6 +509,7 @@
             'strength': self.curve_strength,
         }
         self.meta_active = list(self.meta_written)
+        self.frame_open = True
         for side in (WEST, EAST):
             self.receivers[side].frame_start(self.link_enabled(side))
         self.histograms = [[0] * self.hist_bins for _ in range(32)]
@@ -530,6 +539,7 @@
                                       curve_word(knots, segment))
 
         self.curves_valid = True
+        self.frame_open = False
         self.frame_count = (self.frame_count + 1) & 0xFFFF
         for side in (WEST, EAST):
             if self.link_enabled(side):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,7 +22,9 @@
 OP_READ = 0x01
 OP_PEEK = 0x02
 OP_REJECT = 0x03
+OP_POLL = 0x04
 SETUP = 0xFF
+LATE = 0x80
 
 FILE_WIDTHS = {
     'pixels.hex': 11,
@@ -57,6 +59,7 @@
         self.pixels = []
         self.ring = []
         self.rx = {WEST: [], EAST: []}
+        self.late_rx = {WEST: [], EAST: []}
 
 
 class Case:
@@ -83,6 +86,12 @@
     return ('reject', address, data)
 
 
+# The frame's late_rx words arrive here, inside the frame. Each side whose
+# set they complete is polled until the completion shows.
+def sync_op():
+    return ('sync',)
+
+
 def lut_load(table, content, frames=None):
     return ('lut', table, content, frames)
 
@@ -204,7 +213,16 @@
 
 def run_op(tile, tag, op, recording):
     kind = op[0]
-    if kind == 'write' or kind == 'reject':
+    if kind == 'sync':
+        for side, address in ((WEST, model.ADDR_LINK_WEST), (EAST, model.ADDR_LINK_EAST)):
+            completed = tile.receivers[side].sets_completed
+            for word in op[1][side]:
+                tile.link_receive(side, word)
+                recording.rx[side].append((tag | LATE, word))
+            if tile.receivers[side].sets_completed != completed:
+                _, data = tile.ring_read(address)
+                recording.ring.append((OP_POLL, tag, address, data))
+    elif kind == 'write' or kind == 'reject':
         response, _ = tile.ring_write(op[1], op[2])
         wanted = model.RESPONSE_OK if kind == 'write' else model.RESPONSE_ERROR
         if response != wanted:
@@ -254,11 +272,14 @@
                 tile.link_receive(side, word)
                 recording.rx[side].append((index, word))
 
+        ring = [(op[0], frame.late_rx) if op[0] == 'sync' else op for op in frame.ring]
+        if (frame.late_rx[WEST] or frame.late_rx[EAST]) and frame.ring[:1] != [('sync',)]:
+            raise model.ModelError('frame %d has late link words and its ring list does not open with the sync' % index)
         for position, (tdata, tuser, tlast) in enumerate(frame.pixels):
             recording.pixels.append((tdata, tuser, tlast))
             recording.expect.append(tile.push_pixel(tdata, tuser, tlast))
             if position == 0:
-                run_ops(tile, index, frame.ring, touched, recording)
+                run_ops(tile, index, ring, touched, recording)
         if tile.frame_index != index or tile.x != 0 or tile.y != frame.height:
             raise model.ModelError('frame %d does not match its geometry' % index)
 
diff -ruN a/tb/avezzano_tmo_tb.sv b/tb/avezzano_tmo_tb.sv
--- a/tb/avezzano_tmo_tb.sv
+++ b/tb/avezzano_tmo_tb.sv
@@ -55,6 +55,7 @@
   localparam real SIMULATION_LIMIT = 40.0e6;
   localparam int  SPAN_SPLIT       = 32;
   localparam int  SPAN_DELAY       = 64;
+  localparam int  POLL_LIMIT       = 200;
   localparam int  INJECT_LENGTH    = 21;
   localparam int  BESIDE_RELEASE   = 330;
   localparam int  BESIDE_WORDS     = 24;
@@ -182,6 +183,7 @@
   int  rx_need     [2][FRAME_DEPTH];
   int  tx_need     [2][FRAME_DEPTH];
   bit  span_on     [2] = '{0, 0};
+  bit  late_at_end = 0;
 
   bit          override_valid [PIXEL_DEPTH];
   logic [31:0] override_word  [PIXEL_DEPTH];
@@ -304,7 +306,15 @@
         seen_frame_entry = 1;
         if (ring_mem[i][39:32] >= frame_total) fail($sformatf("ring.hex entry %0d names frame %0d", i, ring_mem[i][39:32]));
       end
-      if (ring_mem[i][47:40] > 8'h03) fail($sformatf("ring.hex entry %0d has unknown operation", i));
+      if (ring_mem[i][47:40] > 8'h04) fail($sformatf("ring.hex entry %0d has unknown operation", i));
+    end
+
+    // A poll waits for a set that completed inside its frame, so the late-set
+    // flag is still set at the end if no read of STATUS follows the last poll.
+    late_at_end = 0;
+    for (int i = 0; i < ring_count; i++) begin
+      if (ring_mem[i][47:40] == 8'h04) late_at_end = 1;
+      if ((ring_mem[i][47:40] == 8'h01 || ring_mem[i][47:40] == 8'h02) && ring_mem[i][31:16] == REG_STATUS) late_at_end = 0;
     end
 
     index_links();
@@ -350,12 +360,12 @@
     for (int side = 0; side < 2; side++) begin
       position = -1;
       for (int i = 0; i < rx_count[side]; i++) begin
-        rx_tag[side][i] = rx_mem[side][i][39:32];
+        rx_tag[side][i] = rx_mem[side][i][38:32];
         if (i > 0 && rx_tag[side][i] < rx_tag[side][i - 1]) fail("link receive words are not in frame order");
         if (rx_mem[side][i][31]) position = 0;
         else if (position >= 0) position++;
         rx_position[side][i] = position;
-        rx_deferred[side][i] = span_on[side] && position > SPAN_SPLIT && rx_tag[side][i] > 0;
+        rx_deferred[side][i] = rx_mem[side][i][39] || (span_on[side] && position > SPAN_SPLIT && rx_tag[side][i] > 0);
       end
       for (int f = 0; f < FRAME_DEPTH; f++) begin
         first = rx_count[side];
@@ -609,11 +619,31 @@
   int rx_junk     [2] = '{0, 0};
   bit rx_showing_junk [2] = '{0, 0};
 
+  // A neighbour sends the set for frame f once its own build after frame
+  // f - 1 is done, which is taken as the end of this tile's hold-off.
+  int builds_done   = 0;
+  int build_session = 0;
+  bit build_pending = 0;
+
+  always @(posedge clk_core) begin : build_monitor
+    if (build_session != session) begin
+      build_session <= session;
+      builds_done   <= 0;
+      build_pending <= 0;
+    end else if (vin_tvalid && vin_tready && pixel_last[source_index]) begin
+      build_pending <= 1;
+    end else if (build_pending && vin_tready === 1'b1) begin
+      builds_done   <= builds_done + 1;
+      build_pending <= 0;
+    end
+  end
+
   function automatic bit word_may_go(input int side, input int i);
     int tag;
     tag = rx_tag[side][i];
     if (!setup_done) return 0;
     if (tag > 0 && last_accepted < tag) return 0;
+    if (tag > 0 && builds_done < tag) return 0;
     if (rx_deferred[side][i]) begin
       if (sof_accepted <= tag) return 0;
       if (cycle < sof_cycle[tag] + SPAN_DELAY) return 0;
@@ -1013,10 +1043,25 @@
       8'h00:   ring_expect(KIND_WRITE, address, data, KIND_OK, 16'h0, 1, where);
       8'h01:   ring_expect(KIND_READ, address, 16'h0, KIND_OK, data, 1, where);
       8'h02:   ring_expect(KIND_READ, address, 16'h0, KIND_OK, 16'h0, 0, where);
+      8'h04:   ring_poll(address, data, where);
       default: ring_expect(KIND_WRITE, address, data, KIND_ERROR, 16'd3, 1, where);
     endcase
   endtask
 
+  // read until the expected value shows
+  task automatic ring_poll(input logic [15:0] address, input logic [15:0] want, input string where);
+    logic [15:0] value;
+    int          tries;
+    tries = 0;
+    forever begin
+      ring_read(address, value);
+      if (value == want) break;
+      tries++;
+      if (tries > POLL_LIMIT)
+        fail($sformatf("%sregister %04h still reads %04h after %0d reads, expected %04h", where, address, value, tries, want));
+    end
+  endtask
+
   task automatic ring_case_setup();
     for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF; i++) begin
       ring_take();
@@ -1120,18 +1165,23 @@
   task automatic finish_case();
     logic [15:0] status;
     int          polls;
+    bit          late_seen;
     frames_since_reset = frames_since_reset + frame_total;
     repeat (200) @(posedge clk_core);
     ring_take();
     polls = 0;
     forever begin
       ring_read(REG_STATUS, status);
+      if (polls == 0) late_seen = status[15];
+      else if (status[15] !== 1'b0) fail($sformatf("STATUS %04h: late-set flag not cleared by the read before", status));
       if (status[4:3] == 2'b00) break;
       polls++;
       if (polls > 200) fail("build busy or input hold-off never cleared after the last frame");
     end
     if (status[0] !== 1'b1) fail("curves_valid is not set after the case");
-    if (status[15:5] !== 11'h0) fail($sformatf("STATUS reserved bits read %04h", status));
+    if (status[14:5] !== 10'h0) fail($sformatf("STATUS reserved bits read %04h", status));
+    if (!span_on[0] && !span_on[1] && late_seen !== late_at_end)
+      fail($sformatf("late-set flag reads %0b after the case, expected %0b", late_seen, late_at_end));
     ring_read_expect(REG_FRAME_COUNT, 16'(frames_since_reset), 16'hFFFF, "frames completed");
     ring_give();
     repeat (20) @(posedge clk_ring);
@@ -2221,6 +2271,41 @@
     finish_case();
   endtask
 
+  // The case ends with a late set that no read has cleared, so the core
+  // reset below must clear the flag before the case is played again.
+  task automatic run_late_set();
+    logic [1:0]  reply_kind;
+    logic [15:0] reply_data;
+    int          tries;
+    if (!late_at_end) fail("case leaves no late set unread at its end, so the reset of the flag is not shown");
+    source_line_gap = 8;
+    sink_ready      = 100;
+    latency_strict  = 1;
+    start_case();
+    run_case();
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
+      ring_transfer(KIND_READ, REG_STATUS, 16'h0, reply_kind, reply_data);
+      if (reply_kind == KIND_OK) break;
+      if (reply_data != 16'd1) fail($sformatf("read of STATUS after a core reset got error %0d", reply_data));
+      tries++;
+      if (tries > 8) fail("ring accesses still refused long after the core reset ended");
+    end
+    if (reply_data !== 16'h0000) fail($sformatf("STATUS reads %04h after a core reset with the late-set flag set", reply_data));
+
+    play_case();
+  endtask
+
   // ----------------------------------------------------------------
   // Main sequence
   // ----------------------------------------------------------------
@@ -2235,6 +2320,7 @@
 
     case (test_name)
       "workload", "exchange_span":                   case_name = "workload";
+      "late_set":                                    case_name = "b0_late";
       "tables":                                      case_name = "tables";
       "exchange":                                    case_name = "exchange";
       "edges":                                       case_name = "edges";
@@ -2260,6 +2346,7 @@
       "blanking":        run_blanking();
       "table_stall":     run_table_stall();
       "exchange_span":   run_exchange_span();
+      "late_set":        run_late_set();
       default:           fail({"unknown test ", test_name});
     endcase
 
