// ----------------------------------------------------------------
// power_tb.sv    Idle and full-load activity windows for power
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

  localparam real CORE_HALF_NS = 7.518 / 2.0;
  localparam real RING_HALF_NS = 40.0 / 2.0;
  localparam real RESET_NS     = 200.0;

  localparam int  PIXEL_DEPTH   = 32768;
  localparam int  RING_DEPTH    = 16384;
  localparam int  LINK_DEPTH    = 2048;
  localparam int  FRAME_DEPTH   = 16;
  localparam int  REPLY_TIMEOUT = 800;
  localparam int  WAIT_TIMEOUT  = 40000;

  localparam logic [15:0] LUT_FIRST = 16'h4000;
  localparam logic [15:0] LUT_LAST  = 16'h5FFF;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic        vin_tvalid = 1'b0;
  wire         vin_tready;
  logic [35:0] vin_tdata = '0;
  logic [4:0]  vin_tuser = '0;
  logic        vin_tlast = 1'b0;

  wire         vout_tvalid;
  logic        vout_tready = 1'b1;
  wire  [29:0] vout_tdata;
  wire         vout_tuser;
  wire         vout_tlast;

  wire         xw_tx_valid;
  logic        xw_tx_ready = 1'b1;
  wire  [31:0] xw_tx_data;
  wire         xw_rx_valid;
  wire         xw_rx_ready;
  wire  [31:0] xw_rx_data;

  wire         xe_tx_valid;
  logic        xe_tx_ready = 1'b1;
  wire  [31:0] xe_tx_data;
  wire         xe_rx_valid;
  wire         xe_rx_ready;
  wire  [31:0] xe_rx_data;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic        scan_mode = 1'b0;
  wire  [7:0]  scan_out;

  avezzano_tmo dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  longint cycle = 0;

  always @(posedge clk_core) cycle++;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  string window;
  string vcd_file;
  string case_dir;
  int    cycles;
  int    settle;
  int    fill;
  bit    gates_open;

  initial begin
    if (!$value$plusargs("window=%s", window)) window = "idle";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "window.vcd";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (!$value$plusargs("settle=%d", settle)) settle = 200;
    if (!$value$plusargs("fill=%d", fill)) fill = 100;
    gates_open = $test$plusargs("gates_open");
  end

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  bit setup_done       = 1'b0;
  bit ring_busy        = 1'b0;
  int frames_to_send   = 0;
  int frames_started   = 0;
  int frames_ended     = 0;
  int ring_frames_done = 0;
  int rx_taken [2]     = '{0, 0};
  int tx_taken [2]     = '{0, 0};

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [43:0] pixel_mem  [PIXEL_DEPTH];
  logic [31:0] expect_mem [PIXEL_DEPTH];
  logic [47:0] ring_mem   [RING_DEPTH];
  logic [39:0] rx_mem     [2][LINK_DEPTH];
  logic [31:0] tx_mem     [2][LINK_DEPTH];
  logic [39:0] rx_file    [LINK_DEPTH];
  logic [31:0] tx_file    [LINK_DEPTH];

  int pixel_count = 0;
  int ring_count  = 0;
  int rx_count [2];
  int tx_count [2];

  int frame_total = 0;
  int pixel_frame [PIXEL_DEPTH];
  int frame_first [FRAME_DEPTH];
  int frame_final [FRAME_DEPTH];
  int rx_need     [2][FRAME_DEPTH];
  int tx_need     [2][FRAME_DEPTH];

  string side_label [2] = '{"west", "east"};

  task automatic read_case();
    int f;
    int sets;

    $readmemh({case_dir, "/pixels.hex"}, pixel_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/ring.hex"}, ring_mem);
    while (pixel_count < PIXEL_DEPTH && pixel_mem[pixel_count] !== {44{1'b1}}) pixel_count++;
    while (ring_count < RING_DEPTH && ring_mem[ring_count] !== {48{1'b1}}) ring_count++;
    if (pixel_count == 0 || pixel_count == PIXEL_DEPTH || ring_count == 0 || ring_count == RING_DEPTH) begin
      $display("FAIL case files in %s missing or without an end marker", case_dir);
      $fatal(1, "bad case");
    end

    for (int side = 0; side < 2; side++) begin
      $readmemh({case_dir, "/", side_label[side], "_rx.hex"}, rx_file);
      rx_count[side] = 0;
      while (rx_count[side] < LINK_DEPTH && rx_file[rx_count[side]] !== {40{1'b1}}) begin
        rx_mem[side][rx_count[side]] = rx_file[rx_count[side]];
        rx_count[side]++;
      end
      $readmemh({case_dir, "/", side_label[side], "_tx.hex"}, tx_file);
      tx_count[side] = 0;
      while (tx_count[side] < LINK_DEPTH && tx_file[tx_count[side]] !== {32{1'b1}}) begin
        tx_mem[side][tx_count[side]] = tx_file[tx_count[side]];
        tx_count[side]++;
      end
    end

    // frames
    f = -1;
    for (int i = 0; i < pixel_count; i++) begin
      if (pixel_mem[i][37]) begin
        f++;
        frame_first[f] = i;
      end
      pixel_frame[i] = f;
      frame_final[f] = i;
    end
    frame_total = f + 1;

    // A frame starts only once the sets sent and received before it are
    // through, as in the top-level testbench. The case keeps both links
    // enabled, so the block sends one set after every build.
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < frame_total; k++) begin
        rx_need[side][k] = 0;
        while (rx_need[side][k] < rx_count[side] && rx_mem[side][rx_need[side][k]][39:32] <= k) rx_need[side][k]++;
        tx_need[side][k] = tx_count[side];
        sets = 0;
        for (int i = 0; i < tx_count[side]; i++) begin
          if (tx_mem[side][i][31]) begin
            if (sets == k) begin
              tx_need[side][k] = i;
              break;
            end
            sets++;
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Macro contents
  // ----------------------------------------------------------------

  // The LUT writes of the case take about 2 ms of ring traffic, far too
  // long for a gate-level run, so the tables are put straight into the
  // macro models and the writes are left out of the ring replay. The
  // curve banks are first written by the curve build, and hold unit gain
  // until then, so that no X runs through the tone mapper in frame 0.
  logic [47:0] lut_word   [8][256];
  logic [31:0] curve_word [256];

  task automatic load_macros();
    logic [15:0] address;
    int node;
    int red;
    int green;
    int blue;
    int bank;
    int row;

    for (int n = 0; n < 8; n++) begin
      for (int a = 0; a < 256; a++) lut_word[n][a] = '0;
    end
    for (int i = 0; i < ring_count; i++) begin
      address = ring_mem[i][31:16];
      if (ring_mem[i][47:40] == 8'h00 && address >= LUT_FIRST && address <= LUT_LAST) begin
        node  = address[11:2];
        red   = node / 81;
        green = (node / 9) % 9;
        blue  = node % 9;
        bank  = (red & 1) | (green & 1) << 1 | (blue & 1) << 2;
        row   = address[12] * 128 + (red >> 1) * 25 + (green >> 1) * 5 + (blue >> 1);
        lut_word[bank][row][16 * address[1:0] +: 16] = ring_mem[i][15:0];
      end
    end
    for (int a = 0; a < 256; a++) curve_word[a] = {1'b0, 15'd8192, 1'b0, 15'd8192};

    for (int a = 0; a < 256; a++) begin
      dut.\u_gamut_matcher.u_lut_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[0][a];
      dut.\u_gamut_matcher.u_lut_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[1][a];
      dut.\u_gamut_matcher.u_lut_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[2][a];
      dut.\u_gamut_matcher.u_lut_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[3][a];
      dut.\u_gamut_matcher.u_lut_bank4.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[4][a];
      dut.\u_gamut_matcher.u_lut_bank5.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[5][a];
      dut.\u_gamut_matcher.u_lut_bank6.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[6][a];
      dut.\u_gamut_matcher.u_lut_bank7.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[7][a];
      dut.\u_curve_store.u_curve_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[a];
      dut.\u_curve_store.u_curve_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[a];
      dut.\u_curve_store.u_curve_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[a];
      dut.\u_curve_store.u_curve_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[a];
    end
  endtask

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  // Flits are driven on the falling edge of clk_ring and the response is
  // collected on the falling edge as well, clear of the clock-to-Q delay
  // of the cell models.
  logic [15:0] reply_flit [4];
  int          reply_length = 0;
  bit          reply_done   = 0;
  int          ring_failures = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (reply_length < 4) reply_flit[reply_length] = ring_out_data;
      reply_length++;
    end else if (reply_length != 0) begin
      reply_done = 1;
    end
  end

  task automatic ring_entry(input int i);
    logic [7:0]  op;
    logic [15:0] address;
    logic [15:0] data;
    logic [1:0]  kind;
    int          length;
    int          waited;

    op      = ring_mem[i][47:40];
    address = ring_mem[i][31:16];
    data    = ring_mem[i][15:0];
    kind    = (op == 8'h00 || op == 8'h03) ? 2'd0 : 2'd1;
    length  = (kind == 2'd0) ? 3 : 2;
    ring_busy = 1;

    reply_length = 0;
    reply_done   = 0;
    for (int k = 0; k < length; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = (k == 0) ? {kind, 4'd0, 10'(i)} : (k == 1) ? address : data;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;

    waited = 0;
    while (!reply_done && waited < REPLY_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end

    // Answers as the top-level testbench expects them
    if (!reply_done || reply_length != 2 || reply_flit[0][9:0] != 10'(i)) begin
      $display("FAIL ring.hex entry %0d: no proper response (%0d flits)", i, reply_length);
      ring_failures++;
    end else if (op == 8'h03) begin
      if (reply_flit[0][15:14] != 2'd3 || reply_flit[1] != 16'd3) begin
        $display("FAIL ring.hex entry %0d: expected error 3, got %04h %04h", i, reply_flit[0], reply_flit[1]);
        ring_failures++;
      end
    end else if (reply_flit[0][15:14] != 2'd2 || (op == 8'h01 && reply_flit[1] !== data)) begin
      $display("FAIL ring.hex entry %0d: access to %04h answered %04h %04h", i, address, reply_flit[0], reply_flit[1]);
      ring_failures++;
    end
    reply_length = 0;
    reply_done   = 0;
    ring_busy    = 0;
  endtask

  function automatic bit table_entry(input int i);
    return ring_mem[i][31:16] >= LUT_FIRST && ring_mem[i][31:16] <= LUT_LAST;
  endfunction

  task automatic ring_setup();
    for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF; i++) begin
      if (!table_entry(i)) ring_entry(i);
    end
  endtask

  // The accesses of frame f follow its start, and its last pixel waits
  // until they are answered.
  task automatic ring_frames(input int frames);
    int f;
    for (int i = 0; i < ring_count; i++) begin
      f = ring_mem[i][39:32];
      if (f != 8'hFF && f < frames && !table_entry(i)) begin
        ring_frames_done = f;
        while (frames_started <= f) @(negedge clk_ring);
        ring_entry(i);
      end
    end
    ring_frames_done = frames;
  endtask

  // ----------------------------------------------------------------
  // Video source
  // ----------------------------------------------------------------

  // The handshake is sampled at the rising edge, where the clock-to-Q
  // delay of the cell models still shows the ready of the cycle before,
  // and the next pixel is driven on the falling edge.
  int source_index = 0;
  bit taken        = 1'b0;

  function automatic bit may_present(input int i);
    int f;
    if (i >= pixel_count || i > frame_final[frames_to_send - 1]) return 0;
    f = pixel_frame[i];
    if (i == frame_first[f]) begin
      if (rx_taken[0] < rx_need[0][f] || rx_taken[1] < rx_need[1][f]) return 0;
      if (tx_taken[0] < tx_need[0][f] || tx_taken[1] < tx_need[1][f]) return 0;
    end
    if (i == frame_final[f] && ring_frames_done <= f) return 0;
    return 1;
  endfunction

  always @(posedge clk_core) taken = vin_tvalid & vin_tready;

  always @(negedge clk_core) begin
    if (taken) begin
      if (pixel_mem[source_index][37]) frames_started++;
      if (source_index == frame_final[frames_ended]) frames_ended++;
      source_index++;
    end
    if ((taken || !vin_tvalid) && setup_done) begin
      vin_tvalid = may_present(source_index);
      if (vin_tvalid) begin
        vin_tuser = pixel_mem[source_index][41:37];
        vin_tlast = pixel_mem[source_index][36];
        vin_tdata = pixel_mem[source_index][35:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Video sink and output check
  // ----------------------------------------------------------------

  int out_index  = 0;
  int out_errors = 0;

  always @(posedge clk_core) begin
    if (vout_tvalid === 1'b1 && vout_tready) begin
      if ({vout_tuser, vout_tlast, vout_tdata} !== expect_mem[out_index]) begin
        if (out_errors < 5)
          $display("FAIL output pixel %0d is %08h, expected %08h", out_index,
                   {vout_tuser, vout_tlast, vout_tdata}, expect_mem[out_index]);
        out_errors++;
      end
      out_index++;
    end
  end

  // ----------------------------------------------------------------
  // Neighbour tiles
  // ----------------------------------------------------------------

  // A receive word tagged k goes once k frames have ended. Every word
  // sent is taken at once and compared with the case.
  logic        rx_valid [2] = '{1'b0, 1'b0};
  logic [31:0] rx_data  [2] = '{32'h0, 32'h0};
  bit          rx_took  [2] = '{1'b0, 1'b0};
  int          tx_errors = 0;

  assign xw_rx_valid = rx_valid[0];
  assign xw_rx_data  = rx_data[0];
  assign xe_rx_valid = rx_valid[1];
  assign xe_rx_data  = rx_data[1];

  always @(posedge clk_core) begin
    rx_took[0] = xw_rx_valid & xw_rx_ready;
    rx_took[1] = xe_rx_valid & xe_rx_ready;
    if (xw_tx_valid === 1'b1) begin
      if (tx_taken[0] >= tx_count[0] || xw_tx_data !== tx_mem[0][tx_taken[0]]) tx_errors++;
      tx_taken[0]++;
    end
    if (xe_tx_valid === 1'b1) begin
      if (tx_taken[1] >= tx_count[1] || xe_tx_data !== tx_mem[1][tx_taken[1]]) tx_errors++;
      tx_taken[1]++;
    end
  end

  // A neighbour sends the set for frame f once its own build after frame
  // f - 1 is done, which is taken as the end of this tile's input
  // hold-off after the frame's last pixel, as in the top-level testbench
  // of revision B0. A set that completes during the build would be late,
  // and set the late-set flag of revision B0.
  int builds_done   = 0;
  bit build_pending = 1'b0;

  always @(posedge clk_core) begin
    if (vin_tvalid && vin_tready === 1'b1 && source_index == frame_final[pixel_frame[source_index]]) begin
      build_pending <= 1'b1;
    end else if (build_pending && vin_tready === 1'b1) begin
      builds_done   <= builds_done + 1;
      build_pending <= 1'b0;
    end
  end

  always @(negedge clk_core) begin
    for (int side = 0; side < 2; side++) begin
      if (rx_took[side]) rx_taken[side]++;
      if (rx_took[side] || !rx_valid[side]) begin
        rx_valid[side] = setup_done && rx_taken[side] < rx_count[side] &&
                         rx_mem[side][rx_taken[side]][39:32] <= frames_ended &&
                         rx_mem[side][rx_taken[side]][39:32] <= builds_done;
        if (rx_valid[side]) rx_data[side] = rx_mem[side][rx_taken[side]][31:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Port counts in the window
  // ----------------------------------------------------------------

  bit counting     = 1'b0;
  int pixels_in    = 0;
  int pixels_out   = 0;
  int link_words   = 0;
  int link_stalls  = 0;
  int ring_flits   = 0;

  always @(posedge clk_core) begin
    if (counting) begin
      if (vin_tvalid && vin_tready) pixels_in++;
      if (vout_tvalid !== 1'b0 && vout_tready) pixels_out++;
      if (xw_tx_valid !== 1'b0 || xe_tx_valid !== 1'b0 || xw_rx_valid || xe_rx_valid) link_words++;
      if (xw_rx_ready !== 1'b1 || xe_rx_ready !== 1'b1) link_stalls++;
    end
  end

  always @(posedge clk_ring) begin
    if (counting && (ring_out_valid !== 1'b0 || ring_in_valid)) ring_flits++;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int failed;
    int waited;

    #1;
    if (window != "idle" && window != "full") begin
      $display("FAIL unknown window %s", window);
      $fatal(1, "bad settings");
    end
    read_case();
    load_macros();
    $display("Window %s, %0d core cycles, case %s: %0d frames of %0d pixels, scan_mode %0b in the window",
             window, cycles, case_dir, frame_total, frame_final[0] + 1, gates_open);

    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (6) @(negedge clk_ring);

    // The idle window follows frame 0 and its curve build, the full
    // window lies inside frame 1, after one build.
    frames_to_send = (window == "idle") ? 1 : 2;
    ring_setup();
    setup_done = 1'b1;
    fork
      ring_frames(frames_to_send);
    join_none

    waited = 0;
    if (window == "idle") begin
      while (!(frames_ended == 1 && vin_tready === 1'b1 && out_index == frame_final[0] + 1 &&
               ring_frames_done == 1 && !ring_busy &&
               rx_taken[0] >= rx_need[0][1] && rx_taken[1] >= rx_need[1][1] &&
               tx_taken[0] >= tx_need[0][1] && tx_taken[1] >= tx_need[1][1]) && waited < WAIT_TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      repeat (settle) @(negedge clk_core);
      if (gates_open) begin
        scan_mode = 1'b1;
        repeat (20) @(negedge clk_core);
      end
    end else begin
      while (frames_started < 2 && waited < WAIT_TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      repeat (fill) @(negedge clk_core);
    end
    if (waited >= WAIT_TIMEOUT) begin
      $display("FAIL no %s window after %0d cycles: %0d frames started, %0d ended, %0d pixels out, rx %0d/%0d, tx %0d/%0d",
               window, WAIT_TIMEOUT, frames_started, frames_ended, out_index, rx_taken[0], rx_taken[1],
               tx_taken[0], tx_taken[1]);
      $fatal(1, "window not reached");
    end
    $display("Window %s starts at core cycle %0d, after %0d frames and %0d pixels out", window, cycle,
             frames_ended, out_index);

    // Every cell's pins are dumped, one level below the top, because
    // OpenSTA annotates pins, not nets.
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    counting = 1'b1;
    repeat (cycles) @(negedge clk_core);
    counting = 1'b0;
    $dumpflush;

    $display("Window %s: %0d pixels in, %0d out, %0d link cycles, %0d cycles without rx_ready, %0d ring flits",
             window, pixels_in, pixels_out, link_words, link_stalls, ring_flits);
    $display("Case so far: %0d pixels out with %0d wrong, %0d link words sent with %0d wrong, %0d ring answers wrong",
             out_index, out_errors, tx_taken[0] + tx_taken[1], tx_errors, ring_failures);

    failed = 0;
    if (out_errors != 0 || tx_errors != 0 || ring_failures != 0) begin
      $display("FAIL the design did not follow the case");
      failed++;
    end
    if (window == "full") begin
      if (pixels_in != cycles || pixels_out != cycles) begin
        $display("FAIL full load is not one pixel a cycle");
        failed++;
      end
    end else begin
      if (pixels_in != 0 || pixels_out != 0 || link_words != 0 || link_stalls != 0 || ring_flits != 0) begin
        $display("FAIL ports not quiet in the idle window");
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "window not as intended");
    $display("Window done");
    $finish;
  end

endmodule
