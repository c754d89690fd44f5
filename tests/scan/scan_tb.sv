// ----------------------------------------------------------------
// scan_tb.sv    Scan shift through the eight chains of the netlist
// ----------------------------------------------------------------

// scan_mode and scan_en are held high and both resets released, as in the
// shift mode of specification section 8.3. clk_core and clk_ring run at
// 40 ns, the ring clock 10 ns behind the core clock. Each domain drives a
// random bit into each of its chains on every falling edge of its clock
// and samples the chain's output just before, so the bit driven at cycle
// k must come out at cycle k + L for a chain of L flip-flops.
//
// For each chain the bits from cycle L on are compared with the pattern
// driven L cycles earlier, and the shift count at which the pattern does
// come out is searched for, so that a wrong length is reported as such.
//
// Plusargs: +len0=N ... +len7=N expected chain lengths (required),
// +inv0=1 ... for a chain that inverts, +extra=N bits compared beyond the
// longest chain (default 256), +seed=N.

`timescale 1ns/1ps

module scan_tb;

  localparam int  N_CHAINS = 8;
  localparam int  MAX_T    = 8192;
  localparam int  MIN_SEEN = 64;      // least bits that a found shift count must match
  localparam real HALF_NS  = 20.0;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

  logic        clk_core = 1'b1;
  logic        clk_ring = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;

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

  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = '0;
  logic        scan_mode = 1'b1;
  wire  [7:0]  scan_out;

  avezzano_tmo dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .vin_tvalid     (vin_tvalid),
    .vin_tready     (vin_tready),
    .vin_tdata      (vin_tdata),
    .vin_tuser      (vin_tuser),
    .vin_tlast      (vin_tlast),
    .vout_tvalid    (vout_tvalid),
    .vout_tready    (vout_tready),
    .vout_tdata     (vout_tdata),
    .vout_tuser     (vout_tuser),
    .vout_tlast     (vout_tlast),
    .xw_tx_valid    (xw_tx_valid),
    .xw_tx_ready    (xw_tx_ready),
    .xw_tx_data     (xw_tx_data),
    .xw_rx_valid    (xw_rx_valid),
    .xw_rx_ready    (xw_rx_ready),
    .xw_rx_data     (xw_rx_data),
    .xe_tx_valid    (xe_tx_valid),
    .xe_tx_ready    (xe_tx_ready),
    .xe_tx_data     (xe_tx_data),
    .xe_rx_valid    (xe_rx_valid),
    .xe_rx_ready    (xe_rx_ready),
    .xe_rx_data     (xe_rx_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_mode      (scan_mode),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  int unsigned seed;
  int          len [N_CHAINS];
  bit          inv [N_CHAINS];
  int          extra;
  int          n_cycles;
  bit          settings_ok = 1'b1;

  initial begin
    int    value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    n_cycles = 0;
    for (int c = 0; c < N_CHAINS; c++) begin
      if ($value$plusargs($sformatf("len%0d=%%d", c), value)) begin
        len[c] = value;
      end else begin
        $display("FAIL chain %0d: no +len%0d given", c, c);
        settings_ok = 1'b0;
        len[c] = 0;
      end
      if ($value$plusargs($sformatf("inv%0d=%%d", c), value)) inv[c] = value[0];
      else inv[c] = 1'b0;
      if (len[c] + extra > n_cycles) n_cycles = len[c] + extra;
    end
    if (n_cycles > MAX_T) begin
      $display("FAIL %0d cycles exceed the bench's %0d", n_cycles, MAX_T);
      settings_ok = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Clocks: 40 ns each, the ring 10 ns behind
  // ----------------------------------------------------------------

  bit running = 1'b0;

  initial begin
    #(HALF_NS);
    forever begin
      clk_core = ~clk_core;
      #(HALF_NS);
    end
  end

  initial begin
    #(HALF_NS + 10.0);
    forever begin
      clk_ring = ~clk_ring;
      #(HALF_NS);
    end
  end

  // ----------------------------------------------------------------
  // Shift: drive and sample on the falling edge of each domain's clock
  // ----------------------------------------------------------------

  logic [N_CHAINS-1:0] in_hist  [MAX_T];
  logic [N_CHAINS-1:0] out_hist [MAX_T];
  int                  k_core = 0;
  int                  k_ring = 0;

  always @(negedge clk_core) begin
    if (running && k_core < n_cycles) begin
      for (int c = 0; c < 7; c++) begin
        out_hist[k_core][c] = scan_out[c];
        in_hist[k_core][c]  = $urandom(seed) & 1;
        scan_in[c]          = in_hist[k_core][c];
      end
      k_core++;
    end
  end

  always @(negedge clk_ring) begin
    if (running && k_ring < n_cycles) begin
      out_hist[k_ring][7] = scan_out[7];
      in_hist[k_ring][7]  = $urandom(seed) & 1;
      scan_in[7]          = in_hist[k_ring][7];
      k_ring++;
    end
  end

  // ----------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------

  // Bits from cycle d on that differ from the pattern d cycles earlier.
  function automatic int differing(int c, int d);
    int n;
    n = 0;
    for (int t = d; t < n_cycles; t++) begin
      if (out_hist[t][c] !== (in_hist[t - d][c] ^ inv[c])) n++;
    end
    return n;
  endfunction

  // Smallest shift count at which every later bit matches, or -1.
  // (No declaration in the loop and no return from it: Icarus 13 crashes
  // on a return from a loop body that declares a variable.)
  function automatic int found_shift(int c);
    int found;
    int d;
    found = -1;
    d = 0;
    while (found < 0 && d <= n_cycles - MIN_SEEN) begin
      if (differing(c, d) == 0) found = d;
      d++;
    end
    return found;
  endfunction

  initial begin
    int passed;
    int failed;
    int seen;
    int wrong;
    int unknown;
    int found;
    string domain;
    logic  bit_out;
    string outcome;

    #1;
    if (!settings_ok) begin
      $display("0 passed, 1 failed");
      $fatal(1, "bad settings");
    end
    $display("Shift of %0d cycles at 40 ns, scan_mode 1, scan_en 1, seed %0d", n_cycles, seed);
    seed = seed * 7919 + 13;
    running = 1'b1;
    wait (k_core >= n_cycles && k_ring >= n_cycles);
    running = 1'b0;

    passed = 0;
    failed = 0;
    for (int c = 0; c < N_CHAINS; c++) begin
      seen  = n_cycles - len[c];
      wrong = differing(c, len[c]);
      unknown = 0;
      for (int t = len[c]; t < n_cycles; t++) begin
        bit_out = out_hist[t][c];
        if (bit_out !== 1'b0 && bit_out !== 1'b1) unknown++;
      end
      if (c < 7) domain = "clk_core"; else domain = "clk_ring";
      if (wrong == 0) begin
        passed++;
        $display("PASS chain %0d (%s): %0d flip-flops, the %0d-bit pattern comes out after exactly %0d shifts",
                 c, domain, len[c], seen, len[c]);
      end else begin
        failed++;
        found = found_shift(c);
        if (found < 0) outcome = "the pattern comes out at no shift count";
        else outcome = $sformatf("the pattern comes out after %0d shifts", found);
        $display("FAIL chain %0d (%s): %0d flip-flops expected, %0d of %0d bits differ at %0d shifts (%0d X or Z), %s",
                 c, domain, len[c], wrong, seen, len[c], unknown, outcome);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan chains do not shift");
    end
    $finish;
  end

endmodule
