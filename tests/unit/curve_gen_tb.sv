// ----------------------------------------------------------------
// curve_gen_tb.sv    Unit testbench of the curve build
// ----------------------------------------------------------------

`timescale 1ns/1ps

module curve_gen_tb;

  parameter int HIST_BINS = 8;

  localparam int  STATS_WORDS = 8 * HIST_BINS;
  localparam int  BANK_WORDS  = 128;
  localparam int  IMAGE_WORDS = 4 * BANK_WORDS;
  localparam int  MAX_BUILDS  = 16;
  localparam int  BUILD_LIMIT = 20000;
  localparam real PERIOD_NS   = 7.518;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string folder;
  int    refuse_percent = 0;
  int    seed           = 1;
  int    passed         = 0;
  int    failed         = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s (%0.1f ns)", message, $realtime);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stats_done = 1'b0;
  logic        last_pixel_captured = 1'b0;
  logic [8:0]  strength;
  logic [8:0]  alpha;
  logic        stats_rd_en;
  logic [7:0]  stats_rd_addr;
  logic [63:0] stats_rd_data;
  logic        cg_req;
  logic        cg_we;
  logic [1:0]  cg_bank;
  logic [7:0]  cg_addr;
  logic [31:0] cg_wdata;
  logic        cg_gnt;
  logic [31:0] cg_rdata;
  logic        curves_valid;
  logic        build_busy;
  logic        build_done;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  curve_gen #(
    .HIST_BINS (HIST_BINS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (1'b0),
    .stats_done          (stats_done),
    .stats_bank          (1'b0),
    .last_pixel_captured (last_pixel_captured),
    .strength            (strength),
    .alpha               (alpha),
    .stats_rd_en         (stats_rd_en),
    .stats_rd_addr       (stats_rd_addr),
    .stats_rd_data       (stats_rd_data),
    .cg_req              (cg_req),
    .cg_we               (cg_we),
    .cg_bank             (cg_bank),
    .cg_addr             (cg_addr),
    .cg_wdata            (cg_wdata),
    .cg_gnt              (cg_gnt),
    .cg_rdata            (cg_rdata),
    .curves_valid        (curves_valid),
    .build_busy          (build_busy),
    .build_done          (build_done)
  );

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [47:0] builds_mem [MAX_BUILDS + 1];
  logic [63:0] stats_mem  [MAX_BUILDS * STATS_WORDS + 1];
  logic [31:0] expect_mem [MAX_BUILDS * IMAGE_WORDS + 1];
  int          builds;
  int          build;

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    $fclose(handle);
  endtask

  task automatic load_cases();
    int n;

    require_file({folder, "builds.hex"});
    $readmemh({folder, "builds.hex"}, builds_mem);
    n = 0;
    while (n < MAX_BUILDS && builds_mem[n] !== {48{1'b1}}) n++;
    if (n == 0 || builds_mem[n] !== {48{1'b1}}) begin
      $fatal(1, "builds.hex is empty, has no end marker or is too long");
    end
    builds = n;

    // A case file of another HIST_BINS has its end marker elsewhere.
    require_file({folder, "stats.hex"});
    $readmemh({folder, "stats.hex"}, stats_mem, 0, builds * STATS_WORDS);
    if (stats_mem[builds * STATS_WORDS] !== {64{1'b1}}) begin
      $fatal(1, "stats.hex does not hold %0d builds of HIST_BINS %0d", builds, HIST_BINS);
    end

    require_file({folder, "expect.hex"});
    $readmemh({folder, "expect.hex"}, expect_mem, 0, builds * IMAGE_WORDS);
    if (expect_mem[builds * IMAGE_WORDS] !== {32{1'b1}}) begin
      $fatal(1, "expect.hex does not hold %0d builds", builds);
    end
  endtask

  // ----------------------------------------------------------------
  // Statistics bank
  // ----------------------------------------------------------------

  // The data is driven only in the cycle it is due and is unknown
  // otherwise, so that a capture in the wrong cycle fails the compare.
  logic        stats_valid_1 = 1'b0;
  logic        stats_valid_2 = 1'b0;
  logic [63:0] stats_data_1;
  logic [63:0] stats_data_2;

  always @(posedge clk) begin
    stats_valid_1 <= stats_rd_en;
    stats_valid_2 <= stats_valid_1;
    stats_data_1  <= stats_rd_en ? stats_mem[build * STATS_WORDS + int'(stats_rd_addr)] : 'x;
    stats_data_2  <= stats_data_1;

    if (rst_n && stats_rd_en) begin
      check(build_busy, $sformatf("statistics read at %0d outside a build", stats_rd_addr));
      check(int'(stats_rd_addr) < STATS_WORDS, $sformatf("statistics read at %0d", stats_rd_addr));
    end
  end

  assign stats_rd_data = stats_valid_2 ? stats_data_2 : 'x;

  // ----------------------------------------------------------------
  // Curve banks
  // ----------------------------------------------------------------

  logic [31:0] curve_mem [4][256];
  logic        refuse = 1'b0;
  logic        read_valid = 1'b0;
  logic        read_valid_2 = 1'b0;
  logic [31:0] read_data;
  logic [31:0] read_data_2;
  int          writes;

  assign cg_gnt   = cg_req & ~refuse;
  assign cg_rdata = read_valid_2 ? read_data_2 : 'x;

  always @(posedge clk) begin
    refuse     <= ($unsigned($random(seed)) % 100) < refuse_percent;
    read_valid <= cg_gnt & ~cg_we;
    read_data  <= (cg_gnt & ~cg_we) ? curve_mem[cg_bank][cg_addr] : 'x;

    // capture register beside the banks
    read_valid_2 <= read_valid;
    read_data_2  <= read_valid ? read_data : 'x;

    if (cg_gnt & cg_we) begin
      curve_mem[cg_bank][cg_addr] <= cg_wdata;
      writes <= writes + 1;
      check(build_busy && cg_addr < BANK_WORDS,
            $sformatf("write of bank %0d word %0d outside a build or the own zones", cg_bank, cg_addr));
      check(cg_wdata === expect_mem[build * IMAGE_WORDS + cg_bank * BANK_WORDS + (cg_addr % BANK_WORDS)],
            $sformatf("build %0d bank %0d word %0d written %08x, expected %08x", build, cg_bank, cg_addr,
                      cg_wdata, expect_mem[build * IMAGE_WORDS + cg_bank * BANK_WORDS + (cg_addr % BANK_WORDS)]));
    end
  end

  // ----------------------------------------------------------------
  // Builds
  // ----------------------------------------------------------------

  task automatic pulse_starts(input int n);
    @(negedge clk);
    if (n % 2) last_pixel_captured = 1'b1;
    else       stats_done          = 1'b1;
    @(negedge clk);
    last_pixel_captured = 1'b0;
    stats_done          = 1'b0;

    repeat (n % 3) @(negedge clk);
    if (n % 2) stats_done          = 1'b1;
    else       last_pixel_captured = 1'b1;
    @(negedge clk);
    last_pixel_captured = 1'b0;
    stats_done          = 1'b0;
  endtask

  task automatic run_build(input int n);
    int cycles;
    int expected_writes;
    int index;

    strength        = builds_mem[n][40:32];
    alpha           = builds_mem[n][24:16];
    expected_writes = int'(builds_mem[n][15:0]);
    writes          = 0;

    check(!build_busy && (curves_valid == (n != 0)),
          $sformatf("build %0d start with busy %b and curves_valid %b", n, build_busy, curves_valid));
    pulse_starts(n);

    cycles = 0;
    while (!build_done && cycles < BUILD_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    check(build_done, $sformatf("build %0d has no build_done after %0d cycles", n, BUILD_LIMIT));

    @(negedge clk);
    check(!build_done && !build_busy && curves_valid,
          $sformatf("build %0d end with done %b, busy %b, curves_valid %b", n, build_done, build_busy,
                    curves_valid));
    check(writes == expected_writes,
          $sformatf("build %0d wrote %0d words, expected %0d", n, writes, expected_writes));

    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        index = n * IMAGE_WORDS + bank * BANK_WORDS + address;
        check(curve_mem[bank][address] === expect_mem[index],
              $sformatf("build %0d bank %0d word %0d holds %08x, expected %08x", n, bank, address,
                        curve_mem[bank][address], expect_mem[index]));
      end
    end

    $display("build %0d: strength %0d, alpha %0d, %0d words, %0d cycles", n, strength, alpha, writes, cycles);
    repeat (4) @(negedge clk);
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = $sformatf("tests/cases/curve_gen/bins_%0d/", HIST_BINS);
    end
    void'($value$plusargs("refuse=%d", refuse_percent));
    void'($value$plusargs("seed=%d", seed));

    load_cases();
    build = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        curve_mem[bank][address] = 'x;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < builds; n++) begin
      build = n;
      run_build(n);
    end

    $display("HIST_BINS %0d, refusals %0d%%", HIST_BINS, refuse_percent);
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
