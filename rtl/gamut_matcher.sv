// ----------------------------------------------------------------
// gamut_matcher.sv    Tetrahedral 3D LUT on eight node banks
// ----------------------------------------------------------------

module gamut_matcher (
  // Free-running core clock for the stage gates; clk is the pixel
  // unit clock of the stage flags.
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        advance,

  input  logic        s12_valid,
  input  logic        s12_sof,
  input  logic        s12_eol,
  input  logic [35:0] s12_rgb,
  input  logic        s12_tsel,

  output logic        s19_valid,
  output logic        s19_sof,
  output logic        s19_eol,
  output logic [29:0] s19_rgb,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic        tbl_table,
  input  logic [9:0]  tbl_node,
  input  logic [1:0]  tbl_ch,
  input  logic [15:0] tbl_wdata,
  output logic        tbl_gnt,
  output logic [15:0] tbl_rdata,
  output logic        busy
);

  // ----------------------------------------------------------------
  // Stage flags
  // ----------------------------------------------------------------

  logic [19:13] valid;
  logic [19:13] sof;
  logic [19:13] eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
    end else if (advance) begin
      valid <= {valid[18:13], s12_valid};
      sof   <= {sof[18:13], s12_sof};
      eol   <= {eol[18:13], s12_eol};
    end
  end

  // ----------------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------------

  logic [19:13] stage_enable;
  logic [19:13] gclk;

  assign stage_enable = {7{advance}} & {valid[18:13], s12_valid};

  for (genvar k = 13; k <= 19; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk     (clk_free),
      .enable  (stage_enable[k]),
      .test_en (test_en),
      .gclk    (gclk[k])
    );
  end

  // ----------------------------------------------------------------
  // Stage 12 work: lattice cell, tetrahedron, bank addresses
  // ----------------------------------------------------------------

  logic [2:0] index_red;
  logic [2:0] index_green;
  logic [2:0] index_blue;
  logic [8:0] frac_red;
  logic [8:0] frac_green;
  logic [8:0] frac_blue;

  assign index_red   = s12_rgb[11:9];
  assign index_green = s12_rgb[23:21];
  assign index_blue  = s12_rgb[35:33];
  assign frac_red    = s12_rgb[8:0];
  assign frac_green  = s12_rgb[20:12];
  assign frac_blue   = s12_rgb[32:24];

  // axis order, ties resolved R before G before B
  logic red_ge_green;
  logic red_ge_blue;
  logic green_ge_blue;
  logic [2:0] axis_first;
  logic [2:0] axis_last;
  logic [2:0] axis_middle;

  assign red_ge_green  = frac_red >= frac_green;
  assign red_ge_blue   = frac_red >= frac_blue;
  assign green_ge_blue = frac_green >= frac_blue;

  assign axis_first[0] = red_ge_green & red_ge_blue;
  assign axis_first[1] = ~red_ge_green & green_ge_blue;
  assign axis_first[2] = ~red_ge_blue & ~green_ge_blue;
  assign axis_last[0]  = ~red_ge_green & ~red_ge_blue;
  assign axis_last[1]  = red_ge_green & ~green_ge_blue;
  assign axis_last[2]  = red_ge_blue & green_ge_blue;
  assign axis_middle   = ~(axis_first | axis_last);

  logic [26:0] frac_sorted;

  always_comb begin
    frac_sorted = '0;
    for (int a = 0; a < 3; a++) begin
      logic [2:0] axis;
      case (a)
        0:       axis = axis_first;
        1:       axis = axis_middle;
        default: axis = axis_last;
      endcase
      frac_sorted[9*a +: 9] = ({9{axis[0]}} & frac_red) |
                              ({9{axis[1]}} & frac_green) |
                              ({9{axis[2]}} & frac_blue);
    end
  end

  // Bank = node parity. The four vertices differ from V0 in none, the
  // first axis, all but the last axis and all axes, in that order.
  logic [2:0]  cell_parity;
  logic [11:0] vertex_bank;
  logic [7:0]  bank_used;

  assign cell_parity = {index_blue[0], index_green[0], index_red[0]};

  assign vertex_bank[2:0]  = cell_parity;
  assign vertex_bank[5:3]  = cell_parity ^ axis_first;
  assign vertex_bank[8:6]  = cell_parity ^ ~axis_last;
  assign vertex_bank[11:9] = ~cell_parity;

  always_comb begin
    bank_used = '0;
    for (int v = 0; v < 4; v++) begin
      bank_used[vertex_bank[3*v +: 3]] = 1'b1;
    end
  end

  // Every bank holds the one cube corner of its parity, so its address
  // does not depend on the tetrahedron.
  logic [63:0] bank_addr;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] corner;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [3:0] node_red;
      logic [3:0] node_green;
      logic [3:0] node_blue;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [6:0] offset;
      corner     = b[2:0] ^ cell_parity;
      node_red   = {1'b0, index_red} + {3'd0, corner[0]};
      node_green = {1'b0, index_green} + {3'd0, corner[1]};
      node_blue  = {1'b0, index_blue} + {3'd0, corner[2]};
      offset     = node_red[3:1] * 5'd25 + node_green[3:1] * 3'd5 + {4'd0, node_blue[3:1]};
      bank_addr[8*b +: 8] = {s12_tsel, offset};
    end
  end

  // ----------------------------------------------------------------
  // Stage 13: bank addresses, stage 14: LUT bank read
  // ----------------------------------------------------------------

  logic [63:0] s13_addr;
  logic [7:0]  s13_used;
  logic [11:0] s13_vertex_bank;
  logic [26:0] s13_frac;

  always_ff @(posedge gclk[13]) begin
    s13_addr        <= bank_addr;
    s13_used        <= bank_used;
    s13_vertex_bank <= vertex_bank;
    s13_frac        <= frac_sorted;
  end

  logic [7:0]  pixel_read;

  assign pixel_read  = {8{valid[13] & advance}} & s13_used;

  logic [7:0]  s14_used;
  logic [11:0] s14_vertex_bank;
  logic [26:0] s14_frac;
  logic [7:0]  s15_used;
  logic [11:0] s15_vertex_bank;
  logic [26:0] s15_frac;

  always_ff @(posedge gclk[14]) begin
    s14_used        <= s13_used;
    s14_vertex_bank <= s13_vertex_bank;
    s14_frac        <= s13_frac;
  end

  // ----------------------------------------------------------------
  // Table port
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_SPLIT,
    TABLE_ACCESS,
    TABLE_CAPTURE
  } table_state_t;

  table_state_t table_state;

  logic [3:0]  split_red;
  logic [6:0]  split_rest;
  logic [2:0]  table_bank;
  logic [7:0]  table_addr;
  logic [1:0]  table_field;
  logic        bank_free;
  logic        capture_safe;
  logic        table_access;
  logic        table_capture;
  logic [7:0]  table_select;

  // node = r*81 + g*9 + b, split by reciprocal multiplies exact over 0..728
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] red_scaled;
  logic [12:0] green_scaled;
  logic [9:0]  red_part;
  logic [6:0]  green_part;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  split_green;
  logic [3:0]  split_blue;
  logic [6:0]  table_offset;

  assign red_scaled   = tbl_node * 10'd810;
  assign red_part     = red_scaled[19:16] * 7'd81;
  assign green_scaled = split_rest * 6'd57;
  assign split_green  = green_scaled[12:9];
  assign green_part   = split_green * 4'd9;
  assign split_blue   = split_rest[3:0] - green_part[3:0];
  assign table_offset = split_red[3:1] * 5'd25 + split_green[3:1] * 3'd5 + {4'd0, split_blue[3:1]};

  always_ff @(posedge clk) begin
    if (table_state == TABLE_IDLE) begin
      split_red  <= red_scaled[19:16];
      split_rest <= tbl_node[6:0] - red_part[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_SPLIT) begin
      table_bank  <= {split_blue[0], split_green[0], split_red[0]};
      table_addr  <= {tbl_table, table_offset};
      table_field <= tbl_ch;
    end
  end

  // A bank is refused to the table port while a pixel at stage 13 or 14 uses
  // it, whether or not the pipeline advances, so that advance stays off the
  // grant path to the macro pins and the register bank.
  assign bank_free     = ~(valid[13] & s13_used[table_bank]) & ~(valid[14] & s14_used[table_bank]);
  assign capture_safe  = advance | ~valid[15] | ~s15_used[table_bank];
  assign table_access  = (table_state == TABLE_ACCESS) & tbl_req & bank_free;
  assign table_capture = (table_state == TABLE_CAPTURE) & tbl_req & capture_safe;
  assign table_select  = 8'd1 << table_bank;
  assign tbl_gnt       = (table_access & tbl_we) | table_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (tbl_req) begin
            table_state <= TABLE_SPLIT;
          end
        end
        TABLE_SPLIT: begin
          table_state <= TABLE_ACCESS;
        end
        TABLE_ACCESS: begin
          if (!tbl_req) begin
            table_state <= TABLE_IDLE;
          end else if (table_access && tbl_we) begin
            table_state <= TABLE_IDLE;
          end else if (table_access) begin
            table_state <= TABLE_CAPTURE;
          end
        end
        TABLE_CAPTURE: begin
          if (!tbl_req || capture_safe) begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // LUT banks
  // ----------------------------------------------------------------

  logic [47:0]  field_mask;
  logic [383:0] bank_rdata;

  always_comb begin
    case (table_field)
      2'd0:    field_mask = 48'h0000_0000_FFFF;
      2'd1:    field_mask = 48'h0000_FFFF_0000;
      2'd2:    field_mask = 48'hFFFF_0000_0000;
      default: field_mask = 48'h0000_0000_0000;
    endcase
  end

  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [63:0] bank_address;
  logic [47:0] bank_wmask;
  logic [47:0] bank_wdata;

  assign bank_enable = pixel_read | ({8{table_access}} & table_select);
  assign bank_write  = {8{table_access & tbl_we}} & table_select;
  assign bank_wmask  = tbl_we ? field_mask : {48{1'b1}};
  assign bank_wdata  = {3{tbl_wdata}};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (pixel_read[b]) begin
        bank_address[8*b +: 8] = s13_addr[8*b +: 8];
      end else begin
        bank_address[8*b +: 8] = table_addr;
      end
    end
  end

  sram_256x48 u_lut_bank0 (
    .clk   (clk),
    .en    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[7:0]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[47:0])
  );

  sram_256x48 u_lut_bank1 (
    .clk   (clk),
    .en    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[15:8]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[95:48])
  );

  sram_256x48 u_lut_bank2 (
    .clk   (clk),
    .en    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[23:16]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[143:96])
  );

  sram_256x48 u_lut_bank3 (
    .clk   (clk),
    .en    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[31:24]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[191:144])
  );

  sram_256x48 u_lut_bank4 (
    .clk   (clk),
    .en    (bank_enable[4]),
    .we    (bank_write[4]),
    .addr  (bank_address[39:32]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[239:192])
  );

  sram_256x48 u_lut_bank5 (
    .clk   (clk),
    .en    (bank_enable[5]),
    .we    (bank_write[5]),
    .addr  (bank_address[47:40]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[287:240])
  );

  sram_256x48 u_lut_bank6 (
    .clk   (clk),
    .en    (bank_enable[6]),
    .we    (bank_write[6]),
    .addr  (bank_address[55:48]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[335:288])
  );

  sram_256x48 u_lut_bank7 (
    .clk   (clk),
    .en    (bank_enable[7]),
    .we    (bank_write[7]),
    .addr  (bank_address[63:56]),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata[383:336])
  );

  // ----------------------------------------------------------------
  // Stage 15: capture beside the banks
  // ----------------------------------------------------------------

  // Each bank has its own capture gate. A bank loads for the pixel that
  // read it, or for a table read once no stalled pixel still needs it.
  logic [7:0]   capture_enable;
  logic [7:0]   capture_clk;
  logic [383:0] s15_word;

  assign capture_enable = ({8{advance & valid[14]}} & s14_used) |
                          ({8{table_capture}} & table_select);

  for (genvar b = 0; b < 8; b++) begin : g_capture
    clock_gate u_gate (
      .clk     (clk_free),
      .enable  (capture_enable[b]),
      .test_en (test_en),
      .gclk    (capture_clk[b])
    );

    logic [47:0] captured;

    always_ff @(posedge capture_clk[b]) begin
      captured <= bank_rdata[48*b +: 48];
    end

    assign s15_word[48*b +: 48] = captured;
  end

  always_ff @(posedge gclk[15]) begin
    s15_used        <= s14_used;
    s15_vertex_bank <= s14_vertex_bank;
    s15_frac        <= s14_frac;
  end

  logic [47:0] table_word;

  assign table_word = s15_word[48*table_bank +: 48];
  assign tbl_rdata  = (table_field == 2'd3) ? 16'd0 : table_word[16*table_field +: 16];

  // ----------------------------------------------------------------
  // Stage 15 work: bank to vertex steering
  // ----------------------------------------------------------------

  logic [143:0] vertex_value;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [47:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      word = s15_word[48*s15_vertex_bank[3*v +: 3] +: 48];
      vertex_value[36*v +: 36] = {word[43:32], word[27:16], word[11:0]};
    end
  end

  // ----------------------------------------------------------------
  // Stage 15 work: vertex weights
  // ----------------------------------------------------------------

  // P0 + ((P1-P0)*fp + (P2-P1)*fq + (P3-P2)*ft) >> 9 equals the weighted
  // sum of the four vertices with weights 512-fp, fp-fq, fq-ft and ft,
  // shifted right by 9. The weights are never negative because the
  // fractions are sorted, so every product is unsigned and the result
  // never leaves 0..4095.
  logic [39:0] vertex_weight;

  assign vertex_weight[9:0]   = 10'd512 - {1'b0, s15_frac[8:0]};
  assign vertex_weight[19:10] = {1'b0, s15_frac[8:0]} - {1'b0, s15_frac[17:9]};
  assign vertex_weight[29:20] = {1'b0, s15_frac[17:9]} - {1'b0, s15_frac[26:18]};
  assign vertex_weight[39:30] = {1'b0, s15_frac[26:18]};

  // ----------------------------------------------------------------
  // Stage 16: vertex values and weights
  // ----------------------------------------------------------------

  // weight copies, one per output channel
  logic [143:0] s16_vertex;
  logic [119:0] s16_weight;

  always_ff @(posedge gclk[16]) begin
    s16_vertex <= vertex_value;
    s16_weight <= {3{vertex_weight}};
  end

  // Each weight is split in two 5-bit halves, which keeps the multiplier
  // chains short. The halves are recombined in the sum below.
  logic [203:0] weighted_low;
  logic [203:0] weighted_high;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int v = 0; v < 4; v++) begin
        logic [11:0] value;
        logic [9:0]  weight;
        value  = s16_vertex[36*v + 12*c +: 12];
        weight = s16_weight[40*c + 10*v +: 10];
        weighted_low[68*c + 17*v +: 17]  = value * weight[4:0];
        weighted_high[68*c + 17*v +: 17] = value * weight[9:5];
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage 17: products, stage 18: sum and round
  // ----------------------------------------------------------------

  logic [203:0] s17_weighted_low;
  logic [203:0] s17_weighted_high;

  always_ff @(posedge gclk[17]) begin
    s17_weighted_low  <= weighted_low;
    s17_weighted_high <= weighted_high;
  end

  // (out + 2) >> 2 of out = sum >> 9 is taken as (sum + 1024) >> 11
  logic [32:0] level;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [21:0] sum_low;
      logic [21:0] sum_high;
      logic [21:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      sum_low  = 22'(s17_weighted_low[68*c +: 17]) +
                 22'(s17_weighted_low[68*c + 17 +: 17]) +
                 22'(s17_weighted_low[68*c + 34 +: 17]) +
                 22'(s17_weighted_low[68*c + 51 +: 17]) +
                 22'd1024;
      sum_high = 22'(s17_weighted_high[68*c +: 17]) +
                 22'(s17_weighted_high[68*c + 17 +: 17]) +
                 22'(s17_weighted_high[68*c + 34 +: 17]) +
                 22'(s17_weighted_high[68*c + 51 +: 17]);
      sum      = sum_low + (sum_high << 5);
      level[11*c +: 11] = sum[21:11];
    end
  end

  logic [32:0] s18_level;

  always_ff @(posedge gclk[18]) begin
    s18_level <= level;
  end

  // ----------------------------------------------------------------
  // Stage 19: output pixel
  // ----------------------------------------------------------------

  logic [29:0] pixel_out;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (s18_level[11*c + 10]) begin
        pixel_out[10*c +: 10] = 10'd1023;
      end else begin
        pixel_out[10*c +: 10] = s18_level[11*c +: 10];
      end
    end
  end

  always_ff @(posedge gclk[19]) begin
    s19_rgb <= pixel_out;
  end

  assign s19_valid = valid[19];
  assign s19_sof   = sof[19];
  assign s19_eol   = eol[19];
  assign busy      = (|valid) | (table_state != TABLE_IDLE);

endmodule
