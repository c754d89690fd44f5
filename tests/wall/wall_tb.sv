// ----------------------------------------------------------------
// wall_tb.sv    Four tiles in a row against the wall model
// ----------------------------------------------------------------

`timescale 1ns/1ps

module wall_tb;

  // ----------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------

  localparam int  TILES          = 4;
  localparam int  PORTS          = 2 * TILES;
  localparam int  PIXEL_DEPTH    = 32768;
  localparam int  RING_DEPTH     = 4096;
  localparam int  LINK_DEPTH     = 8192;
  localparam int  FRAME_DEPTH    = 16;
  localparam int  SET_LENGTH     = 65;
  localparam int  LINE_GAP       = 16;
  localparam int  CUT_WORDS      = 21;
  localparam int  ACCESS_TIMEOUT = 2000;
  localparam int  REFUSED_TRIES  = 16;
  localparam int  WATCHDOG       = 60000;
  localparam int  REPORT_LIMIT   = 8;
  localparam real CORE_PERIOD    = 7.518;
  localparam real RING_PERIOD    = 40.0;
  localparam real RING_PHASE     = 13.1;
  localparam real RESET_NS       = 200.0;
  localparam int  RING_QUIET     = 3;
  localparam int  PENDING_EDGES  = 4;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_OK    = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [7:0] OP_WRITE     = 8'h00;
  localparam logic [7:0] OP_READ      = 8'h01;
  localparam logic [7:0] OP_REFUSED   = 8'h04;
  localparam logic [7:0] CUT_LOST     = 8'h10;
  localparam logic [7:0] CUT_PENDING  = 8'h20;
  localparam logic [7:0] CUT_FLIGHT   = 8'h30;
  localparam logic [7:0] PHASE_SETUP  = 8'hFF;
  localparam logic [7:0] PHASE_BEFORE = 8'h80;
  localparam logic [7:0] PHASE_AFTER  = 8'h40;

  localparam int EVENT_RESET   = 1;
  localparam int EVENT_RELEASE = 2;

  // Receive wiring, one nibble per receive port (tile * 2 + side, side 0
  // west): bit 3 joined, bits 2:1 sending tile, bit 0 sending side.
  //
  //   Port  Receiver     Sender
  //   0     tile 0 west  none, end of the wall
  //   1     tile 0 east  tile 1 west
  //   2     tile 1 west  tile 0 east
  //   3     tile 1 east  tile 2 west
  //   4     tile 2 west  tile 1 east
  //   5     tile 2 east  tile 3 west
  //   6     tile 3 west  tile 2 east
  //   7     tile 3 east  none, end of the wall
  localparam logic [31:0] RX_SOURCE = 32'h0DEB_C9A0;

  function automatic bit joined(input int port);
    return RX_SOURCE[4 * port + 3];
  endfunction

  function automatic int sender_port(input int port);
    return RX_SOURCE[4 * port +: 3];
  endfunction

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b1;
  logic [TILES-1:0] rst_core_n = '1;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------

  logic        vin_tvalid  [TILES];
  wire         vin_tready  [TILES];
  logic [35:0] vin_tdata   [TILES];
  logic [4:0]  vin_tuser   [TILES];
  logic        vin_tlast   [TILES];
  wire         vout_tvalid [TILES];
  wire  [29:0] vout_tdata  [TILES];
  wire         vout_tuser  [TILES];
  wire         vout_tlast  [TILES];

  wire         tx_valid [PORTS];
  wire  [31:0] tx_data  [PORTS];
  logic        tx_ready [PORTS];
  wire         rx_valid [PORTS];
  wire  [31:0] rx_data  [PORTS];
  wire         rx_ready [PORTS];

  logic        master_valid = 1'b0;
  logic [15:0] master_data  = '0;
  wire         ring_valid [TILES + 1];
  wire  [15:0] ring_data  [TILES + 1];

  assign ring_valid[0] = master_valid;
  assign ring_data[0]  = master_data;

  // Access taken by the core and its acknowledge not yet back, RTL only
  wire [TILES-1:0] bridge_waiting;

  for (genvar t = 0; t < TILES; t++) begin : tile
    wire [7:0] scan_out;

    avezzano_tmo dut (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .rst_core_n     (rst_core_n[t]),
      .rst_ring_n     (rst_ring_n),
      .vin_tvalid     (vin_tvalid[t]),
      .vin_tready     (vin_tready[t]),
      .vin_tdata      (vin_tdata[t]),
      .vin_tuser      (vin_tuser[t]),
      .vin_tlast      (vin_tlast[t]),
      .vout_tvalid    (vout_tvalid[t]),
      .vout_tready    (1'b1),
      .vout_tdata     (vout_tdata[t]),
      .vout_tuser     (vout_tuser[t]),
      .vout_tlast     (vout_tlast[t]),
      .xw_tx_valid    (tx_valid[2 * t]),
      .xw_tx_ready    (tx_ready[2 * t]),
      .xw_tx_data     (tx_data[2 * t]),
      .xw_rx_valid    (rx_valid[2 * t]),
      .xw_rx_ready    (rx_ready[2 * t]),
      .xw_rx_data     (rx_data[2 * t]),
      .xe_tx_valid    (tx_valid[2 * t + 1]),
      .xe_tx_ready    (tx_ready[2 * t + 1]),
      .xe_tx_data     (tx_data[2 * t + 1]),
      .xe_rx_valid    (rx_valid[2 * t + 1]),
      .xe_rx_ready    (rx_ready[2 * t + 1]),
      .xe_rx_data     (rx_data[2 * t + 1]),
      .ring_in_valid  (ring_valid[t]),
      .ring_in_data   (ring_data[t]),
      .ring_out_valid (ring_valid[t + 1]),
      .ring_out_data  (ring_data[t + 1]),
      .scan_en        (1'b0),
      .scan_in        (8'h00),
      .scan_mode      (1'b0),
      .scan_out       (scan_out)
    );

`ifdef WALL_RTL
    assign bridge_waiting[t] = dut.u_ring_bridge.request & ~dut.u_ring_bridge.ack_sync &
                               (dut.u_ring_bridge.core_busy | dut.u_ring_bridge.ack);
`else
    assign bridge_waiting[t] = 1'b0;
`endif
  end

  // An unjoined receive port sees no word, and an unjoined send port is
  // always ready.
  for (genvar p = 0; p < PORTS; p++) begin : link
    if (RX_SOURCE[4 * p + 3]) begin : joined_port
      assign rx_valid[p] = tx_valid[RX_SOURCE[4 * p +: 3]];
      assign rx_data[p]  = tx_data[RX_SOURCE[4 * p +: 3]];
    end else begin : open_port
      assign rx_valid[p] = 1'b0;
      assign rx_data[p]  = 32'h0;
    end
  end

  always @* begin
    for (int q = 0; q < PORTS; q++) tx_ready[q] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (joined(p)) tx_ready[sender_port(p)] = rx_ready[p];
  end

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  localparam int CHECK_PIXELS     = 0;
  localparam int CHECK_ALIGNMENT  = 1;
  localparam int CHECK_RING       = 2;
  localparam int CHECK_LINKS      = 3;
  localparam int CHECK_RESET      = 4;
  localparam int CHECK_PORTS      = 5;
  localparam int CHECK_ABANDON    = 6;
  localparam int CHECK_RING_RESET = 7;
  localparam int CHECKS           = 8;

  int    passes    [CHECKS];
  int    failures  [CHECKS];
  string check_name [CHECKS];

  initial begin
    check_name[CHECK_PIXELS]     = "pixels";
    check_name[CHECK_ALIGNMENT]  = "alignment";
    check_name[CHECK_RING]       = "ring";
    check_name[CHECK_LINKS]      = "links";
    check_name[CHECK_RESET]      = "reset";
    check_name[CHECK_PORTS]      = "ports";
    check_name[CHECK_ABANDON]    = "abandon";
    check_name[CHECK_RING_RESET] = "ringreset";
    for (int k = 0; k < CHECKS; k++) begin
      passes[k]   = 0;
      failures[k] = 0;
    end
  end

  function automatic void miss(input int check, input string message);
    if (failures[check] < REPORT_LIMIT) $display("FAIL %s %s (%0.1f ns)", check_name[check], message, $realtime);
    failures[check]++;
  endfunction

  function automatic void hit(input int check);
    passes[check]++;
  endfunction

  bit stopped = 0;

  // $finish ends the run only at the end of the time step, so the first
  // stop alone reports.
  task automatic stop(input string message);
    if (!stopped) begin
      stopped = 1;
      $display("FAIL bench %s (%0.1f ns)", message, $realtime);
      report(1);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [59:0]  pixel_mem  [PIXEL_DEPTH];
  logic [47:0]  expect_mem [PIXEL_DEPTH];
  logic [55:0]  ring_mem   [RING_DEPTH];
  logic [39:0]  link_mem   [LINK_DEPTH];
  logic [151:0] frame_mem  [FRAME_DEPTH];

  int pixel_count  = 0;
  int expect_count = 0;
  int ring_count   = 0;
  int link_count   = 0;
  int frame_count  = 0;

  int pixel_first  [TILES];
  int pixel_end    [TILES];
  int expect_first [TILES];
  int expect_end   [TILES];
  bit pixel_final  [PIXEL_DEPTH];
  int expect_key   [PIXEL_DEPTH];

  int set_first [PORTS];
  int set_count [PORTS];

  int frame_event [FRAME_DEPTH];
  int frame_tile  [FRAME_DEPTH];
  int frame_mask  [FRAME_DEPTH];
  int start_sets  [FRAME_DEPTH][PORTS];
  int end_sets    [FRAME_DEPTH][PORTS];
  int frame_size  = 0;
  int reset_frame = -1;
  int reset_tile  = 0;

  string case_dir = "tests/cases/wall";

  task automatic require_file(input string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) stop({"case file ", case_dir, "/", name, " is missing"});
    else $fclose(fd);
  endtask

  // Every case file ends on a word of all ones.
  `define WALL_LOAD(memory, name, depth, count) \
    require_file(name); \
    $readmemh({case_dir, "/", name}, memory); \
    count = 0; \
    while (count < depth && memory[count] !== '1) count++; \
    if (count == depth || count == 0) stop({name, " is empty, has no end marker or is too long"});

  task automatic load_case();
    int t;
    int n;
    int f;
    int position;

    `WALL_LOAD(pixel_mem, "pixels.hex", PIXEL_DEPTH, pixel_count)
    `WALL_LOAD(expect_mem, "expect.hex", PIXEL_DEPTH, expect_count)
    `WALL_LOAD(ring_mem, "ring.hex", RING_DEPTH, ring_count)
    `WALL_LOAD(link_mem, "links.hex", LINK_DEPTH, link_count)
    `WALL_LOAD(frame_mem, "frames.hex", FRAME_DEPTH, frame_count)

    // tile ranges
    for (t = 0; t < TILES; t++) begin
      pixel_first[t]  = pixel_count;
      pixel_end[t]    = 0;
      expect_first[t] = expect_count;
      expect_end[t]   = 0;
    end
    for (int i = 0; i < pixel_count; i++) begin
      t = pixel_mem[i][59:52];
      if (t >= TILES) stop("pixels.hex names a tile beyond the wall");
      if (i < pixel_first[t]) pixel_first[t] = i;
      pixel_end[t] = i + 1;
      pixel_final[i] = (i + 1 == pixel_count) || pixel_mem[i + 1][59:44] != pixel_mem[i][59:44];
    end
    for (int i = 0; i < expect_count; i++) begin
      t = expect_mem[i][47:40];
      if (t >= TILES) stop("expect.hex names a tile beyond the wall");
      if (i < expect_first[t]) expect_first[t] = i;
      expect_end[t] = i + 1;
    end

    // pixel key within the wall's frame
    position = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (i == 0 || expect_mem[i][47:32] != expect_mem[i - 1][47:32]) position = 0;
      expect_key[i] = expect_mem[i][39:32] * PIXEL_DEPTH / FRAME_DEPTH + position;
      position++;
      if (position > frame_size) frame_size = position;
    end

    // link sets by receive port
    for (int p = 0; p < PORTS; p++) begin
      set_first[p] = link_count;
      set_count[p] = 0;
    end
    for (int i = 0; i < link_count; i += SET_LENGTH) begin
      n = link_mem[i][39:32];
      if (n >= PORTS || link_mem[i][31] !== 1'b1) stop("links.hex is not made of whole sets");
      if (i < set_first[n]) set_first[n] = i;
      set_count[n]++;
    end

    for (f = 0; f < frame_count; f++) begin
      frame_event[f] = frame_mem[f][151:144];
      frame_tile[f]  = frame_mem[f][143:136];
      frame_mask[f]  = frame_mem[f][135:128];
      for (int p = 0; p < PORTS; p++) begin
        start_sets[f][p] = frame_mem[f][64 + 8 * p +: 8];
        end_sets[f][p]   = frame_mem[f][8 * p +: 8];
      end
    end
    $display("Case %s: %0d frames, %0d pixels, %0d ring accesses, %0d link words", case_dir, frame_count,
             pixel_count, ring_count, link_count);
  endtask

  // ----------------------------------------------------------------
  // Frame schedule
  // ----------------------------------------------------------------

  int  frame_open   = -1;
  int  ring_frames  = 0;
  bit  holding      [TILES];
  int  sets_done    [PORTS];

  function automatic bit sets_reached(input int f, input bit at_end, input int skip_tile);
    for (int p = 0; p < PORTS; p++) begin
      if (p / 2 != skip_tile) begin
        if (at_end && sets_done[p] < end_sets[f][p]) return 0;
        if (!at_end && sets_done[p] < start_sets[f][p]) return 0;
      end
    end
    return 1;
  endfunction

  // ----------------------------------------------------------------
  // Video sources
  // ----------------------------------------------------------------

  int source_index [TILES];
  int source_wait  [TILES];
  int sof_frame    [TILES];

  initial for (int t = 0; t < TILES; t++) begin
    vin_tvalid[t]  = 1'b0;
    vin_tdata[t]   = '0;
    vin_tuser[t]   = '0;
    vin_tlast[t]   = 1'b0;
    source_wait[t] = 0;
    holding[t]     = 0;
    sof_frame[t]   = -1;
  end

  function automatic bit may_present(input int t, input int i);
    int f;
    f = pixel_mem[i][51:44];
    if (f > frame_open) return 0;
    if (pixel_final[i]) begin
      if (ring_frames <= f) return 0;
      if (!sets_reached(f, 1, -1)) return 0;
      if (frame_event[f] == EVENT_RESET && t == frame_tile[f]) return 0;
    end
    return 1;
  endfunction

  always @(posedge clk_core) begin : sources
    int next;
    int wait_next;
    for (int t = 0; t < TILES; t++) begin
      if (!rst_core_n[t] || holding[t]) begin
        vin_tvalid[t] <= 1'b0;
      end else begin
        next = source_index[t];
        wait_next = (source_wait[t] > 0) ? source_wait[t] - 1 : 0;
        if (vin_tvalid[t] && vin_tready[t]) begin
          if (pixel_mem[next][37]) sof_frame[t] <= pixel_mem[next][51:44];
          wait_next = pixel_mem[next][36] ? LINE_GAP : 0;
          next = next + 1;
        end
        if (!(vin_tvalid[t] && !vin_tready[t])) begin
          if (next < pixel_end[t] && wait_next == 0 && may_present(t, next)) begin
            vin_tvalid[t] <= 1'b1;
            vin_tuser[t]  <= pixel_mem[next][41:37];
            vin_tlast[t]  <= pixel_mem[next][36];
            vin_tdata[t]  <= pixel_mem[next][35:0];
          end else begin
            vin_tvalid[t] <= 1'b0;
          end
        end
        source_index[t] <= next;
        source_wait[t]  <= wait_next;
      end
    end
  end

  // ----------------------------------------------------------------
  // Video sinks and line alignment
  // ----------------------------------------------------------------

  int     sink_index  [TILES];
  longint key_cycle   [PIXEL_DEPTH];
  int     key_tile    [PIXEL_DEPTH];

  initial for (int k = 0; k < PIXEL_DEPTH; k++) key_tile[k] = -1;

  function automatic string pixel_text(input int i);
    return $sformatf("tile %0d frame %0d pixel %0d", expect_mem[i][47:40], expect_mem[i][39:32],
                     expect_key[i] % (PIXEL_DEPTH / FRAME_DEPTH));
  endfunction

  always @(posedge clk_core) begin : sinks
    int          i;
    logic [31:0] got;
    for (int t = 0; t < TILES; t++) begin
      if (rst_core_n[t] && vout_tvalid[t] === 1'b1) begin
        i = sink_index[t];
        got = {vout_tuser[t], vout_tlast[t], vout_tdata[t]};
        if (i >= expect_end[t]) begin
          miss(CHECK_PIXELS, $sformatf("tile %0d output %08h beyond its %0d expected pixels", t, got,
                                       expect_end[t] - expect_first[t]));
        end else begin
          if (got === expect_mem[i][31:0]) hit(CHECK_PIXELS);
          else miss(CHECK_PIXELS, $sformatf("%s is %08h, expected %08h", pixel_text(i), got, expect_mem[i][31:0]));
          if (key_tile[expect_key[i]] < 0) begin
            key_tile[expect_key[i]]  = t;
            key_cycle[expect_key[i]] = cycle;
          end else if (key_cycle[expect_key[i]] != cycle) begin
            miss(CHECK_ALIGNMENT, $sformatf("%s left at cycle %0d, tile %0d at cycle %0d", pixel_text(i), cycle,
                                            key_tile[expect_key[i]], key_cycle[expect_key[i]]));
          end else begin
            hit(CHECK_ALIGNMENT);
          end
          sink_index[t] <= i + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Link monitors
  // ----------------------------------------------------------------

  // Each receive port is followed as its receiver takes words: a header
  // opens a set, 64 data words complete it, and a word with no set open
  // or a core reset of the receiver closes nothing.
  bit          set_open   [PORTS];
  int          set_words  [PORTS];
  logic [31:0] set_buffer [PORTS][SET_LENGTH];
  int          tx_sent    [PORTS];
  bit          tx_started [PORTS];
  bit          stray_watch [PORTS];
  int          stray_words [PORTS];

  initial for (int p = 0; p < PORTS; p++) begin
    set_open[p]   = 0;
    set_words[p]  = 0;
    sets_done[p]  = 0;
    tx_sent[p]     = 0;
    tx_started[p]  = 0;
    stray_watch[p] = 0;
    stray_words[p] = 0;
  end

  // A set abandoned at a build ends with the word on the sender's port,
  // so after the reset tile's release at most one data word may come
  // ahead of the next header.
  task automatic check_abandoned(input int p);
    string where;
    where = $sformatf("tile %0d %s receive", p / 2, (p % 2) ? "east" : "west");
    if (stray_words[p] <= 1) hit(CHECK_ABANDON);
    else miss(CHECK_ABANDON, $sformatf("%s took %0d data words of an abandoned set ahead of the next header, at most the word on the port may come",
                                       where, stray_words[p]));
    stray_watch[p] = 0;
  endtask

  task automatic compare_set(input int p);
    int base;
    int k;
    string where;
    where = $sformatf("tile %0d %s receive, set %0d", p / 2, (p % 2) ? "east" : "west", sets_done[p]);
    if (sets_done[p] >= set_count[p]) begin
      miss(CHECK_LINKS, $sformatf("%s with header %08h is beyond the %0d expected", where, set_buffer[p][0],
                                  set_count[p]));
      return;
    end
    base = set_first[p] + SET_LENGTH * sets_done[p];
    for (k = 0; k < SET_LENGTH; k++) begin
      if (set_buffer[p][k] !== link_mem[base + k][31:0]) begin
        miss(CHECK_LINKS, $sformatf("%s word %0d is %08h, expected %08h", where, k, set_buffer[p][k],
                                    link_mem[base + k][31:0]));
        return;
      end
    end
    hit(CHECK_LINKS);
  endtask

  always @(posedge clk_core) begin : link_monitors
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_core_n[p / 2]) begin
        set_open[p] = 0;
      end else if (rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1) begin
        if (rx_data[p][31]) begin
          if (stray_watch[p]) check_abandoned(p);
          set_open[p]      = 1;
          set_words[p]     = 1;
          set_buffer[p][0] = rx_data[p];
        end else if (set_open[p]) begin
          set_buffer[p][set_words[p]] = rx_data[p];
          set_words[p]++;
          if (set_words[p] == SET_LENGTH) begin
            compare_set(p);
            set_open[p] = 0;
            sets_done[p]++;
          end
        end else begin
          stray_words[p]++;
        end
      end

      if (!rst_core_n[p / 2]) begin
        tx_started[p] = 0;
      end else if (tx_valid[p] === 1'b1 && tx_ready[p] === 1'b1) begin
        if (tx_data[p][31]) begin
          tx_started[p] = 1;
          tx_sent[p]    = 1;
        end else begin
          tx_sent[p]++;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Ports of a tile in core reset
  // ----------------------------------------------------------------

  logic [TILES-1:0] reset_before = '0;
  bit               powered      = 0;

  function automatic logic [5:0] controls(input int t);
    return {vin_tready[t], vout_tvalid[t], tx_valid[2 * t], tx_valid[2 * t + 1], rx_ready[2 * t], rx_ready[2 * t + 1]};
  endfunction

  // Icarus misjudges $isunknown of a function result, so the outputs are
  // copied into a variable first.
  always @(posedge clk_core) begin : reset_ports
    logic [5:0] state;
    for (int t = 0; t < TILES; t++) begin
      state = controls(t);
      if (reset_before[t] && !rst_core_n[t]) begin
        if (state !== 6'b0) miss(CHECK_PORTS, $sformatf("tile %0d has a ready or valid high in core reset (%b)", t, state));
        else hit(CHECK_PORTS);
      end else if (powered && rst_core_n[t] && $isunknown(state)) begin
        miss(CHECK_PORTS, $sformatf("tile %0d has an unknown ready or valid (%b)", t, state));
      end
    end
    reset_before <= ~rst_core_n;
  end

  // ring outputs low from the second ring edge of a ring reset
  int ring_reset_edges = 0;

  always @(posedge clk_ring) begin : ring_reset_ports
    if (!rst_ring_n) begin
      if (ring_reset_edges >= 1) begin
        for (int t = 0; t < TILES; t++) begin
          if (ring_valid[t + 1] !== 1'b0)
            miss(CHECK_PORTS, $sformatf("tile %0d has ring_out_valid %b in ring reset", t, ring_valid[t + 1]));
          else hit(CHECK_PORTS);
        end
      end
      ring_reset_edges <= ring_reset_edges + 1;
    end else begin
      ring_reset_edges <= 0;
    end
  end

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  logic [15:0] send_flit [3];
  int          send_length   = 0;
  int          send_position = 0;
  bit          send_go       = 0;

  // The master is reset with the ring.
  always @(posedge clk_ring or negedge rst_ring_n) begin : ring_sender
    if (!rst_ring_n) begin
      master_valid  <= 1'b0;
      master_data   <= 16'h0;
      send_go       <= 0;
      send_position <= 0;
    end else if (send_go && send_position < send_length) begin
      master_valid  <= 1'b1;
      master_data   <= send_flit[send_position];
      send_position <= send_position + 1;
    end else begin
      master_valid <= 1'b0;
      master_data  <= 16'h0;
      if (send_go) begin
        send_go       <= 0;
        send_position <= 0;
      end
    end
  end

  logic [15:0] packet_flit [4];
  int          packet_length = 0;
  int          collect       = 0;
  int          packets       = 0;
  bit          awaiting      = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin : ring_receiver
    if (!rst_ring_n) begin
      collect <= 0;
    end else if (ring_valid[TILES] === 1'b1) begin
      if (collect < 4) packet_flit[collect] <= ring_data[TILES];
      collect <= collect + 1;
    end else if (collect != 0) begin
      if (!awaiting)
        miss(CHECK_RING, $sformatf("packet of %0d flits with header %04h came back with no access outstanding",
                                   collect, packet_flit[0]));
      packet_length <= collect;
      packets       <= packets + 1;
      collect       <= 0;
    end
  end

  logic [9:0] ring_tag = 10'd0;

  task automatic ring_access(input int t, input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data,
                             output logic [1:0] reply_kind, output logic [15:0] reply_data);
    int seen;
    int waited;
    string what;
    if (kind == KIND_WRITE) what = $sformatf("tile %0d write %04h to %04h", t, data, address);
    else what = $sformatf("tile %0d read of %04h", t, address);
    while (send_go) @(posedge clk_ring);
    seen = packets;
    send_flit[0] = {kind, 4'(t), ring_tag};
    send_flit[1] = address;
    send_flit[2] = data;
    send_length  = (kind == KIND_WRITE) ? 3 : 2;
    send_go      = 1;
    awaiting     = 1;
    waited = 0;
    while (packets == seen) begin
      @(posedge clk_ring);
      waited++;
      if (waited > ACCESS_TIMEOUT) stop($sformatf("no response to %s", what));
    end
    awaiting = 0;
    if (packet_length != 2 || packet_flit[0][15] !== 1'b1 || packet_flit[0][13:10] != 4'd0 ||
        packet_flit[0][9:0] != ring_tag)
      miss(CHECK_RING, $sformatf("response %04h of %0d flits to %s, tag %0d", packet_flit[0], packet_length, what,
                                 ring_tag));
    reply_kind = packet_flit[0][15:14];
    reply_data = packet_flit[1];
    ring_tag   = ring_tag + 10'd1;
  endtask

  // ----------------------------------------------------------------
  // Ring reset around one access
  // ----------------------------------------------------------------

  // The reset is asserted 1 ns after the ring edge that shows its trigger:
  // the request offered to its tile (lost), PENDING_EDGES edges after the
  // tile took the request's last flit (pending in its core), or the
  // response offered to the next tile (in flight). No response may come.
  task automatic ring_cut(input int i, input string what);
    logic [7:0]  how;
    int          t;
    int          port;
    int          waited;
    int          f;
    int          start_index [TILES];
    bit          seen;
    bit          running;
    bit          waiting;
    string       moved;
    string       landing;
    longint      cut_at;
    how  = ring_mem[i][55:48] & 8'hF0;
    t    = ring_mem[i][39:32];
    port = (how == CUT_FLIGHT) ? t + 1 : t;
    if ((how == CUT_LOST && t == 0) || (how == CUT_FLIGHT && t == TILES - 1) ||
        !(how == CUT_LOST || how == CUT_PENDING || how == CUT_FLIGHT))
      stop($sformatf("%s: no ring reset of kind %02h fits tile %0d", what, how, t));

    while (send_go) @(posedge clk_ring);
    send_flit[0] = {ring_mem[i][48] ? KIND_READ : KIND_WRITE, 4'(t), ring_tag};
    send_flit[1] = ring_mem[i][31:16];
    send_flit[2] = ring_mem[i][15:0];
    send_length  = ring_mem[i][48] ? 2 : 3;
    send_go      = 1;

    waited = 0;
    seen   = 0;
    forever begin
      @(posedge clk_ring);
      #(1.0);
      waited++;
      if (waited > ACCESS_TIMEOUT) stop($sformatf("%s: the ring reset found no trigger", what));
      if (how == CUT_LOST && ring_valid[port] === 1'b1) break;
      if (how == CUT_FLIGHT && ring_valid[port] === 1'b1 && ring_data[port][15] === 1'b1) break;
      if (how == CUT_PENDING) begin
        if (ring_valid[port] === 1'b1) seen = 1;
        else if (seen) break;
      end
    end
    if (how == CUT_PENDING) begin
      repeat (PENDING_EDGES) @(posedge clk_ring);
      #(1.0);
    end

    cut_at  = cycle;
    waiting = bridge_waiting[t];
    f       = frame_open;
    for (int k = 0; k < TILES; k++) start_index[k] = source_index[k];
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_ring_n = 1'b1;

    // The next flit is offered 159 ns after the release, just past the
    // 120 ns in which the ring may still lose it.
    repeat (RING_QUIET) @(posedge clk_ring);
    #(1.0);
    ring_tag = ring_tag + 10'd1;

    // video of every running tile moved across the reset
    running = 1;
    moved   = "";
    for (int k = 0; k < TILES; k++) begin
      if (frame_mask[f][k] && rst_core_n[k]) begin
        if (source_index[k] == start_index[k]) running = 0;
        moved = {moved, $sformatf(" %0d", source_index[k] - start_index[k])};
      end
    end
    case (how)
      CUT_LOST:    landing = "lost on its way";
      CUT_PENDING: landing = "pending in its core";
      default:     landing = "with its response on the ring";
    endcase
    $display("Ring reset at cycle %0d in frame %0d, %s %s, pixels taken meanwhile by the running tiles:%s", cut_at,
             f, what, landing, moved);
    if (!running) miss(CHECK_RING_RESET, $sformatf("%s: video stopped across the ring reset", what));
`ifdef WALL_RTL
    else if (how == CUT_PENDING && !waiting)
      miss(CHECK_RING_RESET, $sformatf("%s: the ring reset did not land while the access was pending in the core", what));
`endif
    else hit(CHECK_RING_RESET);
  endtask

  // A tile whose core has just left reset may refuse with error 1, and a
  // table access with error 2, so both are tried again.
  int retries [2] = '{0, 0};

  task automatic ring_entry(input int i);
    logic [7:0]  op;
    logic [7:0]  phase;
    int          t;
    logic [15:0] address;
    logic [15:0] data;
    logic [1:0]  reply_kind;
    logic [15:0] reply_data;
    int          tries;
    string       verb;
    string       what;
    op      = ring_mem[i][55:48];
    phase   = ring_mem[i][47:40];
    t       = ring_mem[i][39:32];
    address = ring_mem[i][31:16];
    data    = ring_mem[i][15:0];
    if (op == OP_WRITE || (op[7:4] != 4'h0 && op[0] == 1'b0)) verb = "write to";
    else verb = "read of";
    what = $sformatf("entry %0d (phase %02h), tile %0d %s %04h", i, phase, t, verb, address);
    if (op[7:4] != 4'h0) begin
      ring_cut(i, what);
      return;
    end
    tries = 0;
    forever begin
      ring_access(t, (op == OP_WRITE) ? KIND_WRITE : KIND_READ, address, data, reply_kind, reply_data);
      if (op == OP_REFUSED || reply_kind != KIND_ERROR || reply_data == 16'd3 || tries >= REFUSED_TRIES) break;
      if (reply_data == 16'd1) retries[0]++;
      else retries[1]++;
      tries++;
    end
    if (op == OP_REFUSED) begin
      if (reply_kind == KIND_ERROR && reply_data == 16'd1) hit(CHECK_RING);
      else miss(CHECK_RING, $sformatf("%s answered kind %0d with %04h, expected error 1", what, reply_kind, reply_data));
    end else if (reply_kind != KIND_OK) begin
      miss(CHECK_RING, $sformatf("%s answered with error %0d", what, reply_data));
    end else if (op == OP_READ && reply_data !== data) begin
      miss(CHECK_RING, $sformatf("%s returned %04h, expected %04h", what, reply_data, data));
    end else begin
      hit(CHECK_RING);
    end
  endtask

  // A bad input skips the register writes of one tile as it rejoins.
  int skip_rejoin_tile = -1;

  task automatic ring_phase(input logic [7:0] phase, input bit skip_writes = 0);
    for (int i = 0; i < ring_count; i++)
      if (ring_mem[i][47:40] == phase && !(skip_writes && ring_mem[i][55:48] == OP_WRITE)) ring_entry(i);
  endtask

  function automatic int phase_size(input logic [7:0] phase);
    int size;
    size = 0;
    for (int i = 0; i < ring_count; i++)
      if (ring_mem[i][47:40] == phase) size++;
    return size;
  endfunction

  // ----------------------------------------------------------------
  // Core reset in mid-frame and mid-set
  // ----------------------------------------------------------------

  bit     cut_armed   = 0;
  bit     cut_done    = 0;
  int     cut_sent    [PORTS];
  bit     cut_started [PORTS];
  int     cut_pixels  = 0;
  longint cut_cycle   = 0;
  bit     stall_seen  [TILES];

  initial for (int t = 0; t < TILES; t++) stall_seen[t] = 0;

  function automatic bit cut_reached(input int q);
    return tx_sent[q] >= CUT_WORDS && tx_sent[q] < SET_LENGTH;
  endfunction

  // The reset lands in the frame as soon as either send of the tile has
  // passed its header and CUT_WORDS - 1 data words.
  always @(posedge clk_core) begin : cut_trigger
    if (cut_armed && !cut_done && sof_frame[reset_tile] == reset_frame &&
        (cut_reached(2 * reset_tile) || cut_reached(2 * reset_tile + 1))) begin
      cut_done = 1;
      cut_cycle = cycle;
      cut_pixels = expect_key[sink_index[reset_tile]] % (PIXEL_DEPTH / FRAME_DEPTH);
      for (int p = 0; p < PORTS; p++) begin
        cut_sent[p]    = tx_sent[p];
        cut_started[p] = tx_started[p];
      end
      #(1.0);
      rst_core_n[reset_tile] = 1'b0;
      holding[reset_tile] = 1;
    end
  end

  // sends into the reset tile held when the others start their next frame
  always @(posedge clk_core) begin : stall_watch
    for (int t = 0; t < TILES; t++) begin
      if (cut_done && !rst_core_n[reset_tile] && t != reset_tile && vin_tvalid[t] && vin_tready[t] &&
          pixel_mem[source_index[t]][37]) begin
        if ((t == reset_tile - 1 && tx_valid[2 * t + 1] === 1'b1 && tx_ready[2 * t + 1] === 1'b0) ||
            (t == reset_tile + 1 && tx_valid[2 * t] === 1'b1 && tx_ready[2 * t] === 1'b0))
          stall_seen[t] = 1;
      end
    end
  end

  // mid-set at the cut, header sent and fewer than 62 data words
  function automatic bit mid_set(input int q);
    return cut_started[q] && cut_sent[q] >= 1 && cut_sent[q] < 63;
  endfunction

  task automatic skip_frames(input int t, input int f);
    while (source_index[t] < pixel_end[t] && pixel_mem[source_index[t]][51:44] <= f) source_index[t]++;
    while (sink_index[t] < expect_end[t] && expect_mem[sink_index[t]][39:32] <= f) sink_index[t]++;
  endtask

  function automatic bit has_neighbour(input int t, input int side);
    return side == 0 ? t > 0 : t < TILES - 1;
  endfunction

  // send port of the neighbour on one side that feeds tile t
  function automatic int send_into(input int t, input int side);
    return side == 0 ? 2 * (t - 1) + 1 : 2 * (t + 1);
  endfunction

  task automatic report_cut();
    string  detail;
    bit     good;
    int     count;
    int     own   [2];
    int     into  [2];
    good  = 1;
    count = 0;
    for (int side = 0; side < 2; side++) begin
      if (has_neighbour(reset_tile, side)) begin
        good = good && mid_set(2 * reset_tile + side) && mid_set(send_into(reset_tile, side));
        own[count]  = cut_sent[2 * reset_tile + side];
        into[count] = cut_sent[send_into(reset_tile, side)];
        count++;
      end
    end
    if (count == 1) detail = $sformatf("its send at %0d words, the send into it at %0d words", own[0], into[0]);
    else detail = $sformatf("its sends at %0d and %0d words, the sends into it at %0d and %0d words", own[0], own[1],
                            into[0], into[1]);
    detail = $sformatf("tile %0d reset at cycle %0d after %0d of %0d pixels of frame %0d, %s", reset_tile, cut_cycle,
                       cut_pixels, frame_size, reset_frame, detail);
    if (!good) stop({"the reset did not land in mid-set: ", detail});
    else if (cut_pixels == 0 || cut_pixels >= frame_size) stop({"the reset did not land in mid-frame: ", detail});
    else $display("Reset %s", detail);
  endtask

  // ----------------------------------------------------------------
  // Progress watchdog
  // ----------------------------------------------------------------

  longint progress_sum   = 0;
  longint progress_cycle = 0;

  always @(posedge clk_core) begin : watchdog
    longint sum;
    sum = packets;
    for (int t = 0; t < TILES; t++) sum += source_index[t] + sink_index[t];
    for (int p = 0; p < PORTS; p++) sum += sets_done[p] + tx_sent[p];
    if (sum != progress_sum) begin
      progress_sum   <= sum;
      progress_cycle <= cycle;
    end else if (cycle - progress_cycle > WATCHDOG) begin
      stop($sformatf("no progress for %0d core cycles in frame %0d", WATCHDOG, frame_open));
    end
  end

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  task automatic wait_sof(input int f);
    bit all;
    forever begin
      all = 1;
      for (int t = 0; t < TILES; t++)
        if (frame_mask[f][t] && sof_frame[t] < f) all = 0;
      if (all) break;
      @(posedge clk_core);
    end
  endtask

  task automatic finish_checks();
    for (int t = 0; t < TILES; t++)
      if (sink_index[t] != expect_end[t])
        miss(CHECK_PIXELS, $sformatf("tile %0d gave %0d of its %0d expected pixels", t,
                                     sink_index[t] - expect_first[t], expect_end[t] - expect_first[t]));
    for (int p = 0; p < PORTS; p++)
      if (sets_done[p] != set_count[p])
        miss(CHECK_LINKS, $sformatf("tile %0d %s receive took %0d sets, expected %0d", p / 2,
                                    (p % 2) ? "east" : "west", sets_done[p], set_count[p]));

    report(0);
  endtask

  // one line a check, the bench's own failure counted with them
  task automatic report(input int bench_failed);
    int total_passed;
    int total_failed;
    total_passed = 0;
    total_failed = bench_failed;
    $display("Ring accesses repeated: %0d after error 1, %0d after error 2", retries[0], retries[1]);
    for (int k = 0; k < CHECKS; k++) begin
      if (failures[k] == 0 && passes[k] > 0) begin
        $display("PASS %-9s %0d compared", check_name[k], passes[k]);
        total_passed++;
      end else begin
        if (failures[k] == 0) $display("FAIL %s nothing compared", check_name[k]);
        else $display("FAIL %s %0d of %0d compared", check_name[k], failures[k], failures[k] + passes[k]);
        total_failed++;
      end
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
  endtask

  initial begin : main
    longint start_cycle;
    bit     held;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("skip_rejoin_writes=%d", skip_rejoin_tile));
    load_case();
    for (int t = 0; t < TILES; t++) begin
      source_index[t] = pixel_first[t];
      sink_index[t]   = expect_first[t];
    end

    // power-on reset
    #(1.0);
    rst_core_n = '0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_ring_n = 1'b1;
    #(3.3);
    rst_core_n = '1;
    repeat (6) @(posedge clk_ring);
    powered = 1;

    ring_phase(PHASE_SETUP);
    start_cycle = cycle;
    $display("Setup done at cycle %0d", cycle);
    $fflush;

    for (int f = 0; f < frame_count; f++) begin

      // reset tile back once the others have built and traded their sets
      if (frame_event[f] == EVENT_RELEASE) begin
        while (!sets_reached(f, 0, frame_tile[f])) @(posedge clk_core);
        held = 1;
        for (int side = 0; side < 2; side++)
          if (has_neighbour(frame_tile[f], side) && !stall_seen[frame_tile[f] + 2 * side - 1]) held = 0;
        if (held) hit(CHECK_RESET);
        else miss(CHECK_RESET, $sformatf("the neighbours of tile %0d started frame %0d without a send held by it",
                                         frame_tile[f], f - 1));
        skip_frames(frame_tile[f], f - 1);
        for (int side = 0; side < 2; side++) begin
          if (has_neighbour(frame_tile[f], side)) begin
            stray_watch[2 * frame_tile[f] + side] = 1;
            stray_words[2 * frame_tile[f] + side] = 0;
          end
        end
        @(posedge clk_core);
        #(1.0);
        rst_core_n[frame_tile[f]] = 1'b1;
        holding[frame_tile[f]] = 0;
        repeat (10) @(posedge clk_ring);
        ring_phase(PHASE_BEFORE | 8'(f), frame_tile[f] == skip_rejoin_tile);
      end
      while (!sets_reached(f, 0, -1)) @(posedge clk_core);
      if (frame_event[f] == EVENT_RESET) begin
        reset_frame = f;
        reset_tile  = frame_tile[f];
        cut_done    = 0;
        for (int t = 0; t < TILES; t++) stall_seen[t] = 0;
        cut_armed = 1;
      end
      frame_open = f;
      $display("Frame %0d opened at cycle %0d", f, cycle);
      $fflush;
      wait_sof(f);
      ring_phase(8'(f));
      if (frame_event[f] == EVENT_RESET) begin
        while (!cut_done) @(posedge clk_core);
        report_cut();
        hit(CHECK_RESET);
      end

      // reads once the sets that arrive inside the frame are in
      if (phase_size(PHASE_AFTER | 8'(f)) > 0) begin
        while (!sets_reached(f, 1, -1)) @(posedge clk_core);
        ring_phase(PHASE_AFTER | 8'(f));
      end
      ring_frames = f + 1;
    end

    for (int t = 0; t < TILES; t++)
      while (sink_index[t] < expect_end[t] && rst_core_n[t]) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    $display("Frames done at cycle %0d, %0d cycles after setup", cycle, cycle - start_cycle);
    finish_checks();
    $finish;
  end

endmodule
