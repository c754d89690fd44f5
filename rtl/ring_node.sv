// ----------------------------------------------------------------
// ring_node.sv    Register ring node and port registers
// ----------------------------------------------------------------

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        gclk,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_err,
  input  logic [15:0] access_rdata,
  input  logic        bridge_busy
);

  localparam logic [1:0] KIND_WRITE = 2'd0;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_ACCESS,
    NODE_RESPOND_HEADER,
    NODE_RESPOND_DATA
  } node_state_t;

  logic        in_valid;
  logic [15:0] in_data;

  logic [1:0]  position;
  logic        forwarding;
  node_state_t node_state;
  logic [9:0]  access_tag;

  logic        header;
  logic        request;
  logic [3:0]  hop;
  logic        take_header;
  logic        forward_header;
  logic        forward_flit;
  logic [15:0] forward_data;
  logic        receive_address;
  logic        receive_data;
  logic        start;
  logic        response_error;
  logic [15:0] response_header;
  logic [15:0] response_data;
  logic        gate_enable;

  // ---------------------------------------------------------------
  // Input stage on the free ring clock
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------

  // Open during reset so that cycle-based simulators, which see no falling edge on a
  // reset that is low from time zero, still apply it to the gated registers
  assign gate_enable = !rst_n
                     | in_valid
                     | ring_out_valid
                     | (position != 2'd0)
                     | (node_state != NODE_IDLE)
                     | bridge_busy;

  clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------

  assign hop = in_data[13:10];
  assign header = in_valid && (position == 2'd0);
  assign request = !in_data[15];

  // A request with hop 0 is never passed on: it is taken, or dropped while an access is held
  assign take_header = header && request && (hop == 4'd0) && (node_state == NODE_IDLE);
  assign forward_header = header && !(request && (hop == 4'd0));
  assign forward_flit = forward_header || (in_valid && (position != 2'd0) && forwarding);

  always_comb begin
    forward_data = in_data;
    if (header && request) begin
      forward_data[13:10] = hop - 4'd1;
    end
  end

  // Position 3 after reset discards a packet already under way until the next gap
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd3;
      forwarding <= 1'b0;
    end else begin
      if (!in_valid) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
      if (header) begin
        forwarding <= forward_header;
      end
    end
  end

  // ---------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------

  assign receive_address = in_valid && (position == 2'd1) && (node_state == NODE_RECEIVE);
  assign receive_data = in_valid && (position == 2'd2) && (node_state == NODE_RECEIVE) && access_write;
  assign start = (receive_address && !access_write) || receive_data;

  // Held until the next request for this tile, so the core side samples a stable word
  always_ff @(posedge gclk) begin
    if (take_header) begin
      access_write <= (in_data[15:14] == KIND_WRITE);
      access_tag <= in_data[9:0];
    end
    if (receive_address) begin
      access_addr <= in_data;
    end
    if (receive_data) begin
      access_wdata <= in_data;
    end
  end

  // ---------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      node_state <= NODE_IDLE;
      access_start <= 1'b0;
    end else begin
      access_start <= start;
      case (node_state)
        NODE_IDLE: begin
          if (take_header) begin
            node_state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (start) begin
            node_state <= NODE_ACCESS;
          end else if (!in_valid) begin
            node_state <= NODE_IDLE;
          end
        end
        NODE_ACCESS: begin
          if (access_done) begin
            node_state <= NODE_RESPOND_HEADER;
          end
        end
        NODE_RESPOND_HEADER: begin
          if (!forward_flit) begin
            node_state <= NODE_RESPOND_DATA;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Response flits
  // ---------------------------------------------------------------

  assign response_error = (access_err != 2'd0);
  assign response_header = {1'b1, response_error, 4'd0, access_tag};

  always_comb begin
    if (response_error) begin
      response_data = {14'd0, access_err};
    end else if (access_write) begin
      response_data = 16'd0;
    end else begin
      response_data = access_rdata;
    end
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------

  // The data flit of a response goes first so that the response stays one packet.
  // With one access outstanding on the ring no other flit can arrive at that time.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= 1'b0;
      if (node_state == NODE_RESPOND_DATA) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= response_data;
      end else if (forward_flit) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= forward_data;
      end else if (node_state == NODE_RESPOND_HEADER) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= response_header;
      end
    end
  end

endmodule
