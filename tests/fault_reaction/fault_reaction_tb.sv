// Fault reaction of every checker class, injected through the register ring
`timescale 1ns / 1ps

module fault_reaction_tb;

  localparam int LANES = 4;
  localparam int LANE_CLASSES = 5;
  localparam int TOP_GROUPS = 4;
  localparam int TOP_CHECKERS = 15;
  localparam int TOP_TARGET = 4;
  localparam int CUBE_WORDS = 16 * 1024;
  localparam int READY_BOUND = 4000;
  localparam int CONSUME_BOUND = 6000;
  localparam int SHOW_BOUND = 64;
  localparam int CLEAR_BOUND = 400;
  localparam int RING_BOUND = 20;
  localparam int PASS_BOUND = 1500;
  localparam int NOISE_CHECKER = 13;

  localparam logic [2:0] NODE_CONTROL = 3'd0;
  localparam logic [3:0] REG_GUARD = 4'd0;
  localparam logic [3:0] REG_TRAIN = 4'd1;
  localparam logic [3:0] REG_INJECT = 4'd4;
  localparam logic [3:0] REG_FAULT_CLEAR = 4'd5;

  // Top checker groups, with their fault_code bit and their range in check_inject
  function automatic int top_class(input int group);
    return (group == 0) ? 0 : group + 4;
  endfunction

  function automatic int group_first(input int group);
    return (group == 0) ? 0 : (group == 1) ? 4 : (group == 2) ? 8 : 11;
  endfunction

  function automatic int group_last(input int group);
    return (group == 3) ? TOP_CHECKERS - 1 : group_first(group + 1) - 1;
  endfunction

  // Top checkers in the order of check_inject
  string checker_name [TOP_CHECKERS] = '{
    "g_capture[0].u_capture.u_check", "g_capture[1].u_capture.u_check",
    "g_capture[2].u_capture.u_check", "g_capture[3].u_capture.u_check",
    "u_power_sum.u_check_pair_low", "u_power_sum.u_check_pair_high",
    "u_power_sum.u_check_total", "u_integration.u_check_adder",
    "u_integration.u_check_read", "u_cfar_window.u_check_read",
    "u_detection_fifo.u_check_read",
    "u_cfar_window.u_check_lead", "u_cfar_window.u_check_trail",
    "u_cfar_threshold.u_check_noise", "u_cfar_threshold.u_check_product"
  };

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  int ring_stretch = 0;

  always #0.5 clk = ~clk;

  // A nonzero ring_stretch lengthens the next high phase of ring_clk by that
  // many ns, which moves every later ring edge by whole core cycles. The ring
  // is asynchronous, so this is a legal ring clock, and it lets a write reach
  // the core in a chosen cycle.
  initial begin
    #3.3;
    forever begin
      #5.0 ring_clk = ~ring_clk;
      if (ring_clk && ring_stretch > 0) begin
        #(ring_stretch);
        ring_stretch = 0;
      end
    end
  end

  // Ports
  logic [LANES-1:0] cube_valid = '0;
  logic [LANES-1:0] cube_last = '0;
  logic [LANES-1:0][15:0] cube_i = '0;
  logic [LANES-1:0][15:0] cube_q = '0;
  logic [LANES-1:0][1:0] cube_i_res = '0;
  logic [LANES-1:0][1:0] cube_q_res = '0;
  wire [LANES-1:0] cube_ready;
  wire det_valid;
  wire [63:0] det_data;
  wire [7:0] fault_code;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [23:0] scan_out;

  fft_top dut (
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
    .det_ready(1'b1),
    .fault_code(fault_code),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // Event registers inside the design, bit 5k + c for lane k class c
  // The include, written by the runner for RTL or netlist, drives these.
  wire [LANES*LANE_CLASSES-1:0] lane_armed_raw;
  wire [LANES*LANE_CLASSES-1:0] lane_armed_rtl;
  wire [LANES*LANE_CLASSES-1:0] lane_checked_rtl;
  wire [TOP_GROUPS-1:0] top_armed_raw;
  wire [TOP_CHECKERS-1:0] top_injected_raw;
  wire cfar_arrive_raw;

  `include "fault_reaction_events.svh"

  // SDFHx1 has only a QN output, and synthesis may keep a register inverted,
  // so each event register's level at the end of reset is taken as its 0.
  logic [LANES*LANE_CLASSES-1:0] lane_armed_idle = '0;
  logic [TOP_GROUPS-1:0] top_armed_idle = '0;
  logic [TOP_CHECKERS-1:0] top_injected_idle = '0;
  logic cfar_arrive_idle = 1'b0;
  wire [LANES*LANE_CLASSES-1:0] lane_armed = lane_armed_raw ^ lane_armed_idle;
  wire [TOP_GROUPS-1:0] top_armed = top_armed_raw ^ top_armed_idle;
  wire [TOP_CHECKERS-1:0] top_injected = top_injected_raw ^ top_injected_idle;
  wire cfar_arrive = cfar_arrive_raw ^ cfar_arrive_idle;

  // Run state
  int bound = 6;
  int targets = 5'h1F;
  bit product = 1'b0;
  int cycle = 0;
  bit failed = 1'b0;
  bit monitor_on = 1'b0;
  bit stream_on = 1'b0;

  // Every measured line is printed before the verdict, also on a failure
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      report();
      $display("FAULT REACTION FAIL: %s (cycle %0d)", message, cycle);
    end
    $finish;
  endtask

  // Samples
  // Every lane carries a tone of its own, so the FFT, the integration and CFAR
  // work on real data and the detection FIFO is read.
  int word_index [LANES];
  bit ready_seen [LANES];
  int amplitude = 3000;

  function automatic logic [1:0] residue(input logic signed [15:0] value);
    int remainder;

    remainder = int'(value) % 3;
    if (remainder < 0) begin
      remainder = remainder + 3;
    end
    return 2'(remainder);
  endfunction

  task automatic present_word(input int k);
    real phase;
    logic signed [15:0] i_value;
    logic signed [15:0] q_value;

    phase = 2.0 * 3.14159265358979 * real'((5 + 37 * k) * (word_index[k] % 256)) / 256.0;
    i_value = 16'($rtoi(real'(amplitude) * $cos(phase)));
    q_value = 16'($rtoi(real'(amplitude) * $sin(phase)));
    cube_valid[k] = 1'b1;
    cube_last[k] = (word_index[k] % CUBE_WORDS) == CUBE_WORDS - 1;
    cube_i[k] = i_value;
    cube_q[k] = q_value;
    cube_i_res[k] = residue(i_value);
    cube_q_res[k] = residue(q_value);
  endtask

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (cube_valid[k] && ready_seen[k]) begin
        word_index[k] = word_index[k] + 1;
      end
      ready_seen[k] = cube_ready[k] === 1'b1;
      if (stream_on) begin
        present_word(k);
      end
    end
  end

  int detections = 0;
  logic [63:0] detection_sum = '0;

  always @(negedge clk) begin
    if (monitor_on && det_valid === 1'b1) begin
      detections = detections + 1;
      detection_sum = detection_sum + det_data;
    end
  end

  // Measurement
  // Cycle 0 is the cycle in which the corrupted result sits in its register.
  // A lane checker compares in that cycle with armed inverting the prediction,
  // and armed clears at its end. A top checker registers the injection beside
  // the result, so its injected register is set in that cycle.
  logic [LANES*LANE_CLASSES-1:0] lane_armed_before = '0;
  logic [LANES*LANE_CLASSES-1:0] lane_checked_before = '0;
  logic [TOP_GROUPS-1:0] top_armed_before = '0;
  logic [7:0] fault_before = '0;
  logic cfar_arrive_before = 1'b0;

  bit pending [8];
  int pending_start [8];
  int pending_lane [8];
  int pending_tail [8];
  string pending_source [8];
  int lane_cycles [LANES][LANE_CLASSES];
  int top_cycles [TOP_GROUPS];
  string top_checker [TOP_GROUPS];
  int top_rise [TOP_GROUPS];
  int worst = 0;

  // CFAR tail injections (0 noise, 1 product), armed in the last cycles of a pass
  int tail_index = -1;
  int tail_cycles [2] = '{-1, -1};

  // CFAR passes, seen as runs of word arrivals
  int passes = 0;
  int pass_first = 0;
  int pass_words = 0;
  int pass_reads = 0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      word_index[k] = 0;
      ready_seen[k] = 1'b0;
      for (int c = 0; c < LANE_CLASSES; c++) begin
        lane_cycles[k][c] = -1;
      end
    end
    for (int g = 0; g < TOP_GROUPS; g++) begin
      top_cycles[g] = -1;
      top_checker[g] = "";
      top_rise[g] = -1;
    end
    for (int b = 0; b < 8; b++) begin
      pending[b] = 1'b0;
      pending_start[b] = 0;
      pending_lane[b] = -1;
      pending_tail[b] = -1;
      pending_source[b] = "";
    end
  end

  task automatic start_measurement(input int fault_bit, input int start, input int lane, input string source);
    if (pending[fault_bit]) begin
      fail($sformatf("%s and %s both wait on fault_code[%0d]", pending_source[fault_bit], source, fault_bit));
    end
    if (fault_before[fault_bit]) begin
      fail($sformatf("fault_code[%0d] already set at cycle 0 of %s", fault_bit, source));
    end
    pending[fault_bit] = 1'b1;
    pending_start[fault_bit] = start;
    pending_lane[fault_bit] = lane;
    pending_tail[fault_bit] = tail_index;
    pending_source[fault_bit] = source;
  endtask

  always @(negedge clk) begin
    int found;

    cycle = cycle + 1;
    if (monitor_on) begin
      if ($isunknown(fault_code) || $isunknown(lane_armed) || $isunknown(top_armed) || $isunknown(top_injected) ||
          $isunknown(cfar_arrive)) begin
        fail($sformatf("unknown level: fault_code %b", fault_code));
      end

      // On the RTL, each event register must be its class's armed flag,
      // and the cycle before it clears must be a compare of that class.
      `ifdef RTL_EVENTS
        if (lane_armed_raw !== lane_armed_rtl) begin
          fail("a lane event register is not the armed flag of its class");
        end
        if ((lane_armed_before & ~lane_armed & ~lane_checked_before) != '0) begin
          fail("a lane armed flag cleared without a compare of its class");
        end
      `endif

      // Lane: the last cycle with armed set
      for (int k = 0; k < LANES; k++) begin
        for (int c = 0; c < LANE_CLASSES; c++) begin
          if (lane_armed_before[LANE_CLASSES*k+c] && !lane_armed[LANE_CLASSES*k+c]) begin
            start_measurement(c, cycle - 1, k, $sformatf("lane %0d class %0d", k, c));
          end
        end
      end

      // CFAR pass, which must read its words without a gap
      if (cfar_arrive && !cfar_arrive_before) begin
        passes = passes + 1;
        pass_first = cycle;
        pass_words = 0;
      end
      if (cfar_arrive) begin
        pass_words = pass_words + 1;
      end
      if (!cfar_arrive && cfar_arrive_before && pass_reads > 0 && pass_words != pass_reads) begin
        fail($sformatf("CFAR pass from cycle %0d read %0d words in a row, %0d expected", pass_first, pass_words, pass_reads));
      end

      // Top: the injected register of one checker, as armed clears
      for (int g = 0; g < TOP_GROUPS; g++) begin
        if (top_armed[g] && !top_armed_before[g]) begin
          top_rise[g] = cycle;
        end
        found = -1;
        for (int n = group_first(g); n <= group_last(g); n++) begin
          if (top_injected[n]) begin
            if (found >= 0) begin
              fail($sformatf("top class %0d injected into two checkers", top_class(g)));
            end
            found = n;
          end
        end
        if ((found >= 0) != (top_armed_before[g] && !top_armed[g])) begin
          fail($sformatf("top class %0d: injected register and armed flag disagree", top_class(g)));
        end
        if (found >= 0 && g == TOP_GROUPS - 1 && tail_index >= 0) begin
          if (found != NOISE_CHECKER + tail_index) begin
            fail($sformatf("class 7 injection timed for %s taken by %s", checker_name[NOISE_CHECKER + tail_index],
                           checker_name[found]));
          end
          start_measurement(top_class(g), cycle, -1, $sformatf("top class %0d at %s", top_class(g), checker_name[found]));
        end else if (found >= 0) begin
          top_checker[g] = checker_name[found];
          start_measurement(top_class(g), cycle, -1, $sformatf("top class %0d", top_class(g)));
        end
      end

      // Fault code rises
      for (int b = 0; b < 8; b++) begin
        if (fault_code[b] && !fault_before[b]) begin
          if (!pending[b]) begin
            fail($sformatf("fault_code[%0d] set without an injection", b));
          end
          pending[b] = 1'b0;
          $display("%s: cycle 0 at %0d, fault_code[%0d] at %0d", pending_source[b], pending_start[b], b, cycle);
          record(b, cycle - pending_start[b]);
        end
        if (pending[b] && cycle - pending_start[b] > SHOW_BOUND) begin
          fail($sformatf("%s does not reach fault_code[%0d] within %0d cycles", pending_source[b], b, SHOW_BOUND));
        end
      end
    end
    lane_armed_before = lane_armed;
    lane_checked_before = lane_checked_rtl;
    top_armed_before = top_armed;
    fault_before = fault_code;
    cfar_arrive_before = cfar_arrive;
  end

  task automatic record(input int fault_bit, input int cycles);
    if (pending_lane[fault_bit] >= 0) begin
      lane_cycles[pending_lane[fault_bit]][fault_bit] = cycles;
    end else if (pending_tail[fault_bit] >= 0) begin
      tail_cycles[pending_tail[fault_bit]] = cycles;
    end else begin
      for (int g = 0; g < TOP_GROUPS; g++) begin
        if (top_class(g) == fault_bit) begin
          top_cycles[g] = cycles;
        end
      end
    end
    if (cycles > worst) begin
      worst = cycles;
    end
  endtask

  task automatic report();
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < LANE_CLASSES; c++) begin
        if (targets[k]) begin
          $display("FAULT REACTION lane %0d class %0d: %0s", k, c, cycles_text(lane_cycles[k][c]));
        end
      end
    end
    for (int g = 0; g < TOP_GROUPS; g++) begin
      if (targets[TOP_TARGET]) begin
        if (top_checker[g] == "") begin
          $display("FAULT REACTION top class %0d: %0s", top_class(g), cycles_text(top_cycles[g]));
        end else begin
          $display("FAULT REACTION top class %0d: %0s (%0s)", top_class(g), cycles_text(top_cycles[g]), top_checker[g]);
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (targets[TOP_TARGET] && (t == 0 || product)) begin
        $display("FAULT REACTION top class 7: %0s (%0s)", cycles_text(tail_cycles[t]), checker_name[NOISE_CHECKER + t]);
      end
    end
    $display("fault reaction: %0d core cycles, %0d detections, detection sum %016x", cycle, detections, detection_sum);
  endtask

  function automatic string cycles_text(input int cycles);
    if (cycles < 0) begin
      return "not measured";
    end
    if (cycles > bound) begin
      return $sformatf("%0d cycles, over the bound", cycles);
    end
    return $sformatf("%0d cycles", cycles);
  endfunction

  // Register ring, driven and sampled on the falling edge of ring_clk
  // One command at a time, so the next returning word is its reply.
  int ring_sent = 0;

  task automatic ring_access(input logic [31:0] command, output logic [31:0] response);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    ring_sent = cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > RING_BOUND) begin
        fail($sformatf("no reply to ring command %08x", command));
      end
    end
    response = ring_out_data;
  endtask

  // A write that node 0 refuses while its handshake is busy is sent again
  task automatic control_write(input logic [3:0] register, input logic [15:0] data);
    logic [31:0] command;
    logic [31:0] response;
    int tries;

    command = {1'b1, NODE_CONTROL, register, 8'd0, data};
    tries = 0;
    do begin
      ring_access(command, response);
      tries = tries + 1;
      if (tries > 40) begin
        fail($sformatf("ring write %08x refused %0d times", command, tries));
      end
    end while (response === (command | 32'h0002_0000));
    if (response !== (command | 32'h0001_0000)) begin
      fail($sformatf("ring write %08x answered %08x", command, response));
    end
  endtask

  task automatic control_read(input logic [3:0] register, output logic [15:0] data);
    logic [31:0] command;
    logic [31:0] response;

    command = {1'b0, NODE_CONTROL, register, 8'd0, 16'd0};
    ring_access(command, response);
    if (response[31:16] !== (command[31:16] | 16'h0001)) begin
      fail($sformatf("ring read %08x answered %08x", command, response));
    end
    data = response[15:0];
  endtask

  task automatic arm(input int target, input int fault_class);
    control_write(REG_INJECT, 16'(8'h80 | (target << 4) | fault_class));
  endtask

  // Words read by a CFAR pass, 256 bins and G + T on either side
  task automatic read_pass_length();
    logic [15:0] guard;
    logic [15:0] train;

    control_read(REG_GUARD, guard);
    control_read(REG_TRAIN, train);
    pass_reads = 256 + 2 * (int'(guard[1:0]) + ((train[1:0] == 2'd0) ? 4 : (train[1:0] == 2'd1) ? 8 : 16));
  endtask

  // Arms class 7 so that the collector's armed flag is first set in cycle
  // rise. The write goes out latency cycles ahead, on a ring edge moved there
  // by ring_stretch.
  task automatic arm_top_at(input int rise, input int latency);
    int ahead;

    @(negedge ring_clk);
    ahead = rise - latency - cycle;
    if (ahead < 10) begin
      fail($sformatf("too late to arm class 7 for cycle %0d", rise));
    end
    ring_stretch = ahead % 10;
    repeat (ahead / 10 - 1) @(negedge ring_clk);
    arm(TOP_TARGET, 7);
    if (ring_sent != rise - latency) begin
      fail($sformatf("class 7 armed from cycle %0d, %0d intended", ring_sent, rise - latency));
    end
  endtask

  task automatic wait_pass(input int count);
    int waited;

    waited = 0;
    while (passes < count) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > PASS_BOUND) begin
        fail("no further CFAR pass");
      end
    end
  endtask

  task automatic clear(input logic [7:0] mask);
    int waited;

    control_write(REG_FAULT_CLEAR, {8'd0, mask});
    waited = 0;
    while ((fault_code & mask) != 8'd0) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > CLEAR_BOUND) begin
        fail($sformatf("fault_code %b not cleared by mask %b", fault_code, mask));
      end
    end
  endtask

  task automatic wait_measured(input logic [7:0] bits);
    int waited;
    bit done;

    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      done = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (bits[b] && (pending[b] || !fault_code[b])) begin
          done = 1'b0;
        end
      end
      if (waited > CONSUME_BOUND) begin
        fail($sformatf("injections into fault_code bits %b not all taken by a checker", bits));
      end
    end while (!done);
  endtask

  // Run
  initial begin
    int stage_cycles;
    bit ready;
    int arm_sent;
    int arm_latency;

    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("targets=%h", targets));
    void'($value$plusargs("amplitude=%d", amplitude));
    product = $test$plusargs("product");
    $display("fault reaction: bound %0d cycles, targets %02h%s", bound, targets, product ? ", CFAR product" : "");

    // Resets, then the core reloads its configuration from the ring
    repeat (24) @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    stage_cycles = 0;
    do begin
      @(negedge clk);
      ready = cube_ready === 4'hF;
      stage_cycles = stage_cycles + 1;
      if (stage_cycles > READY_BOUND) begin
        fail("cube ready does not rise after reset");
      end
    end while (!ready);
    if ($isunknown(lane_armed_raw) || $isunknown(top_armed_raw) || $isunknown(top_injected_raw) ||
        $isunknown(cfar_arrive_raw) || $isunknown(fault_code)) begin
      fail("event registers or fault_code unknown after reset");
    end
    if (fault_code != 8'd0) begin
      fail($sformatf("fault_code %b after reset", fault_code));
    end
    lane_armed_idle = lane_armed_raw;
    top_armed_idle = top_armed_raw;
    top_injected_idle = top_injected_raw;
    cfar_arrive_idle = cfar_arrive_raw;
    @(negedge clk);
    lane_armed_before = lane_armed;
    top_armed_before = top_armed;
    fault_before = fault_code;
    cfar_arrive_before = cfar_arrive;
    monitor_on = 1'b1;
    stream_on = 1'b1;

    // Each lane's five classes on five fault_code bits, then one clear
    for (int k = 0; k < LANES; k++) begin
      if (targets[k]) begin
        for (int c = 0; c < LANE_CLASSES; c++) begin
          arm(k, c);
        end
        wait_measured(8'h1F);
        clear(8'h1F);
      end
    end

    // The top's four classes, the last of them waiting for a CFAR pass
    if (targets[TOP_TARGET]) begin
      for (int g = 0; g < TOP_GROUPS; g++) begin
        arm(TOP_TARGET, top_class(g));
      end
      arm_sent = ring_sent;
      read_pass_length();
      wait_measured(8'hE1);
      clear(8'hE1);
      arm_latency = top_rise[TOP_GROUPS - 1] - arm_sent;

      // CFAR tails
      // The leading-sum checker loads with every word of a pass, the noise
      // checker one cycle later and the product checker four. So class 7 goes
      // to the noise checker only if armed is first set in the cycle after the
      // last word, and to the product checker if first set two to four cycles
      // after it (we aim at three). The product needs the next pass, about
      // 1,000 cycles later, so it runs only on request.
      tail_index = 0;
      arm_top_at(pass_first + pass_reads, arm_latency);
      wait_measured(8'h80);
      clear(8'h80);
      if (product) begin
        tail_index = 1;
        wait_pass(passes + 1);
        arm_top_at(pass_first + pass_reads + 2, arm_latency);
        wait_measured(8'h80);
        clear(8'h80);
      end
      tail_index = -1;
    end

    // Verdict
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < LANE_CLASSES; c++) begin
        if (targets[k] && lane_cycles[k][c] < 0) begin
          fail($sformatf("lane %0d class %0d not measured", k, c));
        end
      end
    end
    for (int g = 0; g < TOP_GROUPS; g++) begin
      if (targets[TOP_TARGET] && top_cycles[g] < 0) begin
        fail($sformatf("top class %0d not measured", top_class(g)));
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (targets[TOP_TARGET] && (t == 0 || product) && tail_cycles[t] < 0) begin
        fail($sformatf("%s not measured", checker_name[NOISE_CHECKER + t]));
      end
    end
    if (worst > bound) begin
      fail($sformatf("worst reaction %0d cycles, bound %0d", worst, bound));
    end
    report();
    $display("FAULT REACTION PASS: worst %0d cycles, bound %0d", worst, bound);
    $finish;
  end

endmodule
