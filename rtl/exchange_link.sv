// ----------------------------------------------------------------
// exchange_link.sv    Edge-curve exchange with one neighbour tile
// ----------------------------------------------------------------

module exchange_link #(
  parameter bit EAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        enable,
  input  logic        frame_start,
  input  logic        build_done,

  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        tx_ready,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,

  output logic        tx_rd_req,
  output logic [1:0]  tx_rd_bank,
  output logic [7:0]  tx_rd_addr,
  input  logic        tx_rd_gnt,
  input  logic [31:0] tx_rd_data,

  output logic        rx_wr_req,
  output logic [1:0]  rx_wr_bank,
  output logic [7:0]  rx_wr_addr,
  output logic [31:0] rx_wr_data,
  input  logic        rx_wr_gnt,

  output logic        nbr_avail,
  output logic [1:0]  nbr_copy,
  output logic [7:0]  set_in_use,
  output logic [7:0]  sets_completed,

  output logic        set_complete,
  output logic        frame_started
);

  // own column sent: 0 to the west, 7 to the east
  // neighbour column kept: -1 in banks 1 and 3, 8 in banks 0 and 2
  localparam logic       SEND_COLUMN_ODD = EAST;
  localparam logic [1:0] SEND_PAIR       = EAST ? 2'd3 : 2'd0;
  localparam logic       KEEP_COLUMN_ODD = ~EAST;

  // ----------------------------------------------------------------
  // Sender
  // ----------------------------------------------------------------

  logic        send_open;
  logic [6:0]  send_index;
  logic [7:0]  send_number;
  logic        fetch_wait;
  logic        fetch_arrive;
  logic        fetch_full;
  logic [31:0] fetch_word;
  logic        send_stop;
  logic        push_ready;
  logic        push_header;
  logic        push_fetch;
  logic        push;
  logic [31:0] push_word;
  logic [5:0]  send_word;

  // A new build or a disable ends the open set. Words already at the
  // port go out, a fetched word that has not reached the port is dropped,
  // and so is a read still on its way. Read data arrives two cycles after
  // the grant.
  assign send_stop   = build_done | ~enable;
  assign send_word   = 6'(send_index - 7'd1);
  assign push_header = send_open & (send_index == 7'd0) & ~fetch_wait & ~fetch_arrive &
                       ~fetch_full & push_ready & ~send_stop;
  assign push_fetch  = fetch_full & push_ready & ~send_stop;
  assign push        = push_header | push_fetch;
  assign push_word   = push_header ? {1'b1, 23'd0, send_number} : fetch_word;

  assign tx_rd_req  = send_open & (send_index != 7'd0) & ~fetch_wait & ~fetch_arrive &
                      (~fetch_full | push_fetch) & ~send_stop;
  assign tx_rd_bank = {send_word[4], SEND_COLUMN_ODD};
  assign tx_rd_addr = {1'b0, send_word[5], SEND_PAIR, send_word[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_open    <= 1'b0;
      send_index   <= 7'd0;
      send_number  <= 8'd0;
      fetch_wait   <= 1'b0;
      fetch_arrive <= 1'b0;
      fetch_full   <= 1'b0;
    end else begin
      if (build_done & enable) begin
        send_open  <= 1'b1;
        send_index <= 7'd0;
      end else if (send_stop) begin
        send_open <= 1'b0;
      end else if (push_header) begin
        send_index  <= 7'd1;
        send_number <= send_number + 8'd1;
      end else if (tx_rd_req & tx_rd_gnt) begin
        send_index <= send_index + 7'd1;
        if (send_index == 7'd64) begin
          send_open <= 1'b0;
        end
      end

      fetch_wait   <= tx_rd_req & tx_rd_gnt;
      fetch_arrive <= fetch_wait & ~send_stop;

      if (send_stop) begin
        fetch_full <= 1'b0;
      end else if (fetch_arrive) begin
        fetch_full <= 1'b1;
      end else if (push_fetch) begin
        fetch_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_arrive) begin
      fetch_word <= tx_rd_data;
    end
  end

  // ----------------------------------------------------------------
  // Transmit port, two-entry skid
  // ----------------------------------------------------------------

  logic        tx_skid_valid;
  logic [31:0] tx_skid_data;
  logic        tx_open;

  assign tx_open    = ~tx_valid | tx_ready;
  assign push_ready = ~tx_skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid      <= 1'b0;
      tx_skid_valid <= 1'b0;
    end else begin
      if (tx_open) begin
        tx_valid <= tx_skid_valid | push;
      end
      tx_skid_valid <= ~tx_open & (tx_skid_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (tx_open) begin
      tx_data <= tx_skid_valid ? tx_skid_data : push_word;
    end
    if (!tx_skid_valid) begin
      tx_skid_data <= push_word;
    end
  end

  // ----------------------------------------------------------------
  // Receive port, two-entry skid
  // ----------------------------------------------------------------

  logic        rx_take;
  logic        rx_open;
  logic        rx_skid_valid;
  logic        rx_skid_valid_next;
  logic [31:0] rx_skid_data;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_pop;

  assign rx_take            = rx_valid & rx_ready;
  assign rx_open            = ~word_valid | word_pop;
  assign rx_skid_valid_next = ~rx_open & (rx_skid_valid | rx_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      rx_skid_valid <= 1'b0;
      rx_ready      <= 1'b0;
    end else begin
      if (rx_open) begin
        word_valid <= rx_skid_valid | rx_take;
      end
      rx_skid_valid <= rx_skid_valid_next;
      rx_ready      <= ~rx_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_open) begin
      word_data <= rx_skid_valid ? rx_skid_data : rx_data;
    end
    if (!rx_skid_valid) begin
      rx_skid_data <= rx_data;
    end
  end

  // ----------------------------------------------------------------
  // Receiver
  // ----------------------------------------------------------------

  logic       word_header;
  logic       recv_open;
  logic [5:0] recv_index;
  logic [7:0] recv_number;
  logic [1:0] recv_copy;
  logic       recv_store;
  logic       recv_last;

  assign word_header = word_data[31];
  assign recv_store  = word_valid & enable & ~word_header & recv_open;
  assign recv_last   = recv_store & rx_wr_gnt & (recv_index == 6'd63);
  assign word_pop    = word_valid & (~recv_store | rx_wr_gnt);

  assign rx_wr_req  = recv_store;
  assign rx_wr_bank = {recv_index[4], KEEP_COLUMN_ODD};
  assign rx_wr_addr = {1'b1, recv_copy, recv_index[5], recv_index[3:0]};
  assign rx_wr_data = word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_open   <= 1'b0;
      recv_index  <= 6'd0;
      recv_number <= 8'd0;
    end else if (word_valid) begin
      if (!enable) begin
        recv_open <= 1'b0;
      end else if (word_header) begin
        recv_open   <= 1'b1;
        recv_index  <= 6'd0;
        recv_number <= word_data[7:0];
      end else if (recv_store & rx_wr_gnt) begin
        recv_index <= recv_index + 6'd1;
        if (recv_index == 6'd63) begin
          recv_open <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Neighbour copies
  // ----------------------------------------------------------------

  // Three copies: the one read by pixels, the newest complete set, and the
  // one being received, which is always the third. Copy numbers sum to 3.
  logic       newer_ready;
  logic [1:0] newest_copy;
  logic [7:0] newest_number;
  logic       delivered;
  logic       promote;
  logic [1:0] in_use_next;

  assign promote     = frame_start & newer_ready;
  assign in_use_next = promote ? newest_copy : nbr_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_copy       <= 2'd0;
      newest_copy    <= 2'd0;
      recv_copy      <= 2'd1;
      newer_ready    <= 1'b0;
      newest_number  <= 8'd0;
      set_in_use     <= 8'd0;
      delivered      <= 1'b0;
      nbr_avail      <= 1'b0;
      sets_completed <= 8'd0;
      set_complete   <= 1'b0;
    end else begin
      set_complete <= recv_last;

      if (promote) begin
        nbr_copy   <= newest_copy;
        set_in_use <= newest_number;
        delivered  <= 1'b1;
      end

      if (frame_start) begin
        nbr_avail <= enable & (delivered | newer_ready);
      end

      if (recv_last) begin
        newest_copy    <= recv_copy;
        newest_number  <= recv_number;
        recv_copy      <= 2'd3 - in_use_next - recv_copy;
        newer_ready    <= 1'b1;
        sets_completed <= sets_completed + 8'd1;
      end else if (promote) begin
        newer_ready <= 1'b0;
      end
    end
  end

  // Frame started since the last build. It has no load in this revision
  // and is kept, with set_complete, for a late-set status flag.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic frame_open;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (build_done) begin
      frame_open <= 1'b0;
    end
  end

  assign frame_started = frame_open;

endmodule
