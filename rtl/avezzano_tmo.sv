// ----------------------------------------------------------------
// avezzano_tmo.sv    Tone-mapping and gamut-matching tile top
// ----------------------------------------------------------------

module avezzano_tmo #(
  parameter int HIST_BINS = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        vin_tvalid,
  output logic        vin_tready,
  input  logic [35:0] vin_tdata,
  input  logic [4:0]  vin_tuser,
  input  logic        vin_tlast,

  output logic        vout_tvalid,
  input  logic        vout_tready,
  output logic [29:0] vout_tdata,
  output logic [0:0]  vout_tuser,
  output logic        vout_tlast,

  output logic        xw_tx_valid,
  input  logic        xw_tx_ready,
  output logic [31:0] xw_tx_data,
  input  logic        xw_rx_valid,
  output logic        xw_rx_ready,
  input  logic [31:0] xw_rx_data,

  output logic        xe_tx_valid,
  input  logic        xe_tx_ready,
  output logic [31:0] xe_tx_data,
  input  logic        xe_rx_valid,
  output logic        xe_rx_ready,
  input  logic [31:0] xe_rx_data,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic rst_n;
  logic rst_ring_sync_n;

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_en   (scan_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_en   (scan_mode),
    .rst_n_out (rst_ring_sync_n)
  );

  // ----------------------------------------------------------------
  // Shared signals
  // ----------------------------------------------------------------

  logic         advance;
  logic         frame_start;
  logic         build_done;
  logic         build_busy;
  logic         curves_valid;
  logic         last_pixel_captured;

  logic [10:0]  frame_width;
  logic [10:0]  frame_height;
  logic [15:0]  zone_w_recip;
  logic [15:0]  zone_h_recip;
  logic [8:0]   alpha;
  logic [8:0]   strength;
  logic [1:0]   link_enable;
  logic [127:0] meta_active;

  logic         west_avail;
  logic         east_avail;
  logic [1:0]   west_copy;
  logic [1:0]   east_copy;
  logic [7:0]   west_set_in_use;
  logic [7:0]   east_set_in_use;
  logic [7:0]   west_sets_completed;
  logic [7:0]   east_sets_completed;

  logic         tbl_req;
  logic         tbl_we;
  logic         tbl_table;
  logic [9:0]   tbl_node;
  logic [1:0]   tbl_ch;
  logic [15:0]  tbl_wdata;
  logic         tbl_gnt;
  logic [15:0]  tbl_rdata;

  // ----------------------------------------------------------------
  // Video input and hold-off
  // ----------------------------------------------------------------

  logic        s1_valid;
  logic [41:0] s1_word;
  logic        input_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] input_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load_last;
  logic        holdoff;
  logic        holdoff_next;

  // After the frame's last pixel by count, nothing is accepted until the
  // own curves are rebuilt.
  assign holdoff_next = (holdoff & ~build_done) | load_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 1'b0;
    end else begin
      holdoff <= holdoff_next;
    end
  end

  video_skid #(
    .WIDTH       (42),
    .READY_RESET (1'b0)
  ) u_input_skid (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .in_valid  (vin_tvalid),
    .in_ready  (vin_tready),
    .in_data   ({vin_tuser, vin_tlast, vin_tdata}),
    .hold_next (holdoff_next),
    .out_valid (s1_valid),
    .out_ready (advance),
    .out_data  (s1_word),
    .out_load  (input_load),
    .out_next  (input_next)
  );

  assign frame_start = input_load & input_next[37];

  // ----------------------------------------------------------------
  // Pixel unit clock
  // ----------------------------------------------------------------

  logic clk_pixel;
  logic pixel_enable;
  logic luma_busy;
  logic tone_busy;
  logic gamut_busy;

  // The pixel gate clocks the stage flags and the output buffer. The
  // stage and capture gates of the pixel units take clk_core itself:
  // each of their enables needs a valid flag or a table request, which
  // the pixel enable contains, so no clock passes two gates in series.
  //
  // Open during reset so that the gated flag registers see it in
  // cycle-based simulation as well.
  assign pixel_enable = ~rst_n | s1_valid | luma_busy | tone_busy | gamut_busy | tbl_req | vout_tvalid;

  clock_gate u_pixel_gate (
    .clk     (clk_core),
    .enable  (pixel_enable),
    .test_en (scan_mode),
    .gclk    (clk_pixel)
  );

  // ----------------------------------------------------------------
  // Luminance and zone position
  // ----------------------------------------------------------------

  logic        st_valid;
  logic [2:0]  st_col;
  logic [1:0]  st_row;
  logic        st_first_line;
  logic        st_seg_last;
  logic        st_frame_last;
  logic [4:0]  st_bin;
  logic [3:0]  st_window;

  logic        s3_valid;
  logic        s3_sof;
  logic        s3_eol;
  logic        s3_last;
  logic [35:0] s3_rgb;
  logic [11:0] s3_luma;
  logic [3:0]  s3_c0;
  logic [1:0]  s3_r0;
  logic [8:0]  s3_wx;
  logic [8:0]  s3_wy;
  logic        s3_tsel;
  logic        s3_tm_en;

  luma_calc #(
    .HIST_BINS (HIST_BINS)
  ) u_luma_calc (
    .clk_input     (clk_core),
    .clk           (clk_pixel),
    .rst_n         (rst_n),
    .test_en       (scan_mode),
    .advance       (advance),
    .load          (input_load),
    .load_sof      (input_next[37]),
    .load_eol      (input_next[36]),
    .load_last     (load_last),
    .s1_valid      (s1_valid),
    .s1_sof        (s1_word[37]),
    .s1_eol        (s1_word[36]),
    .s1_rgb        (s1_word[35:0]),
    .s1_window     (s1_word[41:38]),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .zone_w_recip  (zone_w_recip),
    .zone_h_recip  (zone_h_recip),
    .meta_active   (meta_active),
    .west_avail    (west_avail),
    .east_avail    (east_avail),
    .st_valid      (st_valid),
    .st_col        (st_col),
    .st_row        (st_row),
    .st_first_line (st_first_line),
    .st_seg_last   (st_seg_last),
    .st_frame_last (st_frame_last),
    .st_bin        (st_bin),
    .st_window     (st_window),
    .s3_valid      (s3_valid),
    .s3_sof        (s3_sof),
    .s3_eol        (s3_eol),
    .s3_last       (s3_last),
    .s3_rgb        (s3_rgb),
    .s3_luma       (s3_luma),
    .s3_c0         (s3_c0),
    .s3_r0         (s3_r0),
    .s3_wx         (s3_wx),
    .s3_wy         (s3_wy),
    .s3_tsel       (s3_tsel),
    .s3_tm_en      (s3_tm_en),
    .busy          (luma_busy)
  );

  // ----------------------------------------------------------------
  // Zone statistics and curve generator
  // ----------------------------------------------------------------

  logic        stats_done;
  logic        stats_bank;
  logic        stats_rd_en;
  logic [7:0]  stats_rd_addr;
  logic [63:0] stats_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        stats_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  zone_stats #(
    .HIST_BINS (HIST_BINS)
  ) u_zone_stats (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_en       (scan_mode),
    .advance       (advance),
    .st_valid      (st_valid),
    .st_col        (st_col),
    .st_row        (st_row),
    .st_first_line (st_first_line),
    .st_seg_last   (st_seg_last),
    .st_frame_last (st_frame_last),
    .st_bin        (st_bin),
    .st_window     (st_window),
    .stats_done    (stats_done),
    .stats_bank    (stats_bank),
    .stats_rd_en   (stats_rd_en),
    .stats_rd_addr (stats_rd_addr),
    .stats_rd_data (stats_rd_data),
    .stats_busy    (stats_busy)
  );

  logic        cg_req;
  logic        cg_we;
  logic [1:0]  cg_bank;
  logic [7:0]  cg_addr;
  logic [31:0] cg_wdata;
  logic        cg_gnt;
  logic [31:0] cg_rdata;

  curve_gen #(
    .HIST_BINS (HIST_BINS)
  ) u_curve_gen (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_en             (scan_mode),
    .stats_done          (stats_done),
    .stats_bank          (stats_bank),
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
  // Edge-curve exchange links
  // ----------------------------------------------------------------

  logic        west_tx_rd_req;
  logic [1:0]  west_tx_rd_bank;
  logic [7:0]  west_tx_rd_addr;
  logic        west_tx_rd_gnt;
  logic [31:0] west_tx_rd_data;
  logic        west_rx_wr_req;
  logic [1:0]  west_rx_wr_bank;
  logic [7:0]  west_rx_wr_addr;
  logic [31:0] west_rx_wr_data;
  logic        west_rx_wr_gnt;

  logic        east_tx_rd_req;
  logic [1:0]  east_tx_rd_bank;
  logic [7:0]  east_tx_rd_addr;
  logic        east_tx_rd_gnt;
  logic [31:0] east_tx_rd_data;
  logic        east_rx_wr_req;
  logic [1:0]  east_rx_wr_bank;
  logic [7:0]  east_rx_wr_addr;
  logic [31:0] east_rx_wr_data;
  logic        east_rx_wr_gnt;

  // Set-complete and frame-started hooks are kept for the late-set flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        west_set_complete;
  logic        west_frame_started;
  logic        east_set_complete;
  logic        east_frame_started;
  /* verilator lint_on UNUSEDSIGNAL */

  exchange_link #(
    .EAST (1'b0)
  ) u_link_west (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_en        (scan_mode),
    .enable         (link_enable[0]),
    .frame_start    (frame_start),
    .build_done     (build_done),
    .tx_valid       (xw_tx_valid),
    .tx_data        (xw_tx_data),
    .tx_ready       (xw_tx_ready),
    .rx_valid       (xw_rx_valid),
    .rx_data        (xw_rx_data),
    .rx_ready       (xw_rx_ready),
    .tx_rd_req      (west_tx_rd_req),
    .tx_rd_bank     (west_tx_rd_bank),
    .tx_rd_addr     (west_tx_rd_addr),
    .tx_rd_gnt      (west_tx_rd_gnt),
    .tx_rd_data     (west_tx_rd_data),
    .rx_wr_req      (west_rx_wr_req),
    .rx_wr_bank     (west_rx_wr_bank),
    .rx_wr_addr     (west_rx_wr_addr),
    .rx_wr_data     (west_rx_wr_data),
    .rx_wr_gnt      (west_rx_wr_gnt),
    .nbr_avail      (west_avail),
    .nbr_copy       (west_copy),
    .set_in_use     (west_set_in_use),
    .sets_completed (west_sets_completed),
    .set_complete   (west_set_complete),
    .frame_started  (west_frame_started)
  );

  exchange_link #(
    .EAST (1'b1)
  ) u_link_east (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_en        (scan_mode),
    .enable         (link_enable[1]),
    .frame_start    (frame_start),
    .build_done     (build_done),
    .tx_valid       (xe_tx_valid),
    .tx_data        (xe_tx_data),
    .tx_ready       (xe_tx_ready),
    .rx_valid       (xe_rx_valid),
    .rx_data        (xe_rx_data),
    .rx_ready       (xe_rx_ready),
    .tx_rd_req      (east_tx_rd_req),
    .tx_rd_bank     (east_tx_rd_bank),
    .tx_rd_addr     (east_tx_rd_addr),
    .tx_rd_gnt      (east_tx_rd_gnt),
    .tx_rd_data     (east_tx_rd_data),
    .rx_wr_req      (east_rx_wr_req),
    .rx_wr_bank     (east_rx_wr_bank),
    .rx_wr_addr     (east_rx_wr_addr),
    .rx_wr_data     (east_rx_wr_data),
    .rx_wr_gnt      (east_rx_wr_gnt),
    .nbr_avail      (east_avail),
    .nbr_copy       (east_copy),
    .set_in_use     (east_set_in_use),
    .sets_completed (east_sets_completed),
    .set_complete   (east_set_complete),
    .frame_started  (east_frame_started)
  );

  // ----------------------------------------------------------------
  // Curve banks
  // ----------------------------------------------------------------

  logic         px_rd;
  logic [31:0]  px_addr;
  logic         px_pending;
  logic         px_capture;
  logic [127:0] px_data;

  curve_store u_curve_store (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_en         (scan_mode),
    .px_rd           (px_rd),
    .px_addr         (px_addr),
    .px_pending      (px_pending),
    .px_capture      (px_capture),
    .px_data         (px_data),
    .cg_req          (cg_req),
    .cg_we           (cg_we),
    .cg_bank         (cg_bank),
    .cg_addr         (cg_addr),
    .cg_wdata        (cg_wdata),
    .cg_gnt          (cg_gnt),
    .cg_rdata        (cg_rdata),
    .west_rx_wr_req  (west_rx_wr_req),
    .west_rx_wr_bank (west_rx_wr_bank),
    .west_rx_wr_addr (west_rx_wr_addr),
    .west_rx_wr_data (west_rx_wr_data),
    .west_rx_wr_gnt  (west_rx_wr_gnt),
    .east_rx_wr_req  (east_rx_wr_req),
    .east_rx_wr_bank (east_rx_wr_bank),
    .east_rx_wr_addr (east_rx_wr_addr),
    .east_rx_wr_data (east_rx_wr_data),
    .east_rx_wr_gnt  (east_rx_wr_gnt),
    .west_tx_rd_req  (west_tx_rd_req),
    .west_tx_rd_bank (west_tx_rd_bank),
    .west_tx_rd_addr (west_tx_rd_addr),
    .west_tx_rd_gnt  (west_tx_rd_gnt),
    .west_tx_rd_data (west_tx_rd_data),
    .east_tx_rd_req  (east_tx_rd_req),
    .east_tx_rd_bank (east_tx_rd_bank),
    .east_tx_rd_addr (east_tx_rd_addr),
    .east_tx_rd_gnt  (east_tx_rd_gnt),
    .east_tx_rd_data (east_tx_rd_data)
  );

  // ----------------------------------------------------------------
  // Tone mapper
  // ----------------------------------------------------------------

  logic        s12_valid;
  logic        s12_sof;
  logic        s12_eol;
  logic [35:0] s12_rgb;
  logic        s12_tsel;

  tone_mapper u_tone_mapper (
    .clk_free            (clk_core),
    .clk                 (clk_pixel),
    .rst_n               (rst_n),
    .test_en             (scan_mode),
    .advance             (advance),
    .s3_valid            (s3_valid),
    .s3_sof              (s3_sof),
    .s3_eol              (s3_eol),
    .s3_last             (s3_last),
    .s3_rgb              (s3_rgb),
    .s3_luma             (s3_luma),
    .s3_c0               (s3_c0),
    .s3_r0               (s3_r0),
    .s3_wx               (s3_wx),
    .s3_wy               (s3_wy),
    .s3_tsel             (s3_tsel),
    .s3_tm_en            (s3_tm_en),
    .curves_valid        (curves_valid),
    .west_copy           (west_copy),
    .east_copy           (east_copy),
    .px_rd               (px_rd),
    .px_addr             (px_addr),
    .px_pending          (px_pending),
    .px_capture          (px_capture),
    .px_data             (px_data),
    .last_pixel_captured (last_pixel_captured),
    .s12_valid           (s12_valid),
    .s12_sof             (s12_sof),
    .s12_eol             (s12_eol),
    .s12_rgb             (s12_rgb),
    .s12_tsel            (s12_tsel),
    .busy                (tone_busy)
  );

  // ----------------------------------------------------------------
  // Gamut matcher
  // ----------------------------------------------------------------

  logic        s19_valid;
  logic        s19_sof;
  logic        s19_eol;
  logic [29:0] s19_rgb;

  gamut_matcher u_gamut_matcher (
    .clk_free  (clk_core),
    .clk       (clk_pixel),
    .rst_n     (rst_n),
    .test_en   (scan_mode),
    .advance   (advance),
    .s12_valid (s12_valid),
    .s12_sof   (s12_sof),
    .s12_eol   (s12_eol),
    .s12_rgb   (s12_rgb),
    .s12_tsel  (s12_tsel),
    .s19_valid (s19_valid),
    .s19_sof   (s19_sof),
    .s19_eol   (s19_eol),
    .s19_rgb   (s19_rgb),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_table (tbl_table),
    .tbl_node  (tbl_node),
    .tbl_ch    (tbl_ch),
    .tbl_wdata (tbl_wdata),
    .tbl_gnt   (tbl_gnt),
    .tbl_rdata (tbl_rdata),
    .busy      (gamut_busy)
  );

  // ----------------------------------------------------------------
  // Video output
  // ----------------------------------------------------------------

  // The ready of the output buffer is the pipeline advance. It leaves
  // reset high because the unit clock may stay closed after reset, and
  // a low advance would then hold the first pixel for one cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        output_load;
  logic [31:0] output_next;
  /* verilator lint_on UNUSEDSIGNAL */

  video_skid #(
    .WIDTH       (32),
    .READY_RESET (1'b1)
  ) u_output_skid (
    .clk       (clk_pixel),
    .rst_n     (rst_n),
    .in_valid  (s19_valid),
    .in_ready  (advance),
    .in_data   ({s19_eol, s19_sof, s19_rgb}),
    .hold_next (1'b0),
    .out_valid (vout_tvalid),
    .out_ready (vout_tready),
    .out_data  ({vout_tlast, vout_tuser, vout_tdata}),
    .out_load  (output_load),
    .out_next  (output_next)
  );

  // ----------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------

  logic        gclk_ring;
  logic        ring_start;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [15:0] ring_wdata;
  logic        ring_done;
  logic [1:0]  ring_err;
  logic [15:0] ring_rdata;
  logic        ring_busy;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .test_en        (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .gclk           (gclk_ring),
    .access_start   (ring_start),
    .access_write   (ring_write),
    .access_addr    (ring_addr),
    .access_wdata   (ring_wdata),
    .access_done    (ring_done),
    .access_err     (ring_err),
    .access_rdata   (ring_rdata),
    .bridge_busy    (ring_busy)
  );

  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [15:0] acc_wdata;
  logic        acc_done;
  logic [1:0]  acc_err;
  logic [15:0] acc_rdata;

  ring_bridge u_ring_bridge (
    .clk_ring   (clk_ring),
    .gclk_ring  (gclk_ring),
    .rst_ring_n (rst_ring_sync_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .test_en    (scan_mode),
    .ring_start (ring_start),
    .ring_write (ring_write),
    .ring_addr  (ring_addr),
    .ring_wdata (ring_wdata),
    .ring_done  (ring_done),
    .ring_err   (ring_err),
    .ring_rdata (ring_rdata),
    .ring_busy  (ring_busy),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_err    (acc_err),
    .acc_rdata  (acc_rdata)
  );

  config_regs #(
    .HIST_BINS (HIST_BINS)
  ) u_config_regs (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_en             (scan_mode),
    .acc_req             (acc_req),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_err             (acc_err),
    .acc_rdata           (acc_rdata),
    .frame_start         (frame_start),
    .frame_done          (build_done),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .zone_w_recip        (zone_w_recip),
    .zone_h_recip        (zone_h_recip),
    .alpha               (alpha),
    .strength            (strength),
    .link_enable         (link_enable),
    .meta_active         (meta_active),
    .tbl_req             (tbl_req),
    .tbl_we              (tbl_we),
    .tbl_table           (tbl_table),
    .tbl_node            (tbl_node),
    .tbl_ch              (tbl_ch),
    .tbl_wdata           (tbl_wdata),
    .tbl_gnt             (tbl_gnt),
    .tbl_rdata           (tbl_rdata),
    .curves_valid        (curves_valid),
    .nbr_avail_west      (west_avail),
    .nbr_avail_east      (east_avail),
    .build_busy          (build_busy),
    .holdoff             (holdoff),
    .set_in_use_west     (west_set_in_use),
    .sets_completed_west (west_sets_completed),
    .set_in_use_east     (east_set_in_use),
    .sets_completed_east (east_sets_completed)
  );

endmodule
