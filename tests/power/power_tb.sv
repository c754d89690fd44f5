// ----------------------------------------------------------------
// power_tb.sv    Idle and full-load activity windows for power
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

  localparam real CORE_HALF_NS = 7.518 / 2.0;
  localparam real RING_HALF_NS = 40.0 / 2.0;
  localparam real RESET_NS     = 200.0;
  localparam int  FRAME_WIDTH  = 1920;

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
  logic        xw_rx_valid = 1'b0;
  wire         xw_rx_ready;
  logic [31:0] xw_rx_data = '0;

  wire         xe_tx_valid;
  logic        xe_tx_ready = 1'b1;
  wire  [31:0] xe_tx_data;
  logic        xe_rx_valid = 1'b0;
  wire         xe_rx_ready;
  logic [31:0] xe_rx_data = '0;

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

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  string       window;
  string       vcd_file;
  int          cycles;
  int          settle;
  int          fill;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("window=%s", window)) window = "idle";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "window.vcd";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (!$value$plusargs("settle=%d", settle)) settle = 1000;
    if (!$value$plusargs("fill=%d", fill)) fill = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("gates_open")) scan_mode = 1'b1;
  end

  // ----------------------------------------------------------------
  // Macro contents
  // ----------------------------------------------------------------

  // The LUT has no reset value and the curve banks are first written by
  // the curve build, so both are loaded through the macro models before
  // the reset. Otherwise X would run through the tone mapper and gamut
  // matcher and be counted as half transitions. Both LUT tables hold the
  // identity, and the curve words random knots from 0.75 to 1.25.
  logic [47:0] lut_word   [8][256];
  logic [31:0] curve_word [4][256];

  function automatic logic [15:0] lattice_level(int index);
    return (index * 512 > 4095) ? 16'd4095 : 16'(index * 512);
  endfunction

  task automatic load_macros();
    int bank;
    int address;
    for (int n = 0; n < 8; n++) begin
      for (int a = 0; a < 256; a++) lut_word[n][a] = '0;
    end
    for (int t = 0; t < 2; t++) begin
      for (int r = 0; r < 9; r++) begin
        for (int g = 0; g < 9; g++) begin
          for (int b = 0; b < 9; b++) begin
            bank    = (r & 1) | (g & 1) << 1 | (b & 1) << 2;
            address = t * 128 + (r >> 1) * 25 + (g >> 1) * 5 + (b >> 1);
            lut_word[bank][address] = {lattice_level(b), lattice_level(g), lattice_level(r)};
          end
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int a = 0; a < 256; a++) begin
        curve_word[n][a] = {1'b0, 15'(6144 + $urandom(seed) % 4096),
                            1'b0, 15'(6144 + $urandom(seed) % 4096)};
      end
    end

    for (int a = 0; a < 256; a++) begin
      dut.\u_gamut_matcher.u_lut_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[0][a];
      dut.\u_gamut_matcher.u_lut_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[1][a];
      dut.\u_gamut_matcher.u_lut_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[2][a];
      dut.\u_gamut_matcher.u_lut_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[3][a];
      dut.\u_gamut_matcher.u_lut_bank4.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[4][a];
      dut.\u_gamut_matcher.u_lut_bank5.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[5][a];
      dut.\u_gamut_matcher.u_lut_bank6.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[6][a];
      dut.\u_gamut_matcher.u_lut_bank7.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = lut_word[7][a];
      dut.\u_curve_store.u_curve_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[0][a];
      dut.\u_curve_store.u_curve_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[1][a];
      dut.\u_curve_store.u_curve_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[2][a];
      dut.\u_curve_store.u_curve_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = curve_word[3][a];
    end
  endtask

  // ----------------------------------------------------------------
  // Video source
  // ----------------------------------------------------------------

  // The handshake is sampled at the rising edge, where the clock-to-Q
  // delay of the cell models still shows the ready of the cycle before,
  // and the next pixel is driven on the falling edge.
  bit streaming = 1'b0;
  bit taken     = 1'b0;
  int x         = 0;
  int y         = 0;

  always @(posedge clk_core) taken = vin_tvalid & vin_tready;

  always @(negedge clk_core) begin
    if (taken) begin
      if (vin_tlast) begin
        x = 0;
        y++;
      end else begin
        x++;
      end
    end
    if (streaming && (taken || !vin_tvalid)) begin
      vin_tvalid = 1'b1;
      vin_tdata  = {$urandom(seed), $urandom(seed)};
      vin_tuser  = {4'($urandom(seed)), x == 0 && y == 0};
      vin_tlast  = x == FRAME_WIDTH - 1;
    end
  end

  // ----------------------------------------------------------------
  // Port counts in the window
  // ----------------------------------------------------------------

  bit counting     = 1'b0;
  int pixels_in    = 0;
  int pixels_out   = 0;
  int unknown_out  = 0;
  int link_words   = 0;
  int link_stalls  = 0;
  int ring_flits   = 0;

  always @(posedge clk_core) begin
    if (counting) begin
      if (vin_tvalid && vin_tready) pixels_in++;
      if (vout_tvalid && vout_tready) begin
        pixels_out++;
        if ($isunknown({vout_tdata, vout_tuser, vout_tlast})) unknown_out++;
      end
      if (xw_tx_valid || xe_tx_valid) link_words++;
      if (!xw_rx_ready || !xe_rx_ready) link_stalls++;
    end
  end

  always @(posedge clk_ring) begin
    if (counting && ring_out_valid) ring_flits++;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int failed;

    #1;
    if (window != "idle" && window != "full") begin
      $display("FAIL unknown window %s", window);
      $fatal(1, "bad settings");
    end
    $display("Window %s, %0d core cycles after %0d settling, scan_mode %0b, seed %0d",
             window, cycles, settle, scan_mode, seed);
    load_macros();

    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (settle) @(negedge clk_core);

    if (window == "full") begin
      streaming = 1'b1;
      repeat (fill) @(negedge clk_core);
    end

    // Every cell's pins are dumped, one level below the top, because
    // OpenSTA annotates pins, not nets.
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    counting = 1'b1;
    repeat (cycles) @(negedge clk_core);
    counting = 1'b0;
    $dumpflush;

    $display("Window %s: %0d pixels in, %0d out (%0d with X), %0d link words, %0d cycles without rx_ready, %0d ring flits",
             window, pixels_in, pixels_out, unknown_out, link_words, link_stalls, ring_flits);

    // Throughput is allowed two idle cycles at each line end.
    failed = 0;
    if (window == "full") begin
      if (pixels_in < cycles - 2 * (cycles / FRAME_WIDTH + 1) || pixels_out < pixels_in - 20) begin
        $display("FAIL full load is not one pixel a cycle");
        failed++;
      end
      if (unknown_out != 0) begin
        $display("FAIL X on the video output");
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
