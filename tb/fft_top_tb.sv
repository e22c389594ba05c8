// Self-checking testbench of fft_top against the reference model's vectors
`timescale 1ns / 1ps

module fft_top_tb #(
  parameter int BF_WIDTH = 17
);

  localparam int LANES = 4;
  localparam int RANGE_WORDS = 1024;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_DETECTIONS = 4096;
  localparam int MAX_RANGE_BINS = 32;
  localparam int MAX_DEADLINES = 16;
  localparam int RING_SLOTS = 256;
  localparam int DRAIN_BOUND = 1024;
  localparam int RESIDUE_BOUND = 8;
  localparam int PAUSE_FAULT_BOUND = 64;
  localparam int RING_LATENCY = 6;
  localparam int RESET_SETTLE = 4;
  localparam int RING_RELEASE = 2;
  localparam int READY_BOUND = 2000;
  localparam int FAULT_BOUND = 4000;
  localparam int CLEAR_BOUND = 400;
  localparam int COUNT_LIMIT = 15;
  localparam logic [39:0] NO_SAMPLE = '1;
  localparam logic [63:0] NO_DETECTION = '1;

  // configurations as {G, TRAIN code, ALPHA}, one nibble, one nibble, one byte
  localparam logic [15:0] DEFAULT_CONFIG = 16'h2116;
  localparam logic [15:0] COMMITTED_CONFIG = 16'h1220;
  localparam logic [15:0] TORN_CONFIG = 16'h300C;
  localparam logic [15:0] ALPHA_ZERO_CONFIG = 16'h2100;
  localparam logic [15:0] REALPHA_CONFIG = 16'h1210;
  localparam logic [15:0] STALL_OLD_CONFIG = 16'h2201;
  localparam logic [15:0] STALL_NEW_CONFIG = 16'h1008;

  localparam logic [2:0] NODE_CONTROL = 3'd0;
  localparam logic [2:0] NODE_FAULT = 3'd5;
  localparam logic [3:0] REG_GUARD = 4'd0;
  localparam logic [3:0] REG_TRAIN = 4'd1;
  localparam logic [3:0] REG_ALPHA = 4'd2;
  localparam logic [3:0] REG_COMMIT = 4'd3;
  localparam logic [3:0] REG_INJECT = 4'd4;
  localparam logic [3:0] REG_FAULT_CLEAR = 4'd5;
  localparam logic [3:0] REG_LANE_STATUS = 4'd5;
  localparam int TOP_TARGET = 4;
  localparam logic [31:0] ACKNOWLEDGED = 32'h0001_0000;
  localparam logic [31:0] REFUSED = 32'h0002_0000;
  localparam logic [15:0] FRAMING = 16'h0004;
  localparam int LONG_GAP = 1000;
  localparam real RING_QUARTER_NS = 2.5;

  // clocks
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk is started off any multiple of the core period
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ports
  logic cube_valid [LANES];
  logic cube_last [LANES];
  logic [15:0] cube_i [LANES];
  logic [15:0] cube_q [LANES];
  logic [1:0] cube_i_res [LANES];
  logic [1:0] cube_q_res [LANES];
  logic cube_ready [LANES];
  logic det_valid;
  logic [63:0] det_data;
  logic det_ready = 1'b0;
  logic [7:0] fault_code;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      cube_valid[k] = 1'b0;
      cube_last[k] = 1'b0;
      cube_i[k] = '0;
      cube_q[k] = '0;
      cube_i_res[k] = '0;
      cube_q_res[k] = '0;
    end
  end

  // Sign-off builds the bench without parameter overrides, also around netlists that have no
  // parameters, so BF_WIDTH reaches the design only where DUT_BF_WIDTH_OVERRIDE is defined.
`ifdef DUT_BF_WIDTH_OVERRIDE
  localparam bit WIDTH_PASSED = 1'b1;
  fft_top #(
    .BF_WIDTH(BF_WIDTH)
  ) dut (
`else
  localparam bit WIDTH_PASSED = 1'b0;
  fft_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .cube0_valid(cube_valid[0]),
    .cube0_last(cube_last[0]),
    .cube0_i(cube_i[0]),
    .cube0_q(cube_q[0]),
    .cube0_i_res(cube_i_res[0]),
    .cube0_q_res(cube_q_res[0]),
    .cube0_ready(cube_ready[0]),
    .cube1_valid(cube_valid[1]),
    .cube1_last(cube_last[1]),
    .cube1_i(cube_i[1]),
    .cube1_q(cube_q[1]),
    .cube1_i_res(cube_i_res[1]),
    .cube1_q_res(cube_q_res[1]),
    .cube1_ready(cube_ready[1]),
    .cube2_valid(cube_valid[2]),
    .cube2_last(cube_last[2]),
    .cube2_i(cube_i[2]),
    .cube2_q(cube_q[2]),
    .cube2_i_res(cube_i_res[2]),
    .cube2_q_res(cube_q_res[2]),
    .cube2_ready(cube_ready[2]),
    .cube3_valid(cube_valid[3]),
    .cube3_last(cube_last[3]),
    .cube3_i(cube_i[3]),
    .cube3_q(cube_q[3]),
    .cube3_i_res(cube_i_res[3]),
    .cube3_q_res(cube_q_res[3]),
    .cube3_ready(cube_ready[3]),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_ready(det_ready),
    .fault_code(fault_code),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  string revision = "A0";
  string detection_root = "tests/cases";
  string part_name = "all";
  bit failed = 1'b0;
  int seed = 1;
  int cycle = 0;
  bit monitor_on = 1'b0;
  int reset_negedges = 0;

  logic [39:0] sample_buffer [MAX_WORDS];
  logic [39:0] samples [LANES][MAX_WORDS];
  int word_count = 0;
  int word_index [LANES];
  int word_limit [LANES];
  int gap_percent [LANES];
  int gap_once_at [LANES];
  int corrupt_mode [LANES];
  int corrupt_index [LANES];
  bit clear_in_flight = 1'b0;
  bit corrupt_presented [LANES];
  bit stream_restart [LANES];
  bit ready_seen [LANES];
  bit stream_on = 1'b0;
  int last_transfer_cycle = 0;
  int lane_transfer_cycle [LANES];
  int range_start_cycle [MAX_RANGE_BINS];

  logic [63:0] detection_buffer [MAX_DETECTIONS];
  logic [63:0] expected [2][MAX_DETECTIONS];
  int expected_count [2];
  int expected_taken [2];
  bit expected_alive [2];
  int detections_taken = 0;
  int last_detection_cycle = 0;
  int det_ready_percent = 100;
  bit det_valid_seen = 1'b0;
  logic [63:0] det_data_seen = '0;

  logic [43:0] zero_doppler_power [MAX_RANGE_BINS];

  logic [15:0] config_buffer [MAX_RANGE_BINS];
  logic [15:0] schedule [MAX_RANGE_BINS];
  int schedule_count = 0;

  logic [7:0] fault_seen = '0;
  logic [7:0] fault_allow = '0;
  int deadline_cycle [MAX_DEADLINES];
  int deadline_bit [MAX_DEADLINES];
  bit deadline_used [MAX_DEADLINES];
  int expected_events [6][5];
  logic [15:0] expected_lane_status [LANES];
  int last_index [LANES];

  logic [31:0] ring_command [RING_SLOTS];
  logic [31:0] ring_response [RING_SLOTS];
  int ring_issue_cycle [RING_SLOTS];
  bit ring_done [RING_SLOTS];
  bit ring_lost [RING_SLOTS];
  int ring_next = 0;
  int ring_sent = 0;
  int ring_received = 0;
  int ring_cycle = 0;
  int ring_reset_negedges = 0;
  int ring_release_negedges = 0;
  bit ring_started = 1'b0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      word_index[k] = 0;
      word_limit[k] = MAX_WORDS;
      gap_percent[k] = 0;
      gap_once_at[k] = -1;
      corrupt_mode[k] = 0;
      corrupt_index[k] = -1;
      corrupt_presented[k] = 1'b0;
      stream_restart[k] = 1'b0;
      ready_seen[k] = 1'b0;
      lane_transfer_cycle[k] = 0;
      last_index[k] = -1;
    end
    for (int n = 0; n < MAX_RANGE_BINS; n++) begin
      range_start_cycle[n] = 0;
      schedule[n] = DEFAULT_CONFIG;
    end
    for (int n = 0; n < MAX_DEADLINES; n++) begin
      deadline_used[n] = 1'b0;
      deadline_cycle[n] = 0;
      deadline_bit[n] = 0;
    end
    for (int n = 0; n < RING_SLOTS; n++) begin
      ring_done[n] = 1'b0;
      ring_lost[n] = 1'b0;
      ring_issue_cycle[n] = 0;
      ring_command[n] = '0;
      ring_response[n] = '0;
    end
    clear_events();
    expected_count[0] = 0;
    expected_count[1] = 0;
    expected_taken[0] = 0;
    expected_taken[1] = 0;
    expected_alive[0] = 1'b1;
    expected_alive[1] = 1'b0;
  end

  // failure and watchdog
  // $finish lets the calling process run on to its next wait, so only the first failure prints
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    end
    failed = 1'b1;
    $finish;
  endtask

  initial begin
    #2_000_000;
    fail("watchdog");
  end

  // core side, sampled and driven on the falling edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    watch_reset();
    watch_faults();
    sink_detection();
    for (int k = 0; k < LANES; k++) begin
      drive_stream(k);
    end
  end

  task automatic watch_reset();
    if (!rst_n) begin
      reset_negedges = reset_negedges + 1;
    end else begin
      reset_negedges = 0;
    end

    // the two-stage synchronizer and the registered outputs may take three edges
    if (reset_negedges >= RESET_SETTLE) begin
      for (int k = 0; k < LANES; k++) begin
        if (cube_ready[k] !== 1'b0) begin
          fail($sformatf("cube%0d_ready high during core reset", k));
        end
      end
      if (det_valid !== 1'b0) begin
        fail("det_valid high during core reset");
      end
      if (fault_code !== 8'h00) begin
        fail($sformatf("fault_code %02x not cleared by core reset", fault_code));
      end
    end
  endtask

  task automatic watch_faults();
    logic [7:0] unexplained;

    fault_seen = fault_code;
    unexplained = fault_code & ~fault_allow;
    if (monitor_on && rst_n && unexplained != 8'h00) begin
      fail($sformatf("fault_code %02x without a cause (allowed %02x)", fault_code, fault_allow));
    end

    for (int n = 0; n < MAX_DEADLINES; n++) begin
      if (deadline_used[n] && cycle >= deadline_cycle[n]) begin
        if (!fault_code[deadline_bit[n]]) begin
          fail($sformatf("fault_code[%0d] not set by its deadline", deadline_bit[n]));
        end
        deadline_used[n] = 1'b0;
      end
    end
  endtask

  task automatic add_deadline(input int bit_index, input int due);
    for (int n = 0; n < MAX_DEADLINES; n++) begin
      if (!deadline_used[n]) begin
        deadline_used[n] = 1'b1;
        deadline_bit[n] = bit_index;
        deadline_cycle[n] = due;
        return;
      end
    end
    fail("too many fault deadlines");
  endtask

  // detections
  task automatic sink_detection();
    // nothing is judged before the first reset has acted
    if (!monitor_on) begin
      det_valid_seen = 1'b0;
      det_ready = 1'b0;
      return;
    end

    if (det_valid_seen && det_ready) begin
      take_detection(det_data_seen);
    end

    if (det_valid_seen && !det_ready && reset_negedges == 0) begin
      if (det_valid !== 1'b1 || det_data !== det_data_seen) begin
        fail($sformatf("det_data %016x changed to %016x while stalled", det_data_seen, det_data));
      end
    end

    det_valid_seen = (det_valid === 1'b1);
    det_data_seen = det_data;
    det_ready = ($urandom_range(99) < det_ready_percent);
  endtask

  task automatic take_detection(input logic [63:0] word);
    bit matched;
    logic [63:0] next_word;

    matched = 1'b0;
    next_word = NO_DETECTION;
    for (int list = 0; list < 2; list++) begin
      if (expected_alive[list]) begin
        if (expected_taken[list] < expected_count[list] && next_word == NO_DETECTION) begin
          next_word = expected[list][expected_taken[list]];
        end
        if (expected_taken[list] < expected_count[list] && expected[list][expected_taken[list]] == word) begin
          expected_taken[list] = expected_taken[list] + 1;
          matched = 1'b1;
        end else begin
          expected_alive[list] = 1'b0;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("detection %016x (range %0d bin %0d) not predicted, expected %016x",
                     word, word[63:54], word[53:46], next_word));
    end
    if (word[53:46] == 8'd0 && word[63:54] < 10'(MAX_RANGE_BINS)) begin
      zero_doppler_power[word[58:54]] = word[45:2];
    end
    detections_taken = detections_taken + 1;
    last_detection_cycle = cycle;
  endtask

  function automatic bit detections_complete();
    for (int list = 0; list < 2; list++) begin
      if (expected_alive[list] && expected_taken[list] == expected_count[list]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // cube streams
  task automatic drive_stream(input int k);
    bit accepted;
    bit hold;
    logic [39:0] word;

    accepted = cube_valid[k] && ready_seen[k];
    if (accepted) begin
      accept_word(k);
    end
    ready_seen[k] = (cube_ready[k] === 1'b1);

    // a presented word stays until it is taken, except when a reset restarts the stream
    hold = cube_valid[k] && !accepted && !stream_restart[k];
    stream_restart[k] = 1'b0;
    if (hold) begin
      return;
    end

    if (!stream_on || word_index[k] >= word_count || word_index[k] >= word_limit[k]) begin
      cube_valid[k] = 1'b0;
      return;
    end
    if (gap_once_at[k] == word_index[k]) begin
      gap_once_at[k] = -1;
      cube_valid[k] = 1'b0;
      return;
    end
    if (gap_percent[k] > 0 && $urandom_range(99) < gap_percent[k]) begin
      cube_valid[k] = 1'b0;
      return;
    end

    word = samples[k][word_index[k]];
    cube_valid[k] = 1'b1;
    cube_last[k] = word[36] || (last_index[k] == word_index[k]);
    cube_i[k] = word[35:20];
    cube_q[k] = word[19:4];
    cube_i_res[k] = word[3:2];
    cube_q_res[k] = word[1:0];
    corrupt_presented[k] = (corrupt_index[k] == word_index[k]);
    if (!corrupt_presented[k]) begin
      return;
    end
    case (corrupt_mode[k])
      1: cube_i_res[k] = (word[3:2] == 2'd2) ? 2'd0 : word[3:2] + 2'd1;
      2: cube_q_res[k] = (word[1:0] == 2'd0) ? 2'd2 : word[1:0] - 2'd1;
      3: cube_i_res[k] = 2'd3;
      4: cube_q_res[k] = 2'd3;
      default: ;
    endcase
    corrupt_index[k] = -1;
  endtask

  task automatic accept_word(input int k);
    if (k == 0 && word_index[k] % RANGE_WORDS == 0 && word_index[k] / RANGE_WORDS < MAX_RANGE_BINS) begin
      range_start_cycle[word_index[k] / RANGE_WORDS] = cycle;
    end
    if (corrupt_presented[k]) begin
      corrupt_presented[k] = 1'b0;
      if (!clear_in_flight) begin
        add_deadline(0, cycle + RESIDUE_BOUND);
      end
      count_event(1 + k, 0);
    end
    word_index[k] = word_index[k] + 1;
    lane_transfer_cycle[k] = cycle;
    last_transfer_cycle = cycle;
  endtask

  // register ring, sampled and driven on the falling edge of ring_clk
  always @(negedge ring_clk) begin
    int slot;

    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_reset_negedges = ring_reset_negedges + 1;
      ring_release_negedges = 0;
    end else begin
      ring_reset_negedges = 0;
      ring_release_negedges = ring_release_negedges + 1;
    end

    // replies
    slot = ring_received % RING_SLOTS;
    if (!ring_rst_n) begin
      while (ring_received < ring_sent) begin
        ring_lost[ring_received % RING_SLOTS] = 1'b1;
        ring_done[ring_received % RING_SLOTS] = 1'b1;
        ring_received = ring_received + 1;
      end
      if (ring_reset_negedges >= RESET_SETTLE && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
    end else if (ring_out_valid === 1'b1 && ring_started) begin
      if (ring_received == ring_sent) begin
        fail($sformatf("ring word %08x without a command", ring_out_data));
      end
      if (ring_cycle != ring_issue_cycle[slot] + RING_LATENCY) begin
        fail($sformatf("ring reply after %0d cycles", ring_cycle - ring_issue_cycle[slot]));
      end
      ring_response[slot] = ring_out_data;
      ring_done[slot] = 1'b1;
      ring_received = ring_received + 1;
    end else if (ring_received < ring_sent && ring_cycle >= ring_issue_cycle[slot] + RING_LATENCY) begin
      fail($sformatf("no ring reply to %08x", ring_command[slot]));
    end

    // commands
    if (ring_rst_n) begin
      ring_started = 1'b1;
    end
    // the ring's reset ends two cycles after its pin rises (synchronizer)
    if (ring_release_negedges > RING_RELEASE && ring_sent < ring_next) begin
      slot = ring_sent % RING_SLOTS;
      ring_in_valid = 1'b1;
      ring_in_data = ring_command[slot];
      ring_issue_cycle[slot] = ring_cycle;
      ring_sent = ring_sent + 1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  function automatic logic [31:0] ring_word(input bit write, input logic [2:0] node,
                                            input logic [3:0] register, input logic [15:0] data);
    return {write, node, register, 7'd0, 1'b0, data};
  endfunction

  task automatic ring_issue(input logic [31:0] command, output int ticket);
    ticket = ring_next;
    ring_command[ticket % RING_SLOTS] = command;
    ring_done[ticket % RING_SLOTS] = 1'b0;
    ring_lost[ticket % RING_SLOTS] = 1'b0;
    ring_next = ring_next + 1;
  endtask

  task automatic ring_wait(input int ticket, output logic [31:0] response, output bit lost);
    int waited;

    waited = 0;
    while (!ring_done[ticket % RING_SLOTS]) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 400) begin
        fail("ring reply timed out");
      end
    end
    response = ring_response[ticket % RING_SLOTS];
    lost = ring_lost[ticket % RING_SLOTS];
  endtask

  task automatic ring_access(input logic [31:0] command, output logic [31:0] response);
    int ticket;
    bit lost;

    ring_issue(command, ticket);
    ring_wait(ticket, response, lost);
    if (lost) begin
      fail($sformatf("ring command %08x dropped", command));
    end
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [3:0] register, input logic [15:0] data);
    logic [31:0] command;
    logic [31:0] response;

    command = ring_word(1'b1, node, register, data);
    ring_access(command, response);
    if (response !== (command | 32'h0001_0000)) begin
      fail($sformatf("ring write %08x answered %08x", command, response));
    end
  endtask

  // a write that the node must refuse comes back with bit 17 set and bit 16 clear
  task automatic ring_refused(input logic [31:0] command, input logic [31:0] response);
    if (response !== (command | REFUSED)) begin
      fail($sformatf("busy write %08x answered %08x, expected %08x", command, response, command | REFUSED));
    end
  endtask

  task automatic ring_read(input logic [2:0] node, input logic [3:0] register, output logic [15:0] data);
    logic [31:0] command;
    logic [31:0] response;

    command = ring_word(1'b0, node, register, 16'h0000);
    ring_access(command, response);
    if (response[31:17] !== command[31:17] || response[16] !== 1'b1) begin
      fail($sformatf("ring read %08x answered %08x", command, response));
    end
    data = response[15:0];
  endtask

  task automatic ring_expect(input logic [2:0] node, input logic [3:0] register, input logic [15:0] value);
    logic [15:0] data;

    ring_read(node, register, data);
    if (data !== value) begin
      fail($sformatf("ring node %0d register %0d reads %04x, expected %04x", node, register, data, value));
    end
  endtask

  task automatic ring_unserved(input logic [31:0] command);
    logic [31:0] response;

    ring_access(command, response);
    if (response !== command) begin
      fail($sformatf("ring command %08x to nothing came back as %08x", command, response));
    end
  endtask

  task automatic ring_wait_idle(input logic [3:0] register, input int busy_bit);
    logic [15:0] data;
    int tries;

    tries = 0;
    do begin
      ring_read(NODE_CONTROL, register, data);
      tries = tries + 1;
      if (tries > 40) begin
        fail($sformatf("control register %0d stays busy", register));
      end
    end while (data[busy_bit]);
  endtask

  // configuration
  task automatic commit(input logic [15:0] config_word);
    int tickets [4];
    logic [31:0] commands [4];
    logic [31:0] response;
    bit lost;

    ring_wait_idle(REG_COMMIT, 0);
    commands[0] = ring_word(1'b1, NODE_CONTROL, REG_GUARD, {14'd0, config_word[13:12]});
    commands[1] = ring_word(1'b1, NODE_CONTROL, REG_TRAIN, {14'd0, config_word[9:8]});
    commands[2] = ring_word(1'b1, NODE_CONTROL, REG_ALPHA, {8'd0, config_word[7:0]});
    commands[3] = ring_word(1'b1, NODE_CONTROL, REG_COMMIT, 16'h0001);
    for (int n = 0; n < 4; n++) begin
      ring_issue(commands[n], tickets[n]);
    end
    for (int n = 0; n < 4; n++) begin
      ring_wait(tickets[n], response, lost);
      if (lost || response !== (commands[n] | 32'h0001_0000)) begin
        fail($sformatf("configuration write %08x answered %08x", commands[n], response));
      end
    end
    ring_wait_idle(REG_COMMIT, 0);
    ring_expect(NODE_CONTROL, REG_GUARD, {14'd0, config_word[13:12]});
    ring_expect(NODE_CONTROL, REG_TRAIN, {14'd0, config_word[9:8]});
    ring_expect(NODE_CONTROL, REG_ALPHA, {8'd0, config_word[7:0]});
  endtask

  task automatic expect_ring_defaults();
    ring_expect(NODE_CONTROL, REG_GUARD, 16'h0002);
    ring_expect(NODE_CONTROL, REG_TRAIN, 16'h0001);
    ring_expect(NODE_CONTROL, REG_ALPHA, 16'h0016);
    ring_expect(NODE_CONTROL, REG_COMMIT, 16'h0000);
    ring_expect(NODE_CONTROL, REG_INJECT, 16'h0000);
    ring_expect(NODE_CONTROL, REG_FAULT_CLEAR, 16'h0000);
  endtask

  // commits every change of the schedule in the middle of the range bin before it
  task automatic config_agent();
    for (int bin = 0; bin + 1 < schedule_count; bin++) begin
      if (schedule[bin + 1] != schedule[bin]) begin
        wait_words(bin * RANGE_WORDS + 64, 20 * RANGE_WORDS);
        commit(schedule[bin + 1]);
        for (int k = 0; k < LANES; k++) begin
          if (word_index[k] >= (bin + 1) * RANGE_WORDS - 16) begin
            fail($sformatf("commit for range bin %0d finished too late", bin + 1));
          end
        end
      end
    end
  endtask

  // vectors
  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cube(input string name, input bit append);
    string path;
    int base;
    int length;
    int first_length;

    base = append ? word_count : 0;
    first_length = 0;
    for (int k = 0; k < LANES; k++) begin
      path = $sformatf("tests/cases/%s/cube%0d.hex", name, k);
      if (!file_exists(path)) begin
        fail({"missing ", path});
      end
      for (int n = 0; n < MAX_WORDS; n++) begin
        sample_buffer[n] = NO_SAMPLE;
      end
      $readmemh(path, sample_buffer);
      length = 0;
      while (length < MAX_WORDS && sample_buffer[length] !== NO_SAMPLE) begin
        length = length + 1;
      end
      if (length == 0 || length % RANGE_WORDS != 0 || base + length > MAX_WORDS) begin
        fail($sformatf("%s holds %0d samples", path, length));
      end
      if (k == 0) begin
        first_length = length;
      end else if (length != first_length) begin
        fail({"lanes of different length in ", name});
      end
      for (int n = 0; n < length; n++) begin
        samples[k][base + n] = sample_buffer[n];
      end
    end
    word_count = base + first_length;
  endtask

  task automatic expect_case(input int list, input string name, input string case_name);
    string path;
    int length;

    path = $sformatf("%s/%s/%s.det.hex", detection_root, name, case_name);
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end
    for (int n = 0; n < MAX_DETECTIONS; n++) begin
      detection_buffer[n] = NO_DETECTION;
    end
    $readmemh(path, detection_buffer);
    length = 0;
    while (length < MAX_DETECTIONS && detection_buffer[length] !== NO_DETECTION) begin
      length = length + 1;
    end
    if (expected_count[list] + length > MAX_DETECTIONS) begin
      fail({"too many detections in ", path});
    end
    for (int n = 0; n < length; n++) begin
      expected[list][expected_count[list] + n] = detection_buffer[n];
    end
    expected_count[list] = expected_count[list] + length;
  endtask

  task automatic load_schedule(input string name, input string case_name, input bit append);
    string path;
    int length;
    int base;

    path = $sformatf("tests/cases/%s/%s.cfg.hex", name, case_name);
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end
    for (int n = 0; n < MAX_RANGE_BINS; n++) begin
      config_buffer[n] = 16'hFFFF;
    end
    $readmemh(path, config_buffer);
    base = append ? schedule_count : 0;
    length = 0;
    while (length < MAX_RANGE_BINS && config_buffer[length] !== 16'hFFFF) begin
      length = length + 1;
    end
    if (base + length > MAX_RANGE_BINS) begin
      fail({"schedule too long in ", path});
    end
    for (int n = 0; n < length; n++) begin
      schedule[base + n] = config_buffer[n];
    end
    schedule_count = base + length;
  endtask

  task automatic restart_expectations();
    expected_count[0] = 0;
    expected_count[1] = 0;
    expected_taken[0] = 0;
    expected_taken[1] = 0;
    expected_alive[0] = 1'b1;
    expected_alive[1] = 1'b0;
  endtask

  task automatic play(input string name, input string case_name);
    load_cube(name, 1'b0);
    restart_expectations();
    expect_case(0, name, case_name);
    load_schedule(name, case_name, 1'b0);
    restart_streams();
    stream_on = 1'b1;
  endtask

  task automatic restart_streams();
    for (int k = 0; k < LANES; k++) begin
      word_index[k] = 0;
      word_limit[k] = MAX_WORDS;
      stream_restart[k] = 1'b1;
    end
  endtask

  // fault bookkeeping
  task automatic clear_events();
    for (int node = 0; node < 6; node++) begin
      for (int register = 0; register < 5; register++) begin
        expected_events[node][register] = 0;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      expected_lane_status[k] = 16'h0000;
    end
  endtask

  // one event count read at once, against what the bench caused
  task automatic expect_count(input int target, input int fault_class);
    if (target == TOP_TARGET) begin
      ring_expect(NODE_FAULT, 4'(top_register(fault_class)), 16'(expected_events[5][top_register(fault_class)]));
    end else begin
      ring_expect(3'(1 + target), 4'(fault_class), 16'(expected_events[1 + target][fault_class]));
    end
  endtask

  task automatic count_event(input int node, input int register);
    if (expected_events[node][register] < COUNT_LIMIT) begin
      expected_events[node][register] = expected_events[node][register] + 1;
    end
  endtask

  function automatic int top_register(input int fault_class);
    case (fault_class)
      0: return 1;
      5: return 2;
      6: return 3;
      default: return 4;
    endcase
  endfunction

  task automatic wait_fault(input int bit_index, input int bound);
    int waited;

    waited = 0;
    while (!fault_seen[bit_index]) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > bound) begin
        fail($sformatf("fault_code[%0d] not set within %0d cycles", bit_index, bound));
      end
    end
  endtask

  task automatic clear_fault(input int bit_index);
    int waited;

    ring_wait_idle(REG_FAULT_CLEAR, 0);
    ring_write(NODE_CONTROL, REG_FAULT_CLEAR, 16'(1 << bit_index));
    waited = 0;
    while (fault_seen[bit_index]) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > CLEAR_BOUND) begin
        fail($sformatf("fault_code[%0d] not cleared", bit_index));
      end
    end
    fault_allow[bit_index] = 1'b0;
  endtask

  task automatic arm_injection(input int target, input int fault_class);
    fault_allow[fault_class] = 1'b1;
    ring_wait_idle(REG_INJECT, 7);
    ring_write(NODE_CONTROL, REG_INJECT, 16'(8'h80 | (target << 4) | fault_class));
    ring_wait_idle(REG_INJECT, 7);
    if (target == TOP_TARGET) begin
      count_event(5, top_register(fault_class));
    end else begin
      count_event(1 + target, fault_class);
    end
  endtask

  task automatic inject(input int target, input int fault_class);
    arm_injection(target, fault_class);
    wait_fault(fault_class, FAULT_BOUND);
    clear_fault(fault_class);
  endtask

  // the word after the next one is the first that is surely not on the port yet
  task automatic corrupt_at(input int k, input int index, input int mode);
    fault_allow[0] = 1'b1;
    corrupt_mode[k] = mode;
    corrupt_index[k] = index;
  endtask

  task automatic corrupt(input int k, input int mode);
    int index;

    index = word_index[k] + 2;
    corrupt_at(k, index, mode);
    wait_words_lane(k, index + 1, 4 * RANGE_WORDS);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words_lane(input int k, input int index, input int bound);
    int waited;

    waited = 0;
    while (word_index[k] < index) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > bound) begin
        fail($sformatf("lane %0d stuck at word %0d", k, word_index[k]));
      end
    end
  endtask

  task automatic wait_words(input int index, input int bound);
    for (int k = 0; k < LANES; k++) begin
      wait_words_lane(k, index, bound);
    end
  endtask

  task automatic wait_ready(input int bound);
    int waited;

    waited = 0;
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > bound) begin
        fail("cube ready does not rise after reset");
      end
    end
  endtask

  // the input has stopped when no lane has taken a word for a while
  task automatic wait_input_held(input int bound);
    int waited;

    waited = 0;
    while (cycle - last_transfer_cycle < 300) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > bound) begin
        fail("input does not stop");
      end
    end
  endtask

  // det_ready high for exactly one clock, so one detection leaves
  task automatic take_one_detection();
    int taken;

    taken = detections_taken;
    @(posedge clk);
    det_ready_percent = 100;
    @(posedge clk);
    det_ready_percent = 0;
    wait_cycles(2);
    if (detections_taken != taken + 1) begin
      fail("one-cycle det_ready did not take exactly one detection");
    end
  endtask

  function automatic int expected_in_range(input int range_index);
    int count;

    count = 0;
    for (int n = 0; n < expected_count[0]; n++) begin
      if (expected[0][n][63:54] == 10'(range_index)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic pause_streams(input int index);
    for (int k = 0; k < LANES; k++) begin
      word_limit[k] = index;
    end
    wait_words(index, 4 * RANGE_WORDS);
  endtask

  task automatic resume_streams();
    for (int k = 0; k < LANES; k++) begin
      word_limit[k] = MAX_WORDS;
    end
  endtask

  task automatic wait_detections(input int bound);
    int waited;

    waited = 0;
    while (!detections_complete()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > bound) begin
        fail($sformatf("%0d of %0d detections after %0d cycles",
                       expected_taken[0], expected_count[0], bound));
      end
    end
  endtask

  // the last range bin of a cube must leave within one range-bin time of its last sample
  task automatic wait_drain();
    wait_words(word_count, 40 * RANGE_WORDS);
    det_ready_percent = 100;
    wait_detections(DRAIN_BOUND + 64);
    if (last_detection_cycle - last_transfer_cycle > DRAIN_BOUND) begin
      fail($sformatf("last detection %0d cycles after the last sample", last_detection_cycle - last_transfer_cycle));
    end
    $display("drain: last detection %0d cycles after the last sample", last_detection_cycle - last_transfer_cycle);
  endtask

  task automatic wait_quiet(input int count);
    int taken;

    taken = detections_taken;
    wait_cycles(count);
    if (detections_taken != taken) begin
      fail("detections after the end of the cube");
    end
  endtask

  // status registers against the faults that the bench caused
  task automatic check_status();
    logic [31:0] commands [32];
    logic [15:0] values [32];
    int tickets [32];
    logic [31:0] response;
    bit lost;
    int count;

    count = 0;
    for (int node = 1; node <= 4; node++) begin
      for (int register = 0; register <= 5; register++) begin
        commands[count] = ring_word(1'b0, 3'(node), 4'(register), 16'h0000);
        values[count] = (register == 5) ? expected_lane_status[node - 1] : 16'(expected_events[node][register]);
        count = count + 1;
      end
    end
    for (int register = 0; register <= 4; register++) begin
      commands[count] = ring_word(1'b0, NODE_FAULT, 4'(register), 16'h0000);
      values[count] = (register == 0) ? {8'h00, fault_seen} : 16'(expected_events[5][register]);
      count = count + 1;
    end

    for (int n = 0; n < count; n++) begin
      ring_issue(commands[n], tickets[n]);
    end
    for (int n = 0; n < count; n++) begin
      ring_wait(tickets[n], response, lost);
      if (lost || response[16] !== 1'b1 || response[15:0] !== values[n]) begin
        fail($sformatf("status node %0d register %0d reads %04x, expected %04x",
                       commands[n][30:28], commands[n][27:24], response[15:0], values[n]));
      end
    end
  endtask

  task automatic finish_run();
    wait_words(word_count, 60 * RANGE_WORDS);
    wait_detections(40 * RANGE_WORDS);
    wait_quiet(3 * RANGE_WORDS / 2);
    check_status();
  endtask

  // resets
  task automatic core_reset_start();
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(RESET_SETTLE + 2);
    fault_allow = '0;
    for (int n = 0; n < MAX_DEADLINES; n++) begin
      deadline_used[n] = 1'b0;
    end
    clear_events();
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset_start();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
  endtask

  task automatic ring_reset_end();
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  task automatic startup();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    ring_reset_end();
    core_reset_end();
    monitor_on = 1'b1;
    wait_ready(READY_BOUND);
  endtask

  // runs
  task automatic run_workload();
    real per_bin;

    play("workload", "default");
    wait_drain();
    per_bin = real'(range_start_cycle[7] - range_start_cycle[2]) / 5.0;
    $display("FIGURE range_bin_cycles %0d", $rtoi(per_bin + 0.5));
    $display("FIGURE drain_cycles %0d", last_detection_cycle - last_transfer_cycle);
    finish_run();
  endtask

  // cubes of 2, 1 and 2 range bins
  task automatic run_cubes();
    int span;
    int cube_end;
    int gap;
    int dummy_frames;

    // back to back, with samples always there
    play("cubes", "default");
    wait_drain();
    span = range_start_cycle[4] - range_start_cycle[1];
    $display("FIGURE cube_range_bin_cycles %0d", (span + 1) / 3);
    if (span > 3 * RANGE_WORDS + 3) begin
      fail($sformatf("three range bins across two cube boundaries took %0d cycles", span));
    end
    wait_quiet(RANGE_WORDS);

    // the second cube arrives while the first drains, and waits in the lane FIFOs
    play("cubes", "default");
    pause_streams(2 * RANGE_WORDS);
    cube_end = 0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_transfer_cycle[k] > cube_end) begin
        cube_end = lane_transfer_cycle[k];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      while (cycle < cube_end + 100 + 30 * k) begin
        @(posedge clk);
      end
      word_limit[k] = MAX_WORDS;
    end

    // one dummy frame, then cube 2 runs into cube 3 without one
    wait_words(3 * RANGE_WORDS + 1, 4 * RANGE_WORDS);
    gap = range_start_cycle[3] - cube_end;
    dummy_frames = (gap - RANGE_WORDS + 128) / 256;
    $display("FIGURE cube_gap_cycles %0d", gap);
    $display("FIGURE dummy_frames %0d", dummy_frames);
    if (dummy_frames != 1) begin
      fail($sformatf("%0d dummy frames for a cube that arrived 100 to 190 cycles late", dummy_frames));
    end
    wait_drain();
    finish_run();
  endtask

  task automatic run_stalls();
    play("workload", "default");

    // one-cycle gaps in the middle of pass 1 of range bin 1
    for (int k = 0; k < LANES; k++) begin
      gap_once_at[k] = RANGE_WORDS + 256 + 100 + 37 * k;
    end
    wait_words(4 * RANGE_WORDS, 8 * RANGE_WORDS);

    // random gaps per lane and random det_ready
    gap_percent[0] = 5;
    gap_percent[1] = 25;
    gap_percent[2] = 50;
    gap_percent[3] = 15;
    det_ready_percent = 60;
    wait_words(word_count, 40 * RANGE_WORDS);
    for (int k = 0; k < LANES; k++) begin
      gap_percent[k] = 0;
    end
    det_ready_percent = 100;
    finish_run();
  endtask

  task automatic run_detection_stall();
    int held;

    commit(ALPHA_ZERO_CONFIG);
    play("tones", "alpha_zero");

    // hold det_ready low from the first detection until the input waits at the next boundary
    while (detections_taken == 0) begin
      @(posedge clk);
    end
    det_ready_percent = 0;
    wait_words(2 * RANGE_WORDS, 4 * RANGE_WORDS);
    held = 0;
    while (held < 600) begin
      @(posedge clk);
      held = held + 1;
    end
    if (word_index[0] >= 3 * RANGE_WORDS) begin
      fail("input ran a whole range bin ahead of a stalled CFAR");
    end

    // then short stalls across the boundary between range bins of the detection stream
    det_ready_percent = 30;
    wait_words(word_count, 20 * RANGE_WORDS);
    det_ready_percent = 100;
    finish_run();
  endtask

  task automatic run_config();
    logic [15:0] data;

    // register map
    expect_ring_defaults();
    ring_write(NODE_CONTROL, REG_GUARD, 16'hFFFF);
    ring_expect(NODE_CONTROL, REG_GUARD, 16'h0003);
    ring_write(NODE_CONTROL, REG_ALPHA, 16'hFF5A);
    ring_expect(NODE_CONTROL, REG_ALPHA, 16'h005A);
    ring_unserved(ring_word(1'b0, NODE_CONTROL, 4'd6, 16'h0000));
    ring_unserved(ring_word(1'b1, NODE_CONTROL, 4'd15, 16'h1234));
    ring_unserved(ring_word(1'b0, 3'd6, 4'd0, 16'h0000));
    ring_unserved(ring_word(1'b1, 3'd7, 4'd2, 16'hBEEF));
    ring_unserved(ring_word(1'b0, 3'd1, 4'd6, 16'h0000));
    ring_unserved(ring_word(1'b0, NODE_FAULT, 4'd5, 16'h0000));
    ring_read(NODE_FAULT, 4'd0, data);
    if (data !== 16'h0000) begin
      fail("fault status not zero");
    end
    commit(DEFAULT_CONFIG);

    // schedule changes in the middle of a cube, then a second cube back to back
    load_cube("sparse", 1'b0);
    load_cube("tones", 1'b1);
    restart_expectations();
    expect_case(0, "sparse", "schedule");
    expect_case(0, "tones", "committed");
    load_schedule("sparse", "schedule", 1'b0);
    load_schedule("tones", "committed", 1'b1);
    restart_streams();
    stream_on = 1'b1;
    config_agent();
    wait_drain();

    // a commit while no range bin is in progress acts at once
    commit(TORN_CONFIG);
    play("tones", "torn");
    wait_drain();

    stalled_commit();
    reload_after_resets();
    refused_requests();
    commit_in_core_reset();
    finish_run();
  endtask

  // the core reloads the commit buffer, never values written after the last commit
  task automatic reload_after_resets();
    commit(COMMITTED_CONFIG);
    ring_write(NODE_CONTROL, REG_ALPHA, {8'd0, REALPHA_CONFIG[7:0]});
    play("tones", "committed");
    wait_words(RANGE_WORDS + 300, 4 * RANGE_WORDS);
    core_reset_start();
    load_cube("single", 1'b0);
    restart_expectations();
    expect_case(0, "single", "committed");
    restart_streams();
    wait_cycles(10);
    core_reset_end();
    wait_ready(READY_BOUND);
    wait_drain();

    // a ring reset alone, then a core reset alone, loads the reset values
    ring_reset_start();
    repeat (4) @(posedge ring_clk);
    ring_reset_end();
    expect_ring_defaults();
    core_reset_start();
    wait_cycles(10);
    core_reset_end();
    play("single", "default");
    wait_ready(READY_BOUND);
    wait_drain();
  endtask

  // CFAR of range bin 1 is held mid-bank by det_ready while a commit becomes
  // active at the start of range bin 3, so bins 1 and 2 keep the old settings
  task automatic stalled_commit();
    int first_bin;

    commit(STALL_OLD_CONFIG);
    play("settings", "stalled");
    first_bin = expected_in_range(0);
    while (expected_taken[0] <= first_bin) begin
      @(posedge clk);
    end
    det_ready_percent = 0;
    wait_words(3 * RANGE_WORDS, 8 * RANGE_WORDS);
    wait_input_held(4 * RANGE_WORDS);
    commit(STALL_NEW_CONFIG);
    for (int k = 0; k < LANES; k++) begin
      if (word_index[k] >= 3 * RANGE_WORDS + 16) begin
        fail("range bin 3 started before CFAR of range bin 1 was done");
      end
    end
    if (expected_taken[0] >= first_bin + expected_in_range(1)) begin
      fail("CFAR of range bin 1 was not held");
    end
    $display("stalled commit: CFAR of range bin 1 held after %0d of its %0d detections, input held for %0d cycles",
             expected_taken[0] - first_bin, expected_in_range(1), cycle - last_transfer_cycle);
    det_ready_percent = 100;
    wait_drain();
  endtask

  // commit, injection and clear writes while their own request is busy
  task automatic refused_requests();
    logic [31:0] commands [3];
    logic [31:0] response;
    int tickets [3];
    bit lost;

    // COMMIT, ALPHA and COMMIT in three ring cycles
    commit(COMMITTED_CONFIG);
    commands[0] = ring_word(1'b1, NODE_CONTROL, REG_COMMIT, 16'h0001);
    commands[1] = ring_word(1'b1, NODE_CONTROL, REG_ALPHA, {8'd0, REALPHA_CONFIG[7:0]});
    commands[2] = commands[0];
    @(posedge ring_clk);
    for (int n = 0; n < 3; n++) begin
      ring_issue(commands[n], tickets[n]);
    end
    for (int n = 0; n < 3; n++) begin
      ring_wait(tickets[n], response, lost);
      if (lost) begin
        fail("ring command lost");
      end
      if (n < 2 && response !== (commands[n] | ACKNOWLEDGED)) begin
        fail($sformatf("ring write %08x answered %08x", commands[n], response));
      end
      if (n == 2) begin
        ring_refused(commands[n], response);
      end
      $display("ring burst: %08x answered %08x", commands[n], response);
    end

    // the core keeps the first commit until the master repeats the second
    ring_wait_idle(REG_COMMIT, 0);
    ring_expect(NODE_CONTROL, REG_ALPHA, {8'd0, REALPHA_CONFIG[7:0]});
    play("single", "committed");
    wait_drain();

    // two injections and two clears in a row, of which the second is refused
    commands[0] = ring_word(1'b1, NODE_CONTROL, REG_INJECT, 16'h0081);
    ring_wait_idle(REG_INJECT, 7);
    @(posedge ring_clk);
    ring_issue(commands[0], tickets[0]);
    ring_issue(commands[0], tickets[1]);
    ring_wait(tickets[0], response, lost);
    if (lost || response !== (commands[0] | ACKNOWLEDGED)) begin
      fail($sformatf("injection %08x answered %08x", commands[0], response));
    end
    ring_wait(tickets[1], response, lost);
    ring_refused(commands[0], response);
    fault_allow[1] = 1'b1;
    count_event(1, 1);

    ring_write(NODE_CONTROL, REG_COMMIT, 16'h0001);
    ring_wait_idle(REG_COMMIT, 0);
    play("single", "realpha");
    wait_drain();
    wait_fault(1, 1);

    commands[0] = ring_word(1'b1, NODE_CONTROL, REG_FAULT_CLEAR, 16'h0002);
    ring_wait_idle(REG_FAULT_CLEAR, 0);
    @(posedge ring_clk);
    ring_issue(commands[0], tickets[0]);
    ring_issue(commands[0], tickets[1]);
    ring_wait(tickets[0], response, lost);
    if (lost || response !== (commands[0] | ACKNOWLEDGED)) begin
      fail($sformatf("fault clear %08x answered %08x", commands[0], response));
    end
    ring_wait(tickets[1], response, lost);
    ring_refused(commands[0], response);
    while (fault_seen[1]) begin
      @(posedge clk);
    end
    fault_allow[1] = 1'b0;
    expect_count(0, 1);
  endtask

  // the reload keeps COMMIT busy while the core is in reset, so a commit
  // then is refused and the master sends it again once the core is back
  task automatic commit_in_core_reset();
    logic [31:0] command;
    logic [31:0] response;
    logic [15:0] data;

    core_reset_start();
    ring_write(NODE_CONTROL, REG_GUARD, {14'd0, TORN_CONFIG[13:12]});
    ring_write(NODE_CONTROL, REG_TRAIN, {14'd0, TORN_CONFIG[9:8]});
    ring_write(NODE_CONTROL, REG_ALPHA, {8'd0, TORN_CONFIG[7:0]});
    wait_cycles(2000);
    ring_read(NODE_CONTROL, REG_COMMIT, data);
    if (data !== 16'h0001) begin
      fail("COMMIT is not busy during a core reset");
    end
    command = ring_word(1'b1, NODE_CONTROL, REG_COMMIT, 16'h0001);
    ring_access(command, response);
    ring_refused(command, response);

    // an injection accepted in the reset waits for it to end
    ring_write(NODE_CONTROL, REG_INJECT, 16'h00A0);
    wait_cycles(200);
    ring_read(NODE_CONTROL, REG_INJECT, data);
    if (data !== 16'h0080) begin
      fail("INJECT is not busy during a core reset");
    end
    core_reset_end();
    fault_allow[0] = 1'b1;
    count_event(3, 0);
    wait_ready(READY_BOUND);
    ring_wait_idle(REG_COMMIT, 0);
    ring_write(NODE_CONTROL, REG_COMMIT, 16'h0001);
    ring_wait_idle(REG_COMMIT, 0);
    play("single", "torn");
    wait_drain();
    if (!fault_seen[0]) begin
      fail("injection written during the core reset did not act");
    end
    clear_fault(0);
  endtask

  task automatic pause_and_inject(input int target, input int fault_class, input int bound);
    int stop;
    int due;

    stop = 0;
    for (int k = 0; k < LANES; k++) begin
      if (word_index[k] > stop) begin
        stop = word_index[k];
      end
    end
    stop = stop + 8;
    pause_streams(stop);
    wait_cycles(300);
    arm_injection(target, fault_class);
    wait_cycles(20);

    // one word per lane, then a long pause
    for (int k = 0; k < LANES; k++) begin
      word_limit[k] = stop + 1;
    end
    wait_words(stop + 1, 400);
    due = 0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_transfer_cycle[k] > due) begin
        due = lane_transfer_cycle[k];
      end
    end
    if (target != TOP_TARGET && fault_class == 0) begin
      due = lane_transfer_cycle[target];
    end
    add_deadline(fault_class, due + bound);
    wait_cycles(bound + 8);
    if (!fault_seen[fault_class]) begin
      fail("injected fault lost in the input pause");
    end

    // one event however long the gap, and a clear in the gap holds
    clear_fault(fault_class);
    expect_count(target, fault_class);
    while (cycle < due + LONG_GAP) begin
      @(posedge clk);
    end
    expect_count(target, fault_class);
    resume_streams();
  endtask

  // CFAR and the detection FIFO stand still with the FIFO full. One detection
  // is let out, so the armed checker loads once and the stall goes on.
  task automatic stall_and_inject(input int fault_class);
    int due;

    arm_injection(TOP_TARGET, fault_class);
    wait_cycles(200);
    if (fault_seen[fault_class]) begin
      fault_allow[fault_class] = 1'b0;
      fail("injection acted while nothing moved");
    end
    // CFAR reads on only when the FIFO has room for its whole pipeline
    for (int taken = 0; !fault_seen[fault_class]; taken++) begin
      if (taken == 24) begin
        fail("CFAR does not move on after 24 detections");
      end
      take_one_detection();
      wait_cycles(PAUSE_FAULT_BOUND);
      if (fault_seen[fault_class]) begin
        $display("stall injection class %0d: loaded after %0d detections were let out", fault_class, taken + 1);
      end
    end
    due = cycle;
    clear_fault(fault_class);
    expect_count(TOP_TARGET, fault_class);
    while (cycle < due + LONG_GAP) begin
      @(posedge clk);
    end
    expect_count(TOP_TARGET, fault_class);
  endtask

  task automatic run_inject();
    load_cube("workload", 1'b0);
    load_cube("workload", 1'b1);
    load_cube("workload", 1'b1);
    restart_expectations();
    expect_case(0, "workload", "default");
    expect_case(0, "workload", "default");
    expect_case(0, "workload", "default");
    restart_streams();
    stream_on = 1'b1;
    wait_words(RANGE_WORDS + 64, 4 * RANGE_WORDS);

    for (int target = 0; target < LANES; target++) begin
      for (int fault_class = 0; fault_class <= 4; fault_class++) begin
        inject(target, fault_class);
      end
    end
    inject(TOP_TARGET, 0);
    inject(TOP_TARGET, 5);
    inject(TOP_TARGET, 6);
    inject(TOP_TARGET, 7);

    // one event count through bit 2 of its Gray code and into saturation
    while (expected_events[2][1] < COUNT_LIMIT) begin
      arm_injection(1, 1);
      wait_cycles(40);
      if (expected_events[2][1] == 4) begin
        expect_count(1, 1);
      end
    end
    arm_injection(1, 1);
    wait_cycles(40);
    expect_count(1, 1);
    clear_fault(1);

    // injections just before an input pause
    pause_and_inject(2, 0, RESIDUE_BOUND);
    pause_and_inject(3, 1, PAUSE_FAULT_BOUND);
    pause_and_inject(1, 4, PAUSE_FAULT_BOUND);
    pause_and_inject(TOP_TARGET, 0, PAUSE_FAULT_BOUND);
    pause_and_inject(TOP_TARGET, 5, PAUSE_FAULT_BOUND);
    finish_run();

    // injections just before a long det_ready stall with the detection FIFO full
    commit(ALPHA_ZERO_CONFIG);
    play("tones", "alpha_zero");
    det_ready_percent = 0;
    wait_words(RANGE_WORDS, 4 * RANGE_WORDS);
    wait_input_held(4 * RANGE_WORDS);
    stall_and_inject(7);
    stall_and_inject(6);
    det_ready_percent = 100;
    finish_run();
  endtask

  task automatic run_residue();
    int stop;
    logic [31:0] command;
    int ticket;
    logic [31:0] response;
    bit lost;

    play("workload", "default");

    // a stray _last in the middle of a frame of the cube's last range bin
    for (int k = 0; k < LANES; k++) begin
      last_index[k] = 7 * RANGE_WORDS + 2 * 256 + 127;
      expected_lane_status[k] = FRAMING;
    end
    wait_words(300, 2 * RANGE_WORDS);

    // every lane, both components, a wrong residue and the code 3
    for (int mode = 1; mode <= 4; mode++) begin
      for (int k = 0; k < LANES; k++) begin
        corrupt(k, mode);
        wait_fault(0, RESIDUE_BOUND + 2);
        clear_fault(0);
      end
    end

    // a clear, then a new fault right after it lands
    corrupt(1, 1);
    wait_fault(0, RESIDUE_BOUND + 2);
    ring_wait_idle(REG_FAULT_CLEAR, 0);
    ring_write(NODE_CONTROL, REG_FAULT_CLEAR, 16'h0001);
    while (fault_seen[0]) begin
      @(posedge clk);
    end
    corrupt(1, 2);
    wait_fault(0, RESIDUE_BOUND + 2);

    // a second fault while the clear is on its way, where a clear that lands after the set may hide it
    command = ring_word(1'b1, NODE_CONTROL, REG_FAULT_CLEAR, 16'h0001);
    ring_wait_idle(REG_FAULT_CLEAR, 0);
    @(posedge ring_clk);
    ring_issue(command, ticket);
    clear_in_flight = 1'b1;
    corrupt(1, 3);
    ring_wait(ticket, response, lost);
    clear_in_flight = 1'b0;
    if (lost || response !== (command | 32'h0001_0000)) begin
      fail("fault clear not acknowledged");
    end
    wait_cycles(16);
    if (!fault_seen[0]) begin
      corrupt(1, 4);
      wait_fault(0, RESIDUE_BOUND + 2);
    end
    clear_fault(0);

    // a wrong residue on the last word before a pause, and a clear with the streams stopped
    stop = word_index[3] + 40;
    corrupt_at(3, stop - 1, 2);
    pause_streams(stop);
    wait_cycles(300);
    if (!fault_seen[0]) begin
      fail("residue fault lost in the input pause");
    end
    clear_fault(0);
    wait_cycles(200);
    resume_streams();
    finish_run();
  endtask

  task automatic run_core_reset();
    logic [15:0] data;

    commit(COMMITTED_CONFIG);
    ring_write(NODE_CONTROL, REG_GUARD, 16'h0003);
    ring_write(NODE_CONTROL, REG_ALPHA, {8'd0, REALPHA_CONFIG[7:0]});
    play("workload", "committed");

    // a fault to be forgotten, then lane 2 pauses while the others run on
    wait_words(RANGE_WORDS + 200, 4 * RANGE_WORDS);
    corrupt(1, 1);
    wait_fault(0, RESIDUE_BOUND + 2);
    wait_cycles(100);
    ring_expect(3'd2, 4'd0, 16'h0001);
    word_limit[2] = 2 * RANGE_WORDS + 93;
    wait_words_lane(2, 2 * RANGE_WORDS + 93, 4 * RANGE_WORDS);
    wait_cycles(300);

    // core reset alone, with the new cube already presented
    core_reset_start();
    load_cube("tones", 1'b0);
    restart_expectations();
    expect_case(0, "tones", "committed");
    restart_streams();
    wait_cycles(10);
    core_reset_end();
    fork
      ring_expect(NODE_CONTROL, REG_GUARD, 16'h0003);
    join_none
    wait_ready(READY_BOUND);
    ring_expect(NODE_CONTROL, REG_TRAIN, 16'h0002);
    ring_expect(NODE_CONTROL, REG_ALPHA, {8'd0, REALPHA_CONFIG[7:0]});
    wait_drain();
    ring_read(NODE_FAULT, 4'd0, data);
    if (data !== 16'h0000) begin
      fail("fault status survives the core reset");
    end
    finish_run();
  endtask

  task automatic run_ring_reset();
    int ticket;
    logic [31:0] response;
    bit lost;

    commit(COMMITTED_CONFIG);
    play("workload", "committed");
    wait_words(2 * RANGE_WORDS + 500, 4 * RANGE_WORDS);

    // ring reset alone with commands in flight
    @(posedge ring_clk);
    ring_issue(ring_word(1'b0, NODE_FAULT, 4'd0, 16'h0000), ticket);
    ring_issue(ring_word(1'b0, 3'd4, 4'd5, 16'h0000), ticket);
    repeat (3) @(posedge ring_clk);
    ring_reset_start();
    repeat (8) @(posedge ring_clk);
    ring_issue(ring_word(1'b0, NODE_CONTROL, REG_GUARD, 16'h0000), ticket);
    ring_reset_end();
    ring_wait(ticket, response, lost);
    if (lost || response !== 32'h0001_0002) begin
      fail($sformatf("first command after the ring reset answered %08x", response));
    end
    expect_ring_defaults();
    wait_drain();

    // a ring reset during a commit: the core takes all of it or none
    ring_write(NODE_CONTROL, REG_GUARD, {14'd0, TORN_CONFIG[13:12]});
    ring_write(NODE_CONTROL, REG_TRAIN, {14'd0, TORN_CONFIG[9:8]});
    ring_write(NODE_CONTROL, REG_ALPHA, {8'd0, TORN_CONFIG[7:0]});
    @(posedge ring_clk);
    ring_issue(ring_word(1'b1, NODE_CONTROL, REG_COMMIT, 16'h0001), ticket);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_start();
    repeat (4) @(posedge ring_clk);
    ring_reset_end();
    expect_ring_defaults();
    load_cube("tones", 1'b0);
    restart_expectations();
    expect_case(0, "tones", "committed");
    expect_case(1, "tones", "torn");
    expected_alive[1] = 1'b1;
    restart_streams();
    stream_on = 1'b1;
    wait_drain();
    $display("torn commit: %s", expected_alive[1] ? "taken whole" : "dropped whole");

    // a core reset during a ring reset waits for the ring, then loads the defaults
    ring_reset_start();
    repeat (2) @(posedge ring_clk);
    core_reset_start();
    wait_cycles(10);
    core_reset_end();
    wait_cycles(300);
    for (int k = 0; k < LANES; k++) begin
      if (ready_seen[k]) begin
        fail("cube ready before the configuration reload");
      end
    end
    ring_reset_end();
    play("tones", "default");
    wait_ready(READY_BOUND);
    wait_drain();
    finish_run();
  endtask

  // rst_n falls and rises on falling edges of clk, low over exactly width rising edges, so the
  // synchronized core reset lasts width cycles
  task automatic core_reset_pulse(input int width);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (width) @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    fault_allow = '0;
    for (int n = 0; n < MAX_DEADLINES; n++) begin
      deadline_used[n] = 1'b0;
    end
    clear_events();
    restart_expectations();
  endtask

  // A short core reset while the lanes put out a power word in every cycle, then a checked cube
  task automatic core_pulse(input int width);
    int first_bin;
    int waited;

    play("clutter_edge", "default");
    first_bin = expected_in_range(0);
    wait_words(1500, 4 * RANGE_WORDS);
    waited = 0;
    while (expected_taken[0] < first_bin) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > DRAIN_BOUND) begin
        fail("range bin 0 does not leave");
      end
    end
    $display("core pulse: %0d cycles at lane word %0d", width, word_index[0]);
    core_reset_pulse(width);

    // the new cube waits until the reset has taken ready away, so no word of it is lost
    waited = 0;
    while (ready_seen[0] || ready_seen[1] || ready_seen[2] || ready_seen[3]) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > RESET_SETTLE + 4) begin
        fail($sformatf("cube ready stays high after a core reset of %0d cycles", width));
      end
    end
    stream_on = 1'b0;
    restart_streams();
    wait_ready(READY_BOUND);
    play("clutter_edge", "default");
    wait_drain();
  endtask

  // A ring reset, and a command in the first ring_clk cycle that it serves. The pin rises a
  // quarter period after edge R, away from both edges of ring_clk, so that the synchronizer
  // first sees it at R + 1 in every simulator. The ring ignores R + 1 and R + 2, and the
  // command is sampled at R + 3.
  task automatic ring_reset_then(input logic [31:0] command);
    int ticket;
    int released;
    logic [31:0] response;
    bit lost;

    if (ring_sent != ring_next) begin
      fail("ring commands pending before the ring reset");
    end
    ring_reset_start();
    repeat (4) @(posedge ring_clk);
    ring_issue(command, ticket);
    @(posedge ring_clk);
    #(RING_QUARTER_NS);
    ring_rst_n = 1'b1;
    released = ring_cycle;
    ring_wait(ticket, response, lost);
    if (ring_issue_cycle[ticket % RING_SLOTS] != released + RING_RELEASE + 1) begin
      fail($sformatf("command sent %0d ring cycles after the reset pin rose",
                     ring_issue_cycle[ticket % RING_SLOTS] - released));
    end
    if (lost || response !== (command | ACKNOWLEDGED)) begin
      fail($sformatf("first command after the ring reset %08x answered %08x", command, response));
    end
    $display("first after ring reset: %08x answered %08x", command, response);
  endtask

  // INJECT to the top's class 7, which only the next CFAR pass can take
  task automatic first_inject();
    fault_allow[7] = 1'b1;
    count_event(5, top_register(7));
    ring_reset_then(ring_word(1'b1, NODE_CONTROL, REG_INJECT, 16'h00C7));
    ring_wait_idle(REG_INJECT, 7);
    wait_fault(7, FAULT_BOUND);
    expect_count(TOP_TARGET, 7);
    clear_fault(7);
  endtask

  // FAULT_CLEAR of every class, with all eight flags set beforehand
  task automatic first_clear();
    int waited;

    for (int fault_class = 0; fault_class <= 4; fault_class++) begin
      arm_injection((fault_class + 1) % LANES, fault_class);
    end
    arm_injection(TOP_TARGET, 5);
    arm_injection(TOP_TARGET, 6);
    arm_injection(TOP_TARGET, 7);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      wait_fault(bit_index, FAULT_BOUND);
    end

    ring_reset_then(ring_word(1'b1, NODE_CONTROL, REG_FAULT_CLEAR, 16'h00FF));
    waited = 0;
    while (fault_seen != 8'h00) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > CLEAR_BOUND) begin
        fail($sformatf("fault_code %02x after the first FAULT_CLEAR of a ring reset", fault_seen));
      end
    end
    fault_allow = '0;
    ring_wait_idle(REG_FAULT_CLEAR, 0);
    wait_cycles(LONG_GAP);
    for (int fault_class = 0; fault_class <= 4; fault_class++) begin
      expect_count((fault_class + 1) % LANES, fault_class);
    end
    expect_count(TOP_TARGET, 5);
    expect_count(TOP_TARGET, 6);
    expect_count(TOP_TARGET, 7);
  endtask

  // core pulses of one and two cycles, then INJECT and FAULT_CLEAR first after a ring reset,
  // each alone with +part=pulse1, pulse2, inject or clear
  task automatic run_after_reset();
    bit all;

    all = (part_name == "all");
    if (!all && part_name != "pulse1" && part_name != "pulse2" && part_name != "inject" && part_name != "clear") begin
      fail({"unknown part ", part_name});
    end
    if (all || part_name == "pulse1") begin
      core_pulse(1);
    end
    if (all || part_name == "pulse2") begin
      core_pulse(2);
    end
    if (all || part_name == "inject" || part_name == "clear") begin
      play("workload", "default");
      wait_words(RANGE_WORDS + 64, 4 * RANGE_WORDS);
    end
    if (all || part_name == "inject") begin
      first_inject();
    end
    if (all || part_name == "clear") begin
      first_clear();
    end
    finish_run();
  endtask

  // Each frame's exact bin 0 is the mean of its samples as they enter the lane. Along the exact
  // value the error of bin 0 is about (power - exact power) / (2 |exact|), and round half up leaves
  // a quarter LSB in each of the eight butterflies.
  task automatic check_zero_doppler();
    logic [39:0] word;
    real re;
    real im;
    real exact_power;
    real error_sum;
    real magnitude_sum;
    real error;
    real input_scale;
    int range_bins;

    input_scale = real'(1 << (BF_WIDTH - 17));
    range_bins = word_count / RANGE_WORDS;
    error_sum = 0.0;
    magnitude_sum = 0.0;
    for (int bin = 0; bin < range_bins; bin++) begin
      exact_power = 0.0;
      for (int k = 0; k < LANES; k++) begin
        for (int frame = 0; frame < 4; frame++) begin
          re = 0.0;
          im = 0.0;
          for (int n = 0; n < 256; n++) begin
            word = samples[k][bin * RANGE_WORDS + frame * 256 + n];
            re = re + real'($signed(word[35:20]));
            im = im + real'($signed(word[19:4]));
          end
          re = re * input_scale / 256.0;
          im = im * input_scale / 256.0;
          exact_power = exact_power + re * re + im * im;
          magnitude_sum = magnitude_sum + 2.0 * $sqrt(re * re + im * im);
        end
      end
      error_sum = error_sum + real'(zero_doppler_power[bin]) - exact_power;
    end
    error = error_sum / magnitude_sum;
    $display("zero Doppler: bin 0 off its exact value by %0.3f LSB on average over %0d frames (%s)",
             error, range_bins * LANES * 4, revision);
    if (revision == "A0" && (error < 1.5 || error > 2.5)) begin
      fail($sformatf("bin 0 error %0.3f LSB, round half up gives about 2", error));
    end
    if (revision == "B0" && (error < -0.25 || error > 0.25)) begin
      fail($sformatf("bin 0 error %0.3f LSB, half to even gives no bias", error));
    end
  endtask

  // zero-Doppler bias, then a clutter edge
  task automatic run_eco();
    play("zero_doppler", "default");
    wait_drain();
    check_zero_doppler();
    finish_run();
    play("clutter_edge", "default");
    wait_drain();
    finish_run();
  endtask

  task automatic run_corners();
    play("corners", "default");
    wait_drain();
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("part=%s", part_name));
    void'($urandom(seed));
    $display("test %s, clk period %0.3f ns, revision %s", test_name, period_ns, revision);
    if (revision != "A0" && revision != "B0") begin
      fail({"unknown revision ", revision});
    end

    // B0 and each other width have detections of their own, and share inputs and schedules with A0
    if (BF_WIDTH != 17) begin
      $display("BF_WIDTH %0d", BF_WIDTH);
      detection_root = $sformatf("tests/cases_w%0d", BF_WIDTH);
    end
    if (BF_WIDTH != 17 && !WIDTH_PASSED) begin
      fail($sformatf("BF_WIDTH %0d does not reach the design without DUT_BF_WIDTH_OVERRIDE", BF_WIDTH));
    end
    if (revision == "B0") begin
      detection_root = {detection_root, "/b0"};
    end

    startup();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "cubes": run_cubes();
      "detection_stall": run_detection_stall();
      "config": run_config();
      "inject": run_inject();
      "residue": run_residue();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "corners": run_corners();
      "eco": run_eco();
      "after_reset": run_after_reset();
      default: fail({"unknown test ", test_name});
    endcase
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
