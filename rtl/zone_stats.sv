// ----------------------------------------------------------------
// zone_stats.sv    Per-zone luminance histograms
// ----------------------------------------------------------------

module zone_stats #(
  parameter int HIST_BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        advance,

  input  logic        st_valid,
  input  logic [2:0]  st_col,
  input  logic [1:0]  st_row,
  input  logic        st_first_line,
  input  logic        st_seg_last,
  input  logic        st_frame_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  st_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  st_window,

  output logic        stats_done,
  output logic        stats_bank,
  input  logic        stats_rd_en,
  input  logic [7:0]  stats_rd_addr,
  output logic [63:0] stats_rd_data,
  output logic        stats_busy
);

  localparam int BIN_BITS  = (HIST_BINS == 32) ? 5 : (HIST_BINS == 8) ? 3 : 4;
  localparam int WORDS     = HIST_BINS / 4;
  localparam int WORD_BITS = BIN_BITS - 2;
  localparam int STEPS     = HIST_BINS / 2;
  localparam int STEP_BITS = BIN_BITS - 1;

  // ----------------------------------------------------------------
  // Unit clock
  // ----------------------------------------------------------------

  logic tally_valid;
  logic count_enable;
  logic close_valid;
  logic add_active;
  logic read_valid;
  logic unit_enable;
  logic gclk;

  assign unit_enable = (st_valid & advance) | tally_valid | count_enable | close_valid |
                       add_active | stats_rd_en | read_valid;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ----------------------------------------------------------------
  // Tally stage
  // ----------------------------------------------------------------

  // The window of the pixel is held here, one stage ahead of the
  // increment enable. It has no load in this revision and is kept so that
  // an overlay skip can register the selected metadata bit from it with
  // spare cells.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0] tally_window;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [BIN_BITS-1:0] tally_bin;
  logic [4:0]          tally_zone;
  logic                tally_first;
  logic                tally_close;
  logic                tally_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally_valid <= 1'b0;
    end else begin
      tally_valid <= st_valid & advance;
    end
  end

  always_ff @(posedge gclk) begin
    tally_window <= st_window;
    tally_bin    <= st_bin[BIN_BITS-1:0];
    tally_zone   <= {st_row, st_col};
    tally_first  <= st_first_line;
    tally_close  <= st_seg_last | st_frame_last;
    tally_last   <= st_frame_last;
  end

  // ----------------------------------------------------------------
  // Count stage
  // ----------------------------------------------------------------

  logic [BIN_BITS-1:0] count_bin;
  logic [4:0]          close_zone;
  logic                close_first;
  logic                close_last;

  // count_enable drives the bin increments only, so that a skip term can
  // be added to it without touching the segment close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
      close_valid  <= 1'b0;
    end else begin
      count_enable <= tally_valid;
      close_valid  <= tally_valid & tally_close;
    end
  end

  always_ff @(posedge gclk) begin
    count_bin   <= tally_bin;
    close_zone  <= tally_zone;
    close_first <= tally_first;
    close_last  <= tally_last;
  end

  // ----------------------------------------------------------------
  // Segment counters, two sets
  // ----------------------------------------------------------------

  localparam int COUNT_BITS = 2 * HIST_BINS * 8;

  logic                  fill_set;
  logic                  frame_bank;
  logic [COUNT_BITS-1:0] segment_count;

  logic                  add_write;
  logic                  add_set;
  logic [WORD_BITS-1:0]  add_word;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < HIST_BINS; b++) begin : g_bin
      logic [7:0] count;
      logic       bump;
      logic       clear;

      assign bump  = count_enable & (count_bin == BIN_BITS'(b)) & (fill_set == 1'(s));
      assign clear = add_active & add_write & (add_set == 1'(s)) &
                     (add_word == WORD_BITS'(b / 4));

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 8'd0;
        end else if (clear) begin
          count <= 8'd0;
        end else if (bump) begin
          count <= count + 8'd1;
        end
      end

      assign segment_count[8 * (s * HIST_BINS + b) +: 8] = count;
    end
  end

  // ----------------------------------------------------------------
  // Add job
  // ----------------------------------------------------------------

  logic [STEP_BITS-1:0] add_step;
  logic [4:0]           add_zone;
  logic                 add_first;
  logic                 add_last;
  logic                 add_bank;
  logic                 add_read;
  logic                 add_final;

  // A job that skips the read writes one word a step. Otherwise the steps
  // run in groups of four (read, read, write, write) so that each write
  // finds its word in the capture register.
  always_comb begin
    if (add_first) begin
      add_word  = WORD_BITS'(add_step);
      add_write = 1'b1;
      add_final = (add_step == STEP_BITS'(WORDS - 1));
    end else begin
      add_word  = WORD_BITS'({add_step >> 2, add_step[0]});
      add_write = add_step[1];
      add_final = (add_step == STEP_BITS'(STEPS - 1));
    end
  end

  assign add_read = add_active & ~add_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_active <= 1'b0;
      stats_done <= 1'b0;
    end else begin
      stats_done <= add_active & add_final & add_last;
      if (close_valid) begin
        add_active <= 1'b1;
      end else if (add_final) begin
        add_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_set   <= 1'b0;
      frame_bank <= 1'b0;
      stats_bank <= 1'b0;
      add_step   <= '0;
      add_zone   <= 5'd0;
      add_first  <= 1'b0;
      add_last   <= 1'b0;
      add_bank   <= 1'b0;
      add_set    <= 1'b0;
    end else begin
      if (close_valid) begin
        fill_set  <= ~fill_set;
        add_set   <= fill_set;
        add_step  <= '0;
        add_zone  <= close_zone;
        add_first <= close_first;
        add_last  <= close_last;
        add_bank  <= frame_bank;
        if (close_last) begin
          frame_bank <= ~frame_bank;
        end
      end else if (add_active) begin
        add_step <= add_step + STEP_BITS'(1);
      end

      if (add_active & add_final & add_last) begin
        stats_bank <= add_bank;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read-modify-write data
  // ----------------------------------------------------------------

  logic        add_read_q;
  logic [63:0] bank_rdata [2];
  logic [63:0] add_capture;
  logic [63:0] add_wdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      add_read_q <= 1'b0;
    end else begin
      add_read_q <= add_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (add_read_q) begin
      add_capture <= bank_rdata[add_bank];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [7:0]  lane_count;
    logic [15:0] lane_base;

    assign lane_count = segment_count[8 * ({add_set, add_word, 2'd0} + j) +: 8];
    assign lane_base  = add_first ? 16'd0 : add_capture[16 * j +: 16];
    assign add_wdata[16 * j +: 16] = lane_base + {8'd0, lane_count};
  end

  // ----------------------------------------------------------------
  // Stats banks
  // ----------------------------------------------------------------

  logic [7:0] add_addr;
  logic       add_own0;
  logic       add_own1;
  logic       bank0_en;
  logic       bank1_en;

  assign add_addr = 8'({add_zone, add_word});
  assign add_own0 = add_active & ~add_bank;
  assign add_own1 = add_active & add_bank;
  assign bank0_en = add_own0 | (stats_rd_en & ~stats_bank);
  assign bank1_en = add_own1 | (stats_rd_en & stats_bank);

  sram_256x64 u_stats_bank0 (
    .clk   (gclk),
    .en    (bank0_en),
    .we    (add_own0 & add_write),
    .addr  (add_own0 ? add_addr : stats_rd_addr),
    .wdata (add_wdata),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_stats_bank1 (
    .clk   (gclk),
    .en    (bank1_en),
    .we    (add_own1 & add_write),
    .addr  (add_own1 ? add_addr : stats_rd_addr),
    .wdata (add_wdata),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[1])
  );

  assign stats_busy = tally_valid | count_enable | close_valid | add_active;

  // ----------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------

  // The macro output is registered right behind the bank select. The bank
  // is taken with the read so that a stats_done in between cannot switch it.
  logic read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stats_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    if (stats_rd_en) begin
      read_bank <= stats_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      stats_rd_data <= bank_rdata[read_bank];
    end
  end

endmodule
