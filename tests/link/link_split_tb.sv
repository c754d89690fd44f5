// ----------------------------------------------------------------
// link_split_tb.sv    Exchange link split at a neighbour's reset edge
// ----------------------------------------------------------------

`timescale 1ns/1ps

module link_split_tb;

  // ----------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------

  localparam real CORE_PERIOD   = 7.518;
  localparam real SKEW          = 0.1;
  localparam real RESET_MIN_NS  = 160.0;
  localparam bit  EAST          = 1'b1;
  localparam int  SET_WORDS     = 65;
  localparam int  DATA_WORDS    = 64;
  localparam int  BUILD_EDGE    = 4;
  localparam int  START_EDGE    = 4;
  localparam int  RESTART_EDGES = 3;
  localparam int  IDLE_EDGES    = 8;
  localparam int  QUIET_EDGES   = 16;
  localparam int  PHASE_LIMIT   = 2000;
  localparam int  TAKES         = 512;
  localparam int  SERIALS       = 4;
  localparam int  COPIES        = 3;

  localparam int  HOLDS  = 2;
  localparam int  MODES  = 2;
  localparam int  MASKS  = 9;
  localparam int  GROUPS = 30;
  localparam int  NARROW = 8;

  localparam logic       SEND_ODD  = EAST;
  localparam logic [1:0] SEND_PAIR = EAST ? 2'd3 : 2'd0;
  localparam logic       KEEP_ODD  = ~EAST;

  localparam logic [31:0] POISON = 32'h0BAD_0BAD;
  localparam logic [31:0] STALE  = 32'h2D2D_2D2D;

  localparam int SIDE_SEND    = 0;
  localparam int SIDE_RECEIVE = 1;
  localparam int MODE_STEADY  = 0;
  localparam int MODE_STALLED = 1;

  int          holds [HOLDS];
  logic [31:0] masks [MASKS];
  int          report_limit = 10;

  // 22 core cycles is the shortest reset that the specification allows.
  // The last masks are xorshift words from a fixed seed.
  initial begin
    logic [31:0] state;
    holds[0] = 22;
    holds[1] = 64;
    masks[0] = 32'h0000_0000;
    masks[1] = 32'hFFFF_FFFF;
    masks[2] = 32'h0000_FFFF;
    masks[3] = 32'hFFFF_0000;
    masks[4] = 32'h5555_5555;
    masks[5] = 32'hAAAA_AAAA;
    state = 32'h1D87_2B41;
    for (int m = 6; m < MASKS; m++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      masks[m] = state;
    end
  end

  // ----------------------------------------------------------------
  // Set words
  // ----------------------------------------------------------------

  // Each data word holds a code, serial * 64 + index, scrambled into both
  // knot fields, with bits 31 and 15 clear. The low field's multiplier is
  // odd, so its inverse modulo 2**15 gives the code back.
  localparam logic [14:0] CODE_SCALE  = 15'h4E6D;
  localparam logic [14:0] CODE_OFFSET = 15'h1234;

  logic [14:0] code_inverse;

  initial begin
    code_inverse = CODE_SCALE;
    repeat (4) code_inverse = 15'(code_inverse * (15'd2 - CODE_SCALE * code_inverse));
  end

  function automatic logic [31:0] data_word(input int serial, input int index);
    logic [14:0] code;
    code = 15'(serial * DATA_WORDS + index);
    return {1'b0, 15'((code + 15'd7) * 15'h2B17) ^ 15'h5A5A, 1'b0, 15'(code * CODE_SCALE + CODE_OFFSET)};
  endfunction

  function automatic logic [31:0] header_word(input int number);
    return {1'b1, 23'd0, 8'(number)};
  endfunction

  // Serial * 64 + index of a data word, -1 for any other word
  function automatic int code_of(input logic [31:0] word);
    logic [14:0] code;
    if ($isunknown(word)) return -1;
    code = 15'((word[14:0] - CODE_OFFSET) * code_inverse);
    if (code >= SERIALS * DATA_WORDS) return -1;
    if (data_word(code / DATA_WORDS, code % DATA_WORDS) !== word) return -1;
    return code;
  endfunction

  // 0 for the header, 1 to 64 for the data words, -1 for no word of the set
  function automatic int word_index(input logic [31:0] word, input int serial, input int number);
    int code;
    if (word === header_word(number)) return 0;
    code = code_of(word);
    if (code < 0 || code / DATA_WORDS != serial) return -1;
    return code % DATA_WORDS + 1;
  endfunction

  function automatic logic [31:0] set_word(input int serial, input int number, input int index);
    if (index == 0) return header_word(number);
    return data_word(serial, index - 1);
  endfunction

  function automatic string word_name(input int index);
    if (index == 0) return "header";
    return $sformatf("data word %0d", index - 1);
  endfunction

  // ----------------------------------------------------------------
  // Clock, own reset and shared stimulus
  // ----------------------------------------------------------------

  // The clock is stopped between trials and restarted at the same phase,
  // so every run of one sweep is identical up to the split.
  logic        clk_core     = 1'b0;
  logic [1:0]  running      = 2'b11;
  logic        rst_n        = 1'b1;
  logic        build_done   = 1'b0;
  logic        frame_start  = 1'b0;
  logic        b_ready      = 1'b1;
  logic [1:0]  b_down       = 2'b00;
  logic        a_valid      = 1'b0;
  logic [31:0] a_data       = '0;
  logic [1:0]  a_down       = 2'b00;
  logic        rd_allow     = 1'b1;
  logic        wr_allow     = 1'b1;
  int          build_serial = 0;
  bit          continuing   = 0;

  // ----------------------------------------------------------------
  // Environments new and old
  // ----------------------------------------------------------------

  // The neighbour's reset reaches environment 0 before the split edge and
  // environment 1 after it, so 0 holds the new value of every flop that
  // reads the port, and 1 the old one.
  for (genvar e = 0; e < 2; e++) begin : env
    wire         clk      = clk_core & running[e];
    wire         tx_ready = b_ready & ~b_down[e];
    wire         rx_valid = a_valid & ~a_down[e];
    wire         tx_valid;
    wire  [31:0] tx_data;
    wire         rx_ready;
    wire         tx_rd_req;
    wire  [1:0]  tx_rd_bank;
    wire  [7:0]  tx_rd_addr;
    wire         tx_rd_gnt = tx_rd_req & rd_allow;
    logic [31:0] tx_rd_data;
    wire         rx_wr_req;
    wire  [1:0]  rx_wr_bank;
    wire  [7:0]  rx_wr_addr;
    wire  [31:0] rx_wr_data;
    wire         rx_wr_gnt = rx_wr_req & wr_allow;
    wire         nbr_avail;
    wire  [1:0]  nbr_copy;
    wire  [7:0]  set_in_use;
    wire  [7:0]  sets_completed;
    wire         set_complete;

    exchange_link #(.EAST(EAST)) dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (1'b0),
      .enable         (1'b1),
      .frame_start    (frame_start),
      .build_done     (build_done),
      .tx_valid       (tx_valid),
      .tx_data        (tx_data),
      .tx_ready       (tx_ready),
      .rx_valid       (rx_valid),
      .rx_data        (a_data),
      .rx_ready       (rx_ready),
      .tx_rd_req      (tx_rd_req),
      .tx_rd_bank     (tx_rd_bank),
      .tx_rd_addr     (tx_rd_addr),
      .tx_rd_gnt      (tx_rd_gnt),
      .tx_rd_data     (tx_rd_data),
      .rx_wr_req      (rx_wr_req),
      .rx_wr_bank     (rx_wr_bank),
      .rx_wr_addr     (rx_wr_addr),
      .rx_wr_data     (rx_wr_data),
      .rx_wr_gnt      (rx_wr_gnt),
      .nbr_avail      (nbr_avail),
      .nbr_copy       (nbr_copy),
      .set_in_use     (set_in_use),
      .sets_completed (sets_completed),
      .set_complete   (set_complete),
      .frame_started  ()
    );

    // ----------------------------------------------------------------
    // Curve store side
    // ----------------------------------------------------------------

    // Read data is driven between the first and second edge after the
    // grant and holds a poison word otherwise.
    logic [31:0] read_stage;
    int          bad_reads;

    always @(posedge clk) begin
      if (tx_rd_req === 1'b1 && tx_rd_gnt === 1'b1) begin
        if (tx_rd_bank[0] === SEND_ODD && tx_rd_addr[7] === 1'b0 && tx_rd_addr[5:4] === SEND_PAIR) begin
          read_stage <= data_word(build_serial, {tx_rd_addr[6], tx_rd_bank[1], tx_rd_addr[3:0]});
        end else begin
          read_stage <= POISON;
          bad_reads++;
        end
      end else begin
        read_stage <= POISON;
      end
      tx_rd_data <= read_stage;
    end

    // ----------------------------------------------------------------
    // Split flops
    // ----------------------------------------------------------------

    function automatic logic [31:0] flop(input int g);
      case (g)
        0:       return 32'(dut.send_open);
        1:       return 32'(dut.send_index);
        2:       return 32'(dut.send_number);
        3:       return 32'(dut.fetch_wait);
        4:       return 32'(dut.fetch_arrive);
        5:       return 32'(dut.fetch_full);
        6:       return dut.fetch_word;
        7:       return 32'(dut.tx_valid);
        8:       return 32'(dut.tx_skid_valid);
        9:       return dut.tx_data;
        10:      return dut.tx_skid_data;
        11:      return 32'(dut.word_valid);
        12:      return 32'(dut.rx_skid_valid);
        13:      return 32'(dut.rx_ready);
        14:      return dut.word_data;
        15:      return dut.rx_skid_data;
        16:      return 32'(dut.recv_open);
        17:      return 32'(dut.recv_index);
        18:      return 32'(dut.recv_number);
        19:      return 32'(dut.nbr_copy);
        20:      return 32'(dut.newest_copy);
        21:      return 32'(dut.recv_copy);
        22:      return 32'(dut.newer_ready);
        23:      return 32'(dut.newest_number);
        24:      return 32'(dut.set_in_use);
        25:      return 32'(dut.delivered);
        26:      return 32'(dut.nbr_avail);
        27:      return 32'(dut.sets_completed);
        28:      return 32'(dut.set_complete);
        default: return 32'(dut.frame_open);
      endcase
    endfunction

    logic [31:0] loaded;

    // A released variable keeps the forced value until its flop loads
    // again, so each force is released at once.
    task load(input int g, input logic [31:0] value);
      loaded = value;
      case (g)
        0:  begin force dut.send_open      = loaded[0];    release dut.send_open;      end
        1:  begin force dut.send_index     = loaded[6:0];  release dut.send_index;     end
        2:  begin force dut.send_number    = loaded[7:0];  release dut.send_number;    end
        3:  begin force dut.fetch_wait     = loaded[0];    release dut.fetch_wait;     end
        4:  begin force dut.fetch_arrive   = loaded[0];    release dut.fetch_arrive;   end
        5:  begin force dut.fetch_full     = loaded[0];    release dut.fetch_full;     end
        6:  begin force dut.fetch_word     = loaded;       release dut.fetch_word;     end
        7:  begin force dut.tx_valid       = loaded[0];    release dut.tx_valid;       end
        8:  begin force dut.tx_skid_valid  = loaded[0];    release dut.tx_skid_valid;  end
        9:  begin force dut.tx_data        = loaded;       release dut.tx_data;        end
        10: begin force dut.tx_skid_data   = loaded;       release dut.tx_skid_data;   end
        11: begin force dut.word_valid     = loaded[0];    release dut.word_valid;     end
        12: begin force dut.rx_skid_valid  = loaded[0];    release dut.rx_skid_valid;  end
        13: begin force dut.rx_ready       = loaded[0];    release dut.rx_ready;       end
        14: begin force dut.word_data      = loaded;       release dut.word_data;      end
        15: begin force dut.rx_skid_data   = loaded;       release dut.rx_skid_data;   end
        16: begin force dut.recv_open      = loaded[0];    release dut.recv_open;      end
        17: begin force dut.recv_index     = loaded[5:0];  release dut.recv_index;     end
        18: begin force dut.recv_number    = loaded[7:0];  release dut.recv_number;    end
        19: begin force dut.nbr_copy       = loaded[1:0];  release dut.nbr_copy;       end
        20: begin force dut.newest_copy    = loaded[1:0];  release dut.newest_copy;    end
        21: begin force dut.recv_copy      = loaded[1:0];  release dut.recv_copy;      end
        22: begin force dut.newer_ready    = loaded[0];    release dut.newer_ready;    end
        23: begin force dut.newest_number  = loaded[7:0];  release dut.newest_number;  end
        24: begin force dut.set_in_use     = loaded[7:0];  release dut.set_in_use;     end
        25: begin force dut.delivered      = loaded[0];    release dut.delivered;      end
        26: begin force dut.nbr_avail      = loaded[0];    release dut.nbr_avail;      end
        27: begin force dut.sets_completed = loaded[7:0];  release dut.sets_completed; end
        28: begin force dut.set_complete   = loaded[0];    release dut.set_complete;   end
        default: begin force dut.frame_open = loaded[0]; release dut.frame_open; end
      endcase
    endtask

    // The data flops have no reset. They start each trial with the same
    // stale word, so that the last trial cannot tell the environments
    // apart.
    task clear();
      load(6, STALE);
      load(9, STALE);
      load(10, STALE);
      load(14, STALE);
      load(15, STALE);
      read_stage = POISON;
      tx_rd_data = POISON;
      bad_reads  = 0;
    endtask
  end

  string group_name  [GROUPS];
  int    group_width [GROUPS];

  initial begin
    group_name[0]  = "send_open";      group_width[0]  = 1;
    group_name[1]  = "send_index";     group_width[1]  = 7;
    group_name[2]  = "send_number";    group_width[2]  = 8;
    group_name[3]  = "fetch_wait";     group_width[3]  = 1;
    group_name[4]  = "fetch_arrive";   group_width[4]  = 1;
    group_name[5]  = "fetch_full";     group_width[5]  = 1;
    group_name[6]  = "fetch_word";     group_width[6]  = 32;
    group_name[7]  = "tx_valid";       group_width[7]  = 1;
    group_name[8]  = "tx_skid_valid";  group_width[8]  = 1;
    group_name[9]  = "tx_data";        group_width[9]  = 32;
    group_name[10] = "tx_skid_data";   group_width[10] = 32;
    group_name[11] = "word_valid";     group_width[11] = 1;
    group_name[12] = "rx_skid_valid";  group_width[12] = 1;
    group_name[13] = "rx_ready";       group_width[13] = 1;
    group_name[14] = "word_data";      group_width[14] = 32;
    group_name[15] = "rx_skid_data";   group_width[15] = 32;
    group_name[16] = "recv_open";      group_width[16] = 1;
    group_name[17] = "recv_index";     group_width[17] = 6;
    group_name[18] = "recv_number";    group_width[18] = 8;
    group_name[19] = "nbr_copy";       group_width[19] = 2;
    group_name[20] = "newest_copy";    group_width[20] = 2;
    group_name[21] = "recv_copy";      group_width[21] = 2;
    group_name[22] = "newer_ready";    group_width[22] = 1;
    group_name[23] = "newest_number";  group_width[23] = 8;
    group_name[24] = "set_in_use";     group_width[24] = 8;
    group_name[25] = "delivered";      group_width[25] = 1;
    group_name[26] = "nbr_avail";      group_width[26] = 1;
    group_name[27] = "sets_completed"; group_width[27] = 8;
    group_name[28] = "set_complete";   group_width[28] = 1;
    group_name[29] = "frame_open";     group_width[29] = 1;
  end

  // ----------------------------------------------------------------
  // Ports of the environment that runs on
  // ----------------------------------------------------------------

  wire        live_tx_valid       = continuing ? env[1].tx_valid       : env[0].tx_valid;
  wire [31:0] live_tx_data        = continuing ? env[1].tx_data        : env[0].tx_data;
  wire        live_tx_ready       = continuing ? env[1].tx_ready       : env[0].tx_ready;
  wire        live_rx_ready       = continuing ? env[1].rx_ready       : env[0].rx_ready;
  wire        live_rx_wr_req      = continuing ? env[1].rx_wr_req      : env[0].rx_wr_req;
  wire        live_rx_wr_gnt      = continuing ? env[1].rx_wr_gnt      : env[0].rx_wr_gnt;
  wire [1:0]  live_rx_wr_bank     = continuing ? env[1].rx_wr_bank     : env[0].rx_wr_bank;
  wire [7:0]  live_rx_wr_addr     = continuing ? env[1].rx_wr_addr     : env[0].rx_wr_addr;
  wire [31:0] live_rx_wr_data     = continuing ? env[1].rx_wr_data     : env[0].rx_wr_data;
  wire        live_set_complete   = continuing ? env[1].set_complete   : env[0].set_complete;
  wire [7:0]  live_sets_completed = continuing ? env[1].sets_completed : env[0].sets_completed;
  wire [1:0]  live_nbr_copy       = continuing ? env[1].nbr_copy       : env[0].nbr_copy;
  wire        live_nbr_avail      = continuing ? env[1].nbr_avail      : env[0].nbr_avail;
  wire [7:0]  live_set_in_use     = continuing ? env[1].set_in_use     : env[0].set_in_use;

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  localparam int CHECK_REFERENCE = 0;
  localparam int CHECK_PORT      = 1;
  localparam int CHECK_WORDS     = 2;
  localparam int CHECK_NEXT      = 3;
  localparam int CHECK_READS     = 4;
  localparam int CHECK_WRITES    = 5;
  localparam int CHECK_SETS      = 6;
  localparam int CHECK_RECOVERY  = 7;
  localparam int CHECK_SWEEP     = 8;
  localparam int CHECKS          = 9;

  int    passes     [CHECKS];
  int    failures   [CHECKS];
  string check_name [CHECKS];
  int    trials        = 0;
  int    checks_failed = 0;

  initial begin
    check_name[CHECK_REFERENCE] = "reference";
    check_name[CHECK_PORT]      = "port";
    check_name[CHECK_WORDS]     = "words";
    check_name[CHECK_NEXT]      = "next";
    check_name[CHECK_READS]     = "reads";
    check_name[CHECK_WRITES]    = "writes";
    check_name[CHECK_SETS]      = "sets";
    check_name[CHECK_RECOVERY]  = "recovery";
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

  // Link state at the split edge, before the neighbour's reset
  localparam int STATE_SEND_EMPTY  = 0;
  localparam int STATE_SEND_HEADER = 1;
  localparam int STATE_SEND_DATA   = 2;
  localparam int STATE_SEND_PUSH   = 3;
  localparam int STATE_SEND_SKID   = 4;
  localparam int STATE_SEND_HELD   = 5;
  localparam int STATE_RECV_QUIET  = 6;
  localparam int STATE_RECV_HELD   = 7;
  localparam int STATE_RECV_HEADER = 8;
  localparam int STATE_RECV_OPEN   = 9;
  localparam int STATE_RECV_FULL   = 10;
  localparam int STATES            = 11;

  string state_name  [STATES];
  int    state_count [STATES];

  initial begin
    state_name[STATE_SEND_EMPTY]  = "send, port empty";
    state_name[STATE_SEND_HEADER] = "send, header taken";
    state_name[STATE_SEND_DATA]   = "send, data word taken, skid empty";
    state_name[STATE_SEND_PUSH]   = "send, data word taken, word pushed";
    state_name[STATE_SEND_SKID]   = "send, data word taken, skid full";
    state_name[STATE_SEND_HELD]   = "send, word held by tx_ready";
    state_name[STATE_RECV_QUIET]  = "receive, no word offered";
    state_name[STATE_RECV_HELD]   = "receive, word held by rx_ready";
    state_name[STATE_RECV_HEADER] = "receive, header taken";
    state_name[STATE_RECV_OPEN]   = "receive, data word taken, register free";
    state_name[STATE_RECV_FULL]   = "receive, data word taken, register full";
    for (int s = 0; s < STATES; s++) state_count[s] = 0;
  end

  // ----------------------------------------------------------------
  // Trial state
  // ----------------------------------------------------------------

  real   t0;
  int    side;
  int    mode;
  int    hold;
  int    edge_index;
  int    split_edge;
  int    release_edge;
  int    combination;
  int    combinations;
  bit    abandon;
  bit    split_done;
  bit    split_missed;
  int    split_state;
  bit    split_diff [GROUPS];
  string split_text;

  // send side
  int          takes;
  logic [31:0] take_word [TAKES];
  int          take_edge [TAKES];
  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;
  int          idle_edges;
  int          port_faults;
  string       port_fault;
  bit          ambiguous;
  int          ambiguous_index;
  int          second_build;

  // receive side, A's sender
  int a_serial;
  int a_next;
  int a_number;
  int a_last_serial;
  int a_start_edge;
  int a_port_serial;
  int a_port_index;
  bit a_offered   [SERIALS * SET_WORDS];
  int a_take_edge [SERIALS * SET_WORDS];
  int quiet_edges;

  // receive side, curve store and copies
  int         written        [SERIALS * DATA_WORDS];
  int         stored         [COPIES * DATA_WORDS];
  int         copy_of        [SERIALS];
  int         completed      [SERIALS];
  int         completed_copy [SERIALS];
  int         completions;
  int         newest_seen;
  int         last_copy;
  int         write_faults;
  string      write_fault;
  int         set_faults;
  string      set_fault;
  logic [7:0] final_in_use;
  logic [1:0] final_copy;
  logic       final_avail;

  function automatic real edge_time(input int n);
    return t0 + CORE_PERIOD / 2.0 + n * CORE_PERIOD;
  endfunction

  function automatic bit in_reset(input int n);
    return split_edge >= 0 && n >= split_edge && n <= release_edge;
  endfunction

  // ----------------------------------------------------------------
  // Neighbour models and monitors
  // ----------------------------------------------------------------

  // Each runs at a clock edge on the values before it, and drives the
  // next cycle's inputs as flops of the neighbour and the store would.
  task drive_patterns();
    int n;
    n = edge_index + 1;
    if (side == SIDE_SEND && mode == MODE_STALLED) begin
      b_ready  <= (n % 7) < 3;
      rd_allow <= (n % 5) != 4;
    end else begin
      b_ready  <= 1'b1;
      rd_allow <= 1'b1;
    end
    if (side == SIDE_RECEIVE && mode == MODE_STALLED) wr_allow <= (n % 7) >= 2;
    else wr_allow <= 1'b1;
  endtask

  function automatic void port_miss(input string message);
    if (port_faults == 0) port_fault = message;
    port_faults++;
  endfunction

  // Interface, section 1.3, at every edge but the one after the split,
  // where tx_ready was both high and low
  task watch_send();
    logic        valid;
    logic        ready;
    logic [31:0] data;
    valid = live_tx_valid;
    ready = live_tx_ready;
    data  = live_tx_data;

    if (valid !== 1'b0 && valid !== 1'b1) port_miss($sformatf("tx_valid unknown at edge %0d", edge_index));
    if (edge_index > 0 && edge_index - 1 != split_edge && last_valid === 1'b1 && last_ready === 1'b0) begin
      if (valid !== 1'b1)
        port_miss($sformatf("tx_valid withdrawn at edge %0d while tx_ready low", edge_index));
      else if (data !== last_data)
        port_miss($sformatf("tx_data changed from %h to %h at edge %0d while tx_ready low",
                            last_data, data, edge_index));
    end
    last_valid = valid;
    last_ready = ready;
    last_data  = data;

    if (edge_index != split_edge && valid === 1'b1 && ready === 1'b1 && takes < TAKES) begin
      take_word[takes] = data;
      take_edge[takes] = edge_index;
      takes++;
    end
    if (valid === 1'b1) idle_edges = 0;
    else idle_edges++;
  endtask

  function automatic string stored_text(input int code);
    if (code < 0) return "nothing";
    return $sformatf("data word %0d of set %0d", code % DATA_WORDS, code / DATA_WORDS);
  endfunction

  function automatic void write_miss(input string message);
    if (write_faults == 0) write_fault = message;
    write_faults++;
  endfunction

  function automatic void set_miss(input string message);
    if (set_faults == 0) set_fault = message;
    set_faults++;
  endfunction

  task watch_receive();
    bit          taken;
    int          code;
    int          serial;
    int          index;
    int          copy;
    int          first;
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic [31:0] data;

    // A's sender, idle from the split edge to its release and restarting
    // with set 2, numbered 0, a few cycles after it
    if (in_reset(edge_index)) begin
      if (edge_index == split_edge) begin
        a_serial      = 1;
        a_last_serial = 2;
        a_next        = SET_WORDS;
        a_number      = -1;
        a_start_edge  = release_edge + RESTART_EDGES;
      end
      a_valid <= 1'b0;
    end else begin
      taken = (a_valid === 1'b1 && live_rx_ready === 1'b1);
      if (taken) a_take_edge[a_port_serial * SET_WORDS + a_port_index] = edge_index;
      if (a_valid !== 1'b1 || taken) begin
        if (a_next == SET_WORDS && a_serial < a_last_serial && edge_index + 1 >= a_start_edge) begin
          a_serial++;
          a_next = 0;
          a_number++;
        end
        if (a_next < SET_WORDS && a_serial >= 0 && edge_index + 1 >= a_start_edge &&
            !(mode == MODE_STALLED && (edge_index + 1) % 6 == 5)) begin
          a_valid       <= 1'b1;
          a_data        <= a_next == 0 ? header_word(a_number) : data_word(a_serial, a_next - 1);
          a_port_serial  = a_serial;
          a_port_index   = a_next;
          a_offered[a_serial * SET_WORDS + a_next] = 1;
          a_next++;
        end else begin
          a_valid <= 1'b0;
        end
      end
    end
    if (a_serial == a_last_serial && a_next == SET_WORDS && a_valid === 1'b0 && !in_reset(edge_index))
      quiet_edges++;
    else
      quiet_edges = 0;

    // sets completed, Block Specification, section 6.3
    if (live_set_complete === 1'b1) begin
      completions++;
      first = stored[last_copy * DATA_WORDS];
      serial = first < 0 ? -1 : first / DATA_WORDS;
      for (int i = 0; i < DATA_WORDS; i++) begin
        if (serial < 0 || stored[last_copy * DATA_WORDS + i] != serial * DATA_WORDS + i) begin
          set_miss($sformatf("set completed at edge %0d in copy %0d holds %s at data word %0d", edge_index,
                             last_copy, stored_text(stored[last_copy * DATA_WORDS + i]), i));
          serial = -1;
          break;
        end
      end
      if (live_sets_completed !== 8'(completions))
        set_miss($sformatf("sets_completed %0d at edge %0d after %0d completed sets", live_sets_completed,
                           edge_index, completions));
      if (serial >= 0) begin
        completed[serial]++;
        completed_copy[serial] = last_copy;
      end
      newest_seen = last_copy;
    end

    // writes, into a copy neither in use nor the newest complete one
    if (live_rx_wr_req === 1'b1 && live_rx_wr_gnt === 1'b1) begin
      bank = live_rx_wr_bank;
      addr = live_rx_wr_addr;
      data = live_rx_wr_data;
      code = code_of(data);
      if (code < 0) begin
        write_miss($sformatf("word %h written at bank %0d address %h at edge %0d is no word of A's sets",
                             data, bank, addr, edge_index));
      end else begin
        serial = code / DATA_WORDS;
        index  = code % DATA_WORDS;
        copy   = addr[6:5];
        if (!a_offered[serial * SET_WORDS + index + 1])
          write_miss($sformatf("data word %0d of set %0d written at edge %0d, which A has not sent",
                               index, serial, edge_index));
        else if (bank !== {index[4], KEEP_ODD} || addr[7] !== 1'b1 || addr[4] !== index[5] ||
                 addr[3:0] !== index[3:0] || copy == COPIES)
          write_miss($sformatf("data word %0d of set %0d written at bank %0d address %h at edge %0d",
                               index, serial, bank, addr, edge_index));
        else if (written[code] > 0)
          write_miss($sformatf("data word %0d of set %0d written again at edge %0d", index, serial, edge_index));
        else if (copy == live_nbr_copy || copy == newest_seen)
          write_miss($sformatf("data word %0d of set %0d written at edge %0d into copy %0d, in use %0d, newest %0d",
                               index, serial, edge_index, copy, live_nbr_copy, newest_seen));
        else if (copy_of[serial] >= 0 && copy_of[serial] != copy)
          write_miss($sformatf("data word %0d of set %0d written at edge %0d into copy %0d, the set began in copy %0d",
                               index, serial, edge_index, copy, copy_of[serial]));
        written[code]++;
        if (copy < COPIES) begin
          stored[copy * DATA_WORDS + index] = code;
          if (copy_of[serial] < 0) copy_of[serial] = copy;
          if (index == DATA_WORDS - 1) last_copy = copy;
        end
      end
    end
  endtask

  task step();
    @(posedge clk_core);
    edge_index++;
    if (side == SIDE_SEND) watch_send();
    else watch_receive();
    drive_patterns();
    if (edge_index == release_edge) begin
      b_down <= 2'b00;
      a_down <= 2'b00;
    end
  endtask

  // ----------------------------------------------------------------
  // Neighbour reset and split
  // ----------------------------------------------------------------

  function automatic int state_now();
    if (side == SIDE_SEND) begin
      if (env[0].tx_valid !== 1'b1)  return STATE_SEND_EMPTY;
      if (b_ready !== 1'b1)          return STATE_SEND_HELD;
      if (env[0].tx_data[31])        return STATE_SEND_HEADER;
      if (env[0].dut.tx_skid_valid)  return STATE_SEND_SKID;
      if (env[0].dut.push)           return STATE_SEND_PUSH;
      return STATE_SEND_DATA;
    end
    if (a_valid !== 1'b1)            return STATE_RECV_QUIET;
    if (env[0].rx_ready !== 1'b1)    return STATE_RECV_HELD;
    if (a_data[31])                  return STATE_RECV_HEADER;
    if (env[0].dut.rx_open)          return STATE_RECV_OPEN;
    return STATE_RECV_FULL;
  endfunction

  function automatic string env_name(input bit old);
    if (old) return "old";
    return "new";
  endfunction

  function automatic string flop_name(input int g, input int i);
    if (group_width[g] == 1) return group_name[g];
    return $sformatf("%s[%0d]", group_name[g], i);
  endfunction

  // Bit 0 of the combination picks the environment that runs on. Each
  // further digit takes, for one differing flop, its own or the other
  // value, and for a differing data register one of the masks, whose
  // set bits come from the other environment.
  task split();
    logic [31:0] new_value [GROUPS];
    logic [31:0] old_value [GROUPS];
    logic [31:0] value     [GROUPS];
    logic [31:0] own;
    logic [31:0] other;
    logic [31:0] mask;
    logic [31:0] differ;
    int          choice;
    int          count;

    count = 1;
    for (int g = 0; g < GROUPS; g++) begin
      new_value[g]  = env[0].flop(g);
      old_value[g]  = env[1].flop(g);
      split_diff[g] = (new_value[g] !== old_value[g]);
      if (split_diff[g]) begin
        if (group_width[g] > NARROW) begin
          count = count * MASKS;
        end else begin
          for (int i = 0; i < group_width[g]; i++)
            if (new_value[g][i] !== old_value[g][i]) count = count * 2;
        end
      end
    end
    combinations = 2 * count;
    if (combination >= combinations) begin
      abandon = 1;
      return;
    end

    choice     = combination >> 1;
    split_text = "";
    for (int g = 0; g < GROUPS; g++) begin
      own      = continuing ? old_value[g] : new_value[g];
      other    = continuing ? new_value[g] : old_value[g];
      value[g] = own;
      differ   = new_value[g] ^ old_value[g];
      if (split_diff[g] && group_width[g] > NARROW) begin
        mask   = masks[choice % MASKS];
        choice = choice / MASKS;
        for (int i = 0; i < 32; i++) if (mask[i]) value[g][i] = other[i];
        if (!continuing) mask = ~mask;
        mask = mask & differ;
        if (mask == '0) split_text = $sformatf("%s %s=old", split_text, group_name[g]);
        else if (mask == differ) split_text = $sformatf("%s %s=new", split_text, group_name[g]);
        else split_text = $sformatf("%s %s=new in %h", split_text, group_name[g], mask);
      end else if (split_diff[g]) begin
        for (int i = 0; i < group_width[g]; i++) begin
          if (new_value[g][i] !== old_value[g][i]) begin
            if (choice % 2) value[g][i] = other[i];
            split_text = $sformatf("%s %s=%s", split_text, flop_name(g, i), env_name((choice % 2) != continuing));
            choice = choice / 2;
          end
        end
      end
    end
    if (split_text.len() == 0) split_text = " none differ";

    for (int g = 0; g < GROUPS; g++) begin
      if (split_diff[g] && continuing) env[1].load(g, value[g]);
      if (split_diff[g] && !continuing) env[0].load(g, value[g]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if ((continuing ? env[1].flop(g) : env[0].flop(g)) !== value[g]) split_missed = 1;
    end
  endtask

  // The neighbour's reset falls SKEW before the split edge in new and
  // SKEW after it in old. The other environment's clock stops after the
  // split, since nothing reads it.
  task cut();
    #(edge_time(split_edge) - SKEW - $realtime);
    split_state = state_now();
    if (side == SIDE_SEND) begin
      ambiguous = (env[0].tx_valid === 1'b1 && b_ready === 1'b1);
      ambiguous_index = ambiguous ? word_index(env[0].tx_data, 0, 0) : -1;
      b_down[0] = 1'b1;
    end else begin
      a_down[0] = 1'b1;
    end
    #(2.0 * SKEW);
    if (side == SIDE_SEND) b_down[1] = 1'b1;
    else a_down[1] = 1'b1;
    #(SKEW);
    split();
    running[!continuing] = 1'b0;
    split_done = 1;
  endtask

  // ----------------------------------------------------------------
  // Trial
  // ----------------------------------------------------------------

  task start_trial();
    clk_core     = 1'b0;
    running      = 2'b11;
    rst_n        = 1'b0;
    build_done   = 1'b0;
    frame_start  = 1'b0;
    b_ready      = 1'b1;
    b_down       = 2'b00;
    a_valid      = 1'b0;
    a_data       = '0;
    a_down       = 2'b00;
    rd_allow     = 1'b1;
    wr_allow     = 1'b1;
    build_serial = 0;
    continuing   = combination & 1;
    env[0].clear();
    env[1].clear();

    release_edge    = split_edge >= 0 ? split_edge + hold : -1;
    abandon         = 0;
    combinations    = 1;
    split_done      = 0;
    split_missed    = 0;
    split_state     = 0;
    split_text      = " none differ";
    edge_index      = -1;
    takes           = 0;
    last_valid      = 1'b0;
    last_ready      = 1'b0;
    last_data       = '0;
    idle_edges      = 0;
    port_faults     = 0;
    port_fault      = "";
    ambiguous       = 0;
    ambiguous_index = -1;
    second_build    = 0;

    a_serial      = -1;
    a_next        = SET_WORDS;
    a_number      = -1;
    a_last_serial = 2;
    a_start_edge  = START_EDGE;
    a_port_serial = 0;
    a_port_index  = 0;
    quiet_edges   = 0;
    for (int s = 0; s < SERIALS; s++) begin
      copy_of[s]        = -1;
      completed[s]      = 0;
      completed_copy[s] = -1;
    end
    for (int i = 0; i < SERIALS * SET_WORDS; i++) begin
      a_offered[i]   = 0;
      a_take_edge[i] = -1;
    end
    for (int i = 0; i < SERIALS * DATA_WORDS; i++) written[i] = 0;
    for (int i = 0; i < COPIES * DATA_WORDS; i++) stored[i] = -1;
    completions  = 0;
    newest_seen  = -1;
    last_copy    = 0;
    write_faults = 0;
    write_fault  = "";
    set_faults   = 0;
    set_fault    = "";
    final_in_use = 'x;
    final_copy   = 'x;
    final_avail  = 1'bx;

    #(5.0);
    rst_n = 1'b1;
    #(5.0);
    t0 = $realtime;
    edge_index = -1;
    drive_patterns();
  endtask

  task build(input int serial);
    build_serial = serial;
    build_done <= 1'b1;
    step();
    build_done <= 1'b0;
  endtask

  // port empty for IDLE_EDGES after the release
  task settle();
    int start;
    start      = edge_index;
    idle_edges = 0;
    while (!abandon && edge_index - start < PHASE_LIMIT &&
           !(idle_edges >= IDLE_EDGES && (split_edge < 0 || edge_index > release_edge + 1))) step();
  endtask

  task run_send();
    start_trial();
    fork : clocks
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    join_none
    if (split_edge >= 0) begin
      fork : neighbour_reset
        cut();
      join_none
    end

    while (edge_index < BUILD_EDGE - 1) step();
    build(0);
    settle();
    if (!abandon) begin
      second_build = edge_index + 1;
      build(1);
      settle();
    end

    disable clocks;
    disable neighbour_reset;
    #(1.0);
  endtask

  task run_receive();
    start_trial();
    fork : clocks
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    join_none
    if (split_edge >= 0) begin
      fork : neighbour_reset
        cut();
      join_none
    end

    // A's sets, then a frame start that puts the newest set in use
    while (!abandon && edge_index < 3 * PHASE_LIMIT && quiet_edges < QUIET_EDGES) step();
    if (!abandon) begin
      frame_start <= 1'b1;
      step();
      frame_start <= 1'b0;
      step();
      final_in_use = live_set_in_use;
      final_copy   = live_nbr_copy;
      final_avail  = live_nbr_avail;
      step();
    end

    disable clocks;
    disable neighbour_reset;
    #(1.0);
  endtask

  // ----------------------------------------------------------------
  // Trial checks
  // ----------------------------------------------------------------

  // Empty when the takes from first to last are the set's words in order,
  // each once. The word on the port at the split edge may be missing,
  // and only there.
  function automatic string sequence_fault(input int first, input int last, input int serial, input int number,
                                           input int boundary, input int skip_index);
    int          expected;
    int          index;
    logic [31:0] here;
    logic [31:0] next;
    expected = 0;
    for (int t = first; t < last; t++) begin
      index = word_index(take_word[t], serial, number);
      if (index == expected) begin
        expected++;
      end else if (t == boundary && expected == skip_index && index == skip_index + 1) begin
        expected = index + 1;
      end else if (index < 0) begin
        here = set_word(serial, number, expected);
        next = set_word(serial, number, expected + 1);
        if (expected + 1 < SET_WORDS && ((take_word[t] ^ here) & (take_word[t] ^ next)) === '0)
          return $sformatf("mixed word %h taken at edge %0d, bits of the %s (%h) and the %s (%h)", take_word[t],
                           take_edge[t], word_name(expected), here, word_name(expected + 1), next);
        return $sformatf("stray word %h taken at edge %0d in place of the %s (%h)", take_word[t], take_edge[t],
                         word_name(expected), here);
      end else if (index < expected) begin
        return $sformatf("duplicate %s taken at edge %0d, after the %s", word_name(index), take_edge[t],
                         word_name(expected - 1));
      end else begin
        return $sformatf("skipped %s, the %s taken at edge %0d in its place", word_name(expected),
                         word_name(index), take_edge[t]);
      end
    end
    if (last == boundary && expected == skip_index) expected++;
    if (expected < SET_WORDS) return $sformatf("set ends without the %s", word_name(expected));
    return "";
  endfunction

  task judge_send(input string trial, input bit reset);
    int    boundary;
    int    skip_index;
    int    middle;
    int    bad_reads;
    string why;

    middle = takes;
    for (int t = 0; t < takes; t++) begin
      if (take_edge[t] > second_build) begin
        middle = t;
        break;
      end
    end
    bad_reads = continuing ? env[1].bad_reads : env[0].bad_reads;

    if (!reset) begin
      why = port_fault;
      if (why == "") why = sequence_fault(0, middle, 0, 0, -1, -1);
      if (why == "") why = sequence_fault(middle, takes, 1, 1, -1, -1);
      if (why == "" && bad_reads > 0) why = $sformatf("%0d reads outside the sent column", bad_reads);
      if (why == "") hit(CHECK_REFERENCE);
      else miss(CHECK_REFERENCE, $sformatf("%s, %s", why, trial));
      return;
    end

    boundary = takes;
    for (int t = 0; t < takes; t++) begin
      if (take_edge[t] > split_edge) begin
        boundary = t;
        break;
      end
    end
    skip_index = (ambiguous && ambiguous_index == boundary) ? ambiguous_index : -1;

    if (port_faults == 0) hit(CHECK_PORT);
    else miss(CHECK_PORT, $sformatf("%s, %s", port_fault, trial));

    why = sequence_fault(0, middle, 0, 0, boundary, skip_index);
    if (why == "") hit(CHECK_WORDS);
    else miss(CHECK_WORDS, $sformatf("%s, %s", why, trial));

    why = sequence_fault(middle, takes, 1, 1, -1, -1);
    if (why == "") hit(CHECK_NEXT);
    else miss(CHECK_NEXT, $sformatf("%s after the next build_done, %s", why, trial));

    if (bad_reads == 0) hit(CHECK_READS);
    else miss(CHECK_READS, $sformatf("%0d reads outside the sent column, %s", bad_reads, trial));
  endtask

  function automatic string recovery_fault(input int serial, input int number);
    if (completed[serial] != 1) return $sformatf("set %0d completed %0d times", serial, completed[serial]);
    if (final_in_use !== 8'(number) || final_copy !== 2'(completed_copy[serial]) || final_avail !== 1'b1)
      return $sformatf("after the frame start set_in_use %0d nbr_copy %0d nbr_avail %b, expected %0d, %0d, 1",
                       final_in_use, final_copy, final_avail, number, completed_copy[serial]);
    return "";
  endfunction

  task judge_receive(input string trial, input bit reset);
    string why;

    if (!reset) begin
      why = write_fault;
      if (why == "") why = set_fault;
      for (int s = 0; s < 2; s++)
        if (why == "" && completed[s] != 1) why = $sformatf("set %0d completed %0d times", s, completed[s]);
      if (why == "") why = recovery_fault(2, 2);
      if (why == "") hit(CHECK_REFERENCE);
      else miss(CHECK_REFERENCE, $sformatf("%s, %s", why, trial));
      return;
    end

    if (write_faults == 0) hit(CHECK_WRITES);
    else miss(CHECK_WRITES, $sformatf("%s, %s", write_fault, trial));

    if (set_faults == 0) hit(CHECK_SETS);
    else miss(CHECK_SETS, $sformatf("%s, %s", set_fault, trial));

    why = recovery_fault(2, 0);
    if (why == "") hit(CHECK_RECOVERY);
    else miss(CHECK_RECOVERY, $sformatf("%s, %s", why, trial));
  endtask

  // ----------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------

  function automatic string side_text();
    string text;
    if (side == SIDE_SEND) text = "send";
    else text = "receive";
    if (mode == MODE_STEADY) return {text, " steady"};
    return {text, " stalled"};
  endfunction

  task run_one();
    if (side == SIDE_SEND) run_send();
    else run_receive();
  endtask

  // Split edges around the header, early data words and the last data
  // words of the set, as the reference run takes them
  task sweep(input int sweep_side, input int sweep_mode);
    bit    chosen [3 * PHASE_LIMIT];
    int    window [6];
    int    first_combinations;
    bit    first_diff [GROUPS];
    bit    differs;
    int    first_edge;
    int    last_edge;
    int    count;
    string trial;

    side = sweep_side;
    mode = sweep_mode;

    split_edge  = -1;
    combination = 0;
    hold        = 0;
    run_one();
    trial = $sformatf("%s, no reset", side_text());
    if (side == SIDE_SEND) judge_send(trial, 0);
    else judge_receive(trial, 0);

    if (side == SIDE_SEND) begin
      window[0] = BUILD_EDGE - 1;
      window[1] = takes > 3 ? take_edge[3] : BUILD_EDGE + 20;
      window[2] = takes > 31 ? take_edge[30] : window[1];
      window[3] = takes > 34 ? take_edge[33] : window[1];
      window[4] = takes > 62 ? take_edge[61] : window[1];
      window[5] = takes > 64 ? take_edge[64] + 2 : window[1];
    end else begin
      window[0] = a_take_edge[SET_WORDS] - 2;
      window[1] = a_take_edge[SET_WORDS + 3];
      window[2] = a_take_edge[SET_WORDS + 30];
      window[3] = a_take_edge[SET_WORDS + 33];
      window[4] = a_take_edge[SET_WORDS + 61];
      window[5] = a_take_edge[SET_WORDS + 64] + 1;
    end
    for (int n = 0; n < 3 * PHASE_LIMIT; n++) chosen[n] = 0;
    for (int w = 0; w < 6; w += 2) begin
      if (window[w] < 0 || window[w + 1] < window[w]) begin
        miss(CHECK_SWEEP, $sformatf("no split window %0d in the reference run, %s", w / 2, side_text()));
        continue;
      end
      for (int n = window[w]; n <= window[w + 1] && n < 3 * PHASE_LIMIT; n++) chosen[n] = 1;
    end

    count      = 0;
    first_edge = -1;
    last_edge  = -1;
    for (int h = 0; h < HOLDS; h++) begin
      hold = holds[h];
      for (int e = 0; e < 3 * PHASE_LIMIT; e++) begin
        if (!chosen[e]) continue;
        if (first_edge < 0) first_edge = e;
        last_edge          = e;
        split_edge         = e;
        first_combinations = 1;
        for (int c = 0; c < first_combinations; c++) begin
          combination = c;
          run_one();
          if (c == 0) begin
            first_combinations = combinations;
            for (int g = 0; g < GROUPS; g++) first_diff[g] = split_diff[g];
          end
          differs = 0;
          for (int g = 0; g < GROUPS; g++) if (split_diff[g] != first_diff[g]) differs = 1;
          trial = $sformatf("%s hold %0d edge %0d (%s), runs on %s, split%s", side_text(), hold, e,
                            state_name[split_state], env_name(continuing), split_text);
          if (!split_done) begin
            miss(CHECK_SWEEP, $sformatf("run %0d ended before the split, %s", c, trial));
          end else if (abandon || differs) begin
            miss(CHECK_SWEEP, $sformatf("run %0d split otherwise than run 0, %s", c, trial));
          end else if (split_missed) begin
            miss(CHECK_SWEEP, $sformatf("split flops not loaded, %s", trial));
          end else begin
            if (side == SIDE_SEND) judge_send(trial, 1);
            else judge_receive(trial, 1);
            state_count[split_state]++;
            trials++;
            count++;
          end
        end
      end
    end
    $display("Sweep %-15s edges %0d to %0d, holds %0d and %0d, %0d trials", side_text(), first_edge, last_edge,
             holds[0], holds[1], count);
  endtask

  task report();
    int total_passed;
    int total_failed;
    total_passed = 0;
    total_failed = 0;
    for (int s = 0; s < STATES; s++) begin
      $display("State %-42s %0d trials", state_name[s], state_count[s]);
      if (state_count[s] == 0) miss(CHECK_SWEEP, $sformatf("no split with %s", state_name[s]));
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
    if (holds[0] * CORE_PERIOD < RESET_MIN_NS) $fatal(1, "shortest hold below %0.0f ns", RESET_MIN_NS);
    if (code_of(POISON) >= 0 || code_of(STALE) >= 0) $fatal(1, "poison or stale word decodes as a data word");
    for (int m = 0; m < MODES; m++) sweep(SIDE_SEND, m);
    for (int m = 0; m < MODES; m++) sweep(SIDE_RECEIVE, m);
    $display("Trials %0d, simulated %0.1f us", trials, $realtime / 1000.0);
    report();
    if (checks_failed > 0) $fatal(1, "%0d checks failed", checks_failed);
    $finish;
  end

endmodule
