// ----------------------------------------------------------------
// tone_mapper.sv    Zone curve evaluation, blend and RGB gain
// ----------------------------------------------------------------

module tone_mapper (
  // Free-running core clock for the stage gates; clk is the pixel
  // unit clock of the stage flags.
  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         advance,

  input  logic         s3_valid,
  input  logic         s3_sof,
  input  logic         s3_eol,
  input  logic         s3_last,
  input  logic [35:0]  s3_rgb,
  input  logic [11:0]  s3_luma,
  input  logic [3:0]   s3_c0,
  input  logic [1:0]   s3_r0,
  input  logic [8:0]   s3_wx,
  input  logic [8:0]   s3_wy,
  input  logic         s3_tsel,
  input  logic         s3_tm_en,

  input  logic         curves_valid,
  input  logic [1:0]   west_copy,
  input  logic [1:0]   east_copy,

  output logic         px_rd,
  output logic [31:0]  px_addr,
  output logic         px_pending,
  output logic         px_capture,
  input  logic [127:0] px_data,
  output logic         last_pixel_captured,

  output logic         s12_valid,
  output logic         s12_sof,
  output logic         s12_eol,
  output logic [35:0]  s12_rgb,
  output logic         s12_tsel,
  output logic         busy
);

  localparam logic [14:0] UNITY_GAIN = 15'd8192;

  // ----------------------------------------------------------------
  // Stage flags
  // ----------------------------------------------------------------

  logic [12:4] valid;
  logic [12:4] sof;
  logic [12:4] eol;
  logic [6:4]  last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
      last  <= '0;
    end else if (advance) begin
      valid <= {valid[11:4], s3_valid};
      sof   <= {sof[11:4], s3_sof};
      eol   <= {eol[11:4], s3_eol};
      last  <= {last[5:4], s3_last};
    end
  end

  // ----------------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------------

  logic [12:4] stage_enable;
  logic [12:4] gclk;

  assign stage_enable = {9{advance}} & {valid[11:4], s3_valid};

  for (genvar k = 4; k <= 12; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk     (clk_free),
      .enable  (stage_enable[k]),
      .test_en (test_en),
      .gclk    (gclk[k])
    );
  end

  // ----------------------------------------------------------------
  // Stage 3 work: curve bank addresses
  // ----------------------------------------------------------------

  // Bank b holds the zone of the pair whose column and row parities
  // match b, so every bank is read exactly once per pixel.
  logic [31:0] bank_addr;
  logic [3:0]  segment;

  assign segment = s3_luma[11:8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] col_b;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] row_b;
      /* verilator lint_on UNUSEDSIGNAL */
      col_b = s3_c0 + {3'd0, b[0] ^ s3_c0[0]};
      row_b = s3_r0 + {1'b0, b[1] ^ s3_r0[0]};
      if (col_b == 4'b1111) begin
        bank_addr[8*b +: 8] = {1'b1, west_copy, row_b[1], segment};
      end else if (col_b == 4'b1000) begin
        bank_addr[8*b +: 8] = {1'b1, east_copy, row_b[1], segment};
      end else begin
        bank_addr[8*b +: 8] = {1'b0, row_b[1], col_b[2:1], segment};
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage 4: addresses, stage 5: curve bank read
  // ----------------------------------------------------------------

  logic [7:0]  s4_frac;
  logic        s4_col_odd;
  logic        s4_row_odd;
  logic [8:0]  s4_wx;
  logic [8:0]  s4_wy;
  logic [35:0] s4_rgb;
  logic        s4_tm_use;
  logic        s4_tsel;

  // Unity gain is decided when the curves are read, so that a pixel
  // that read unwritten banks before the first build never uses them.
  always_ff @(posedge gclk[4]) begin
    px_addr    <= bank_addr;
    s4_frac    <= s3_luma[7:0];
    s4_col_odd <= s3_c0[0];
    s4_row_odd <= s3_r0[0];
    s4_wx      <= s3_wx;
    s4_wy      <= s3_wy;
    s4_rgb     <= s3_rgb;
    s4_tm_use  <= s3_tm_en & curves_valid;
    s4_tsel    <= s3_tsel;
  end

  assign px_rd      = valid[4] & advance;
  assign px_pending = valid[5] & ~advance;
  assign px_capture = valid[5] & advance;

  // ----------------------------------------------------------------
  // Stage 5 work: weights in bank order
  // ----------------------------------------------------------------

  // The blend is summed in bank order rather than zone order, so the
  // curve words need no steering. Bank b holds the zone one column step
  // away when b[0] differs from the column parity, and likewise for rows.
  logic [8:0]  frac_complement;
  logic [8:0]  wx_complement;
  logic [8:0]  wy_complement;
  logic [17:0] weight_x;
  logic [17:0] weight_y;

  assign frac_complement = 9'd256 - {1'b0, s4_frac};
  assign wx_complement   = 9'd256 - s4_wx;
  assign wy_complement   = 9'd256 - s4_wy;

  assign weight_x[8:0]   = s4_col_odd ? s4_wx : wx_complement;
  assign weight_x[17:9]  = s4_col_odd ? wx_complement : s4_wx;
  assign weight_y[8:0]   = s4_row_odd ? s4_wy : wy_complement;
  assign weight_y[17:9]  = s4_row_odd ? wy_complement : s4_wy;

  logic [7:0]  s5_frac;
  logic [8:0]  s5_frac_complement;
  logic [17:0] s5_weight_x;
  logic [17:0] s5_weight_y;
  logic [35:0] s5_rgb;
  logic        s5_tm_use;
  logic        s5_tsel;

  always_ff @(posedge gclk[5]) begin
    s5_frac            <= s4_frac;
    s5_frac_complement <= frac_complement;
    s5_weight_x        <= weight_x;
    s5_weight_y        <= weight_y;
    s5_rgb             <= s4_rgb;
    s5_tm_use          <= s4_tm_use;
    s5_tsel            <= s4_tsel;
  end

  // ----------------------------------------------------------------
  // Stage 6: curve words captured beside the banks
  // ----------------------------------------------------------------

  // fraction copies, one per curve multiplier pair
  logic [31:0] s6_frac;
  logic [35:0] s6_frac_complement;
  logic [17:0] s6_weight_x;
  logic [17:0] s6_weight_y;
  logic [35:0] s6_rgb;
  logic        s6_tm_use;
  logic        s6_tsel;

  always_ff @(posedge gclk[6]) begin
    s6_frac            <= {4{s5_frac}};
    s6_frac_complement <= {4{s5_frac_complement}};
    s6_weight_x        <= s5_weight_x;
    s6_weight_y        <= s5_weight_y;
    s6_rgb             <= s5_rgb;
    s6_tm_use          <= s5_tm_use;
    s6_tsel            <= s5_tsel;
  end

  assign last_pixel_captured = valid[6] & last[6] & advance;

  // ----------------------------------------------------------------
  // Stage 6 work: knot products
  // ----------------------------------------------------------------

  // K[s] + ((K[s+1] - K[s]) * f >> 8) equals (K[s]*(256-f) + K[s+1]*f) >> 8
  // because K[s]*256 is a multiple of 256, so both products are unsigned.
  // Each fraction is split in two halves to keep the multiplier chains short.
  logic [79:0] knot_low_product;
  logic [75:0] knot_low_product_high;
  logic [75:0] knot_high_product;
  logic [75:0] knot_high_product_high;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [8:0]  complement;
      logic [7:0]  frac;
      word       = px_data[32*b +: 32];
      complement = s6_frac_complement[9*b +: 9];
      frac       = s6_frac[8*b +: 8];
      knot_low_product[20*b +: 20]       = word[14:0] * complement[4:0];
      knot_low_product_high[19*b +: 19]  = word[14:0] * complement[8:5];
      knot_high_product[19*b +: 19]      = word[30:16] * frac[3:0];
      knot_high_product_high[19*b +: 19] = word[30:16] * frac[7:4];
    end
  end

  // ----------------------------------------------------------------
  // Stage 7: curve interpolation
  // ----------------------------------------------------------------

  logic [79:0] s7_knot_low;
  logic [75:0] s7_knot_low_high;
  logic [75:0] s7_knot_high;
  logic [75:0] s7_knot_high_high;
  logic [17:0] s7_weight_x;
  logic [17:0] s7_weight_y;
  logic [35:0] s7_rgb;
  logic        s7_tm_use;
  logic        s7_tsel;

  always_ff @(posedge gclk[7]) begin
    s7_knot_low       <= knot_low_product;
    s7_knot_low_high  <= knot_low_product_high;
    s7_knot_high      <= knot_high_product;
    s7_knot_high_high <= knot_high_product_high;
    s7_weight_x       <= s6_weight_x;
    s7_weight_y       <= s6_weight_y;
    s7_rgb            <= s6_rgb;
    s7_tm_use         <= s6_tm_use;
    s7_tsel           <= s6_tsel;
  end

  logic [59:0] curve_gain;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [23:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      sum = 24'(s7_knot_low[20*b +: 20]) +
            24'({s7_knot_low_high[19*b +: 19], 5'd0}) +
            24'(s7_knot_high[19*b +: 19]) +
            24'({s7_knot_high_high[19*b +: 19], 4'd0});
      curve_gain[15*b +: 15] = sum[22:8];
    end
  end

  // bilinear weight of each bank
  logic [67:0] bank_weight;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_weight[17*b +: 17] = s7_weight_x[9*b[0] +: 9] * s7_weight_y[9*b[1] +: 9];
    end
  end

  // ----------------------------------------------------------------
  // Stage 8: zone gains, stage 9: weighted gains
  // ----------------------------------------------------------------

  logic [59:0] s8_gain;
  logic [67:0] s8_weight;
  logic [35:0] s8_rgb;
  logic        s8_tm_use;
  logic        s8_tsel;

  always_ff @(posedge gclk[8]) begin
    s8_gain   <= curve_gain;
    s8_weight <= bank_weight;
    s8_rgb    <= s7_rgb;
    s8_tm_use <= s7_tm_use;
    s8_tsel   <= s7_tsel;
  end

  // Each product is exact, so the four-term sum equals the two-step
  // blend. The weights are split in a low byte and a high part, which
  // keeps the multiplier chains short.
  logic [91:0] weighted_low;
  logic [95:0] weighted_high;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      weighted_low[23*b +: 23]  = s8_gain[15*b +: 15] * s8_weight[17*b +: 8];
      weighted_high[24*b +: 24] = s8_gain[15*b +: 15] * s8_weight[17*b + 8 +: 9];
    end
  end

  logic [91:0]  s9_weighted_low;
  logic [95:0]  s9_weighted_high;
  logic [35:0]  s9_rgb;
  logic         s9_tm_use;
  logic         s9_tsel;

  always_ff @(posedge gclk[9]) begin
    s9_weighted_low  <= weighted_low;
    s9_weighted_high <= weighted_high;
    s9_rgb      <= s8_rgb;
    s9_tm_use   <= s8_tm_use;
    s9_tsel     <= s8_tsel;
  end

  // ----------------------------------------------------------------
  // Stage 9 work: blend sum
  // ----------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] blend_low;
  logic [31:0] blend_high;
  logic [31:0] blend_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] pixel_gain;

  assign blend_low  = 32'(s9_weighted_low[22:0]) + 32'(s9_weighted_low[45:23]) + 32'(s9_weighted_low[68:46]) + 32'(s9_weighted_low[91:69]);
  assign blend_high = 32'(s9_weighted_high[23:0]) + 32'(s9_weighted_high[47:24]) + 32'(s9_weighted_high[71:48]) + 32'(s9_weighted_high[95:72]);
  assign blend_sum  = blend_low + (blend_high << 8);
  assign pixel_gain = s9_tm_use ? blend_sum[30:16] : UNITY_GAIN;

  // ----------------------------------------------------------------
  // Stage 10: gain multiply
  // ----------------------------------------------------------------

  logic [14:0] s10_gain;
  logic [35:0] s10_rgb;
  logic        s10_tsel;

  always_ff @(posedge gclk[10]) begin
    s10_gain <= pixel_gain;
    s10_rgb  <= s9_rgb;
    s10_tsel <= s9_tsel;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] product_red;
  logic [26:0] product_green;
  logic [26:0] product_blue;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_red   = s10_rgb[11:0] * s10_gain;
  assign product_green = s10_rgb[23:12] * s10_gain;
  assign product_blue  = s10_rgb[35:24] * s10_gain;

  // ----------------------------------------------------------------
  // Stage 11: clip, stage 12: tone-mapped pixel
  // ----------------------------------------------------------------

  logic [41:0] s11_scaled;
  logic        s11_tsel;

  always_ff @(posedge gclk[11]) begin
    s11_scaled <= {product_blue[26:13], product_green[26:13], product_red[26:13]};
    s11_tsel   <= s10_tsel;
  end

  logic [35:0] clipped;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [13:0] scaled;
      scaled = s11_scaled[14*c +: 14];
      if (scaled[13:12] != 2'b00) begin
        clipped[12*c +: 12] = 12'd4095;
      end else begin
        clipped[12*c +: 12] = scaled[11:0];
      end
    end
  end

  always_ff @(posedge gclk[12]) begin
    s12_rgb  <= clipped;
    s12_tsel <= s11_tsel;
  end

  assign s12_valid = valid[12];
  assign s12_sof   = sof[12];
  assign s12_eol   = eol[12];
  assign busy      = |valid;

endmodule
