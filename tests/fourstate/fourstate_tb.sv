// ----------------------------------------------------------------
// fourstate_tb.sv    Control outputs known from reset on, in four states
// ----------------------------------------------------------------

// Every input starts X. At time 0 both resets are asserted and scan_mode
// and scan_en are driven low, as the reset rules ask (integration notes,
// section 6; interface, section 5). The valids and readys stay X while
// the domain behind them is in reset, since no port takes a transfer
// then. At the release they go idle: vin_tvalid, both rx_valid and
// ring_in_valid low, vout_tready and both tx_ready high (the rule for the
// wall ends). Data inputs and scan_in stay X throughout.
//
// Every control output is sampled on each falling edge of either clock
// and must be 0 or 1 once the reset has acted. The outputs named in
// interface section 5.1, whose flip-flops are reset asynchronously, are
// checked from RESET_SETTLE_NS after the assertion on and must also be
// low at the end of the reset window. The other outputs come from
// flip-flops without a reset that load from reset state, so they are
// checked from the first falling edge of clk_core on, after one rising
// edge in reset. A data output is checked only in samples where its valid
// is high.
//
// Plusargs: +reset_ns=N (default 160, the specified minimum),
// +ring_cycles=N after the release (default 300).

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF_NS    = 7.518 / 2.0;
  localparam real RING_HALF_NS    = 40.0 / 2.0;
  localparam real RESET_SETTLE_NS = 1.0;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;

  logic        vin_tvalid;
  wire         vin_tready;
  logic [35:0] vin_tdata;
  logic [4:0]  vin_tuser;
  logic        vin_tlast;

  wire         vout_tvalid;
  logic        vout_tready;
  wire  [29:0] vout_tdata;
  wire         vout_tuser;
  wire         vout_tlast;

  wire         xw_tx_valid;
  logic        xw_tx_ready;
  wire  [31:0] xw_tx_data;
  logic        xw_rx_valid;
  wire         xw_rx_ready;
  logic [31:0] xw_rx_data;

  wire         xe_tx_valid;
  logic        xe_tx_ready;
  wire  [31:0] xe_tx_data;
  logic        xe_rx_valid;
  wire         xe_rx_ready;
  logic [31:0] xe_rx_data;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic        scan_mode;
  wire  [7:0]  scan_out;

  // Connected by name only, so that the same bench drives the RTL and a
  // gate-level netlist of the top.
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
  // Clocks, free running from time 0
  // ----------------------------------------------------------------

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // ----------------------------------------------------------------
  // Checked outputs
  // ----------------------------------------------------------------

  localparam int N_OUT = 14;

  // Outputs in report order. A data output names its valid.
  string       out_name  [N_OUT];
  int          out_valid [N_OUT];   // index of the valid, or -1 for a control output
  bit          out_low   [N_OUT];   // must be low at the end of the reset window
  int          n_sampled [N_OUT];
  realtime     first_sample [N_OUT];
  int          n_unknown [N_OUT];
  realtime     first_bad [N_OUT];
  bit          reset_low_bad [N_OUT];
  logic [31:0] reset_value   [N_OUT];

  initial begin
    out_name[0]  = "vin_tready";     out_valid[0]  = -1; out_low[0]  = 1'b1;
    out_name[1]  = "vout_tvalid";    out_valid[1]  = -1; out_low[1]  = 1'b1;
    out_name[2]  = "vout_tuser";     out_valid[2]  = -1; out_low[2]  = 1'b0;
    out_name[3]  = "vout_tlast";     out_valid[3]  = -1; out_low[3]  = 1'b0;
    out_name[4]  = "xw_tx_valid";    out_valid[4]  = -1; out_low[4]  = 1'b1;
    out_name[5]  = "xe_tx_valid";    out_valid[5]  = -1; out_low[5]  = 1'b1;
    out_name[6]  = "xw_rx_ready";    out_valid[6]  = -1; out_low[6]  = 1'b1;
    out_name[7]  = "xe_rx_ready";    out_valid[7]  = -1; out_low[7]  = 1'b1;
    out_name[8]  = "ring_out_valid"; out_valid[8]  = -1; out_low[8]  = 1'b1;
    out_name[9]  = "scan_out";       out_valid[9]  = -1; out_low[9]  = 1'b0;
    out_name[10] = "vout_tdata";     out_valid[10] = 1;  out_low[10] = 1'b0;
    out_name[11] = "xw_tx_data";     out_valid[11] = 4;  out_low[11] = 1'b0;
    out_name[12] = "xe_tx_data";     out_valid[12] = 5;  out_low[12] = 1'b0;
    out_name[13] = "ring_out_data";  out_valid[13] = 8;  out_low[13] = 1'b0;
    for (int i = 0; i < N_OUT; i++) begin
      n_sampled[i]     = 0;
      n_unknown[i]     = 0;
      first_bad[i]     = -1.0;
      first_sample[i]  = -1.0;
      reset_low_bad[i] = 1'b0;
    end
  end

  function automatic logic [31:0] out_value(int i);
    case (i)
      0:       return 32'(vin_tready);
      1:       return 32'(vout_tvalid);
      2:       return 32'(vout_tuser);
      3:       return 32'(vout_tlast);
      4:       return 32'(xw_tx_valid);
      5:       return 32'(xe_tx_valid);
      6:       return 32'(xw_rx_ready);
      7:       return 32'(xe_rx_ready);
      8:       return 32'(ring_out_valid);
      9:       return 32'(scan_out);
      10:      return 32'(vout_tdata);
      11:      return xw_tx_data;
      12:      return xe_tx_data;
      default: return 32'(ring_out_data);
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------

  bit checking     = 1'b0;
  bit core_clocked = 1'b0;   // a rising clk_core edge has passed in reset

  task automatic sample();
    logic [31:0] value;
    logic [31:0] valid;
    for (int i = 0; i < N_OUT; i++) begin
      if (out_valid[i] >= 0) begin
        valid = out_value(out_valid[i]);
        // A valid that is itself unknown is failed on its own line.
        if (valid[0] !== 1'b1) begin
          continue;
        end
      end
      if (!out_low[i] && !core_clocked) begin
        continue;
      end
      value = out_value(i);
      if (n_sampled[i] == 0) begin
        first_sample[i] = $realtime;
      end
      n_sampled[i]++;
      if ($isunknown(value)) begin
        n_unknown[i]++;
        if (first_bad[i] < 0.0) begin
          first_bad[i] = $realtime;
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_clocked = 1'b1;
      sample();
    end
  end

  always @(negedge clk_ring) if (checking) sample();

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  real reset_ns;
  int  ring_cycles;
  real release_at;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 160.0;
    if (!$value$plusargs("ring_cycles=%d", ring_cycles)) ring_cycles = 300;

    // Everything unknown, except what the reset rules drive.
    rst_core_n    = 1'b0;
    rst_ring_n    = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 'x;
    vin_tvalid    = 1'bx;
    vin_tdata     = 'x;
    vin_tuser     = 'x;
    vin_tlast     = 1'bx;
    vout_tready   = 1'bx;
    xw_tx_ready   = 1'bx;
    xw_rx_valid   = 1'bx;
    xw_rx_data    = 'x;
    xe_tx_ready   = 1'bx;
    xe_rx_valid   = 1'bx;
    xe_rx_data    = 'x;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;

    #(RESET_SETTLE_NS);
    checking = 1'b1;
    sample();

    // Reset values of interface section 5.1, just before the release.
    #(reset_ns - RESET_SETTLE_NS - 0.001);
    for (int i = 0; i < N_OUT; i++) begin
      reset_value[i] = out_value(i);
      if (out_low[i] && reset_value[i][0] !== 1'b0) begin
        reset_low_bad[i] = 1'b1;
      end
    end
    #0.001;

    // Release both resets with every input idle.
    release_at    = $realtime;
    vin_tvalid    = 1'b0;
    vout_tready   = 1'b1;
    xw_tx_ready   = 1'b1;
    xw_rx_valid   = 1'b0;
    xe_tx_ready   = 1'b1;
    xe_rx_valid   = 1'b0;
    ring_in_valid = 1'b0;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;

    repeat (ring_cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    checking = 1'b0;

    report();
    $finish;
  end

  // ----------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------

  task automatic report();
    int passed;
    int failed;
    int skipped;
    passed = 0;
    failed = 0;
    skipped = 0;
    $display("Reset %0.1f ns from 0 ns, released at %0.3f ns, %0d ring cycles idle after",
             reset_ns, release_at, ring_cycles);
    for (int i = 0; i < N_OUT; i++) begin
      string detail;
      bit    bad;
      bit    unchecked;
      bad = (n_unknown[i] != 0) || reset_low_bad[i];
      unchecked = !bad && (out_valid[i] >= 0) && (n_sampled[i] == 0);
      if (n_unknown[i] != 0) begin
        string when;
        if (first_bad[i] < release_at) when = "in reset"; else when = "after release";
        detail = $sformatf("X or Z in %0d of %0d samples, first at %0.3f ns (%s)",
                           n_unknown[i], n_sampled[i], first_bad[i], when);
      end else if (out_valid[i] >= 0 && n_sampled[i] == 0) begin
        detail = $sformatf("not checked, %s never high while idle", out_name[out_valid[i]]);
      end else begin
        detail = $sformatf("known in all %0d samples from %0.3f ns", n_sampled[i], first_sample[i]);
      end
      if (out_low[i]) begin
        if (reset_low_bad[i]) begin
          detail = {detail, $sformatf(", %b at the end of reset, not low", reset_value[i][0])};
        end else begin
          detail = {detail, ", low in reset"};
        end
      end
      $display("%s %-15s %s", bad ? "FAIL" : (unchecked ? "SKIP" : "PASS"), out_name[i], detail);
      if (bad) failed++; else if (unchecked) skipped++; else passed++;
    end
    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
  endtask

endmodule
