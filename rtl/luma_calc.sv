// ----------------------------------------------------------------
// luma_calc.sv    Luminance, zone position and blend weights
// ----------------------------------------------------------------

module luma_calc #(
  parameter int HIST_BINS = 8
) (
  input  logic         clk_input,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         advance,

  input  logic         load,
  input  logic         load_sof,
  input  logic         load_eol,
  output logic         load_last,

  input  logic         s1_valid,
  input  logic         s1_sof,
  input  logic         s1_eol,
  input  logic [35:0]  s1_rgb,
  input  logic [3:0]   s1_window,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  frame_width,
  input  logic [10:0]  frame_height,
  input  logic [15:0]  zone_w_recip,
  input  logic [15:0]  zone_h_recip,
  input  logic [127:0] meta_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         west_avail,
  input  logic         east_avail,

  output logic         st_valid,
  output logic [2:0]   st_col,
  output logic [1:0]   st_row,
  output logic         st_first_line,
  output logic         st_seg_last,
  output logic         st_frame_last,
  output logic [4:0]   st_bin,
  output logic [3:0]   st_window,

  output logic         s3_valid,
  output logic         s3_sof,
  output logic         s3_eol,
  output logic         s3_last,
  output logic [35:0]  s3_rgb,
  output logic [11:0]  s3_luma,
  output logic [3:0]   s3_c0,
  output logic [1:0]   s3_r0,
  output logic [8:0]   s3_wx,
  output logic [8:0]   s3_wy,
  output logic         s3_tsel,
  output logic         s3_tm_en,
  output logic         busy
);

  localparam int BIN_SHIFT = (HIST_BINS == 32) ? 7 : (HIST_BINS == 8) ? 9 : 8;

  // ----------------------------------------------------------------
  // Zone geometry
  // ----------------------------------------------------------------

  logic [7:0] zone_w;
  logic [8:0] zone_h;
  logic [7:0] half_w;
  logic [8:0] half_h;
  logic [7:0] zone_w_last;
  logic [8:0] zone_h_last;

  assign zone_w      = frame_width[10:3];
  assign zone_h      = frame_height[10:2];
  assign half_w      = {1'b0, zone_w[7:1]};
  assign half_h      = {1'b0, zone_h[8:1]};
  assign zone_w_last = zone_w - 8'd1;
  assign zone_h_last = zone_h - 9'd1;

  // ----------------------------------------------------------------
  // Stage 1 position, counted as pixels enter stage 1
  // ----------------------------------------------------------------

  logic [2:0] pos_col;
  logic [7:0] pos_ox;
  logic [1:0] pos_row;
  logic [8:0] pos_oy;
  logic       pos_over_x;
  logic       pos_over_y;
  logic       pos_eol;
  logic       pos_last;

  logic [2:0] next_col;
  logic [7:0] next_ox;
  logic [1:0] next_row;
  logic [8:0] next_oy;
  logic       next_over_x;
  logic       next_over_y;
  logic       next_is_last;

  // Pixels beyond the programmed width or height freeze at the last zone
  // position and are flagged, so that a malformed line never wraps the
  // zone counters back into the frame.
  always_comb begin
    next_col    = pos_col;
    next_ox     = pos_ox;
    next_row    = pos_row;
    next_oy     = pos_oy;
    next_over_x = pos_over_x;
    next_over_y = pos_over_y;

    if (pos_eol) begin
      next_col    = 3'd0;
      next_ox     = 8'd0;
      next_over_x = 1'b0;
      if (pos_oy == zone_h_last) begin
        if (pos_row == 2'd3) begin
          next_over_y = 1'b1;
        end else begin
          next_row = pos_row + 2'd1;
          next_oy  = 9'd0;
        end
      end else begin
        next_oy = pos_oy + 9'd1;
      end
    end else if (pos_ox == zone_w_last) begin
      if (pos_col == 3'd7) begin
        next_over_x = 1'b1;
      end else begin
        next_col = pos_col + 3'd1;
        next_ox  = 8'd0;
      end
    end else begin
      next_ox = pos_ox + 8'd1;
    end
  end

  assign next_is_last = (next_col == 3'd7) && (next_ox == zone_w_last) && !next_over_x &&
                        (next_row == 2'd3) && (next_oy == zone_h_last) && !next_over_y;
  assign load_last    = load & ~load_sof & next_is_last;

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      pos_col    <= 3'd0;
      pos_ox     <= 8'd0;
      pos_row    <= 2'd0;
      pos_oy     <= 9'd0;
      pos_over_x <= 1'b0;
      pos_over_y <= 1'b0;
      pos_eol    <= 1'b0;
      pos_last   <= 1'b0;
    end else if (load) begin
      if (load_sof) begin
        pos_col    <= 3'd0;
        pos_ox     <= 8'd0;
        pos_row    <= 2'd0;
        pos_oy     <= 9'd0;
        pos_over_x <= 1'b0;
        pos_over_y <= 1'b0;
      end else begin
        pos_col    <= next_col;
        pos_ox     <= next_ox;
        pos_row    <= next_row;
        pos_oy     <= next_oy;
        pos_over_x <= next_over_x;
        pos_over_y <= next_over_y;
      end
      pos_eol  <= load_eol;
      pos_last <= load_last;
    end
  end

  // ----------------------------------------------------------------
  // Stage 1 work: zone pair, luminance products, metadata
  // ----------------------------------------------------------------

  logic signed [3:0] col_here;
  logic signed [3:0] col_pair;
  logic [7:0]        dx;
  logic signed [3:0] col_lo;
  logic signed [3:0] col_hi;
  logic signed [3:0] col_clamped;
  logic              wx_zero;
  logic              wx_full;

  assign col_here = {1'b0, pos_col};

  always_comb begin
    if (pos_ox < half_w) begin
      col_pair = col_here - 4'sd1;
      dx       = pos_ox + (zone_w - half_w);
    end else begin
      col_pair = col_here;
      dx       = pos_ox - half_w;
    end
  end

  assign col_lo  = west_avail ? -4'sd1 : 4'sd0;
  assign col_hi  = east_avail ? 4'sd7 : 4'sd6;
  assign wx_zero = col_pair < col_lo;
  assign wx_full = col_pair > col_hi;

  always_comb begin
    if (wx_zero) begin
      col_clamped = col_lo;
    end else if (wx_full) begin
      col_clamped = col_hi;
    end else begin
      col_clamped = col_pair;
    end
  end

  logic signed [2:0] row_here;
  logic signed [2:0] row_pair;
  logic [8:0]        dy;
  logic [1:0]        row_clamped;
  logic              wy_zero;
  logic              wy_full;

  assign row_here = {1'b0, pos_row};

  always_comb begin
    if (pos_oy < half_h) begin
      row_pair = row_here - 3'sd1;
      dy       = pos_oy + (zone_h - half_h);
    end else begin
      row_pair = row_here;
      dy       = pos_oy - half_h;
    end
  end

  assign wy_zero = row_pair < 3'sd0;
  assign wy_full = row_pair > 3'sd2;

  always_comb begin
    if (wy_zero) begin
      row_clamped = 2'd0;
    end else if (wy_full) begin
      row_clamped = 2'd2;
    end else begin
      row_clamped = row_pair[1:0];
    end
  end

  logic [22:0] luma_red;
  logic [23:0] luma_green;
  logic [19:0] luma_blue;

  assign luma_red   = s1_rgb[11:0] * 11'd1076;
  assign luma_green = s1_rgb[23:12] * 12'd2777;
  assign luma_blue  = s1_rgb[35:24] * 8'd243;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] meta_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       meta_tsel;
  logic       meta_tm_en;

  assign meta_entry = meta_active[{s1_window, 3'b000} +: 8];
  assign meta_tsel  = meta_entry[0];
  assign meta_tm_en = meta_entry[1];

  // ----------------------------------------------------------------
  // Stage 2
  // ----------------------------------------------------------------

  logic gclk_s2;
  logic gclk_s3;

  clock_gate u_gate_s2 (
    .clk     (clk_input),
    .enable  (advance & s1_valid),
    .test_en (test_en),
    .gclk    (gclk_s2)
  );

  logic s2_valid;
  logic s2_sof;
  logic s2_eol;
  logic s2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_eol   <= 1'b0;
      s2_last  <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_sof   <= s1_sof;
      s2_eol   <= s1_eol;
      s2_last  <= pos_last;
    end
  end

  logic [35:0]       s2_rgb;
  logic [3:0]        s2_window;
  logic [22:0]       s2_luma_red;
  logic [23:0]       s2_luma_green;
  logic [19:0]       s2_luma_blue;
  logic signed [3:0] s2_c0;
  logic [7:0]        s2_dx;
  logic              s2_wx_zero;
  logic              s2_wx_full;
  logic [1:0]        s2_r0;
  logic [8:0]        s2_dy;
  logic              s2_wy_zero;
  logic              s2_wy_full;
  logic              s2_tsel;
  logic              s2_tm_en;
  logic [2:0]        s2_col;
  logic [1:0]        s2_row;
  logic              s2_first_line;
  logic              s2_seg_last;
  logic              s2_outside;

  always_ff @(posedge gclk_s2) begin
    s2_rgb        <= s1_rgb;
    s2_window     <= s1_window;
    s2_luma_red   <= luma_red;
    s2_luma_green <= luma_green;
    s2_luma_blue  <= luma_blue;
    s2_c0         <= col_clamped;
    s2_dx         <= dx;
    s2_wx_zero    <= wx_zero;
    s2_wx_full    <= wx_full;
    s2_r0         <= row_clamped;
    s2_dy         <= dy;
    s2_wy_zero    <= wy_zero;
    s2_wy_full    <= wy_full;
    s2_tsel       <= meta_tsel;
    s2_tm_en      <= meta_tm_en;
    s2_col        <= pos_col;
    s2_row        <= pos_row;
    s2_first_line <= (pos_oy == 9'd0);
    s2_seg_last   <= (pos_ox == zone_w_last);
    s2_outside    <= pos_over_x | pos_over_y;
  end

  // ----------------------------------------------------------------
  // Stage 2 work: luminance sum, weight multiplies
  // ----------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] luma_sum;
  logic [23:0] wx_product;
  logic [24:0] wy_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  wx;
  logic [8:0]  wy;

  assign luma_sum   = {1'b0, s2_luma_red} + s2_luma_green + {4'd0, s2_luma_blue};
  assign wx_product = s2_dx * zone_w_recip;
  assign wy_product = s2_dy * zone_h_recip;

  always_comb begin
    if (s2_wx_zero) begin
      wx = 9'd0;
    end else if (s2_wx_full || (wx_product[23:8] > 16'd256)) begin
      wx = 9'd256;
    end else begin
      wx = wx_product[16:8];
    end
  end

  always_comb begin
    if (s2_wy_zero) begin
      wy = 9'd0;
    end else if (s2_wy_full || (wy_product[24:8] > 17'd256)) begin
      wy = 9'd256;
    end else begin
      wy = wy_product[16:8];
    end
  end

  // ----------------------------------------------------------------
  // Stage 3
  // ----------------------------------------------------------------

  clock_gate u_gate_s3 (
    .clk     (clk_input),
    .enable  (advance & s2_valid),
    .test_en (test_en),
    .gclk    (gclk_s3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sof   <= 1'b0;
      s3_eol   <= 1'b0;
      s3_last  <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_sof   <= s2_sof;
      s3_eol   <= s2_eol;
      s3_last  <= s2_last;
    end
  end

  logic [3:0] s3_window;
  logic [2:0] s3_col;
  logic [1:0] s3_row;
  logic       s3_first_line;
  logic       s3_seg_last;
  logic       s3_outside;

  always_ff @(posedge gclk_s3) begin
    s3_rgb        <= s2_rgb;
    s3_window     <= s2_window;
    s3_luma       <= luma_sum[23:12];
    s3_c0         <= s2_c0;
    s3_r0         <= s2_r0;
    s3_wx         <= wx;
    s3_wy         <= wy;
    s3_tsel       <= s2_tsel;
    s3_tm_en      <= s2_tm_en;
    s3_col        <= s2_col;
    s3_row        <= s2_row;
    s3_first_line <= s2_first_line;
    s3_seg_last   <= s2_seg_last;
    s3_outside    <= s2_outside;
  end

  // ----------------------------------------------------------------
  // Statistics view of stage 3
  // ----------------------------------------------------------------

  // A pixel beyond the programmed geometry is not counted.
  assign st_valid      = s3_valid & ~s3_outside;
  assign st_col        = s3_col;
  assign st_row        = s3_row;
  assign st_first_line = s3_first_line;
  assign st_seg_last   = s3_seg_last;
  assign st_frame_last = s3_last;
  assign st_bin        = 5'(s3_luma >> BIN_SHIFT);
  assign st_window     = s3_window;

  assign busy = s2_valid | s3_valid;

endmodule
