// ----------------------------------------------------------------
// curve_store.sv    Curve banks, capture registers and arbitration
// ----------------------------------------------------------------

module curve_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         px_rd,
  input  logic [31:0]  px_addr,
  input  logic         px_pending,
  input  logic         px_capture,
  output logic [127:0] px_data,

  input  logic         cg_req,
  input  logic         cg_we,
  input  logic [1:0]   cg_bank,
  input  logic [7:0]   cg_addr,
  input  logic [31:0]  cg_wdata,
  output logic         cg_gnt,
  output logic [31:0]  cg_rdata,

  input  logic         west_rx_wr_req,
  input  logic [1:0]   west_rx_wr_bank,
  input  logic [7:0]   west_rx_wr_addr,
  input  logic [31:0]  west_rx_wr_data,
  output logic         west_rx_wr_gnt,

  input  logic         east_rx_wr_req,
  input  logic [1:0]   east_rx_wr_bank,
  input  logic [7:0]   east_rx_wr_addr,
  input  logic [31:0]  east_rx_wr_data,
  output logic         east_rx_wr_gnt,

  input  logic         west_tx_rd_req,
  input  logic [1:0]   west_tx_rd_bank,
  input  logic [7:0]   west_tx_rd_addr,
  output logic         west_tx_rd_gnt,
  output logic [31:0]  west_tx_rd_data,

  input  logic         east_tx_rd_req,
  input  logic [1:0]   east_tx_rd_bank,
  input  logic [7:0]   east_tx_rd_addr,
  output logic         east_tx_rd_gnt,
  output logic [31:0]  east_tx_rd_data
);

  // ----------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------

  // A pixel read takes all four banks, and a pixel waiting at stage 5
  // holds them all, because its read data lives only on the macro outputs
  // until the capture.
  logic pixel_hold;

  assign pixel_hold = px_rd | px_pending;

  logic cg_west_rx;
  logic cg_east_rx;
  logic cg_west_tx;
  logic cg_east_tx;
  logic west_rx_east_rx;
  logic west_rx_west_tx;
  logic west_rx_east_tx;
  logic east_rx_west_tx;
  logic east_rx_east_tx;
  logic west_tx_east_tx;

  // same-bank pairs
  assign cg_west_rx      = cg_req & (cg_bank == west_rx_wr_bank);
  assign cg_east_rx      = cg_req & (cg_bank == east_rx_wr_bank);
  assign cg_west_tx      = cg_req & (cg_bank == west_tx_rd_bank);
  assign cg_east_tx      = cg_req & (cg_bank == east_tx_rd_bank);
  assign west_rx_east_rx = west_rx_wr_req & (west_rx_wr_bank == east_rx_wr_bank);
  assign west_rx_west_tx = west_rx_wr_req & (west_rx_wr_bank == west_tx_rd_bank);
  assign west_rx_east_tx = west_rx_wr_req & (west_rx_wr_bank == east_tx_rd_bank);
  assign east_rx_west_tx = east_rx_wr_req & (east_rx_wr_bank == west_tx_rd_bank);
  assign east_rx_east_tx = east_rx_wr_req & (east_rx_wr_bank == east_tx_rd_bank);
  assign west_tx_east_tx = west_tx_rd_req & (west_tx_rd_bank == east_tx_rd_bank);

  assign cg_gnt         = cg_req & ~pixel_hold;
  assign west_rx_wr_gnt = west_rx_wr_req & ~pixel_hold & ~cg_west_rx;
  assign east_rx_wr_gnt = east_rx_wr_req & ~pixel_hold & ~cg_east_rx & ~west_rx_east_rx;
  assign west_tx_rd_gnt = west_tx_rd_req & ~pixel_hold & ~cg_west_tx & ~west_rx_west_tx &
                          ~east_rx_west_tx;
  assign east_tx_rd_gnt = east_tx_rd_req & ~pixel_hold & ~cg_east_tx & ~west_rx_east_tx &
                          ~east_rx_east_tx & ~west_tx_east_tx;

  // ----------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------

  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [7:0]       bank_addr  [4];
  logic [31:0]      bank_wdata [4];
  logic [31:0]      bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic cg_here;
    logic west_rx_here;
    logic east_rx_here;
    logic west_tx_here;
    logic east_tx_here;

    assign cg_here      = cg_gnt & (cg_bank == 2'(b));
    assign west_rx_here = west_rx_wr_gnt & (west_rx_wr_bank == 2'(b));
    assign east_rx_here = east_rx_wr_gnt & (east_rx_wr_bank == 2'(b));
    assign west_tx_here = west_tx_rd_gnt & (west_tx_rd_bank == 2'(b));
    assign east_tx_here = east_tx_rd_gnt & (east_tx_rd_bank == 2'(b));

    assign bank_en[b] = px_rd | cg_here | west_rx_here | east_rx_here | west_tx_here | east_tx_here;
    assign bank_we[b] = (cg_here & cg_we) | west_rx_here | east_rx_here;

    always_comb begin
      if (px_rd) begin
        bank_addr[b] = px_addr[8 * b +: 8];
      end else if (cg_here) begin
        bank_addr[b] = cg_addr;
      end else if (west_rx_here) begin
        bank_addr[b] = west_rx_wr_addr;
      end else if (east_rx_here) begin
        bank_addr[b] = east_rx_wr_addr;
      end else if (west_tx_here) begin
        bank_addr[b] = west_tx_rd_addr;
      end else begin
        bank_addr[b] = east_tx_rd_addr;
      end
    end

    always_comb begin
      if (cg_here) begin
        bank_wdata[b] = cg_wdata;
      end else if (west_rx_here) begin
        bank_wdata[b] = west_rx_wr_data;
      end else begin
        bank_wdata[b] = east_rx_wr_data;
      end
    end
  end

  // ----------------------------------------------------------------
  // Curve banks
  // ----------------------------------------------------------------

  sram_256x32 u_curve_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .wmask ({32{1'b1}}),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_curve_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .wmask ({32{1'b1}}),
    .rdata (bank_rdata[1])
  );

  sram_256x32 u_curve_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .wmask ({32{1'b1}}),
    .rdata (bank_rdata[2])
  );

  sram_256x32 u_curve_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .wmask ({32{1'b1}}),
    .rdata (bank_rdata[3])
  );

  // ----------------------------------------------------------------
  // Stage 6 capture
  // ----------------------------------------------------------------

  logic gclk_capture;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (px_capture),
    .test_en (test_en),
    .gclk    (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    px_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  // ----------------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------------

  // Each read port has its own capture register behind the bank it was
  // granted, loaded in the cycle after the grant, so that no logic but the
  // bank select follows a macro output. The data reaches the requester two
  // cycles after the grant and holds until that port's next read.
  logic [1:0] cg_read_bank;
  logic [1:0] west_tx_read_bank;
  logic [1:0] east_tx_read_bank;
  logic       cg_read_valid;
  logic       west_tx_read_valid;
  logic       east_tx_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_read_bank       <= 2'd0;
      west_tx_read_bank  <= 2'd0;
      east_tx_read_bank  <= 2'd0;
      cg_read_valid      <= 1'b0;
      west_tx_read_valid <= 1'b0;
      east_tx_read_valid <= 1'b0;
    end else begin
      if (cg_gnt & ~cg_we) begin
        cg_read_bank <= cg_bank;
      end
      if (west_tx_rd_gnt) begin
        west_tx_read_bank <= west_tx_rd_bank;
      end
      if (east_tx_rd_gnt) begin
        east_tx_read_bank <= east_tx_rd_bank;
      end
      cg_read_valid      <= cg_gnt & ~cg_we;
      west_tx_read_valid <= west_tx_rd_gnt;
      east_tx_read_valid <= east_tx_rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (cg_read_valid) begin
      cg_rdata <= bank_rdata[cg_read_bank];
    end
    if (west_tx_read_valid) begin
      west_tx_rd_data <= bank_rdata[west_tx_read_bank];
    end
    if (east_tx_read_valid) begin
      east_tx_rd_data <= bank_rdata[east_tx_read_bank];
    end
  end

endmodule
