// ----------------------------------------------------------------
// avezzano_tmo_tb.sv    Top-level self-checking testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module avezzano_tmo_tb;

  // ----------------------------------------------------------------
  // Block figures
  // ----------------------------------------------------------------

  localparam int  LATENCY         = 20;
  localparam int  HIST_BINS       = 8;
  localparam real RESET_NS        = 160.0;
  localparam int  TABLE_TIMEOUT   = 1024;
  localparam int  BUILD_MIN       = 128;
  localparam int  BUILD_CYCLES    = 4070;
  localparam int  BLANKING_MIN    = 4082;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_OK    = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONTROL        = 16'h0001;
  localparam logic [15:0] REG_FRAME_WIDTH    = 16'h0002;
  localparam logic [15:0] REG_FRAME_HEIGHT   = 16'h0003;
  localparam logic [15:0] REG_ZONE_W_RECIP   = 16'h0004;
  localparam logic [15:0] REG_ZONE_H_RECIP   = 16'h0005;
  localparam logic [15:0] REG_SMOOTH_ALPHA   = 16'h0006;
  localparam logic [15:0] REG_CURVE_STRENGTH = 16'h0007;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_FRAME_COUNT    = 16'h0009;
  localparam logic [15:0] REG_LINK_WEST      = 16'h000A;
  localparam logic [15:0] REG_LINK_EAST      = 16'h000B;
  localparam logic [15:0] REG_META_WRITTEN   = 16'h0010;
  localparam logic [15:0] REG_META_ACTIVE    = 16'h0020;
  localparam logic [15:0] REG_LUT            = 16'h4000;

  // ----------------------------------------------------------------
  // Bench sizes and limits
  // ----------------------------------------------------------------

  localparam int  PIXEL_DEPTH      = 32768;
  localparam int  RING_DEPTH       = 16384;
  localparam int  LINK_DEPTH       = 2048;
  localparam int  FRAME_DEPTH      = 16;
  localparam int  STALL_DEPTH      = 64;
  localparam int  PACKET_DEPTH     = 64;
  localparam int  ACCESS_TIMEOUT   = 800;
  localparam int  BUSY_RETRIES     = 32;
  localparam int  WATCHDOG_CYCLES  = 40000;
  localparam real SIMULATION_LIMIT = 40.0e6;
  localparam int  SPAN_SPLIT       = 32;
  localparam int  SPAN_DELAY       = 64;
  localparam int  INJECT_LENGTH    = 21;
  localparam int  BESIDE_RELEASE   = 330;
  localparam int  BESIDE_WORDS     = 24;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

  logic        clk_core       = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        rst_core_n     = 1'b1;
  logic        rst_ring_n     = 1'b1;

  logic        vin_tvalid     = 1'b0;
  wire         vin_tready;
  logic [35:0] vin_tdata      = '0;
  logic [4:0]  vin_tuser      = '0;
  logic        vin_tlast      = 1'b0;

  wire         vout_tvalid;
  logic        vout_tready    = 1'b0;
  wire  [29:0] vout_tdata;
  wire         vout_tuser;
  wire         vout_tlast;

  wire         xw_tx_valid;
  wire         xw_tx_ready;
  wire  [31:0] xw_tx_data;
  wire         xw_rx_valid;
  wire         xw_rx_ready;
  wire  [31:0] xw_rx_data;
  wire         xe_tx_valid;
  wire         xe_tx_ready;
  wire  [31:0] xe_tx_data;
  wire         xe_rx_valid;
  wire         xe_rx_ready;
  wire  [31:0] xe_rx_data;

  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  wire  [7:0]  scan_out;

  avezzano_tmo dut (.*);

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string  test_name   = "";
  string  case_name   = "";
  int     seed        = 1;
  real    core_period = 7.518;
  real    ring_period = 40.0;
  real    ring_phase  = 13.1;
  bit     clocks_on   = 0;
  string  side_label [2] = '{"west", "east"};
  bit     failed      = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (test %s, case %s, %0.1f ns)", message, test_name, case_name, $realtime);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(ring_phase);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  longint cycle      = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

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

  int pixel_count  = 0;
  int expect_count = 0;
  int ring_count   = 0;
  int rx_count [2] = '{0, 0};
  int tx_count [2] = '{0, 0};

  bit  pixel_sof   [PIXEL_DEPTH];
  bit  pixel_last  [PIXEL_DEPTH];
  int  pixel_frame [PIXEL_DEPTH];
  int  pixel_x     [PIXEL_DEPTH];
  int  pixel_y     [PIXEL_DEPTH];
  int  frame_total = 0;
  int  frame_first [FRAME_DEPTH];
  int  frame_final [FRAME_DEPTH];
  int  frame_width [FRAME_DEPTH];
  bit  window_used [16];

  int  rx_tag      [2][LINK_DEPTH];
  int  rx_position [2][LINK_DEPTH];
  bit  rx_deferred [2][LINK_DEPTH];
  int  rx_need     [2][FRAME_DEPTH];
  int  tx_need     [2][FRAME_DEPTH];
  bit  span_on     [2] = '{0, 0};

  bit          override_valid [PIXEL_DEPTH];
  logic [31:0] override_word  [PIXEL_DEPTH];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    int    n;
    folder = {"tests/cases/", name, "/"};

    require_file({folder, "pixels.hex"});
    $readmemh({folder, "pixels.hex"}, pixel_mem);
    n = 0;
    while (n < PIXEL_DEPTH && pixel_mem[n] !== {44{1'b1}}) n++;
    if (n == PIXEL_DEPTH) fail("pixels.hex has no end marker or is too long");
    pixel_count = n;

    require_file({folder, "expect.hex"});
    $readmemh({folder, "expect.hex"}, expect_mem);
    n = 0;
    while (n < PIXEL_DEPTH && expect_mem[n] !== {32{1'b1}}) n++;
    if (n == PIXEL_DEPTH) fail("expect.hex has no end marker or is too long");
    expect_count = n;

    require_file({folder, "ring.hex"});
    $readmemh({folder, "ring.hex"}, ring_mem);
    n = 0;
    while (n < RING_DEPTH && ring_mem[n] !== {48{1'b1}}) n++;
    if (n == RING_DEPTH) fail("ring.hex has no end marker or is too long");
    ring_count = n;

    for (int side = 0; side < 2; side++) begin
      require_file({folder, side_label[side], "_rx.hex"});
      $readmemh({folder, side_label[side], "_rx.hex"}, rx_file);
      n = 0;
      while (n < LINK_DEPTH && rx_file[n] !== {40{1'b1}}) begin
        rx_mem[side][n] = rx_file[n];
        n++;
      end
      if (n == LINK_DEPTH) fail($sformatf("%s_rx.hex has no end marker or is too long", side_label[side]));
      rx_count[side] = n;

      require_file({folder, side_label[side], "_tx.hex"});
      $readmemh({folder, side_label[side], "_tx.hex"}, tx_file);
      n = 0;
      while (n < LINK_DEPTH && tx_file[n] !== {32{1'b1}}) begin
        tx_mem[side][n] = tx_file[n];
        n++;
      end
      if (n == LINK_DEPTH) fail($sformatf("%s_tx.hex has no end marker or is too long", side_label[side]));
      tx_count[side] = n;
    end

    index_case();
  endtask

  // frames, positions and link schedule
  task automatic index_case();
    int f;
    int x;
    int y;
    bit seen_frame_entry;

    if (pixel_count == 0) fail("case has no pixels");
    if (expect_count != pixel_count)
      fail($sformatf("case files disagree: %0d input pixels, %0d expected output pixels", pixel_count, expect_count));
    if (pixel_mem[0][37] !== 1'b1) fail("first pixel of the case is not a start of frame");

    for (int w = 0; w < 16; w++) window_used[w] = 0;
    f = -1;
    x = 0;
    y = 0;
    for (int i = 0; i < pixel_count; i++) begin
      pixel_sof[i] = pixel_mem[i][37];
      if (pixel_sof[i]) begin
        f++;
        if (f >= FRAME_DEPTH) fail("case has too many frames");
        frame_first[f] = i;
        frame_width[f] = 0;
        x = 0;
        y = 0;
      end
      pixel_frame[i] = f;
      override_valid[i] = 0;
      pixel_x[i] = x;
      pixel_y[i] = y;
      window_used[pixel_mem[i][41:38]] = 1;
      if (expect_mem[i][31] !== pixel_mem[i][37] || expect_mem[i][30] !== pixel_mem[i][36])
        fail($sformatf("case files disagree on frame or line flags at pixel %0d", i));
      if (pixel_mem[i][36]) begin
        if (frame_width[f] == 0) frame_width[f] = x + 1;
        x = 0;
        y++;
      end else begin
        x++;
      end
    end
    frame_total = f + 1;
    for (int k = 0; k < frame_total; k++) begin
      frame_final[k] = (k + 1 < frame_total) ? frame_first[k + 1] - 1 : pixel_count - 1;
    end
    for (int i = 0; i < pixel_count; i++) pixel_last[i] = (i == frame_final[pixel_frame[i]]);

    seen_frame_entry = 0;
    for (int i = 0; i < ring_count; i++) begin
      if (ring_mem[i][39:32] == 8'hFF) begin
        if (seen_frame_entry) fail($sformatf("ring.hex entry %0d: setup access after a frame access", i));
      end else begin
        seen_frame_entry = 1;
        if (ring_mem[i][39:32] >= frame_total) fail($sformatf("ring.hex entry %0d names frame %0d", i, ring_mem[i][39:32]));
      end
      if (ring_mem[i][47:40] > 8'h03) fail($sformatf("ring.hex entry %0d has unknown operation", i));
    end

    index_links();
  endtask

  task automatic index_links();
    int position;
    int first;
    int control;
    int entry;
    int sets;
    int words;
    int seen;

    // A frame starts only after the sets of the builds before it have been
    // taken, so a link disabled later in the case never cuts one short.
    for (int side = 0; side < 2; side++) begin
      control = 3;
      entry = 0;
      sets = 0;
      tx_need[side][0] = 0;
      for (int f = 1; f < FRAME_DEPTH; f++) begin
        while (entry < ring_count && (ring_mem[entry][39:32] == 8'hFF || ring_mem[entry][39:32] < f)) begin
          if (ring_mem[entry][47:40] == 8'h00 && ring_mem[entry][31:16] == REG_CONTROL) control = ring_mem[entry][1:0];
          entry++;
        end
        if (control[side]) sets++;
        words = tx_count[side];
        seen = 0;
        for (int i = 0; i < tx_count[side]; i++) begin
          if (tx_mem[side][i][31]) begin
            if (seen == sets) begin
              words = i;
              break;
            end
            seen++;
          end
        end
        tx_need[side][f] = words;
      end
    end

    for (int side = 0; side < 2; side++) begin
      position = -1;
      for (int i = 0; i < rx_count[side]; i++) begin
        rx_tag[side][i] = rx_mem[side][i][39:32];
        if (i > 0 && rx_tag[side][i] < rx_tag[side][i - 1]) fail("link receive words are not in frame order");
        if (rx_mem[side][i][31]) position = 0;
        else if (position >= 0) position++;
        rx_position[side][i] = position;
        rx_deferred[side][i] = span_on[side] && position > SPAN_SPLIT && rx_tag[side][i] > 0;
      end
      for (int f = 0; f < FRAME_DEPTH; f++) begin
        first = rx_count[side];
        for (int i = rx_count[side] - 1; i >= 0; i--) begin
          if (rx_tag[side][i] > f || (rx_tag[side][i] == f && rx_deferred[side][i])) first = i;
        end
        rx_need[side][f] = first;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Session control
  // ----------------------------------------------------------------

  int  session           = 0;
  bit  setup_done        = 0;
  bit  source_enable     = 0;
  bit  source_hold       = 0;
  int  source_gap        = 0;
  int  source_line_gap   = 0;
  int  source_vblank     = 64;
  bit  sink_check        = 0;
  bit  sink_hold         = 0;
  int  sink_ready        = 100;
  bit  latency_strict    = 0;
  bit  tx_check          = 0;
  int  rx_gap            = 0;
  int  tx_ready_level    = 100;
  int  ring_frames_done  = 0;
  bit  ring_case_done    = 0;
  bit  relax_link_status = 0;
  int  frames_since_reset = 0;
  bit  reset_seen        = 0;
  bit  checks_on         = 0;

  int  stall_index  [STALL_DEPTH];
  int  stall_length [STALL_DEPTH];
  int  stall_count  = 0;

  int  inject_before [2] = '{-1, -1};
  int  inject_tag    [2] = '{0, 0};

  int     beside_frame   = -1;
  int     beside_release = 0;
  int     beside_span    = 0;
  longint beside_take [BESIDE_WORDS];
  int     beside_takes   = 0;

  int     freeze_frame  [2] = '{-1, -1};
  int     freeze_stage  [2] = '{0, 0};
  int     freeze_length [2] = '{0, 0};
  longint freeze_at     [2] = '{-1, -1};

  // ----------------------------------------------------------------
  // Video source
  // ----------------------------------------------------------------

  int     source_session = 0;
  int     source_index   = 0;
  int     source_wait    = 0;
  int     sof_accepted   = 0;
  int     last_accepted  = 0;
  int     accepted_total = 0;
  longint valid_cycles   = 0;
  longint in_cycle  [PIXEL_DEPTH];
  longint sof_cycle [FRAME_DEPTH];
  longint last_cycle [FRAME_DEPTH];

  int rx_accepted [2] = '{0, 0};
  int tx_index    [2] = '{0, 0};

  // The east set held beside the next build does not hold back that frame.
  function automatic bit frame_may_start(input int f);
    int east_need;
    east_need = (f > 0 && f == beside_frame + 1) ? tx_need[1][f - 1] : tx_need[1][f];
    return rx_accepted[0] >= rx_need[0][f] && rx_accepted[1] >= rx_need[1][f] &&
           tx_index[0] >= tx_need[0][f] && tx_index[1] >= east_need;
  endfunction

  always @(posedge clk_core) begin : source_agent
    int          next;
    int          wait_next;
    bit          present;
    logic [43:0] word;
    if (source_session != session) begin
      source_session <= session;
      source_index   <= 0;
      source_wait    <= 0;
      sof_accepted   <= 0;
      last_accepted  <= 0;
      accepted_total <= 0;
      valid_cycles   <= 0;
      vin_tvalid     <= 1'b0;
    end else begin
      next = source_index;
      wait_next = (source_wait > 0) ? source_wait - 1 : 0;
      if (vin_tvalid) valid_cycles <= valid_cycles + 1;

      if (vin_tvalid && vin_tready) begin
        in_cycle[source_index] <= cycle;
        accepted_total <= accepted_total + 1;
        next = source_index + 1;
        if (pixel_sof[source_index]) begin
          sof_cycle[pixel_frame[source_index]] <= cycle;
          sof_accepted <= sof_accepted + 1;
        end
        if (pixel_last[source_index]) begin
          last_cycle[pixel_frame[source_index]] <= cycle;
          last_accepted <= last_accepted + 1;
          wait_next = source_vblank;
        end else if (pixel_mem[source_index][36]) begin
          wait_next = (source_line_gap > 0) ? $urandom_range(source_line_gap, 0) : 0;
        end
      end

      if (!(vin_tvalid && !vin_tready)) begin
        present = source_enable && !source_hold && next < pixel_count && wait_next == 0;
        if (present && pixel_sof[next]) present = frame_may_start(pixel_frame[next]);
        if (present && pixel_last[next]) present = ring_frames_done > pixel_frame[next];
        if (present && source_gap > 0 && $urandom_range(99, 0) < source_gap) present = 0;
        vin_tvalid <= present;
        if (present) begin
          word = pixel_mem[next];
          vin_tuser <= word[41:37];
          vin_tlast <= word[36];
          vin_tdata <= word[35:0];
        end else begin
          vin_tuser <= 5'($urandom);
          vin_tlast <= 1'($urandom);
          vin_tdata <= {4'($urandom), 32'($urandom)};
        end
      end

      source_index <= next;
      source_wait  <= wait_next;
    end
  end

  // ----------------------------------------------------------------
  // Video sink
  // ----------------------------------------------------------------

  int sink_session = 0;
  int out_index    = 0;
  int stall_next   = 0;
  int stall_left   = 0;
  int latency_min  = 1 << 30;
  int latency_max  = -1;

  function automatic string pixel_text(input int index);
    return $sformatf("pixel %0d (frame %0d, x %0d, y %0d)", index, pixel_frame[index], pixel_x[index], pixel_y[index]);
  endfunction

  function automatic string source_text(input bit reference);
    if (reference) return "the edge reference";
    return "expect.hex";
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("sof %0b eol %0b R %0d G %0d B %0d", word[31], word[30], word[9:0], word[19:10], word[29:20]);
  endfunction

  always @(posedge clk_core) begin : sink_agent
    int          next;
    int          latency;
    logic [31:0] got;
    logic [31:0] want;
    bit          frozen;
    if (sink_session != session) begin
      sink_session <= session;
      out_index    <= 0;
      stall_next   <= 0;
      stall_left   <= 0;
      vout_tready  <= 1'b0;
    end else begin
      next = out_index;
      if (vout_tvalid && vout_tready) begin
        if (sink_check) begin
          got = {vout_tuser, vout_tlast, vout_tdata};
          if (out_index >= expect_count) fail($sformatf("output pixel beyond the %0d expected", expect_count));
          else if (out_index >= accepted_total) fail($sformatf("output %s before its input was accepted", pixel_text(out_index)));
          else begin
            want = override_valid[out_index] ? override_word[out_index] : expect_mem[out_index];
            if ($isunknown(got) || got !== want)
              fail($sformatf("output %s is %s, expected %s from %s", pixel_text(out_index), word_text(got), word_text(want),
                             source_text(override_valid[out_index])));
            latency = int'(cycle - in_cycle[out_index]);
            if (latency_strict && latency != LATENCY)
              fail($sformatf("%s took %0d cycles with vout_tready held high, expected %0d", pixel_text(out_index), latency, LATENCY));
            if (latency < latency_min) latency_min <= latency;
            if (latency > latency_max) latency_max <= latency;
          end
        end
        next = out_index + 1;
      end

      // A frame's last pixel is held at stage s by taking vout_tready low
      // for the edge s - 1 cycles after its acceptance.
      frozen = 0;
      for (int k = 0; k < 2; k++) begin
        if (vin_tvalid && vin_tready && pixel_last[source_index] && pixel_frame[source_index] == freeze_frame[k])
          freeze_at[k] <= cycle + freeze_stage[k] - 2;
        if (freeze_at[k] >= 0 && cycle >= freeze_at[k] && cycle < freeze_at[k] + freeze_length[k]) frozen = 1;
      end

      if (frozen) begin
        vout_tready <= 1'b0;
      end else if (stall_left > 0) begin
        vout_tready <= 1'b0;
        if (vout_tvalid) stall_left <= stall_left - 1;
      end else if (stall_next < stall_count && stall_index[stall_next] == next) begin
        vout_tready <= 1'b0;
        stall_left  <= stall_length[stall_next];
        stall_next  <= stall_next + 1;
      end else if (sink_hold) begin
        vout_tready <= 1'b0;
      end else begin
        vout_tready <= (sink_ready >= 100) || ($urandom_range(99, 0) < sink_ready);
      end
      out_index <= next;
    end
  end

  // ----------------------------------------------------------------
  // Neighbour tiles
  // ----------------------------------------------------------------

  logic        rx_valid   [2] = '{1'b0, 1'b0};
  logic [31:0] rx_data    [2] = '{32'h0, 32'h0};
  logic        tx_ready   [2] = '{1'b0, 1'b0};
  wire         rx_ready_w [2];
  wire         tx_valid_w [2];
  wire  [31:0] tx_data_w  [2];

  assign xw_rx_valid   = rx_valid[0];
  assign xw_rx_data    = rx_data[0];
  assign xe_rx_valid   = rx_valid[1];
  assign xe_rx_data    = rx_data[1];
  assign xw_tx_ready   = tx_ready[0];
  assign xe_tx_ready   = tx_ready[1];
  assign rx_ready_w[0] = xw_rx_ready;
  assign rx_ready_w[1] = xe_rx_ready;
  assign tx_valid_w[0] = xw_tx_valid;
  assign tx_valid_w[1] = xe_tx_valid;
  assign tx_data_w[0]  = xw_tx_data;
  assign tx_data_w[1]  = xe_tx_data;

  int link_session    = 0;
  int rx_index    [2] = '{0, 0};
  int rx_junk     [2] = '{0, 0};
  bit rx_showing_junk [2] = '{0, 0};

  function automatic bit word_may_go(input int side, input int i);
    int tag;
    tag = rx_tag[side][i];
    if (!setup_done) return 0;
    if (tag > 0 && last_accepted < tag) return 0;
    if (rx_deferred[side][i]) begin
      if (sof_accepted <= tag) return 0;
      if (cycle < sof_cycle[tag] + SPAN_DELAY) return 0;
    end
    return 1;
  endfunction

  always @(posedge clk_core) begin : link_agents
    int    next;
    int    junk;
    bit    showing;
    bit    present;
    bit    held;
    bit    quiet;
    bit    released;
    longint release_at;
    if (link_session != session) begin
      link_session <= session;
      for (int side = 0; side < 2; side++) begin
        rx_index[side]    <= 0;
        rx_accepted[side] <= 0;
        rx_junk[side]     <= (inject_before[side] >= 0) ? INJECT_LENGTH : 0;
        rx_valid[side]    <= 1'b0;
        tx_index[side]    <= 0;
        tx_ready[side]    <= 1'b0;
      end
    end else begin
      // East send held from the last pixel of one frame into the build after
      // the next, then sent with ready high. The receive ports fall quiet 16
      // cycles ahead of the release, so that words already on their way are
      // written before it.
      release_at = last_cycle[beside_frame + 1] + beside_release;
      released = beside_frame >= 0 && last_accepted > beside_frame + 1 && cycle >= release_at;
      held = beside_frame >= 0 && last_accepted > beside_frame && !released;
      quiet = beside_frame >= 0 && last_accepted > beside_frame + 1 && cycle >= release_at - 16 &&
              cycle < release_at + beside_span;

      for (int side = 0; side < 2; side++) begin
        next = rx_index[side];
        junk = rx_junk[side];
        showing = rx_showing_junk[side];
        if (rx_valid[side] && rx_ready_w[side]) begin
          if (showing) begin
            junk = junk - 1;
          end else begin
            next = next + 1;
            rx_accepted[side] <= rx_accepted[side] + 1;
          end
        end
        if (!(rx_valid[side] && !rx_ready_w[side])) begin
          present = 0;
          showing = 0;
          if (junk > 0 && next == inject_before[side] && setup_done && last_accepted >= inject_tag[side]) begin
            present = 1;
            showing = 1;
          end else if (next < rx_count[side]) begin
            present = word_may_go(side, next);
          end
          if (present && rx_gap > 0 && $urandom_range(99, 0) < rx_gap) present = 0;
          if (quiet) present = 0;
          rx_valid[side] <= present;
          if (present && showing)
            rx_data[side] <= (junk == INJECT_LENGTH) ? 32'h8000_00C3 : (32'($urandom) & 32'h7FFF_7FFF);
          else if (present)
            rx_data[side] <= rx_mem[side][next][31:0];
          else
            rx_data[side] <= 32'($urandom);
          rx_showing_junk[side] <= showing;
        end
        rx_index[side] <= next;
        rx_junk[side]  <= junk;

        if (tx_valid_w[side] && tx_ready[side]) begin
          if (tx_check) begin
            if (tx_index[side] >= tx_count[side])
              fail($sformatf("%s link sent word %08h beyond the %0d expected", side_label[side], tx_data_w[side], tx_count[side]));
            else if (tx_data_w[side] !== tx_mem[side][tx_index[side]])
              fail($sformatf("%s link word %0d is %08h, expected %08h", side_label[side], tx_index[side],
                             tx_data_w[side], tx_mem[side][tx_index[side]]));
          end
          tx_index[side] <= tx_index[side] + 1;
          if (side == 1 && quiet && released && beside_takes < BESIDE_WORDS) begin
            beside_take[beside_takes] <= cycle - release_at;
            beside_takes <= beside_takes + 1;
          end
        end
        tx_ready[side] <= (tx_ready_level >= 100) || ($urandom_range(99, 0) < tx_ready_level);
        if (side == 1 && held) tx_ready[side] <= 1'b0;
        else if (side == 1 && quiet) tx_ready[side] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Port rules in the core domain
  // ----------------------------------------------------------------

  logic        core_low_before = 1'b0;
  logic        vout_waiting    = 1'b0;
  logic [31:0] vout_before     = '0;
  logic        tx_waiting [2]  = '{1'b0, 1'b0};
  logic [31:0] tx_before  [2]  = '{32'h0, 32'h0};

  always @(posedge clk_core) begin : core_rules

    if (checks_on && !rst_core_n && core_low_before) begin
      if (vin_tready !== 1'b0) fail("vin_tready is not low during core reset");
      if (vout_tvalid !== 1'b0) fail("vout_tvalid is not low during core reset");
      if (xw_rx_ready !== 1'b0 || xe_rx_ready !== 1'b0) fail("link rx_ready is not low during core reset");
      if (xw_tx_valid !== 1'b0 || xe_tx_valid !== 1'b0) fail("link tx_valid is not low during core reset");
    end

    if (reset_seen && rst_core_n) begin
      if ($isunknown({vin_tready, vout_tvalid, xw_tx_valid, xe_tx_valid, xw_rx_ready, xe_rx_ready}))
        fail("unknown value on a core control output after reset");
      if (vout_tvalid && $isunknown({vout_tuser, vout_tlast, vout_tdata})) fail("unknown value on vout while valid");
      if (xw_tx_valid && $isunknown(xw_tx_data)) fail("unknown value on xw_tx_data while valid");
      if (xe_tx_valid && $isunknown(xe_tx_data)) fail("unknown value on xe_tx_data while valid");
    end

    if (reset_seen && rst_core_n && vout_waiting) begin
      if (vout_tvalid !== 1'b1) fail($sformatf("vout_tvalid withdrawn before acceptance (output %0d)", out_index));
      else if ({vout_tuser, vout_tlast, vout_tdata} !== vout_before)
        fail($sformatf("vout changed while waiting for vout_tready (output %0d)", out_index));
    end
    for (int side = 0; side < 2; side++) begin
      if (reset_seen && rst_core_n && tx_waiting[side]) begin
        if (tx_valid_w[side] !== 1'b1) fail($sformatf("%s tx_valid withdrawn before acceptance", side_label[side]));
        else if (tx_data_w[side] !== tx_before[side]) fail($sformatf("%s tx_data changed while waiting for tx_ready", side_label[side]));
      end
      tx_waiting[side] <= rst_core_n && tx_valid_w[side] === 1'b1 && !tx_ready[side];
      tx_before[side]  <= tx_data_w[side];
    end

    core_low_before <= !rst_core_n;
    vout_waiting    <= rst_core_n && vout_tvalid === 1'b1 && !vout_tready;
    vout_before     <= {vout_tuser, vout_tlast, vout_tdata};
  end

  // ----------------------------------------------------------------
  // Input hold-off after each frame
  // ----------------------------------------------------------------

  int     holdoff_cycles [FRAME_DEPTH];
  bit     holdoff_clean  [FRAME_DEPTH];
  bit     holdoff_open   = 0;
  bit     holdoff_sink   = 0;
  int     holdoff_frame  = 0;
  longint holdoff_start  = 0;

  initial for (int f = 0; f < FRAME_DEPTH; f++) holdoff_cycles[f] = -1;

  always @(posedge clk_core) begin : holdoff_monitor
    if (vin_tvalid && vin_tready && pixel_last[source_index]) begin
      holdoff_open  <= 1;
      holdoff_sink  <= vout_tready;
      holdoff_frame <= pixel_frame[source_index];
      holdoff_start <= cycle;
    end else if (holdoff_open) begin
      if (vin_tready === 1'b1) begin
        holdoff_cycles[holdoff_frame] <= int'(cycle - holdoff_start);
        holdoff_clean[holdoff_frame]  <= holdoff_sink && vout_tready;
        holdoff_open <= 0;
      end else if (!vout_tready) begin
        holdoff_sink <= 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring sender and receiver
  // ----------------------------------------------------------------

  logic [15:0] send_flit [3];
  int          send_length   = 0;
  int          send_request  = 0;
  int          send_served   = 0;
  int          send_position = 0;
  longint      send_header_cycle = 0;

  always @(posedge clk_ring) begin : ring_sender
    ring_cycle <= ring_cycle + 1;
    if (send_request != send_served && send_position < send_length) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_flit[send_position];
      if (send_position == 0) send_header_cycle <= ring_cycle;
      send_position <= send_position + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'($urandom);
      if (send_request != send_served) begin
        send_served   <= send_request;
        send_position <= 0;
      end
    end
  end

  logic [15:0] packet_flit   [PACKET_DEPTH][4];
  int          packet_length [PACKET_DEPTH];
  bit          packet_cut    [PACKET_DEPTH];
  longint      packet_start  [PACKET_DEPTH];
  int          packet_head   = 0;
  int          packet_tail   = 0;
  logic [15:0] collect_flit  [4];
  int          collect_length = 0;
  longint      collect_start  = 0;
  logic        ring_low_before = 1'b0;

  always @(posedge clk_ring) begin : ring_receiver
    int slot;
    if (checks_on && !rst_ring_n && ring_low_before && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during ring reset");
    if (reset_seen && rst_ring_n && $isunknown(ring_out_valid)) fail("unknown value on ring_out_valid after reset");
    if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) fail("unknown value on ring_out_data while valid");
      if (collect_length < 4) collect_flit[collect_length] <= ring_out_data;
      if (collect_length == 0) collect_start <= ring_cycle;
      collect_length <= collect_length + 1;
    end else if (collect_length != 0) begin
      slot = packet_tail % PACKET_DEPTH;
      for (int k = 0; k < 4; k++) packet_flit[slot][k] = collect_flit[k];
      packet_length[slot] = collect_length;
      packet_cut[slot]    = !rst_ring_n || ring_low_before;
      packet_start[slot]  = collect_start;
      packet_tail <= packet_tail + 1;
      collect_length <= 0;
    end
    ring_low_before <= !rst_ring_n;
  end

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  bit         ring_lock = 0;
  logic [9:0] ring_tag  = 10'd0;

  task automatic ring_take();
    while (ring_lock) @(posedge clk_ring);
    ring_lock = 1;
  endtask

  task automatic ring_give();
    ring_lock = 0;
  endtask

  task automatic ring_send(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third, input int length);
    while (send_served != send_request) @(posedge clk_ring);
    send_flit[0] = first;
    send_flit[1] = second;
    send_flit[2] = third;
    send_length  = length;
    send_request = send_request + 1;
    while (send_served != send_request) @(posedge clk_ring);
  endtask

  task automatic ring_request(input logic [1:0] kind, input logic [3:0] hop, input logic [15:0] address,
                              input logic [15:0] data, output logic [9:0] tag);
    tag = ring_tag;
    ring_tag = ring_tag + 10'd1;
    if (kind == KIND_WRITE) ring_send({kind, hop, tag}, address, data, 3);
    else ring_send({kind, hop, tag}, address, 16'h0, 2);
  endtask

  // request posted off the edge
  task automatic ring_post(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data, output logic [9:0] tag);
    while (send_served != send_request) @(posedge clk_ring);
    #1.0;
    tag = ring_tag;
    ring_tag = ring_tag + 10'd1;
    send_flit[0] = {kind, 4'd0, tag};
    send_flit[1] = address;
    send_flit[2] = data;
    send_length  = (kind == KIND_WRITE) ? 3 : 2;
    send_request = send_request + 1;
  endtask

  task automatic ring_receive(input int timeout, output bit answered, output int slot);
    int waited;
    waited = 0;
    while (packet_head == packet_tail && waited < timeout) begin
      @(posedge clk_ring);
      waited++;
    end
    answered = packet_head != packet_tail;
    slot = packet_head % PACKET_DEPTH;
    if (answered) packet_head = packet_head + 1;
  endtask

  task automatic ring_expect_quiet(input string where);
    int slot;
    if (packet_head != packet_tail) begin
      slot = packet_head % PACKET_DEPTH;
      fail($sformatf("unsolicited ring packet %04h (%0d flits) %s", packet_flit[slot][0], packet_length[slot], where));
    end
  endtask

  task automatic ring_flush(input int cycles);
    repeat (cycles) @(posedge clk_ring);
    packet_head = packet_tail;
  endtask

  function automatic string kind_text(input logic [1:0] kind);
    case (kind)
      KIND_WRITE: return "write request";
      KIND_READ:  return "read request";
      KIND_OK:    return "response OK";
      default:    return "response error";
    endcase
  endfunction

  function automatic string access_text(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data);
    if (kind == KIND_WRITE) return $sformatf("write %04h to %04h", data, address);
    return $sformatf("read of %04h", address);
  endfunction

  // response form and tag
  task automatic ring_check_response(input int slot, input logic [9:0] tag, input string what,
                                     output logic [1:0] kind, output logic [15:0] data);
    logic [15:0] header;
    header = packet_flit[slot][0];
    if (packet_length[slot] != 2)
      fail($sformatf("response to %s has %0d flits (header %04h)", what, packet_length[slot], header));
    if (header[15] != 1'b1) fail($sformatf("request packet %04h returned in place of the response to %s", header, what));
    if (header[13:10] != 4'd0) fail($sformatf("response to %s has hop %0d", what, header[13:10]));
    if (header[9:0] != tag) fail($sformatf("response to %s has tag %0d, expected %0d", what, header[9:0], tag));
    kind = header[15:14];
    data = packet_flit[slot][1];
  endtask

  task automatic ring_transfer(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data,
                               output logic [1:0] reply_kind, output logic [15:0] reply_data);
    logic [9:0] tag;
    bit         answered;
    int         slot;
    string      what;
    what = access_text(kind, address, data);
    ring_expect_quiet({"before ", what});
    ring_request(kind, 4'd0, address, data, tag);
    ring_receive(ACCESS_TIMEOUT, answered, slot);
    if (!answered) fail($sformatf("no response to %s within %0d ring cycles", what, ACCESS_TIMEOUT));
    ring_check_response(slot, tag, what, reply_kind, reply_data);
  endtask

  // access with expected outcome
  task automatic ring_expect(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data,
                             input logic [1:0] want_kind, input logic [15:0] want_data, input bit check_data,
                             input string where);
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    int          tries;
    string       what;
    what = access_text(kind, address, data);
    tries = 0;
    forever begin
      ring_transfer(kind, address, data, reply_kind, reply_data);
      if (want_kind == KIND_OK && reply_kind == KIND_ERROR && reply_data == 16'd2 && tries < BUSY_RETRIES) tries++;
      else break;
    end
    if (reply_kind != want_kind)
      fail($sformatf("%s%s got %s %0d, expected %s", where, what, kind_text(reply_kind), reply_data, kind_text(want_kind)));
    if (check_data && reply_data !== want_data)
      fail($sformatf("%s%s returned %04h, expected %04h", where, what, reply_data, want_data));
  endtask

  task automatic ring_read_expect(input logic [15:0] address, input logic [15:0] want, input logic [15:0] mask, input string what);
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    ring_transfer(KIND_READ, address, 16'h0, reply_kind, reply_data);
    if (reply_kind != KIND_OK) fail($sformatf("%s: read of %04h got error %0d", what, address, reply_data));
    if ((reply_data & mask) !== (want & mask))
      fail($sformatf("%s: register %04h reads %04h, expected %04h under mask %04h", what, address, reply_data, want, mask));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    logic [1:0] reply_kind;
    ring_transfer(KIND_READ, address, 16'h0, reply_kind, value);
    if (reply_kind != KIND_OK) fail($sformatf("read of %04h got error %0d", address, value));
  endtask

  // ----------------------------------------------------------------
  // Case ring accesses
  // ----------------------------------------------------------------

  task automatic ring_case_entry(input int i);
    logic [7:0]  op;
    logic [15:0] address;
    logic [15:0] data;
    string       where;
    op      = ring_mem[i][47:40];
    address = ring_mem[i][31:16];
    data    = ring_mem[i][15:0];
    where   = $sformatf("ring.hex entry %0d: ", i);
    if (relax_link_status && op == 8'h01 && (address == REG_STATUS || address == REG_LINK_WEST || address == REG_LINK_EAST))
      op = 8'h02;
    case (op)
      8'h00:   ring_expect(KIND_WRITE, address, data, KIND_OK, 16'h0, 1, where);
      8'h01:   ring_expect(KIND_READ, address, 16'h0, KIND_OK, data, 1, where);
      8'h02:   ring_expect(KIND_READ, address, 16'h0, KIND_OK, 16'h0, 0, where);
      default: ring_expect(KIND_WRITE, address, data, KIND_ERROR, 16'd3, 1, where);
    endcase
  endtask

  task automatic ring_case_setup();
    for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF; i++) begin
      ring_take();
      ring_case_entry(i);
      ring_give();
    end
  endtask

  task automatic ring_case_frames();
    int f;
    for (int i = 0; i < ring_count; i++) begin
      f = ring_mem[i][39:32];
      if (f != 8'hFF) begin
        ring_frames_done = (ring_frames_done > f) ? ring_frames_done : f;
        while (sof_accepted <= f) @(posedge clk_ring);
        ring_take();
        ring_case_entry(i);
        ring_give();
      end
    end
    ring_frames_done = frame_total;
    ring_case_done = 1;
  endtask

  // ----------------------------------------------------------------
  // Progress watchdog
  // ----------------------------------------------------------------

  longint progress_seen  = 0;
  longint progress_cycle = 0;

  function automatic string state_text();
    return $sformatf("in %0d/%0d, out %0d/%0d, frames started %0d, ended %0d, ring frames %0d, west rx %0d/%0d tx %0d/%0d, east rx %0d/%0d tx %0d/%0d",
                     accepted_total, pixel_count, out_index, expect_count, sof_accepted, last_accepted, ring_frames_done,
                     rx_index[0], rx_count[0], tx_index[0], tx_count[0], rx_index[1], rx_count[1], tx_index[1], tx_count[1]);
  endfunction

  always @(posedge clk_core) begin : watchdog
    longint sum;
    sum = accepted_total + out_index + rx_index[0] + rx_index[1] + tx_index[0] + tx_index[1] + packet_tail + send_served + session;
    if (sum != progress_seen) begin
      progress_seen  <= sum;
      progress_cycle <= cycle;
    end else if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d core cycles: %s", WATCHDOG_CYCLES, state_text()));
    end
  end

  initial begin
    #(SIMULATION_LIMIT);
    fail($sformatf("simulation limit reached: %s", state_text()));
  end

  // ----------------------------------------------------------------
  // Session steps
  // ----------------------------------------------------------------

  task automatic begin_session();
    session          = session + 1;
    setup_done       = 0;
    source_enable    = 0;
    ring_frames_done = 0;
    ring_case_done   = 0;
    sink_check       = 1;
    tx_check         = 1;
    repeat (2) @(posedge clk_core);
  endtask

  // bench agents idle
  task automatic abort_session();
    session       = session + 1;
    setup_done    = 0;
    source_enable = 0;
    sink_check    = 0;
    tx_check      = 0;
    ring_lock     = 0;
  endtask

  task automatic wait_case_end();
    while (!(accepted_total == pixel_count && out_index == expect_count && ring_case_done &&
             rx_index[0] == rx_count[0] && rx_index[1] == rx_count[1] &&
             tx_index[0] == tx_count[0] && tx_index[1] == tx_count[1]))
      @(posedge clk_core);
  endtask

  task automatic start_case();
    begin_session();
    ring_case_setup();
    setup_done    = 1;
    source_enable = 1;
  endtask

  task automatic run_case();
    fork
      ring_case_frames();
      wait_case_end();
    join
  endtask

  // status after the last build
  task automatic finish_case();
    logic [15:0] status;
    int          polls;
    frames_since_reset = frames_since_reset + frame_total;
    repeat (200) @(posedge clk_core);
    ring_take();
    polls = 0;
    forever begin
      ring_read(REG_STATUS, status);
      if (status[4:3] == 2'b00) break;
      polls++;
      if (polls > 200) fail("build busy or input hold-off never cleared after the last frame");
    end
    if (status[0] !== 1'b1) fail("curves_valid is not set after the case");
    if (status[15:5] !== 11'h0) fail($sformatf("STATUS reserved bits read %04h", status));
    ring_read_expect(REG_FRAME_COUNT, 16'(frames_since_reset), 16'hFFFF, "frames completed");
    ring_give();
    repeat (20) @(posedge clk_ring);
    ring_expect_quiet("after the case");
    if (out_index != expect_count) fail("output pixels after the end of the case");
    for (int side = 0; side < 2; side++)
      if (tx_index[side] != tx_count[side]) fail("link words after the end of the case");
  endtask

  task automatic play_case();
    start_case();
    run_case();
    finish_case();
  endtask

  task automatic power_on_reset();
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    checks_on  = 1;
    #(RESET_NS + 40.0);
    rst_ring_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_ring);
    reset_seen = 1;
  endtask

  // window unused by the case
  function automatic int spare_window();
    bit touched;
    for (int w = 15; w >= 0; w--) begin
      touched = window_used[w];
      for (int i = 0; i < ring_count; i++)
        if (ring_mem[i][31:16] == REG_META_WRITTEN + 16'(w) || ring_mem[i][31:16] == REG_META_ACTIVE + 16'(w)) touched = 1;
      if (!touched) return w;
    end
    return -1;
  endfunction

  task automatic add_stall(input int index, input int length);
    int k;
    if (index < 0 || index >= pixel_count || length < 1) return;
    for (k = 0; k < stall_count; k++) if (stall_index[k] == index) return;
    if (stall_count == STALL_DEPTH) fail("stall plan is full");
    k = stall_count;
    while (k > 0 && stall_index[k - 1] > index) begin
      stall_index[k]  = stall_index[k - 1];
      stall_length[k] = stall_length[k - 1];
      k--;
    end
    stall_index[k]  = index;
    stall_length[k] = length;
    stall_count++;
  endtask

  // register reset values
  task automatic check_reset_values(input string what);
    ring_read_expect(REG_ID,             16'hA7E0, 16'hFFFF, what);
    ring_read_expect(REG_CONTROL,        16'h0003, 16'hFFFF, what);
    ring_read_expect(REG_FRAME_WIDTH,    16'd1920, 16'hFFFF, what);
    ring_read_expect(REG_FRAME_HEIGHT,   16'd1080, 16'hFFFF, what);
    ring_read_expect(REG_ZONE_W_RECIP,   16'd273,  16'hFFFF, what);
    ring_read_expect(REG_ZONE_H_RECIP,   16'd243,  16'hFFFF, what);
    ring_read_expect(REG_SMOOTH_ALPHA,   16'd64,   16'hFFFF, what);
    ring_read_expect(REG_CURVE_STRENGTH, 16'd128,  16'hFFFF, what);
    ring_read_expect(REG_STATUS,         16'h0000, 16'hFFFF, what);
    ring_read_expect(REG_FRAME_COUNT,    16'h0000, 16'hFFFF, what);
    ring_read_expect(REG_LINK_WEST,      16'h0000, 16'hFFFF, what);
    ring_read_expect(REG_LINK_EAST,      16'h0000, 16'hFFFF, what);
    for (int w = 0; w < 16; w++) begin
      ring_read_expect(REG_META_WRITTEN + 16'(w), 16'h0002, 16'hFFFF, what);
      ring_read_expect(REG_META_ACTIVE + 16'(w),  16'h0002, 16'hFFFF, what);
    end
    ring_expect(KIND_READ,  16'h000C, 16'h0,    KIND_ERROR, 16'd3, 1, {what, ": "});
    ring_expect(KIND_WRITE, REG_ID,   16'h1234, KIND_ERROR, 16'd3, 1, {what, ": "});
  endtask

  // ----------------------------------------------------------------
  // Reference pixel transform
  // ----------------------------------------------------------------

  // Left-edge pixels whose west set is timed differently from the case files
  // are recomputed from the case's own link words, sent and received.

  logic [15:0] lut_field [2][729][3];
  logic [31:0] own_word       [FRAME_DEPTH][4][16];
  logic [31:0] neighbour_word [LINK_DEPTH / 65 + 1][4][16];

  typedef struct {
    int width;
    int height;
    int recip_w;
    int recip_h;
    int control;
    int meta [16];
  } frame_setting_t;

  function automatic int clamp_width(input int value);
    int low;
    low = 8 * (HIST_BINS / 2 + 2);
    value = value & ~7;
    if (value < low) value = low;
    if (value > 1920) value = 1920;
    return value;
  endfunction

  function automatic int clamp_height(input int value);
    value = value & ~3;
    if (value < 4) value = 4;
    if (value > 1080) value = 1080;
    return value;
  endfunction

  function automatic int luma(input int r, input int g, input int b);
    return (1076 * r + 2777 * g + 243 * b) >>> 12;
  endfunction

  // zone pair and weight
  function automatic void zone_pair(input int position, input int size, input int recip, input int low, input int high,
                                    output int first, output int weight);
    int zone;
    int offset;
    int half;
    int delta;
    zone = position / size;
    offset = position - zone * size;
    half = size >> 1;
    if (offset < half) begin
      first = zone - 1;
      delta = offset + (size - half);
    end else begin
      first = zone;
      delta = offset - half;
    end
    weight = (delta * recip) >>> 8;
    if (weight > 256) weight = 256;
    if (first < low) begin
      first = low;
      weight = 0;
    end
    if (first > high) begin
      first = high;
      weight = 256;
    end
  endfunction

  // Each segment is evaluated from its own word, as the banks hold it.
  function automatic int curve_at(input int source, input int index, input int row, input int y);
    logic [31:0] word;
    int          fraction;
    int          k0;
    int          k1;
    fraction = y & 255;
    word = (source < 0) ? own_word[index][row][y >> 8] : neighbour_word[index][row][y >> 8];
    k0 = word[14:0];
    k1 = word[30:16];
    return k0 + (((k1 - k0) * fraction) >>> 8);
  endfunction

  function automatic logic [29:0] lattice_pixel(input int r, input int g, input int b, input int table_select);
    int          value [3];
    int          base [3];
    int          fraction [3];
    int          order [3];
    int          vertex [4][3];
    int          level [4];
    int          node;
    int          swap;
    longint      sum;
    int          out;
    logic [29:0] result;
    value[0] = r;
    value[1] = g;
    value[2] = b;
    for (int c = 0; c < 3; c++) begin
      base[c] = value[c] >> 9;
      fraction[c] = value[c] & 511;
      order[c] = c;
    end
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (fraction[order[j + 1]] > fraction[order[j]]) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    for (int c = 0; c < 3; c++) vertex[0][c] = base[c];
    for (int n = 1; n < 4; n++) begin
      for (int c = 0; c < 3; c++) vertex[n][c] = vertex[n - 1][c];
      vertex[n][order[n - 1]] = vertex[n][order[n - 1]] + 1;
    end
    for (int ch = 0; ch < 3; ch++) begin
      for (int n = 0; n < 4; n++) begin
        node = vertex[n][0] * 81 + vertex[n][1] * 9 + vertex[n][2];
        level[n] = lut_field[table_select][node][ch] & 16'h0FFF;
      end
      sum = longint'(level[1] - level[0]) * fraction[order[0]] + longint'(level[2] - level[1]) * fraction[order[1]]
          + longint'(level[3] - level[2]) * fraction[order[2]];
      out = level[0] + int'(sum >>> 9);
      if (out < 0) out = 0;
      if (out > 4095) out = 4095;
      out = (out + 2) >> 2;
      if (out > 1023) out = 1023;
      result[10 * ch +: 10] = 10'(out);
    end
    return result;
  endfunction

  // left-edge pixel, west set or none
  function automatic logic [31:0] edge_pixel(input int index, input frame_setting_t setting, input bit curves_valid,
                                             input int west_set);
    int          r;
    int          g;
    int          b;
    int          y;
    int          meta;
    int          gain;
    int          c0;
    int          wx;
    int          r0;
    int          wy;
    int          low;
    int          high;
    longint      top;
    longint      bottom;
    int          g00;
    int          g01;
    int          g10;
    int          g11;
    int          f;
    logic [43:0] word;
    word = pixel_mem[index];
    r = word[11:0];
    g = word[23:12];
    b = word[35:24];
    f = pixel_frame[index];
    meta = setting.meta[word[41:38]];
    gain = 8192;
    if (curves_valid && meta[1]) begin
      y = luma(r, g, b);
      low = (west_set >= 0) ? -1 : 0;
      high = setting.control[1] ? 7 : 6;
      zone_pair(pixel_x[index], setting.width / 8, setting.recip_w, low, high, c0, wx);
      zone_pair(pixel_y[index], setting.height / 4, setting.recip_h, 0, 2, r0, wy);
      if (c0 != -1 && c0 != 0) return 32'hFFFF_FFFF;
      if (c0 == -1) begin
        g00 = curve_at(0, west_set, r0, y);
        g10 = curve_at(0, west_set, r0 + 1, y);
        g01 = curve_at(-1, f, r0, y);
        g11 = curve_at(-1, f, r0 + 1, y);
      end else begin
        if (wx != 0) return 32'hFFFF_FFFF;
        g00 = curve_at(-1, f, r0, y);
        g10 = curve_at(-1, f, r0 + 1, y);
        g01 = 0;
        g11 = 0;
      end
      top = longint'(g00) * (256 - wx) + longint'(g01) * wx;
      bottom = longint'(g10) * (256 - wx) + longint'(g11) * wx;
      gain = int'((top * (256 - wy) + bottom * wy) >>> 16);
    end
    r = (r * gain) >>> 13;
    g = (g * gain) >>> 13;
    b = (b * gain) >>> 13;
    if (r > 4095) r = 4095;
    if (g > 4095) g = 4095;
    if (b > 4095) b = 4095;
    return {word[37], word[36], lattice_pixel(r, g, b, meta[0])};
  endfunction

  function automatic void apply_register_write(inout frame_setting_t setting, input logic [15:0] address, input logic [15:0] data);
    if (address == REG_CONTROL) setting.control = data[1:0];
    if (address == REG_FRAME_WIDTH) setting.width = clamp_width(data);
    if (address == REG_FRAME_HEIGHT) setting.height = clamp_height(data);
    if (address == REG_ZONE_W_RECIP) setting.recip_w = data;
    if (address == REG_ZONE_H_RECIP) setting.recip_h = data;
    if (address >= REG_META_WRITTEN && address < REG_META_WRITTEN + 16) setting.meta[address - REG_META_WRITTEN] = data[7:0];
    if (address >= REG_LUT && address < REG_LUT + 16'h2000 && address[1:0] != 2'b11 && address[11:2] < 729)
      lut_field[address[12]][address[11:2]][address[1:0]] = data;
  endfunction

  // west sets as received
  task automatic collect_west_sets(output int set_total, output int set_frame_dut [LINK_DEPTH / 65 + 1],
                                   output int set_frame_model [LINK_DEPTH / 65 + 1]);
    int          position;
    logic [31:0] word;
    set_total = 0;
    position = -1;
    for (int i = 0; i < rx_count[0]; i++) begin
      word = rx_mem[0][i][31:0];
      if (word[31]) begin
        position = 0;
      end else if (position >= 0) begin
        neighbour_word[set_total][position >> 4][position & 15] = word;
        position++;
        if (position == 64) begin
          set_frame_model[set_total] = rx_tag[0][i];
          set_frame_dut[set_total] = rx_tag[0][i] + (rx_deferred[0][i] ? 1 : 0);
          set_total++;
          position = -1;
        end
      end
    end
  endtask

  // own column 0 after each build
  task automatic collect_own_edges(output int build_total);
    int          position;
    logic [31:0] word;
    build_total = 0;
    position = -1;
    for (int i = 0; i < tx_count[0]; i++) begin
      word = tx_mem[0][i];
      if (word[31]) begin
        position = 0;
      end else if (position >= 0 && build_total + 1 < FRAME_DEPTH) begin
        own_word[build_total + 1][position >> 4][position & 15] = word;
        position++;
        if (position == 64) begin
          build_total++;
          position = -1;
        end
      end
    end
  endtask

  // The same code must first reproduce every left-edge pixel of the case
  // files, so a disagreement is reported as a bench fault and not as a miss.
  task automatic prepare_west_override(output int changed);
    frame_setting_t setting;
    int             set_total;
    int             set_frame_dut [LINK_DEPTH / 65 + 1];
    int             set_frame_model [LINK_DEPTH / 65 + 1];
    int             build_total;
    int             entry;
    int             set_dut;
    int             set_model;
    int             zone_width;
    logic [31:0]    word;
    int             checked;

    setting.width = 1920;
    setting.height = 1080;
    setting.recip_w = 273;
    setting.recip_h = 243;
    setting.control = 3;
    for (int w = 0; w < 16; w++) setting.meta[w] = 2;
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 729; n++)
        for (int c = 0; c < 3; c++) lut_field[t][n][c] = 16'h0;

    collect_west_sets(set_total, set_frame_dut, set_frame_model);
    collect_own_edges(build_total);
    if (build_total + 1 < frame_total) fail("case sends fewer west sets than it has builds, so the edge reference cannot be formed");

    changed = 0;
    checked = 0;
    entry = 0;
    while (entry < ring_count && ring_mem[entry][39:32] == 8'hFF) begin
      if (ring_mem[entry][47:40] == 8'h00) apply_register_write(setting, ring_mem[entry][31:16], ring_mem[entry][15:0]);
      entry++;
    end

    for (int f = 0; f < frame_total; f++) begin
      set_dut = -1;
      set_model = -1;
      if (setting.control[0]) begin
        for (int s = 0; s < set_total; s++) begin
          if (set_frame_dut[s] <= f) set_dut = s;
          if (set_frame_model[s] <= f) set_model = s;
        end
      end
      zone_width = setting.width / 8;
      for (int i = frame_first[f]; i <= frame_final[f]; i++) begin
        override_valid[i] = 0;
        if (pixel_x[i] < (zone_width >> 1)) begin
          word = edge_pixel(i, setting, f > 0, set_model);
          if (word !== expect_mem[i])
            fail($sformatf("bench edge reference disagrees with expect.hex at %s: %s against %s", pixel_text(i),
                           word_text(word), word_text(expect_mem[i])));
          checked++;
          if (set_dut != set_model) begin
            override_word[i] = edge_pixel(i, setting, f > 0, set_dut);
            override_valid[i] = 1;
            if (override_word[i] !== expect_mem[i]) changed++;
          end
        end
      end
      while (entry < ring_count && ring_mem[entry][39:32] == f) begin
        if (ring_mem[entry][47:40] == 8'h00) apply_register_write(setting, ring_mem[entry][31:16], ring_mem[entry][15:0]);
        entry++;
      end
    end
    $display("edge reference: %0d left-edge pixels reproduced from the case files, %0d differ with the delayed sets", checked, changed);
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // The frame gap exceeds a curve build, so the input hold-off never meets a
  // waiting frame start; 8000 cycles is well inside 1080p60 vertical blanking.
  task automatic run_workload();
    real ratio;
    source_vblank  = 8000;
    sink_ready     = 100;
    latency_strict = 1;
    play_case();
    if (latency_min != latency_max) fail($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
    if (valid_cycles == 0) fail("no input cycles counted");
    ratio = real'(accepted_total) / real'(valid_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE pixels_per_cycle %0.4f", ratio);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_backpressure();
    sink_ready      = 60;
    source_gap      = 25;
    source_line_gap = 12;
    add_stall(frame_final[0], 4000);
    if (frame_total > 1) add_stall(frame_final[1] - 10, 3000);
    play_case();
    if (stall_next != stall_count) fail("not every planned output stall took place");
  endtask

  task automatic run_stall_positions();
    int length;
    int middle;
    int line_end;
    for (int f = 0; f < frame_total; f++) begin
      length = (f == 0) ? 40 : 1;
      middle = -1;
      line_end = -1;
      for (int i = frame_first[f]; i <= frame_final[f]; i++) begin
        if (middle < 0 && pixel_y[i] == 1 && pixel_x[i] == frame_width[f] / 2) middle = i;
        if (line_end < 0 && pixel_y[i] == 2 && pixel_mem[i][36]) line_end = i;
      end
      add_stall(frame_first[f], length);
      add_stall(middle, length);
      add_stall(line_end, length);
      for (int k = 19; k >= 1; k--) add_stall(frame_final[f] - k, (f == 0) ? 25 : 1);
      add_stall(frame_final[f], (f == 0) ? 4000 : 2);
    end
    play_case();
    if (stall_next != stall_count) fail("not every planned output stall took place");
  endtask

  task automatic run_reset_core();
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    logic [9:0]  tag;
    bit          answered;
    int          slot;
    int          window;
    int          tries;

    window = spare_window();
    if (window < 0) fail("case uses every window, so no register is free for the reset test");

    // minimum reset on a bridge access
    fork
      begin
        start_case();
        run_case();
      end
      while (accepted_total < frame_first[0] + 200) @(posedge clk_core);
    join_any
    disable fork;
    ring_lock = 0;
    ring_flush(40);
    ring_request(KIND_WRITE, 4'd0, REG_META_WRITTEN + 16'(window), 16'h005A, tag);
    repeat (2) @(posedge clk_ring);
    #(5.0);
    rst_core_n = 1'b0;
    frames_since_reset = 0;
    #(RESET_NS - 10.0);
    abort_session();
    #(10.0);
    rst_core_n = 1'b1;
    ring_receive(ACCESS_TIMEOUT, answered, slot);
    if (!answered) fail("no response to an access hit by a core reset");
    ring_check_response(slot, tag, "the access hit by a core reset", reply_kind, reply_data);
    if (!(reply_kind == KIND_OK && reply_data == 16'h0) && !(reply_kind == KIND_ERROR && reply_data == 16'd1))
      fail($sformatf("access hit by a core reset ended with kind %0d code %0d", reply_kind, reply_data));
    $display("access hit by a core reset: %s %0d", kind_text(reply_kind), reply_data);
    repeat (30) @(posedge clk_ring);

    // minimum reset, then an access
    @(posedge clk_ring);
    #(7.0);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    tries = 0;
    forever begin
      ring_transfer(KIND_READ, REG_ID, 16'h0, reply_kind, reply_data);
      if (reply_kind == KIND_OK) begin
        if (reply_data != 16'hA7E0) fail($sformatf("ID reads %04h right after a core reset", reply_data));
        break;
      end
      if (reply_data != 16'd1) fail($sformatf("access right after a core reset got error %0d", reply_data));
      tries++;
      if (tries > 8) fail("ring accesses still refused long after the core reset ended");
    end
    $display("first access after the core reset: %0d refused with error 1 before one was taken", tries);

    // core reset at each ring cycle of a read of ID
    for (int offset = 0; offset <= 24; offset++) begin
      tries = 0;
      forever begin
        ring_transfer(KIND_READ, REG_FRAME_WIDTH, 16'h0, reply_kind, reply_data);
        if (reply_kind == KIND_OK) break;
        tries++;
        if (tries > 8) fail("ring accesses still refused long after the core reset ended");
      end
      ring_post(KIND_READ, REG_ID, 16'h0, tag);
      @(posedge clk_ring);
      repeat (offset) @(posedge clk_ring);
      #(6.0);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      ring_receive(ACCESS_TIMEOUT, answered, slot);
      if (!answered) fail($sformatf("no response to a read of ID hit by a core reset at offset %0d", offset));
      ring_check_response(slot, tag, "a read of ID hit by a core reset", reply_kind, reply_data);
      if (reply_kind == KIND_OK && reply_data != 16'hA7E0)
        fail($sformatf("read of ID hit by a core reset at offset %0d answered OK with %04h", offset, reply_data));
      if (reply_kind == KIND_ERROR && reply_data != 16'd1)
        fail($sformatf("read of ID hit by a core reset at offset %0d got error %0d", offset, reply_data));
      repeat (3) @(posedge clk_ring);
    end
    tries = 0;
    forever begin
      ring_transfer(KIND_READ, REG_ID, 16'h0, reply_kind, reply_data);
      if (reply_kind == KIND_OK) break;
      tries++;
      if (tries > 8) fail("ring accesses still refused long after the core reset ended");
    end

    // write received whole during a minimum reset, released at each phase
    // of the ring cycle after its last flit
    for (int phase = 1; phase < 40; phase += 6) begin
      @(posedge clk_ring);
      ring_post(KIND_WRITE, REG_META_WRITTEN + 16'(window), 16'h00A5, tag);
      #(real'(phase) - 1.0);
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_ring);
      #(real'(phase));
      rst_core_n = 1'b1;
      ring_receive(ACCESS_TIMEOUT, answered, slot);
      if (!answered) fail("no response to a write received during a core reset");
      ring_check_response(slot, tag, "a write received during a core reset", reply_kind, reply_data);
      if (reply_kind != KIND_ERROR || reply_data != 16'd1)
        fail($sformatf("write received during a core reset, released %0d ns after its last flit, got %s %0d",
                       phase, kind_text(reply_kind), reply_data));
      tries = 0;
      forever begin
        ring_transfer(KIND_READ, REG_META_WRITTEN + 16'(window), 16'h0, reply_kind, reply_data);
        if (reply_kind == KIND_OK) break;
        tries++;
        if (tries > 8) fail("ring accesses still refused long after the core reset ended");
      end
      if (reply_data != 16'h0002)
        fail($sformatf("write refused during a core reset left %04h in window %0d", reply_data, window));
    end
    check_reset_values("after a core reset");

    // long reset with accesses
    fork
      begin
        start_case();
        run_case();
      end
      while (!(sof_accepted >= 2 && accepted_total >= frame_first[1] + 100)) @(posedge clk_core);
    join_any
    disable fork;
    ring_lock = 0;
    @(posedge clk_core);
    #(2.0);
    rst_core_n = 1'b0;
    frames_since_reset = 0;
    sink_check = 0;
    ring_flush(40);
    ring_expect(KIND_READ,  REG_ID,      16'h0,    KIND_ERROR, 16'd1, 1, "during core reset: ");
    ring_expect(KIND_WRITE, REG_CONTROL, 16'h0000, KIND_ERROR, 16'd1, 1, "during core reset: ");
    ring_expect(KIND_WRITE, REG_LUT,     16'h0123, KIND_ERROR, 16'd1, 1, "during core reset: ");
    ring_forward({KIND_WRITE, 4'd2, 10'h0A5}, REG_CONTROL, 16'h0000, 3, "during core reset");
    ring_forward({KIND_OK, 4'd0, 10'h05A}, 16'h1234, 16'h0, 2, "during core reset");
    abort_session();
    #(20.0);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_ring);
    ring_read_expect(REG_CONTROL, 16'h0003, 16'hFFFF, "after a core reset");

    // case again from setup
    sink_ready     = 100;
    latency_strict = 1;
    play_case();
  endtask

  task automatic run_reset_ring();
    int          window;
    int          span;
    logic [15:0] previous;
    logic [15:0] readback;
    logic [15:0] value;
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    logic [9:0]  tag;
    logic [9:0]  read_tag;
    bit          answered;
    bit          acknowledged;
    bit          done;
    int          slot;
    longint      release_cycle;
    longint      header_cycle;

    window = spare_window();
    if (window < 0) fail("case uses every window, so no register is free for the reset test");
    source_gap     = 75;
    sink_ready     = 100;
    latency_strict = 1;
    start_case();
    fork
      run_case();
      begin
        // plain access duration
        ring_take();
        ring_request(KIND_READ, 4'd0, REG_ID, 16'h0, tag);
        header_cycle = send_header_cycle;
        ring_receive(ACCESS_TIMEOUT, answered, slot);
        if (!answered) fail("no response to a read of ID");
        ring_check_response(slot, tag, "a read of ID", reply_kind, reply_data);
        span = int'(packet_start[slot] - header_cycle) + 2;
        ring_give();
        $display("ring access takes %0d ring cycles; ring reset placed at offsets 0 to %0d", span, span + 1);

        for (int offset = 0; offset <= span + 1; offset++) begin
          ring_take();
          ring_read(REG_META_WRITTEN + 16'(window), previous);
          value = 16'h0080 | 16'(offset);
          ring_post(KIND_WRITE, REG_META_WRITTEN + 16'(window), value, tag);
          @(posedge clk_ring);
          repeat (offset) @(posedge clk_ring);
          #(6.0);
          rst_ring_n = 1'b0;
          #(RESET_NS);
          rst_ring_n = 1'b1;
          release_cycle = ring_cycle;

          // Flits within three ring cycles of the release may be lost, so the
          // master's first flit goes out at the first edge after that.
          #(3.0 * ring_period);
          ring_post(KIND_READ, REG_META_WRITTEN + 16'(window), 16'h0, read_tag);
          acknowledged = 0;
          done = 0;
          while (!done) begin
            ring_receive(ACCESS_TIMEOUT, answered, slot);
            if (!answered) begin
              fail($sformatf("no response to the first access after a ring reset at offset %0d", offset));
            end else if (packet_flit[slot][0][9:0] == tag && packet_start[slot] < release_cycle) begin
              if (!packet_cut[slot]) begin
                ring_check_response(slot, tag, "the write hit by a ring reset", reply_kind, reply_data);
                if (reply_kind != KIND_OK) fail($sformatf("write hit by a ring reset got error %0d", reply_data));
                acknowledged = 1;
              end
            end else begin
              ring_check_response(slot, read_tag, "the read right after a ring reset", reply_kind, readback);
              if (reply_kind != KIND_OK) fail($sformatf("read right after a ring reset got error %0d", readback));
              done = 1;
            end
          end
          if (acknowledged && readback != value)
            fail($sformatf("acknowledged write of %04h before a ring reset reads back %04h", value, readback));
          if (readback != value && readback != previous)
            fail($sformatf("write of %04h hit by a ring reset at offset %0d left %04h", value, offset, readback));
          ring_give();
          repeat (3) @(posedge clk_ring);
        end
        $display("ring resets done at frame %0d of %0d", sof_accepted, frame_total);
      end
    join
    finish_case();
  endtask

  task automatic run_reset_both();
    int          cut;
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    int          tries;
    sink_ready      = 70;
    source_gap      = 20;
    source_line_gap = 6;
    cut = $urandom_range(9000, 0);
    fork
      begin
        start_case();
        run_case();
      end
      forever begin
        repeat ($urandom_range(40, 5)) @(posedge clk_ring);
        ring_take();
        ring_expect(KIND_READ, (($urandom_range(1, 0) == 0) ? REG_ID : REG_STATUS), 16'h0, KIND_OK, 16'h0, 0, "");
        ring_give();
      end
      begin
        while (!setup_done) @(posedge clk_core);
        repeat (cut) @(posedge clk_core);
      end
    join_any
    disable fork;
    $display("both resets at core cycle %0d: %s", cycle, state_text());
    #(1.7);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    frames_since_reset = 0;
    #(RESET_NS - 10.0);
    abort_session();
    #(10.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_flush(2);
    #(3.0 * ring_period);
    tries = 0;
    forever begin
      logic [9:0] tag;
      bit         answered;
      int         slot;
      ring_post(KIND_READ, REG_ID, 16'h0, tag);
      ring_receive(ACCESS_TIMEOUT, answered, slot);
      if (!answered) fail("no response to the first access after both resets");
      ring_check_response(slot, tag, "the first read after both resets", reply_kind, reply_data);
      if (reply_kind == KIND_OK) begin
        if (reply_data != 16'hA7E0) fail($sformatf("ID reads %04h after both resets", reply_data));
        break;
      end
      if (reply_data != 16'd1) fail($sformatf("read after both resets got error %0d", reply_data));
      tries++;
      if (tries > 8) fail("ring accesses still refused long after both resets");
    end
    $display("first access after both resets: %0d refused with error 1 before one was taken", tries);
    check_reset_values("after both resets");
    sink_ready      = 100;
    source_gap      = 0;
    source_line_gap = 0;
    latency_strict  = 1;
    play_case();
  endtask

  // packet for another tile
  task automatic ring_forward(input logic [15:0] header, input logic [15:0] second, input logic [15:0] third,
                              input int length, input string when);
    logic [15:0] want [3];
    bit          answered;
    int          slot;
    want[0] = header;
    want[1] = second;
    want[2] = third;
    if (header[15] == 1'b0) want[0][13:10] = header[13:10] - 4'd1;
    ring_expect_quiet({"before a packet for another tile ", when});
    ring_send(header, second, third, length);
    ring_receive(20, answered, slot);
    if (!answered) fail($sformatf("packet %04h for another tile was not forwarded %s", header, when));
    if (packet_length[slot] != length)
      fail($sformatf("packet %04h for another tile left with %0d flits %s", header, packet_length[slot], when));
    for (int k = 0; k < length; k++)
      if (packet_flit[slot][k] !== want[k])
        fail($sformatf("forwarded flit %0d of %04h is %04h, expected %04h %s", k, header, packet_flit[slot][k], want[k], when));
    repeat (10) @(posedge clk_ring);
    ring_expect_quiet({"after a packet for another tile ", when});
  endtask

  task automatic ring_forwarding();
    ring_take();
    ring_forward({KIND_WRITE, 4'd3, 10'h155}, REG_FRAME_WIDTH, 16'h0008, 3, "");
    ring_forward({KIND_READ, 4'd1, 10'h2AA}, REG_ID, 16'h0, 2, "");
    ring_forward({KIND_OK, 4'd5, 10'h0F0}, 16'hBEEF, 16'h0, 2, "");
    ring_forward({KIND_ERROR, 4'd0, 10'h30F}, 16'h0003, 16'h0, 2, "");
    ring_read_expect(REG_FRAME_WIDTH, 16'd1920, 16'hFFFF, "after a write for another tile");
    ring_give();
  endtask

  task automatic run_tables();
    sink_ready     = 100;
    latency_strict = 1;
    ring_forwarding();
    play_case();
  endtask

  task automatic run_exchange();
    for (int side = 0; side < 2; side++) begin
      inject_before[side] = -1;
      for (int i = rx_count[side] - 1; i >= 0; i--)
        if (rx_mem[side][i][31] && rx_tag[side][i] >= 1) inject_before[side] = i;
      if (inject_before[side] >= 0) inject_tag[side] = rx_tag[side][inject_before[side]];
      else begin
        inject_before[side] = rx_count[side];
        inject_tag[side] = 1;
      end
    end
    rx_gap         = 30;
    tx_ready_level = 70;
    sink_ready     = 100;
    latency_strict = 1;
    beside_frame   = 1;
    beside_release = BESIDE_RELEASE;
    beside_span    = 4 * BESIDE_WORDS;
    play_case();
    if (rx_junk[0] != 0 || rx_junk[1] != 0) fail("the cut-short neighbour sets were not all sent");
    check_beside_build();
  endtask

  // BESIDE_RELEASE cycles after the last pixel of frame 2, the build after
  // it works on zone 2 in bank 0, so the east send (banks 1 and 3) meets no
  // other access and must keep the pace it has with its banks free. A
  // refused read adds a cycle. The first two gaps are skipped because the
  // words already buffered at the port go out back to back.
  task automatic check_beside_build();
    int pace;
    int gap;
    if (beside_takes < BESIDE_WORDS)
      fail($sformatf("east link sent %0d words in the %0d cycles after its release beside the curve build, expected %0d",
                     beside_takes, beside_span, BESIDE_WORDS));
    pace = 1 << 30;
    for (int k = 2; k + 1 < BESIDE_WORDS; k++) begin
      gap = int'(beside_take[k + 1] - beside_take[k]);
      if (gap < pace) pace = gap;
    end
    for (int k = 2; k + 1 < BESIDE_WORDS; k++) begin
      gap = int'(beside_take[k + 1] - beside_take[k]);
      if (gap != pace) begin
        fail($sformatf("east link word %0d after the release beside the curve build took %0d cycles, the others %0d, so a build access to another bank held it",
                       k + 1, gap, pace));
        return;
      end
    end
    $display("east send beside the curve build: %0d words, one every %0d cycles", BESIDE_WORDS, pace);
  endtask

  task automatic run_edges();
    sink_ready     = 100;
    latency_strict = 1;
    play_case();
  endtask

  task automatic run_blanking();
    logic [15:0] status;
    int          holdoff;
    source_vblank  = 0;
    sink_ready     = 100;
    latency_strict = 1;
    if (frame_total < 2) fail("blanking run needs at least two frames");
    start_case();
    fork
      run_case();
      begin
        while (last_accepted < 1) @(posedge clk_core);
        repeat (50) @(posedge clk_core);
        ring_take();
        if (sof_accepted < 2) begin
          ring_read(REG_STATUS, status);
          if (sof_accepted < 2) begin
            if (status[4] !== 1'b1) fail($sformatf("STATUS %04h shows no input hold-off while vin waits for the build", status));
            if (status[3] !== 1'b1) fail($sformatf("STATUS %04h shows no build while vin waits for it", status));
            if (status[0] !== 1'b0) fail($sformatf("STATUS %04h shows curves valid during the first build", status));
          end
        end
        while (sof_accepted < 2) @(posedge clk_ring);
        holdoff = int'(sof_cycle[1] - last_cycle[0]);
        $display("input hold-off after frame 0: %0d cycles", holdoff);
        if (holdoff < BUILD_MIN) fail($sformatf("input hold-off of %0d cycles is shorter than a curve build", holdoff));
        if (!holdoff_clean[0]) fail("vout_tready fell during the hold-off after frame 0");
        $display("vin_tready low for %0d cycles after the last pixel of frame 0", holdoff_cycles[0]);
        if (holdoff_cycles[0] != BLANKING_MIN)
          fail($sformatf("vin_tready rose %0d cycles after the last pixel of frame 0, expected %0d", holdoff_cycles[0],
                         BLANKING_MIN));
        ring_read(REG_STATUS, status);
        if (last_accepted < 2) begin
          if (status[0] !== 1'b1) fail($sformatf("STATUS %04h: curves not valid after the hold-off", status));
          if (status[4:3] !== 2'b00) fail($sformatf("STATUS %04h: build or hold-off still set in frame 1", status));
          ring_read_expect(REG_FRAME_COUNT, 16'd1, 16'hFFFF, "during frame 1");
        end
        ring_give();
      end
    join
    finish_case();
  endtask

  // LUT banks read by a pixel at unity gain
  function automatic logic [7:0] pixel_banks(input int index);
    int         value [3];
    int         order [3];
    int         swap;
    logic [2:0] vertex;
    logic [7:0] used;
    value[0] = pixel_mem[index][11:0];
    value[1] = pixel_mem[index][23:12];
    value[2] = pixel_mem[index][35:24];
    for (int c = 0; c < 3; c++) order[c] = c;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if ((value[order[j + 1]] & 511) > (value[order[j]] & 511)) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    for (int c = 0; c < 3; c++) vertex[c] = 1'((value[c] >> 9) & 1);
    used = 8'd1 << vertex;
    for (int n = 0; n < 3; n++) begin
      vertex[order[n]] = ~vertex[order[n]];
      used[vertex] = 1'b1;
    end
    return used;
  endfunction

  function automatic int node_bank(input logic [15:0] address);
    int node;
    node = address[11:2];
    return ((node / 81) & 1) | (((node / 9 % 9) & 1) << 1) | ((node % 9 & 1) << 2);
  endfunction

  // freeze placement check
  task automatic check_freeze(input int k, input string what);
    int last;
    int span;
    last = frame_final[freeze_frame[k]];
    span = 21 - freeze_stage[k];
    while (!(freeze_at[k] >= 0 && cycle > freeze_at[k] + 4)) @(posedge clk_core);
    if (!(out_index == last - span && vout_tvalid === 1'b1 && in_cycle[last] - in_cycle[last - span] == span))
      fail($sformatf("output stall did not hold the last pixel of frame %0d at stage %0d (%s)", freeze_frame[k], freeze_stage[k], what));
  endtask

  task automatic run_table_stall();
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] changed;
    logic [15:0] spare_address;
    logic [15:0] spare_data;
    logic [7:0]  used;
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    real         started;
    real         waited;
    bit          found;
    int          held_at;
    longint      asked;
    found = 0;
    for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF && !found; i++)
      if (ring_mem[i][47:40] == 8'h00 && ring_mem[i][31:16] >= REG_LUT && ring_mem[i][31:16] < REG_LUT + 16'h2000) begin
        address = ring_mem[i][31:16];
        data = ring_mem[i][15:0];
        found = 1;
      end
    if (!found) fail("case writes no LUT field in its setup, so the stalled write has no known value");
    changed = data ^ 16'h0155;

    // The first frame runs at unity gain, so the banks that its last pixel
    // reads follow from its input value.
    used = pixel_banks(frame_final[0]);
    found = 0;
    for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF; i++)
      if (ring_mem[i][47:40] == 8'h00 && ring_mem[i][31:16] >= REG_LUT && ring_mem[i][31:16] < REG_LUT + 16'h2000 &&
          ring_mem[i][17:16] != 2'b11 && !used[node_bank(ring_mem[i][31:16])]) begin
        spare_address = ring_mem[i][31:16];
        found = 1;
      end
    if (!found) fail("case writes no LUT field outside the banks of the first frame's last pixel");
    for (int i = 0; i < ring_count && ring_mem[i][39:32] == 8'hFF; i++)
      if (ring_mem[i][47:40] == 8'h00 && ring_mem[i][31:16] == spare_address) spare_data = ring_mem[i][15:0];

    freeze_frame[0]  = 0;
    freeze_stage[0]  = 15;
    freeze_length[0] = 3000;
    freeze_frame[1]  = 1;
    freeze_stage[1]  = 4;
    freeze_length[1] = 4600;
    sink_ready = 100;
    start_case();
    fork
      run_case();
      begin
        while (accepted_total < frame_first[0] + 60) @(posedge clk_core);
        sink_hold = 1;
        repeat (40) @(posedge clk_core);
        held_at = out_index;
        ring_take();
        ring_read_expect(REG_ID, 16'hA7E0, 16'hFFFF, "with the output stalled");
        ring_transfer(KIND_READ, address, 16'h0, reply_kind, reply_data);
        if (!(reply_kind == KIND_ERROR && reply_data == 16'd2))
          fail($sformatf("LUT read with a pixel waiting at the LUT capture ended with kind %0d code %0d, expected error 2",
                         reply_kind, reply_data));

        // cancelled write, then no other access until the output moves
        started = $realtime;
        ring_transfer(KIND_WRITE, address, changed, reply_kind, reply_data);
        waited = $realtime - started;
        if (!(reply_kind == KIND_ERROR && reply_data == 16'd2))
          fail($sformatf("LUT write with a pixel waiting at the LUT capture ended with kind %0d code %0d, expected error 2",
                         reply_kind, reply_data));
        if (waited < TABLE_TIMEOUT * core_period)
          fail($sformatf("bank-busy error after %0.1f ns, before the %0d-cycle timeout", waited, TABLE_TIMEOUT));
        if (waited > TABLE_TIMEOUT * core_period + 60 * ring_period)
          fail($sformatf("bank-busy error after %0.1f ns, well past the %0d-cycle timeout", waited, TABLE_TIMEOUT));
        $display("stalled LUT write: error 2 after %0.1f ns", waited);
        if (out_index != held_at || vout_tvalid !== 1'b1) fail("output moved while vout_tready was held low");
        sink_hold = 0;
        repeat (200) @(posedge clk_core);
        ring_read_expect(address, data, 16'hFFFF, "LUT field after a cancelled write");
        ring_expect(KIND_WRITE, address, data, KIND_OK, 16'h0, 1, "retried LUT write: ");
        ring_read_expect(address, data, 16'hFFFF, "LUT field after the retried write");
        ring_give();

        // read beside a stalled pixel at the LUT capture
        check_freeze(0, "LUT read beside it");
        ring_take();
        asked = cycle;
        if (asked > freeze_at[0] + 600) fail("LUT read beside the stalled last pixel could not be sent in time");
        ring_transfer(KIND_READ, spare_address, 16'h0, reply_kind, reply_data);
        if (reply_kind != KIND_OK)
          fail($sformatf("LUT read of bank %0d with only a stage-15 pixel stalled got error %0d", node_bank(spare_address),
                         reply_data));
        if (reply_data !== spare_data)
          fail($sformatf("LUT read of %04h beside the stalled pixel returned %04h, expected %04h", spare_address, reply_data,
                         spare_data));
        if (cycle >= freeze_at[0] + freeze_length[0]) fail("LUT read beside the stalled pixel answered only after the stall");
        ring_give();

        // build held behind the last pixel before its curve read
        check_freeze(1, "curve build behind it");
        while (holdoff_cycles[1] < 0) @(posedge clk_core);
        $display("vin_tready low for %0d cycles after the last pixel of frame 1, %0d of them with it held at stage %0d",
                 holdoff_cycles[1], freeze_length[1], freeze_stage[1]);
        if (holdoff_cycles[1] < freeze_stage[1] - 1 + freeze_length[1] + BUILD_CYCLES)
          fail($sformatf("vin_tready rose %0d cycles after the last pixel of frame 1, before a full curve build after it left the curve capture",
                         holdoff_cycles[1]));
      end
    join
    finish_case();
  endtask

  task automatic run_exchange_span();
    int          changed;
    logic [15:0] status;
    logic [15:0] link;
    int          set_end;
    span_on[0] = 1;
    index_links();
    prepare_west_override(changed);
    if (changed == 0) fail("delayed west sets change no pixel of this case, so the span run proves nothing");
    relax_link_status = 1;
    source_vblank     = 600;
    source_line_gap   = 8;
    sink_ready        = 100;
    latency_strict    = 1;
    start_case();
    fork
      run_case();
      begin
        // set completed inside frame 1
        set_end = -1;
        for (int i = 0; i < rx_count[0]; i++)
          if (rx_deferred[0][i] && rx_tag[0][i] == 1 && rx_position[0][i] == 64) set_end = i;
        if (set_end < 0) fail("case has no complete west set for frame 1");
        while (rx_accepted[0] <= set_end) @(posedge clk_core);
        ring_take();
        link = 16'h0;
        while (link[15:8] == 8'h0 && last_accepted < 2) ring_read(REG_LINK_WEST, link);
        ring_read(REG_STATUS, status);
        if (link[15:8] != 8'h0 && sof_accepted == 2 && last_accepted < 2) begin
          if (status[1] !== 1'b0) fail("west set completed inside frame 1 is already in use in frame 1");
          $display("west set for frame 1 complete inside frame 1 at core cycle %0d (LINK_WEST %04h)", cycle, link);
        end else begin
          $display("west set for frame 1 completed after frame 1 ended, so the tear check is weaker");
        end
        ring_give();
        while (sof_accepted < 3 && !(frame_total < 3)) @(posedge clk_core);
        if (frame_total >= 3) begin
          ring_take();
          ring_read(REG_STATUS, status);
          if (sof_accepted == 3 && status[1] !== 1'b1) fail("west set completed in frame 1 is not in use in frame 2");
          ring_give();
        end
      end
    join
    finish_case();
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.518;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;
    void'($urandom(seed));
    ring_phase = 3.0 + real'($urandom_range(3400, 0)) / 100.0;

    case (test_name)
      "workload", "exchange_span":                   case_name = "workload";
      "tables":                                      case_name = "tables";
      "exchange":                                    case_name = "exchange";
      "edges":                                       case_name = "edges";
      default:                                       case_name = "basic";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, core %0.3f ns, ring %0.3f ns", test_name, case_name, seed, core_period, ring_period);

    load_case(case_name);
    clocks_on = 1;
    power_on_reset();

    case (test_name)
      "workload":        run_workload();
      "backpressure":    run_backpressure();
      "stall_positions": run_stall_positions();
      "reset_core":      run_reset_core();
      "reset_ring":      run_reset_ring();
      "reset_both":      run_reset_both();
      "tables":          run_tables();
      "exchange":        run_exchange();
      "edges":           run_edges();
      "blanking":        run_blanking();
      "table_stall":     run_table_stall();
      "exchange_span":   run_exchange_span();
      default:           fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("%s: %0d pixels checked, latency %0d to %0d cycles, %0d core cycles", test_name, out_index, latency_min,
               latency_max, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
