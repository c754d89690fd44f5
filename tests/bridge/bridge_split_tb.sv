// ----------------------------------------------------------------
// bridge_split_tb.sv    Ring bridge split at a core reset edge
// ----------------------------------------------------------------

`timescale 1ns/1ps

module bridge_split_tb;

  // ----------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------

  localparam real RING_PERIOD    = 40.0;
  localparam real CORE_PERIOD    = 7.518;
  localparam real SKEW           = 0.1;
  localparam real RESET_MIN_NS   = 160.0;
  localparam real RELEASE_MARGIN = 1.0;
  localparam int  START_EDGE     = 8;
  localparam int  EDGES_BEFORE   = 2;
  localparam int  EDGES_AFTER    = 2;
  localparam int  RESPONSE_BOUND = 100;
  localparam int  RECOVER_EDGES  = 8;
  localparam int  QUIET_EDGES    = 10;

  localparam int  LATENCIES = 3;
  localparam int  HOLDS     = 2;
  localparam int  PHASES    = 3;
  localparam int  FLOPS     = 28;

  localparam logic [15:0] PENDING_ADDR = 16'h0004;
  localparam logic [15:0] PENDING_DATA = 16'h1357;
  localparam logic [15:0] READ_ADDR    = 16'h0005;
  localparam logic [15:0] WRITE_ADDR   = 16'h0006;
  localparam logic [15:0] WRITE_DATA   = 16'h2468;

  int  latencies    [LATENCIES];
  int  holds        [HOLDS];
  real core_phases  [PHASES];
  int  report_limit = 10;

  // A hold of 22 core cycles is the shortest that the specification
  // allows, and 3 ends inside one ring cycle.
  initial begin
    latencies[0]   = 1;
    latencies[1]   = 4;
    latencies[2]   = 40;
    holds[0]       = 3;
    holds[1]       = 22;
    core_phases[0] = 0.4;
    core_phases[1] = 2.9;
    core_phases[2] = 5.4;
  end

  // Access slots, 0 for a request that matches no access
  localparam int SLOT_NONE    = 0;
  localparam int SLOT_PENDING = 1;
  localparam int SLOT_READ    = 2;
  localparam int SLOT_WRITE   = 3;
  localparam int SLOTS        = 4;

  function automatic int slot_of(input logic [15:0] addr);
    case (addr)
      PENDING_ADDR: return SLOT_PENDING;
      READ_ADDR:    return SLOT_READ;
      WRITE_ADDR:   return SLOT_WRITE;
      default:      return SLOT_NONE;
    endcase
  endfunction

  function automatic logic [15:0] word_at(input logic [15:0] addr);
    return addr ^ 16'hA5C3;
  endfunction

  // ----------------------------------------------------------------
  // Clocks, resets and the node side
  // ----------------------------------------------------------------

  // Both clocks are stopped between trials and restarted at the same
  // phase, so every run of one scenario is identical up to the split.
  logic       clk_ring   = 1'b0;
  logic       clk_core   = 1'b0;
  logic       rst_ring_n = 1'b1;
  logic [1:0] rst_core_n = 2'b11;
  logic [1:0] reset_fell = 2'b00;

  logic        ring_start = 1'b0;
  logic        ring_write = 1'b0;
  logic [15:0] ring_addr  = '0;
  logic [15:0] ring_wdata = '0;

  wire        ring_done  [2];
  wire [1:0]  ring_err   [2];
  wire [15:0] ring_rdata [2];

  int  latency    = 1;
  real core_phase = 0.4;

  // ----------------------------------------------------------------
  // Environments A and B
  // ----------------------------------------------------------------

  for (genvar e = 0; e < 2; e++) begin : env
    logic        acc_req;
    logic        acc_write;
    logic [15:0] acc_addr;
    logic [15:0] acc_wdata;
    logic        acc_done;
    logic [1:0]  acc_err;
    logic [15:0] acc_rdata;

    ring_bridge dut (
      .clk_ring   (clk_ring),
      .gclk_ring  (clk_ring),
      .rst_ring_n (rst_ring_n),
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n[e]),
      .test_en    (1'b0),
      .ring_start (ring_start),
      .ring_write (ring_write),
      .ring_addr  (ring_addr),
      .ring_wdata (ring_wdata),
      .ring_done  (ring_done[e]),
      .ring_err   (ring_err[e]),
      .ring_rdata (ring_rdata[e]),
      .ring_busy  (),
      .acc_req    (acc_req),
      .acc_write  (acc_write),
      .acc_addr   (acc_addr),
      .acc_wdata  (acc_wdata),
      .acc_done   (acc_done),
      .acc_err    (acc_err),
      .acc_rdata  (acc_rdata)
    );

    // ----------------------------------------------------------------
    // Core model
    // ----------------------------------------------------------------

    bit          busy;
    int          remaining;
    int          current;
    logic        current_write;
    logic [15:0] current_addr;
    int          taken   [SLOTS];
    bit          early   [SLOTS];
    logic        wrote   [SLOTS];
    logic [15:0] written [SLOTS];
    int          bad_requests;

    // early marks an access finished before the core reset of the trial

    always @(posedge clk_core or negedge rst_core_n[e]) begin
      if (!rst_core_n[e]) begin
        acc_done <= 1'b0;
        busy     <= 1'b0;
      end else begin
        acc_done <= 1'b0;
        if (acc_req === 1'b1) begin
          if (busy) bad_requests++;
          current = slot_of(acc_addr);
          taken[current]++;
          wrote[current]   = acc_write;
          written[current] = acc_wdata;
          current_write    = acc_write;
          current_addr     = acc_addr;
          busy      <= 1'b1;
          remaining <= latency - 1;
        end else if (acc_req !== 1'b0) begin
          bad_requests++;
        end else if (busy) begin
          if (remaining == 0) begin
            acc_done  <= 1'b1;
            acc_err   <= 2'd0;
            acc_rdata <= current_write ? 16'd0 : word_at(current_addr);
            busy      <= 1'b0;
            if (!reset_fell[e]) early[current] = 1;
          end else begin
            remaining <= remaining - 1;
          end
        end
      end
    end

    // acc_err and acc_rdata have no reset in the core either
    task clear();
      busy         = 1'b0;
      remaining    = 0;
      current      = SLOT_NONE;
      bad_requests = 0;
      acc_done     = 1'b0;
      acc_err      = 2'd0;
      acc_rdata    = 16'd0;
      for (int s = 0; s < SLOTS; s++) begin
        taken[s]   = 0;
        early[s]   = 0;
        wrote[s]   = 1'b0;
        written[s] = 16'd0;
      end
    endtask

    // ----------------------------------------------------------------
    // Split flops
    // ----------------------------------------------------------------

    // Bit 0 first: ring_state, request, ring_done, ring_err, ring_rdata,
    // then each synchronizer with its first stage below its output
    function logic [FLOPS-1:0] flops();
      return {dut.u_core_reset_sync.rst_sync, dut.u_core_reset_sync.rst_meta,
              dut.u_free_sync.q, dut.u_free_sync.sync_meta,
              dut.u_ack_sync.q, dut.u_ack_sync.sync_meta,
              dut.ring_rdata, dut.ring_err, dut.ring_done, dut.request, dut.ring_state};
    endfunction

    logic [FLOPS-1:0] loaded;

    // A released variable keeps the forced value until its flop loads
    // again, so each force is released at once. Icarus refuses to force
    // the state enum from a plain vector, so the state is written through
    // $sscanf, which lands the same way.
    task load(input logic [FLOPS-1:0] value);
      int count;
      loaded = value;
      count = $sscanf($sformatf("%b", value[1:0]), "%b", dut.ring_state);
      if (count != 1) $fatal(1, "ring_state not written");
      force dut.request                     = loaded[2];
      force dut.ring_done                   = loaded[3];
      force dut.ring_err                    = loaded[5:4];
      force dut.ring_rdata                  = loaded[21:6];
      force dut.u_ack_sync.sync_meta        = loaded[22];
      force dut.u_ack_sync.q                = loaded[23];
      force dut.u_free_sync.sync_meta       = loaded[24];
      force dut.u_free_sync.q               = loaded[25];
      force dut.u_core_reset_sync.rst_meta  = loaded[26];
      force dut.u_core_reset_sync.rst_sync  = loaded[27];
      release dut.request;
      release dut.ring_done;
      release dut.ring_err;
      release dut.ring_rdata;
      release dut.u_ack_sync.sync_meta;
      release dut.u_ack_sync.q;
      release dut.u_free_sync.sync_meta;
      release dut.u_free_sync.q;
      release dut.u_core_reset_sync.rst_meta;
      release dut.u_core_reset_sync.rst_sync;
    endtask

    // ring_rdata has no reset, and a stale word must not match
    task clear_rdata();
      force dut.ring_rdata = 16'd0;
      release dut.ring_rdata;
    endtask
  end

  function automatic string signed_text(input int n);
    if (n < 0) return $sformatf("%0d", n);
    return $sformatf("+%0d", n);
  endfunction

  function automatic string flop_name(input int i);
    if (i < 2)   return $sformatf("ring_state[%0d]", i);
    if (i == 2)  return "request";
    if (i == 3)  return "ring_done";
    if (i < 6)   return $sformatf("ring_err[%0d]", i - 4);
    if (i < 22)  return $sformatf("ring_rdata[%0d]", i - 6);
    case (i)
      22:      return "u_ack_sync.sync_meta";
      23:      return "u_ack_sync.q";
      24:      return "u_free_sync.sync_meta";
      25:      return "u_free_sync.q";
      26:      return "u_core_reset_sync.rst_meta";
      default: return "u_core_reset_sync.rst_sync";
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  localparam int CHECK_REFERENCE = 0;
  localparam int CHECK_RESPONSE  = 1;
  localparam int CHECK_OUTCOME   = 2;
  localparam int CHECK_STRAY     = 3;
  localparam int CHECK_RECOVERY  = 4;
  localparam int CHECK_RELEASE   = 5;
  localparam int CHECK_SWEEP     = 6;
  localparam int CHECKS          = 7;

  int    passes     [CHECKS];
  int    failures   [CHECKS];
  string check_name [CHECKS];
  int    trials        = 0;
  int    retaken       = 0;
  int    checks_failed = 0;

  initial begin
    check_name[CHECK_REFERENCE] = "reference";
    check_name[CHECK_RESPONSE]  = "response";
    check_name[CHECK_OUTCOME]   = "outcome";
    check_name[CHECK_STRAY]     = "stray";
    check_name[CHECK_RECOVERY]  = "recovery";
    check_name[CHECK_RELEASE]   = "release";
    check_name[CHECK_SWEEP]     = "sweep";
    for (int k = 0; k < CHECKS; k++) begin
      passes[k]   = 0;
      failures[k] = 0;
    end
  end

  function automatic void miss(input int check, input string message);
    if (failures[check] < report_limit) $display("FAIL %s %s", check_name[check], message);
    failures[check]++;
  endfunction

  function automatic void hit(input int check);
    passes[check]++;
  endfunction

  // Bridge state in the cycle before the split edge
  localparam int STATE_BEFORE   = 0;
  localparam int STATE_START    = 1;
  localparam int STATE_PENDING  = 2;
  localparam int STATE_WAIT     = 3;
  localparam int STATE_CROSSING = 4;
  localparam int STATE_SEEN     = 5;
  localparam int STATE_RESPONSE = 6;
  localparam int STATE_AFTER    = 7;
  localparam int STATES         = 8;

  string state_name  [STATES];
  int    state_count [STATES];

  initial begin
    state_name[STATE_BEFORE]   = "IDLE before start";
    state_name[STATE_START]    = "IDLE with start";
    state_name[STATE_PENDING]  = "PENDING";
    state_name[STATE_WAIT]     = "WAIT";
    state_name[STATE_CROSSING] = "WAIT with acknowledge in synchronizer";
    state_name[STATE_SEEN]     = "WAIT with acknowledge seen";
    state_name[STATE_RESPONSE] = "IDLE with response";
    state_name[STATE_AFTER]    = "IDLE after response";
    for (int p = 0; p < STATES; p++) state_count[p] = 0;
  end

  // ----------------------------------------------------------------
  // Node side driver
  // ----------------------------------------------------------------

  int          edge_index;
  bit          continuing;
  bit          outstanding;
  int          access;
  int          start_edge  [SLOTS];
  int          answers     [SLOTS];
  int          answer_edge [SLOTS];
  logic [1:0]  answer_err  [SLOTS];
  logic [15:0] answer_data [SLOTS];
  int          strays;
  bit          unknown_done;
  bit          abandon;

  // Sampled at the edge like a flop of the node, so ring_done seen at
  // edge n was set by the bridge at edge n - 1
  task step();
    logic done;
    @(posedge clk_ring);
    edge_index++;
    done = continuing ? ring_done[1] : ring_done[0];
    if (done === 1'bx || done === 1'bz) unknown_done = 1;
    if (done === 1'b1) begin
      if (outstanding) begin
        outstanding         = 0;
        answers[access]     = 1;
        answer_edge[access] = edge_index;
        answer_err[access]  = continuing ? ring_err[1] : ring_err[0];
        answer_data[access] = continuing ? ring_rdata[1] : ring_rdata[0];
      end else if (access == SLOT_NONE) begin
        strays++;
      end else begin
        answers[access]++;
      end
    end
  endtask

  // Called just after an edge, so the start is seen at the next one
  task issue(input int slot, input logic write, input logic [15:0] addr, input logic [15:0] wdata);
    ring_start <= 1'b1;
    ring_write <= write;
    ring_addr  <= addr;
    ring_wdata <= wdata;
    step();
    ring_start <= 1'b0;
    access           = slot;
    outstanding      = 1;
    start_edge[slot] = edge_index;
  endtask

  task await_answer();
    while (outstanding && !abandon && edge_index < start_edge[access] + RESPONSE_BOUND) step();
  endtask

  // ----------------------------------------------------------------
  // Core reset and split
  // ----------------------------------------------------------------

  real              t0;
  int               split_edge;
  int               hold;
  int               combination;
  int               combinations;
  bit               released;
  bit               check_ready;
  logic             ready_first;
  logic             ready_second;
  bit               split_missed;
  int               split_state;
  logic [FLOPS-1:0] split_diff;
  string            split_text;

  function automatic real edge_time(input int n);
    return t0 + RING_PERIOD / 2.0 + n * RING_PERIOD;
  endfunction

  function automatic int edge_after(input real t);
    return $rtoi($floor((t - edge_time(0)) / RING_PERIOD)) + 1;
  endfunction

  function automatic int state_now(input logic [1:0] state, input logic start, input logic done,
                                   input logic meta, input logic seen);
    case (state)
      2'd0: begin
        if (start)                     return STATE_START;
        if (done)                      return STATE_RESPONSE;
        if (answers[SLOT_PENDING] > 0) return STATE_AFTER;
        return STATE_BEFORE;
      end
      2'd1:    return STATE_PENDING;
      default: begin
        if (seen) return STATE_SEEN;
        if (meta) return STATE_CROSSING;
        return STATE_WAIT;
      end
    endcase
  endfunction

  // A falls SKEW before the edge, so every ring flop takes the new
  // core_ready, and B falls SKEW after it, so every flop keeps the old.
  task cut_core();
    logic [FLOPS-1:0] flops_a;
    logic [FLOPS-1:0] flops_b;
    logic [FLOPS-1:0] value;
    int               bit_count;
    int               choice;
    real              fall_time;
    int               next_edge;

    #(edge_time(split_edge) - SKEW - $realtime);
    split_state = state_now(env[0].dut.ring_state, ring_start, env[0].dut.ring_done,
                            env[0].dut.u_ack_sync.sync_meta, env[0].dut.u_ack_sync.q);
    rst_core_n[0] = 1'b0;
    reset_fell[0] = 1'b1;
    #(2.0 * SKEW);
    rst_core_n[1] = 1'b0;
    reset_fell[1] = 1'b1;
    #(SKEW);

    // Bit 0 of the combination picks the environment that continues, and
    // each further bit takes one differing flop from the other.
    flops_a   = env[0].flops();
    flops_b   = env[1].flops();
    bit_count = 0;
    for (int i = 0; i < FLOPS; i++) begin
      split_diff[i] = (flops_a[i] !== flops_b[i]);
      if (split_diff[i]) bit_count++;
    end
    combinations = 2 << bit_count;
    if (combination >= combinations) begin
      abandon = 1;
    end else begin
      value      = continuing ? flops_b : flops_a;
      choice     = combination >> 1;
      split_text = "";
      for (int i = 0; i < FLOPS; i++) begin
        if (split_diff[i]) begin
          if (choice & 1) value[i] = continuing ? flops_a[i] : flops_b[i];
          split_text = {split_text, $sformatf(" %s=%s", flop_name(i),
                                              ((choice & 1) != continuing) ? "B" : "A")};
          choice = choice >> 1;
        end
      end
      if (split_text == "") split_text = " none differ";
      if (continuing) env[1].load(value);
      else env[0].load(value);
      if ((continuing ? env[1].flops() : env[0].flops()) !== value) split_missed = 1;
    end

    // release on a core edge, as from the core reset synchronizer
    #(edge_time(split_edge) - SKEW + hold * CORE_PERIOD - $realtime);
    @(posedge clk_core);
    rst_core_n <= 2'b11;
    released = 1;

    // core_ready as loaded by the next two ring edges. A release within
    // RELEASE_MARGIN of a ring edge may be taken by either edge, and a
    // reset that spans no ring edge is shorter than any legal one, so
    // neither is checked.
    fall_time   = edge_time(split_edge) + (continuing ? SKEW : -SKEW);
    next_edge   = edge_after($realtime);
    check_ready = edge_after(fall_time) < next_edge &&
                  $realtime - edge_time(next_edge - 1) >= RELEASE_MARGIN &&
                  edge_time(next_edge) - $realtime >= RELEASE_MARGIN;
    if (check_ready) begin
      @(posedge clk_ring);
      #(SKEW);
      ready_first = continuing ? env[1].dut.core_ready : env[0].dut.core_ready;
      @(posedge clk_ring);
      #(SKEW);
      ready_second = continuing ? env[1].dut.core_ready : env[0].dut.core_ready;
    end
  endtask

  // ----------------------------------------------------------------
  // Trial
  // ----------------------------------------------------------------

  task run_trial(input logic write);
    bit reset;
    reset = (split_edge >= 0);

    clk_ring   = 1'b0;
    clk_core   = 1'b0;
    rst_ring_n = 1'b0;
    rst_core_n = 2'b00;
    reset_fell = 2'b00;
    ring_start = 1'b0;
    ring_write = 1'b0;
    ring_addr  = '0;
    ring_wdata = '0;
    env[0].clear();
    env[1].clear();
    env[0].clear_rdata();
    env[1].clear_rdata();
    continuing   = combination & 1;
    abandon      = 0;
    split_missed = 0;
    released     = !reset;
    check_ready  = 0;
    ready_first  = 1'bx;
    ready_second = 1'bx;
    outstanding  = 0;
    access       = SLOT_NONE;
    strays       = 0;
    unknown_done = 0;
    edge_index   = -1;
    split_text   = " none differ";
    for (int s = 0; s < SLOTS; s++) begin
      answers[s]    = 0;
      start_edge[s] = 0;
    end
    #(5.0);
    rst_ring_n = 1'b1;
    rst_core_n = 2'b11;
    #(5.0);
    t0 = $realtime;

    fork : clocks
      forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
    join_none
    if (reset) begin
      fork : core_reset
        cut_core();
      join_none
    end

    // Pending access, then a read and a write. The ring side may answer
    // error 1 until it has seen the synchronized release (Interface,
    // section 5.3), so the read waits RECOVER_EDGES ring cycles after it.
    while (edge_index < START_EDGE - 1) step();
    issue(SLOT_PENDING, write, PENDING_ADDR, write ? PENDING_DATA : 16'd0);
    await_answer();
    if (!abandon && answers[SLOT_PENDING] > 0) begin
      while (!released && !abandon && edge_index < start_edge[SLOT_PENDING] + RESPONSE_BOUND) step();
      repeat (RECOVER_EDGES) if (!abandon) step();
      if (!abandon && outstanding == 0) begin
        issue(SLOT_READ, 1'b0, READ_ADDR, 16'd0);
        await_answer();
      end
      if (!abandon && outstanding == 0) begin
        issue(SLOT_WRITE, 1'b1, WRITE_ADDR, WRITE_DATA);
        await_answer();
      end
    end
    repeat (QUIET_EDGES) if (!abandon) step();

    disable clocks;
    disable core_reset;
    #(1.0);
  endtask

  // ----------------------------------------------------------------
  // Trial checks
  // ----------------------------------------------------------------

  // Empty when the access was answered with OK and the right data, and
  // the core took it exactly once
  function automatic string access_fault(input int slot, input logic write_access, input logic [15:0] addr,
                                         input logic [15:0] wdata);
    int          taken;
    logic        wrote;
    logic [15:0] written;
    taken   = continuing ? env[1].taken[slot] : env[0].taken[slot];
    wrote   = continuing ? env[1].wrote[slot] : env[0].wrote[slot];
    written = continuing ? env[1].written[slot] : env[0].written[slot];
    if (answers[slot] == 0) return "no response";
    if (answer_err[slot] !== 2'd0) return $sformatf("error %0d", answer_err[slot]);
    if (!write_access && answer_data[slot] !== word_at(addr))
      return $sformatf("read data %h, expected %h", answer_data[slot], word_at(addr));
    if (taken != 1) return $sformatf("taken by the core %0d times", taken);
    if (wrote !== write_access || (write_access && written !== wdata))
      return $sformatf("core saw write %b data %h", wrote, written);
    return "";
  endfunction

  task judge(input string trial, input bit reset, input logic write);
    int          taken;
    bit          early;
    int          unknown;
    int          bad_requests;
    logic [1:0]  err;
    logic [15:0] data;
    string       why;

    taken        = continuing ? env[1].taken[SLOT_PENDING] : env[0].taken[SLOT_PENDING];
    early        = continuing ? env[1].early[SLOT_PENDING] : env[0].early[SLOT_PENDING];
    unknown      = continuing ? env[1].taken[SLOT_NONE] : env[0].taken[SLOT_NONE];
    bad_requests = continuing ? env[1].bad_requests : env[0].bad_requests;
    err          = answer_err[SLOT_PENDING];
    data         = answer_data[SLOT_PENDING];

    if (!reset) begin
      why = access_fault(SLOT_PENDING, write, PENDING_ADDR, PENDING_DATA);
      if (why == "" && (strays > 0 || unknown_done || answers[SLOT_PENDING] > 1)) why = "stray response";
      if (why == "") hit(CHECK_REFERENCE);
      else miss(CHECK_REFERENCE, $sformatf("%s, %s", why, trial));
      return;
    end

    // pending access
    if (answers[SLOT_PENDING] > 0 && answer_edge[SLOT_PENDING] - start_edge[SLOT_PENDING] <= RESPONSE_BOUND) begin
      hit(CHECK_RESPONSE);

      // A reset shorter than the minimum of the specification can end before
      // the ring side drops the request, and the core side then takes the
      // access again. This is counted, and fails only at a legal hold.
      if (taken > 1 && hold * CORE_PERIOD < RESET_MIN_NS) retaken++;
      if (taken > 1 && hold * CORE_PERIOD >= RESET_MIN_NS)
        miss(CHECK_OUTCOME, $sformatf("taken by the core %0d times, %s", taken, trial));
      else if (err === 2'd1) hit(CHECK_OUTCOME);
      else if (err === 2'd0 && early && (write || data === word_at(PENDING_ADDR))) hit(CHECK_OUTCOME);
      else if (err === 2'd0 && early)
        miss(CHECK_OUTCOME, $sformatf("OK with read data %h, expected %h, %s", data, word_at(PENDING_ADDR), trial));
      else if (err === 2'd0)
        miss(CHECK_OUTCOME, $sformatf("OK although the core did not finish the access before the reset, %s", trial));
      else
        miss(CHECK_OUTCOME, $sformatf("error %0d, %s", err, trial));
    end else begin
      miss(CHECK_RESPONSE, $sformatf("no response to the pending access within %0d ring cycles, %s",
                                     RESPONSE_BOUND, trial));
    end

    // responses and core requests with no access behind them
    if (strays > 0 || unknown_done)
      miss(CHECK_STRAY, $sformatf("%0d responses before the first access%s, %s", strays,
                                  unknown_done ? ", ring_done unknown" : "", trial));
    else if (answers[SLOT_PENDING] > 1 || answers[SLOT_READ] > 1 || answers[SLOT_WRITE] > 1)
      miss(CHECK_STRAY, $sformatf("responses to the pending access %0d, read %0d, write %0d, %s",
                                  answers[SLOT_PENDING], answers[SLOT_READ], answers[SLOT_WRITE], trial));
    else if (unknown > 0 || bad_requests > 0)
      miss(CHECK_STRAY, $sformatf("core took %0d requests with no access and %0d during an access, %s",
                                  unknown, bad_requests, trial));
    else
      hit(CHECK_STRAY);

    // accesses after the release
    if (answers[SLOT_PENDING] == 0) begin
      miss(CHECK_RECOVERY, $sformatf("not run, the pending access is still unanswered, %s", trial));
    end else begin
      why = access_fault(SLOT_READ, 1'b0, READ_ADDR, 16'd0);
      if (why != "") begin
        why = {"read ", why};
      end else begin
        why = access_fault(SLOT_WRITE, 1'b1, WRITE_ADDR, WRITE_DATA);
        if (why != "") why = {"write ", why};
      end
      if (why == "") hit(CHECK_RECOVERY);
      else miss(CHECK_RECOVERY, $sformatf("%s, %s", why, trial));
    end

    // core_ready after the release
    if (check_ready) begin
      if (ready_first === 1'b0 && ready_second === 1'b1) hit(CHECK_RELEASE);
      else miss(CHECK_RELEASE, $sformatf("core_ready %b, %b at the first and second ring edges after the release, %s",
                                         ready_first, ready_second, trial));
    end
  endtask

  // ----------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------

  task sweep(input int latency_index, input logic write, input int phase_index);
    int               response_edge;
    int               first_combinations;
    logic [FLOPS-1:0] first_diff;
    string            kind;
    string            trial;
    int               count;

    latency    = latencies[latency_index];
    core_phase = core_phases[phase_index];
    kind       = write ? "write" : "read";

    // reference without a reset, which sets the last split edge
    split_edge  = -1;
    combination = 0;
    run_trial(write);
    trial = $sformatf("%s latency %0d core phase %0.1f ns, no reset", kind, latency, core_phase);
    judge(trial, 0, write);
    response_edge = answers[SLOT_PENDING] > 0 ? answer_edge[SLOT_PENDING] : START_EDGE + 2;

    count = 0;
    for (int h = 0; h < HOLDS; h++) begin
      hold = holds[h];
      for (int e = START_EDGE - EDGES_BEFORE; e <= response_edge + EDGES_AFTER; e++) begin
        split_edge         = e;
        first_combinations = 1;
        for (int c = 0; c < first_combinations; c++) begin
          combination = c;
          run_trial(write);
          if (c == 0) begin
            first_combinations = combinations;
            first_diff         = split_diff;
          end
          trial = $sformatf("%s latency %0d core phase %0.1f ns hold %0d edge %s (%s), continue %s, split%s",
                            kind, latency, core_phase, hold, signed_text(e - START_EDGE),
                            state_name[split_state], continuing ? "B" : "A", split_text);
          if (abandon || split_diff !== first_diff) begin
            miss(CHECK_SWEEP, $sformatf("run %0d split otherwise than run 0, %s", c, trial));
          end else if (split_missed) begin
            miss(CHECK_SWEEP, $sformatf("split flops not loaded, %s", trial));
          end else begin
            judge(trial, 1, write);
            state_count[split_state]++;
            trials++;
            count++;
          end
        end
      end
    end
    $display("Sweep %-5s latency %2d core phase %0.1f ns: edges %s to %s, %0d trials", kind, latency,
             core_phase, signed_text(-EDGES_BEFORE), signed_text(response_edge + EDGES_AFTER - START_EDGE), count);
  endtask

  task report();
    int total_passed;
    int total_failed;
    total_passed = 0;
    total_failed = 0;
    for (int p = 0; p < STATES; p++) begin
      $display("State %-38s %0d trials", state_name[p], state_count[p]);
      if (state_count[p] == 0) miss(CHECK_SWEEP, $sformatf("no split with the bridge in %s", state_name[p]));
    end
    if (failures[CHECK_SWEEP] == 0) passes[CHECK_SWEEP] = trials;
    for (int k = 0; k < CHECKS; k++) begin
      if (failures[k] == 0 && passes[k] > 0) begin
        $display("PASS %-9s %0d trials", check_name[k], passes[k]);
        total_passed++;
      end else begin
        if (failures[k] == 0) $display("FAIL %s nothing checked", check_name[k]);
        else $display("FAIL %s %0d of %0d trials", check_name[k], failures[k], failures[k] + passes[k]);
        total_failed++;
      end
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    checks_failed = total_failed;
  endtask

  initial begin : main
    void'($value$plusargs("report_limit=%d", report_limit));
    #(1.0);
    for (int l = 0; l < LATENCIES; l++) begin
      for (int p = 0; p < PHASES; p++) begin
        sweep(l, 1'b0, p);
        sweep(l, 1'b1, p);
      end
    end
    $display("Trials %0d, simulated %0.1f us", trials, $realtime / 1000.0);
    $display("Retaken %0d trials, the core took the pending access again after a reset shorter than %0.0f ns",
             retaken, RESET_MIN_NS);
    report();
    if (checks_failed > 0) $fatal(1, "%0d checks failed", checks_failed);
    $finish;
  end

endmodule
