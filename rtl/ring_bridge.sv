// ----------------------------------------------------------------
// ring_bridge.sv    Ring to core register access bridge
// ----------------------------------------------------------------

module ring_bridge (
  input  logic        clk_ring,
  input  logic        gclk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_en,

  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [15:0] ring_wdata,
  output logic        ring_done,
  output logic [1:0]  ring_err,
  output logic [15:0] ring_rdata,
  output logic        ring_busy,

  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_done,
  input  logic [1:0]  acc_err,
  input  logic [15:0] acc_rdata
);

  localparam logic [1:0] ERROR_CORE_RESET = 2'd1;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_PENDING,
    RING_WAIT
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        core_ready;
  logic        ack_sync;
  logic        free_sync;

  logic        request_sync;
  logic        core_free;
  logic        core_busy;
  logic        ack;

  // ---------------------------------------------------------------
  // Ring side synchronizers on the free ring clock
  // ---------------------------------------------------------------

  // Core reset state: cleared at once by the core reset, released two ring cycles after it
  reset_sync u_core_reset_sync (
    .clk       (clk_ring),
    .rst_n_in  (rst_core_n),
    .test_en   (test_en),
    .rst_n_out (core_ready)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_free_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_free),
    .q     (free_sync)
  );

  // ---------------------------------------------------------------
  // Ring side handshake
  // ---------------------------------------------------------------

  assign ring_busy = (ring_state != RING_IDLE);

  // A request is raised only when the core side is free and its last acknowledge has
  // been seen low, so a late acknowledge of an access orphaned by a ring reset is never
  // taken for the new one.
  always_ff @(posedge gclk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      ring_done <= 1'b0;
      ring_err <= 2'd0;
    end else begin
      ring_done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (ring_start && !core_ready) begin
            ring_done <= 1'b1;
            ring_err <= ERROR_CORE_RESET;
          end else if (ring_start) begin
            ring_state <= RING_PENDING;
          end
        end
        RING_PENDING: begin
          if (!core_ready) begin
            ring_done <= 1'b1;
            ring_err <= ERROR_CORE_RESET;
            ring_state <= RING_IDLE;
          end else if (free_sync && !ack_sync) begin
            request <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (ack_sync) begin
            ring_done <= 1'b1;
            ring_err <= acc_err;
            request <= 1'b0;
            ring_state <= RING_IDLE;
          end else if (!core_ready) begin
            ring_done <= 1'b1;
            ring_err <= ERROR_CORE_RESET;
            request <= 1'b0;
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          request <= 1'b0;
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Response word from the core, held there while the acknowledge is high
  always_ff @(posedge gclk_ring) begin
    if ((ring_state == RING_WAIT) && ack_sync) begin
      ring_rdata <= acc_rdata;
    end
  end

  // ---------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // The access word stays in the ring node until its next request, and the core
  // samples it only with acc_req
  assign acc_write = ring_write;
  assign acc_addr = ring_addr;
  assign acc_wdata = ring_wdata;

  // After a reset the core side waits for the request to be low before it is free,
  // so a request left over from before the reset is never taken.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_free <= 1'b0;
      core_busy <= 1'b0;
      ack <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      acc_req <= 1'b0;
      if (core_free) begin
        if (request_sync) begin
          acc_req <= 1'b1;
          core_free <= 1'b0;
          core_busy <= 1'b1;
        end
      end else if (core_busy) begin
        if (acc_done) begin
          core_busy <= 1'b0;
          ack <= 1'b1;
        end
      end else if (!request_sync) begin
        ack <= 1'b0;
        core_free <= 1'b1;
      end
    end
  end

endmodule
