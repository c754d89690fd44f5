// ----------------------------------------------------------------
// curve_gen.sv    Zone curve build from the frame statistics
// ----------------------------------------------------------------

module curve_gen #(
  parameter int HIST_BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        stats_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        stats_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        last_pixel_captured,
  input  logic [8:0]  strength,
  input  logic [8:0]  alpha,

  output logic        stats_rd_en,
  output logic [7:0]  stats_rd_addr,
  input  logic [63:0] stats_rd_data,

  output logic        cg_req,
  output logic        cg_we,
  output logic [1:0]  cg_bank,
  output logic [7:0]  cg_addr,
  output logic [31:0] cg_wdata,
  input  logic        cg_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cg_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        curves_valid,
  output logic        build_busy,
  output logic        build_done
);

  localparam int          WORDS      = HIST_BINS / 4;
  localparam int          WORD_BITS  = (HIST_BINS == 32) ? 3 : (HIST_BINS == 8) ? 1 : 2;
  localparam logic [4:0]  LAST_ROUND = 5'd17;
  localparam logic [14:0] UNITY_GAIN = 15'd8192;
  localparam logic [14:0] KNOT_MAX   = 15'd32767;

  // ----------------------------------------------------------------
  // Build control
  // ----------------------------------------------------------------

  logic stats_seen;
  logic pixel_seen;
  logic start;
  logic finish;

  assign start = stats_seen & pixel_seen & ~build_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_seen   <= 1'b0;
      pixel_seen   <= 1'b0;
      build_busy   <= 1'b0;
      build_done   <= 1'b0;
      curves_valid <= 1'b0;
    end else begin
      if (start) begin
        stats_seen <= 1'b0;
        pixel_seen <= 1'b0;
      end else begin
        if (stats_done) begin
          stats_seen <= 1'b1;
        end
        if (last_pixel_captured) begin
          pixel_seen <= 1'b1;
        end
      end

      if (start) begin
        build_busy <= 1'b1;
      end else if (finish) begin
        build_busy <= 1'b0;
      end

      build_done <= finish;
      if (finish) begin
        curves_valid <= 1'b1;
      end
    end
  end

  logic gclk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (start | build_busy),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  // A zone takes 18 rounds of 7 cycles. Round r multiplies the equalized
  // level of knot r+1 (cycles 0-2) and its strength blend (cycle 6), the
  // gain of knot r (cycles 4-5) and the smoothing of knot r-1 (cycle 3),
  // so that each result waits at least one cycle in its register.
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_PREP,
    SEQ_DIVIDE,
    SEQ_ROUND
  } seq_t;

  seq_t       seq;
  logic [3:0] prep_count;
  logic [4:0] zone;
  logic [4:0] round;
  logic [2:0] cycle;
  logic [2:0] cycle_next;
  logic       run;
  logic       step;
  logic       in_round;
  logic       mul_first;
  logic       last_round;
  logic       last_zone;
  logic       zone_end;
  logic       zone_load;
  logic       divide_busy;

  assign last_round = (round == LAST_ROUND);
  assign last_zone  = (zone == 5'd31);
  assign step       = in_round & run;
  assign cycle_next = (cycle == 3'd6) ? 3'd0 : cycle + 3'd1;
  assign zone_end   = step & last_round & (cycle == 3'd6);
  assign finish     = zone_end & last_zone;
  assign zone_load  = ((seq == SEQ_DIVIDE) & ~divide_busy) | (zone_end & ~last_zone);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seq        <= SEQ_IDLE;
      in_round   <= 1'b0;
      prep_count <= 4'd0;
      zone       <= 5'd0;
      round      <= 5'd0;
      cycle      <= 3'd0;
      mul_first  <= 1'b0;
    end else begin
      unique case (seq)
        SEQ_IDLE: begin
          if (start) begin
            seq        <= SEQ_PREP;
            prep_count <= 4'd0;
          end
        end
        SEQ_PREP: begin
          prep_count <= prep_count + 4'd1;
          if (prep_count == 4'(WORDS + 4)) begin
            seq <= SEQ_DIVIDE;
          end
        end
        SEQ_DIVIDE: begin
          if (!divide_busy) begin
            seq      <= SEQ_ROUND;
            in_round <= 1'b1;
          end
        end
        SEQ_ROUND: begin
          if (finish) begin
            seq      <= SEQ_IDLE;
            in_round <= 1'b0;
          end
        end
        default: begin
          seq <= SEQ_IDLE;
        end
      endcase

      // accumulator restarts in cycles 0, 1, 4 and 5
      if (zone_load) begin
        zone      <= (seq == SEQ_DIVIDE) ? 5'd0 : zone + 5'd1;
        round     <= 5'd0;
        cycle     <= 3'd0;
        mul_first <= 1'b1;
      end else if (step) begin
        cycle     <= cycle_next;
        mul_first <= ~cycle_next[1];
        if (cycle == 3'd6) begin
          round <= round + 5'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Statistics reads
  // ----------------------------------------------------------------

  // The next zone's sum is taken in cycle 6 of the first rounds and the
  // current zone's bins in cycle 3. Neither cycle ever waits for the curve
  // port, so each read is issued exactly once. Read data arrives two cycles
  // after the read and the word total one cycle later again. The sum adds
  // follow their reads by a fixed four cycles, stalls or not, and are done
  // before the divider starts in cycle 4.
  logic                 sum_read;
  logic                 sum_read_first;
  logic                 divide_start;
  logic [WORD_BITS-1:0] sum_word;
  logic [4:0]           sum_zone;

  always_comb begin
    sum_read       = 1'b0;
    sum_read_first = 1'b0;
    divide_start   = 1'b0;
    sum_word       = WORD_BITS'(round);
    sum_zone       = zone + 5'd1;

    if (seq == SEQ_PREP) begin
      sum_zone       = 5'd0;
      sum_word       = WORD_BITS'(prep_count);
      sum_read       = (prep_count < 4'(WORDS));
      sum_read_first = (prep_count == 4'd0);
      divide_start   = (prep_count == 4'(WORDS + 4));
    end else if (in_round && !last_zone) begin
      sum_read       = (cycle == 3'd6) && (round < 5'(WORDS));
      sum_read_first = (cycle == 3'd6) && (round == 5'd0);
      divide_start   = (cycle == 3'd4) && (round == 5'(WORDS));
    end
  end

  logic [4:0]           knot_next;
  logic [9:0]           bin_first;
  logic [9:0]           bin_end;
  logic [1:0]           bin_count;
  logic                 bin_read;
  logic [WORD_BITS-1:0] bin_word;

  assign knot_next = round + 5'd2;
  assign bin_first = 10'((32'(knot_next - 5'd1) * HIST_BINS) >> 4);
  assign bin_end   = 10'((32'(knot_next) * HIST_BINS) >> 4);
  assign bin_count = 2'(bin_end - bin_first);
  assign bin_word  = WORD_BITS'(bin_first >> 2);
  assign bin_read  = in_round && (cycle == 3'd3) && (round <= 5'd14) && (bin_count != 2'd0);

  assign stats_rd_en   = sum_read | bin_read;
  assign stats_rd_addr = sum_read ? 8'({sum_zone, sum_word}) : 8'({zone, bin_word});

  logic        stats_read_q;
  logic        stats_ready;
  logic        bin_read_q;
  logic        bin_ready;
  logic [3:0]  sum_pipe;
  logic [3:0]  sum_first_pipe;
  logic        sum_add;
  logic        sum_first;
  logic [63:0] stats_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stats_read_q   <= 1'b0;
      stats_ready    <= 1'b0;
      bin_read_q     <= 1'b0;
      bin_ready      <= 1'b0;
      sum_pipe       <= 4'd0;
      sum_first_pipe <= 4'd0;
    end else begin
      stats_read_q   <= stats_rd_en;
      stats_ready    <= stats_read_q;
      bin_read_q     <= bin_read;
      bin_ready      <= bin_read_q;
      sum_pipe       <= {sum_pipe[2:0], sum_read};
      sum_first_pipe <= {sum_first_pipe[2:0], sum_read_first};
    end
  end

  assign sum_add   = sum_pipe[3];
  assign sum_first = sum_first_pipe[3];

  always_ff @(posedge gclk) begin
    if (stats_ready) begin
      stats_word <= stats_rd_data;
    end
  end

  // ----------------------------------------------------------------
  // Zone sum and bin accumulation
  // ----------------------------------------------------------------

  logic [17:0] word_sum;
  logic [16:0] head_sum;
  logic [17:0] word_total;
  logic [16:0] head_total;
  logic [15:0] bin_low;
  logic [15:0] bin_high;
  logic [16:0] bin_add;
  logic [20:0] sum_next;
  logic [20:0] head_next;

  assign word_sum = {2'd0, stats_word[15:0]} + {2'd0, stats_word[31:16]} +
                    {2'd0, stats_word[47:32]} + {2'd0, stats_word[63:48]};

  // bins below knot 1
  assign head_sum = (HIST_BINS == 8)  ? 17'd0 :
                    (HIST_BINS == 16) ? {1'b0, stats_word[15:0]} :
                    {1'b0, stats_word[15:0]} + {1'b0, stats_word[31:16]};

  // The bins are picked from the read port as they arrive, so that the
  // count update in cycle 6 starts at a register. The sum is cleared once
  // used, which covers the rounds without a bin read.
  assign bin_low  = stats_rd_data[16 * bin_first[1:0] +: 16];
  assign bin_high = stats_rd_data[16 * 2'(bin_first[1:0] + 2'd1) +: 16];

  always_ff @(posedge gclk) begin
    if (zone_load) begin
      bin_add <= 17'd0;
    end else if (bin_ready) begin
      bin_add <= {1'b0, bin_low} + ((bin_count == 2'd2) ? {1'b0, bin_high} : 17'd0);
    end else if (step && (cycle == 3'd6)) begin
      bin_add <= 17'd0;
    end
  end

  always_ff @(posedge gclk) begin
    word_total <= word_sum;
    head_total <= head_sum;
  end

  always_ff @(posedge gclk) begin
    if (sum_add) begin
      sum_next <= (sum_first ? 21'd0 : sum_next) + 21'(word_total);
      if (sum_first) begin
        head_next <= 21'(head_total);
      end
    end
  end

  // ----------------------------------------------------------------
  // Reciprocal divider
  // ----------------------------------------------------------------

  // floor(2^28 / S), restoring, one quotient bit a cycle
  logic [4:0]  divide_count;
  logic [20:0] divide_den;
  logic [20:0] divide_rem;
  logic [28:0] divide_quot;
  logic [21:0] divide_trial;
  logic [21:0] divide_diff;
  logic        divide_fit;

  assign divide_trial = {divide_rem, divide_count == 5'd28};
  assign divide_diff  = divide_trial - {1'b0, divide_den};
  assign divide_fit   = ~divide_diff[21];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy  <= 1'b0;
      divide_count <= 5'd0;
    end else if (divide_start & run) begin
      divide_busy  <= 1'b1;
      divide_count <= 5'd28;
    end else if (divide_busy) begin
      divide_count <= divide_count - 5'd1;
      if (divide_count == 5'd0) begin
        divide_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (divide_start & run) begin
      divide_den  <= sum_next;
      divide_rem  <= 21'd0;
      divide_quot <= 29'd0;
    end else if (divide_busy) begin
      divide_rem  <= divide_fit ? divide_diff[20:0] : divide_trial[20:0];
      divide_quot <= {divide_quot[27:0], divide_fit};
    end
  end

  // ----------------------------------------------------------------
  // Curve port
  // ----------------------------------------------------------------

  logic        smooth;
  logic        zone_empty;
  logic        zone_skip;
  logic        knot_read;
  logic        knot_write;
  logic        first_write;
  logic        request;
  logic [3:0]  segment;
  logic [14:0] knot_new;
  logic [14:0] knot_old;
  logic [14:0] knot_first;

  // An empty zone keeps its curve once curves are valid, so its words are
  // neither read nor written. The schedule still runs for the next zone's
  // sum and reciprocal.
  assign smooth    = curves_valid;
  assign zone_skip = smooth & zone_empty;

  // The requests are registered one cycle ahead, so that the grant reaches
  // the sequencer enable through a single gate. A zone never uses the port
  // in its first cycle, so the lookahead does not cross a zone change.
  logic knot_read_next;
  logic knot_write_next;
  logic first_write_next;

  assign knot_read_next   = in_round & (cycle == 3'd6) & (round >= 5'd1) & (round <= 5'd16) &
                            smooth & ~zone_empty;
  assign knot_write_next  = in_round & (cycle == 3'd4) & (round >= 5'd3) & ~zone_skip;
  assign first_write_next = in_round & (cycle == 3'd1) & last_round & ~zone_skip;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      knot_read   <= 1'b0;
      knot_write  <= 1'b0;
      first_write <= 1'b0;
      request     <= 1'b0;
    end else if (run) begin
      knot_read   <= knot_read_next;
      knot_write  <= knot_write_next;
      first_write <= first_write_next;
      request     <= knot_read_next | knot_write_next | first_write_next;
    end
  end

  assign segment = first_write ? 4'd0 : 4'(round - 5'd2);

  assign cg_req   = request;
  assign cg_we    = knot_write | first_write;
  assign cg_bank  = {zone[3], zone[0]};
  assign cg_addr  = {1'b0, zone[4], zone[2:1], segment};
  assign cg_wdata = first_write ? {1'b0, knot_first, 1'b0, knot_new} :
                                  {1'b0, knot_new, 1'b0, knot_old};

  assign run = ~cg_req | cg_gnt;

  // Read data arrives two cycles after the grant, in the first cycle 2 of
  // the round. It is used there directly and kept for later cycles, because
  // the last round can stall in cycle 2.
  logic        knot_read_q;
  logic        knot_arrive;
  logic [14:0] knot_word_high;
  logic [14:0] knot_word_low;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      knot_read_q <= 1'b0;
      knot_arrive <= 1'b0;
    end else begin
      knot_read_q <= knot_read & cg_gnt;
      knot_arrive <= knot_read_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (knot_arrive) begin
      knot_word_high <= cg_rdata[30:16];
      knot_word_low  <= cg_rdata[14:0];
    end
  end

  logic [14:0] knot_old_read;
  logic [14:0] knot_old_low;

  assign knot_old_read = knot_arrive ? cg_rdata[30:16] : knot_word_high;
  assign knot_old_low  = knot_arrive ? cg_rdata[14:0] : knot_word_low;

  // ----------------------------------------------------------------
  // Gain table
  // ----------------------------------------------------------------

  // floor(2^21 / k)
  logic [21:0] recip_knot;

  always_comb begin
    unique case (round)
      5'd1:    recip_knot = 22'd2097152;
      5'd2:    recip_knot = 22'd1048576;
      5'd3:    recip_knot = 22'd699050;
      5'd4:    recip_knot = 22'd524288;
      5'd5:    recip_knot = 22'd419430;
      5'd6:    recip_knot = 22'd349525;
      5'd7:    recip_knot = 22'd299593;
      5'd8:    recip_knot = 22'd262144;
      5'd9:    recip_knot = 22'd233016;
      5'd10:   recip_knot = 22'd209715;
      5'd11:   recip_knot = 22'd190650;
      5'd12:   recip_knot = 22'd174762;
      5'd13:   recip_knot = 22'd161319;
      5'd14:   recip_knot = 22'd149796;
      5'd15:   recip_knot = 22'd139810;
      5'd16:   recip_knot = 22'd131072;
      default: recip_knot = 22'd0;
    endcase
  end

  // ----------------------------------------------------------------
  // Shared multiplier
  // ----------------------------------------------------------------

  // 30 x 9 bits a cycle as two partial products (digit bits 4:0 and 8:5),
  // registered separately, then summed with the accumulator most
  // significant digit first. The partial products are kept to 31 bits and
  // the sums to 36. Every gain and blend product fits, and the equalized
  // level only needs its sum modulo 2^29.
  logic [28:0]        recip;
  logic [20:0]        count_below;
  logic [12:0]        level;
  logic [13:0]        target;
  logic [14:0]        gain;
  logic [14:0]        gain_first;
  logic [14:0]        knot_old_first;

  logic signed [29:0] mul_a;
  logic [8:0]         mul_digit;
  logic signed [29:0] mul_a_next;
  logic [8:0]         mul_digit_next;
  logic signed [5:0]  digit_low;
  logic signed [4:0]  digit_high;
  logic signed [30:0] product_low;
  logic signed [30:0] product_high;
  logic signed [30:0] product_low_q;
  logic signed [30:0] product_high_q;
  logic [35:0]        product_total;
  logic [35:0]        mul_acc;
  logic [35:0]        mul_sum;
  logic [15:0]        gain_step;
  logic [15:0]        gain_first_step;

  // The bins of cycle 3 arrive in cycle 6, so the first digit of the next
  // level is taken from the updated count ahead of its register.
  logic [20:0] count_next;

  assign count_next = count_below + 21'(bin_add);

  // Operands are selected for the next cycle and registered, so that the
  // multiplier stage starts at a flip-flop.
  assign gain_step       = {1'b0, gain} - {1'b0, knot_old_read};
  assign gain_first_step = {1'b0, gain_first} - {1'b0, knot_old_first};

  always_comb begin
    unique case (cycle_next)
      3'd0: begin
        if (round == 5'd16) begin
          mul_a_next     = {{14{gain_first_step[15]}}, gain_first_step};
          mul_digit_next = alpha;
        end else begin
          mul_a_next     = {1'b0, recip};
          mul_digit_next = {6'd0, count_next[20:18]};
        end
      end
      3'd1: begin
        mul_a_next     = {1'b0, recip};
        mul_digit_next = count_below[17:9];
      end
      3'd2: begin
        mul_a_next     = {1'b0, recip};
        mul_digit_next = count_below[8:0];
      end
      3'd3: begin
        mul_a_next     = {{14{gain_step[15]}}, gain_step};
        mul_digit_next = alpha;
      end
      3'd4: begin
        mul_a_next     = {8'd0, recip_knot};
        mul_digit_next = {4'd0, target[13:9]};
      end
      3'd5: begin
        mul_a_next     = {8'd0, recip_knot};
        mul_digit_next = target[8:0];
      end
      default: begin
        mul_a_next     = {17'd0, level};
        mul_digit_next = strength;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (zone_load) begin
      mul_a     <= {1'b0, divide_quot};
      mul_digit <= {6'd0, head_next[20:18]};
    end else if (step) begin
      mul_a     <= mul_a_next;
      mul_digit <= mul_digit_next;
    end
  end

  assign digit_low    = {1'b0, mul_digit[4:0]};
  assign digit_high   = {1'b0, mul_digit[8:5]};
  assign product_low  = 31'(mul_a * digit_low);
  assign product_high = 31'(mul_a * digit_high);

  always_ff @(posedge gclk) begin
    if (step) begin
      product_low_q  <= product_low;
      product_high_q <= product_high;
    end
  end

  // partial product sum
  assign product_total = {5'd0, product_low_q} + {product_high_q, 5'd0};
  assign mul_sum       = (mul_first ? 36'd0 : {mul_acc[26:0], 9'd0}) + product_total;

  always_ff @(posedge gclk) begin
    if (step) begin
      mul_acc <= mul_sum;
    end
  end

  // ----------------------------------------------------------------
  // Knot results
  // ----------------------------------------------------------------

  logic [12:0] knot_base;
  logic [13:0] target_next;
  logic [14:0] gain_next;
  logic [14:0] smooth_old;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] smooth_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] knot_smoothed;

  // Target, level and gain are taken from the accumulator one cycle after
  // the sum, which keeps the 40-bit adder off their paths. The smoothed
  // knot is needed at once and adds the partial products directly.
  assign target_next   = {1'b0, knot_base} + {1'b0, mul_acc[20:8]};
  assign gain_next     = zone_empty ? UNITY_GAIN :
                         (|mul_acc[35:31]) ? KNOT_MAX : mul_acc[30:16];
  assign smooth_old    = (cycle == 3'd1) ? knot_old_first : knot_old_read;
  assign smooth_sum    = {smooth_old, 8'd0} + product_low_q[22:0] + {product_high_q[17:0], 5'd0};
  assign knot_smoothed = smooth_sum[22:8];

  always_ff @(posedge gclk) begin
    if (zone_load) begin
      recip       <= divide_quot;
      count_below <= head_next;
      knot_base   <= 13'd0;
    end else if (step) begin
      unique case (cycle)
        3'd0: begin
          if (round >= 5'd2) begin
            gain <= gain_next;
          end
        end
        3'd1: begin
          knot_base <= knot_base + 13'(9'd256 - strength);
          if ((round >= 5'd1) && (round <= 5'd16)) begin
            target <= target_next;
          end
          if (last_round) begin
            knot_new <= smooth ? knot_smoothed : gain_first;
          end
        end
        3'd2: begin
          if (round == 5'd2) begin
            gain_first     <= gain;
            knot_old_first <= knot_old_low;
          end
        end
        3'd4: begin
          if (round <= 5'd15) begin
            level <= mul_acc[28:16];
          end
          if (round >= 5'd2) begin
            knot_new <= smooth ? knot_smoothed : gain;
          end
        end
        3'd5: begin
          if (round >= 5'd2) begin
            knot_old <= knot_new;
          end
          if (round == 5'd2) begin
            knot_first <= knot_new;
          end
        end
        3'd6: begin
          count_below <= count_next;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      zone_empty <= 1'b0;
    end else if (zone_load) begin
      zone_empty <= (divide_den == 21'd0);
    end
  end

endmodule
