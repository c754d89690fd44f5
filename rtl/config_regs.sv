// ----------------------------------------------------------------
// config_regs.sv    Register bank, metadata and LUT table port
// ----------------------------------------------------------------

module config_regs #(
  parameter int HIST_BINS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [15:0]  acc_wdata,
  output logic         acc_done,
  output logic [1:0]   acc_err,
  output logic [15:0]  acc_rdata,

  input  logic         frame_start,
  input  logic         frame_done,
  output logic [10:0]  frame_width,
  output logic [10:0]  frame_height,
  output logic [15:0]  zone_w_recip,
  output logic [15:0]  zone_h_recip,
  output logic [8:0]   alpha,
  output logic [8:0]   strength,
  output logic [1:0]   link_enable,
  output logic [127:0] meta_active,

  output logic         tbl_req,
  output logic         tbl_we,
  output logic         tbl_table,
  output logic [9:0]   tbl_node,
  output logic [1:0]   tbl_ch,
  output logic [15:0]  tbl_wdata,
  input  logic         tbl_gnt,
  input  logic [15:0]  tbl_rdata,

  input  logic         curves_valid,
  input  logic         nbr_avail_west,
  input  logic         nbr_avail_east,
  input  logic         build_busy,
  input  logic         holdoff,
  input  logic [7:0]   set_in_use_west,
  input  logic [7:0]   sets_completed_west,
  input  logic [7:0]   set_in_use_east,
  input  logic [7:0]   sets_completed_east
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam logic [15:0] BLOCK_ID       = 16'hA7E0;
  localparam logic [15:0] WIDTH_MIN      = 16'(8 * (HIST_BINS / 2 + 2));
  localparam logic [15:0] WIDTH_MAX      = 16'd1920;
  localparam logic [15:0] HEIGHT_MIN     = 16'd4;
  localparam logic [15:0] HEIGHT_MAX     = 16'd1080;
  localparam logic [15:0] WEIGHT_MAX     = 16'd256;
  localparam logic [9:0]  NODE_LAST      = 10'd728;
  localparam logic [9:0]  WAIT_LAST      = 10'd1023;

  localparam logic [1:0]  RESET_CONTROL  = 2'b11;
  localparam logic [10:0] RESET_WIDTH    = 11'd1920;
  localparam logic [10:0] RESET_HEIGHT   = 11'd1080;
  localparam logic [15:0] RESET_W_RECIP  = 16'd273;
  localparam logic [15:0] RESET_H_RECIP  = 16'd243;
  localparam logic [8:0]  RESET_ALPHA    = 9'd64;
  localparam logic [8:0]  RESET_STRENGTH = 9'd128;
  localparam logic [7:0]  RESET_META     = 8'h02;

  localparam logic [1:0]  ERROR_NONE     = 2'd0;
  localparam logic [1:0]  ERROR_BUSY     = 2'd2;
  localparam logic [1:0]  ERROR_ADDRESS  = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_TABLE,
    ACCESS_TABLE_READ
  } access_state_t;

  access_state_t access_state;
  logic          command_write;
  logic [15:0]   command_addr;
  logic [15:0]   command_wdata;
  logic [9:0]    wait_count;

  logic [1:0]    control;
  logic [10:0]   width_written;
  logic [10:0]   height_written;
  logic [15:0]   w_recip_written;
  logic [15:0]   h_recip_written;
  logic [8:0]    alpha_written;
  logic [8:0]    strength_written;
  logic [127:0]  meta_written;
  logic [15:0]   frame_count;

  logic          bank_clk;
  logic          bank_enable;

  // ---------------------------------------------------------------
  // Unit clock gate for the register bank
  // ---------------------------------------------------------------

  // Open during reset so that cycle-based simulators, which see no falling edge on a
  // reset that is low from time zero, still apply it to the gated registers
  assign bank_enable = !rst_n
                     | acc_req
                     | (access_state != ACCESS_IDLE)
                     | acc_done
                     | frame_start
                     | frame_done;

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .test_en (test_en),
    .gclk    (bank_clk)
  );

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic       select_id;
  logic       select_control;
  logic       select_width;
  logic       select_height;
  logic       select_w_recip;
  logic       select_h_recip;
  logic       select_alpha;
  logic       select_strength;
  logic       select_status;
  logic       select_frame_count;
  logic       select_link_west;
  logic       select_link_east;
  logic       select_meta_written;
  logic       select_meta_active;
  logic       select_table;
  logic [3:0] meta_index;
  logic       mapped;
  logic       read_only;
  logic       address_error;
  logic       register_write;

  assign select_id           = (command_addr == 16'h0000);
  assign select_control      = (command_addr == 16'h0001);
  assign select_width        = (command_addr == 16'h0002);
  assign select_height       = (command_addr == 16'h0003);
  assign select_w_recip      = (command_addr == 16'h0004);
  assign select_h_recip      = (command_addr == 16'h0005);
  assign select_alpha        = (command_addr == 16'h0006);
  assign select_strength     = (command_addr == 16'h0007);
  assign select_status       = (command_addr == 16'h0008);
  assign select_frame_count  = (command_addr == 16'h0009);
  assign select_link_west    = (command_addr == 16'h000A);
  assign select_link_east    = (command_addr == 16'h000B);
  assign select_meta_written = (command_addr[15:4] == 12'h001);
  assign select_meta_active  = (command_addr[15:4] == 12'h002);
  assign meta_index          = command_addr[3:0];

  // Table window 0x4000-0x5FFF, nodes 0..728, channels 0..2
  assign select_table = (command_addr[15:13] == 3'b010)
                      && (command_addr[11:2] <= NODE_LAST)
                      && (command_addr[1:0] != 2'd3);

  assign mapped = select_id
                | select_control
                | select_width
                | select_height
                | select_w_recip
                | select_h_recip
                | select_alpha
                | select_strength
                | select_status
                | select_frame_count
                | select_link_west
                | select_link_east
                | select_meta_written
                | select_meta_active
                | select_table;

  assign read_only = select_id
                   | select_status
                   | select_frame_count
                   | select_link_west
                   | select_link_east
                   | select_meta_active;

  assign address_error = !mapped || (command_write && read_only);
  assign register_write = (access_state == ACCESS_EXECUTE) && command_write && !address_error;

  // ---------------------------------------------------------------
  // Write clamping
  // ---------------------------------------------------------------

  logic [15:0] width_aligned;
  logic [15:0] height_aligned;
  logic [10:0] width_clamped;
  logic [10:0] height_clamped;
  logic [8:0]  weight_clamped;

  assign width_aligned = {command_wdata[15:3], 3'b000};
  assign height_aligned = {command_wdata[15:2], 2'b00};

  assign width_clamped = (width_aligned > WIDTH_MAX) ? WIDTH_MAX[10:0]
                       : (width_aligned < WIDTH_MIN) ? WIDTH_MIN[10:0]
                       : width_aligned[10:0];

  assign height_clamped = (height_aligned > HEIGHT_MAX) ? HEIGHT_MAX[10:0]
                        : (height_aligned < HEIGHT_MIN) ? HEIGHT_MIN[10:0]
                        : height_aligned[10:0];

  // Whole 16-bit word compared, so 0x1000 clamps to 256 instead of wrapping to 0
  assign weight_clamped = (command_wdata > WEIGHT_MAX) ? WEIGHT_MAX[8:0] : command_wdata[8:0];

  // ---------------------------------------------------------------
  // Written copies
  // ---------------------------------------------------------------

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= RESET_CONTROL;
      width_written <= RESET_WIDTH;
      height_written <= RESET_HEIGHT;
      w_recip_written <= RESET_W_RECIP;
      h_recip_written <= RESET_H_RECIP;
      alpha_written <= RESET_ALPHA;
      strength_written <= RESET_STRENGTH;
    end else if (register_write) begin
      if (select_control) begin
        control <= command_wdata[1:0];
      end
      if (select_width) begin
        width_written <= width_clamped;
      end
      if (select_height) begin
        height_written <= height_clamped;
      end
      if (select_w_recip) begin
        w_recip_written <= command_wdata;
      end
      if (select_h_recip) begin
        h_recip_written <= command_wdata;
      end
      if (select_alpha) begin
        alpha_written <= weight_clamped;
      end
      if (select_strength) begin
        strength_written <= weight_clamped;
      end
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_written <= {16{RESET_META}};
    end else if (register_write && select_meta_written) begin
      for (int window = 0; window < 16; window++) begin
        if (meta_index == 4'(window)) begin
          meta_written[8 * window +: 8] <= command_wdata[7:0];
        end
      end
    end
  end

  assign link_enable = control;

  // ---------------------------------------------------------------
  // Active copies
  // ---------------------------------------------------------------

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= RESET_WIDTH;
      frame_height <= RESET_HEIGHT;
      zone_w_recip <= RESET_W_RECIP;
      zone_h_recip <= RESET_H_RECIP;
      alpha <= RESET_ALPHA;
      strength <= RESET_STRENGTH;
      meta_active <= {16{RESET_META}};
    end else if (frame_start) begin
      frame_width <= width_written;
      frame_height <= height_written;
      zone_w_recip <= w_recip_written;
      zone_h_recip <= h_recip_written;
      alpha <= alpha_written;
      strength <= strength_written;
      meta_active <= meta_written;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  logic        status_late_set;
  logic [15:0] status_word;
  logic [15:0] read_word;

  // Reserved bit 15 of STATUS stays in the read-data OR below, so the bit keeps its
  // select term and OR input in the netlist for a later metal-only revision.
  assign status_late_set = 1'b0;

  assign status_word = {status_late_set,
                        10'd0,
                        holdoff,
                        build_busy,
                        nbr_avail_east,
                        nbr_avail_west,
                        curves_valid};

  assign read_word = ({16{select_id}}           & BLOCK_ID)
                   | ({16{select_control}}      & {14'd0, control})
                   | ({16{select_width}}        & {5'd0, width_written})
                   | ({16{select_height}}       & {5'd0, height_written})
                   | ({16{select_w_recip}}      & w_recip_written)
                   | ({16{select_h_recip}}      & h_recip_written)
                   | ({16{select_alpha}}        & {7'd0, alpha_written})
                   | ({16{select_strength}}     & {7'd0, strength_written})
                   | ({16{select_status}}       & status_word)
                   | ({16{select_frame_count}}  & frame_count)
                   | ({16{select_link_west}}    & {sets_completed_west, set_in_use_west})
                   | ({16{select_link_east}}    & {sets_completed_east, set_in_use_east})
                   | ({16{select_meta_written}} & {8'd0, meta_written[8 * meta_index +: 8]})
                   | ({16{select_meta_active}}  & {8'd0, meta_active[8 * meta_index +: 8]});

  // ---------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (acc_req) begin
      command_write <= acc_write;
      command_addr <= acc_addr;
      command_wdata <= acc_wdata;
    end
  end

  assign tbl_we = command_write;
  assign tbl_table = command_addr[12];
  assign tbl_node = command_addr[11:2];
  assign tbl_ch = command_addr[1:0];
  assign tbl_wdata = command_wdata;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acc_done <= 1'b0;
      tbl_req <= 1'b0;
      wait_count <= 10'd0;
    end else begin
      acc_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (acc_req) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (select_table) begin
            tbl_req <= 1'b1;
            wait_count <= 10'd0;
            access_state <= ACCESS_TABLE;
          end else begin
            acc_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_TABLE: begin
          if (tbl_gnt) begin
            tbl_req <= 1'b0;
            if (command_write) begin
              acc_done <= 1'b1;
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_TABLE_READ;
            end
          end else if (wait_count == WAIT_LAST) begin
            tbl_req <= 1'b0;
            acc_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else begin
            wait_count <= wait_count + 10'd1;
          end
        end
        default: begin
          acc_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Response word, held until the next access because the ring side samples it
  // after the acknowledge has crossed
  always_ff @(posedge bank_clk) begin
    case (access_state)
      ACCESS_EXECUTE: begin
        if (!select_table) begin
          acc_err <= address_error ? ERROR_ADDRESS : ERROR_NONE;
          acc_rdata <= (address_error || command_write) ? 16'd0 : read_word;
        end else begin
          acc_rdata <= 16'd0;
        end
      end
      // The grant arrives late in the cycle from the pixel pipeline's advance,
      // so it steers only the error code and the read word is cleared up front.
      ACCESS_TABLE: begin
        if (tbl_gnt) begin
          acc_err <= ERROR_NONE;
        end else if (wait_count == WAIT_LAST) begin
          acc_err <= ERROR_BUSY;
        end
      end
      ACCESS_TABLE_READ: begin
        acc_rdata <= tbl_rdata;
      end
      default: begin
      end
    endcase
  end

endmodule
