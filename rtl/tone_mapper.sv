// ----------------------------------------------------------------
// tone_mapper.sv    Zone curve evaluation, blend and RGB gain
// ----------------------------------------------------------------

module tone_mapper (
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
      .clk     (clk),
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

  logic [7:0]  s5_frac;
  logic        s5_col_odd;
  logic        s5_row_odd;
  logic [8:0]  s5_wx;
  logic [8:0]  s5_wy;
  logic [35:0] s5_rgb;
  logic        s5_tm_use;
  logic        s5_tsel;

  always_ff @(posedge gclk[5]) begin
    s5_frac    <= s4_frac;
    s5_col_odd <= s4_col_odd;
    s5_row_odd <= s4_row_odd;
    s5_wx      <= s4_wx;
    s5_wy      <= s4_wy;
    s5_rgb     <= s4_rgb;
    s5_tm_use  <= s4_tm_use;
    s5_tsel    <= s4_tsel;
  end

  // ----------------------------------------------------------------
  // Stage 6: curve words captured beside the banks
  // ----------------------------------------------------------------

  logic [7:0]  s6_frac;
  logic        s6_col_odd;
  logic        s6_row_odd;
  logic [8:0]  s6_wx;
  logic [8:0]  s6_wy;
  logic [35:0] s6_rgb;
  logic        s6_tm_use;
  logic        s6_tsel;

  always_ff @(posedge gclk[6]) begin
    s6_frac    <= s5_frac;
    s6_col_odd <= s5_col_odd;
    s6_row_odd <= s5_row_odd;
    s6_wx      <= s5_wx;
    s6_wy      <= s5_wy;
    s6_rgb     <= s5_rgb;
    s6_tm_use  <= s5_tm_use;
    s6_tsel    <= s5_tsel;
  end

  assign last_pixel_captured = valid[6] & last[6] & advance;

  // ----------------------------------------------------------------
  // Stage 6 work: bank to zone steering, knot differences
  // ----------------------------------------------------------------

  // zone z = {row step, column step}: 0 = g00, 1 = g01, 2 = g10, 3 = g11
  logic [59:0] knot_low;
  logic [63:0] knot_diff;

  always_comb begin
    for (int z = 0; z < 4; z++) begin
      logic [1:0]  bank;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      bank = {z[1] ^ s6_row_odd, z[0] ^ s6_col_odd};
      word = px_data[32*bank +: 32];
      knot_low[15*z +: 15]  = word[14:0];
      knot_diff[16*z +: 16] = {1'b0, word[30:16]} - {1'b0, word[14:0]};
    end
  end

  // ----------------------------------------------------------------
  // Stage 7: curve interpolation
  // ----------------------------------------------------------------

  logic [59:0] s7_knot_low;
  logic [63:0] s7_knot_diff;
  logic [7:0]  s7_frac;
  logic [8:0]  s7_wx;
  logic [8:0]  s7_wy;
  logic [35:0] s7_rgb;
  logic        s7_tm_use;
  logic        s7_tsel;

  always_ff @(posedge gclk[7]) begin
    s7_knot_low  <= knot_low;
    s7_knot_diff <= knot_diff;
    s7_frac      <= s6_frac;
    s7_wx        <= s6_wx;
    s7_wy        <= s6_wy;
    s7_rgb       <= s6_rgb;
    s7_tm_use    <= s6_tm_use;
    s7_tsel      <= s6_tsel;
  end

  // The knot is added as the top part of the product sum, which gives
  // the floor of the signed shift with one carry-propagate adder.
  logic [59:0] curve_gain;

  always_comb begin
    for (int z = 0; z < 4; z++) begin
      logic signed [15:0] diff;
      logic signed [8:0]  frac;
      logic signed [24:0] sum;
      diff = s7_knot_diff[16*z +: 16];
      frac = {1'b0, s7_frac};
      sum  = {2'b00, s7_knot_low[15*z +: 15], 8'd0};
      sum  = sum + diff * frac;
      curve_gain[15*z +: 15] = sum[22:8];
    end
  end

  // ----------------------------------------------------------------
  // Stage 8: horizontal blend
  // ----------------------------------------------------------------

  logic [59:0] s8_gain;
  logic [8:0]  s8_wx;
  logic [8:0]  s8_wy;
  logic [35:0] s8_rgb;
  logic        s8_tm_use;
  logic        s8_tsel;

  always_ff @(posedge gclk[8]) begin
    s8_gain   <= curve_gain;
    s8_wx     <= s7_wx;
    s8_wy     <= s7_wy;
    s8_rgb    <= s7_rgb;
    s8_tm_use <= s7_tm_use;
    s8_tsel   <= s7_tsel;
  end

  // g0*(256-w) + g1*w is formed as g0*256 + (g1-g0)*w, one multiply per row
  logic signed [15:0] step_top;
  logic signed [15:0] step_bottom;
  logic signed [9:0]  weight_x;
  logic signed [24:0] base_top;
  logic signed [24:0] base_bottom;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] sum_top;
  logic signed [24:0] sum_bottom;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        blend_top;
  logic [22:0]        blend_bottom;

  assign step_top     = {1'b0, s8_gain[29:15]} - {1'b0, s8_gain[14:0]};
  assign step_bottom  = {1'b0, s8_gain[59:45]} - {1'b0, s8_gain[44:30]};
  assign weight_x     = {1'b0, s8_wx};
  assign base_top     = {2'b00, s8_gain[14:0], 8'd0};
  assign base_bottom  = {2'b00, s8_gain[44:30], 8'd0};
  assign sum_top      = base_top + step_top * weight_x;
  assign sum_bottom   = base_bottom + step_bottom * weight_x;
  assign blend_top    = sum_top[22:0];
  assign blend_bottom = sum_bottom[22:0];

  // ----------------------------------------------------------------
  // Stage 9: vertical blend
  // ----------------------------------------------------------------

  logic [22:0] s9_top;
  logic [22:0] s9_bottom;
  logic [8:0]  s9_wy;
  logic [35:0] s9_rgb;
  logic        s9_tm_use;
  logic        s9_tsel;

  always_ff @(posedge gclk[9]) begin
    s9_top    <= blend_top;
    s9_bottom <= blend_bottom;
    s9_wy     <= s8_wy;
    s9_rgb    <= s8_rgb;
    s9_tm_use <= s8_tm_use;
    s9_tsel   <= s8_tsel;
  end

  logic signed [23:0] step_vertical;
  logic signed [9:0]  weight_y;
  logic signed [32:0] base_vertical;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] blend_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]        pixel_gain;

  assign step_vertical = {1'b0, s9_bottom} - {1'b0, s9_top};
  assign weight_y      = {1'b0, s9_wy};
  assign base_vertical = {2'b00, s9_top, 8'd0};
  assign blend_sum     = base_vertical + step_vertical * weight_y;
  assign pixel_gain    = s9_tm_use ? blend_sum[30:16] : UNITY_GAIN;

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
