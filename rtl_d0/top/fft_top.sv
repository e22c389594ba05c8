// Norbergite-FFT Doppler datapath with four FFT lanes.
// Cube words go from their port registers straight into the lanes, which the
// flow control advances in lockstep, and every other lane signal passes one
// register in channel 0-1. The summed lane power is integrated over four
// passes into a ping-pong bank, CFAR runs on the finished bank, and the
// detections leave through a 64-word FIFO.
module fft_top #(
  parameter int BF_WIDTH = 17
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cube0_valid,
  input  logic        cube0_last,
  input  logic [15:0] cube0_i,
  input  logic [15:0] cube0_q,
  input  logic [1:0]  cube0_i_res,
  input  logic [1:0]  cube0_q_res,
  output logic        cube0_ready,

  input  logic        cube1_valid,
  input  logic        cube1_last,
  input  logic [15:0] cube1_i,
  input  logic [15:0] cube1_q,
  input  logic [1:0]  cube1_i_res,
  input  logic [1:0]  cube1_q_res,
  output logic        cube1_ready,

  input  logic        cube2_valid,
  input  logic        cube2_last,
  input  logic [15:0] cube2_i,
  input  logic [15:0] cube2_q,
  input  logic [1:0]  cube2_i_res,
  input  logic [1:0]  cube2_q_res,
  output logic        cube2_ready,

  input  logic        cube3_valid,
  input  logic        cube3_last,
  input  logic [15:0] cube3_i,
  input  logic [15:0] cube3_q,
  input  logic [1:0]  cube3_i_res,
  input  logic [1:0]  cube3_q_res,
  output logic        cube3_ready,

  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  output logic [7:0]  fault_code,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  localparam int POWER_WIDTH = 2 * BF_WIDTH;
  localparam int TOTAL_WIDTH = POWER_WIDTH + 2;
  localparam int INTEGRATED_WIDTH = POWER_WIDTH + 4;
  localparam int SUM_WIDTH = INTEGRATED_WIDTH + 4;

  // Resets
  logic rst;
  logic ring_rst;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (rst)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .reset     (ring_rst)
  );

  // Cube ports
  logic [3:0]       ready_next;
  logic [3:0]       cube_ready;
  logic [3:0]       in_valid;
  logic [3:0]       in_last;
  logic [3:0][15:0] in_i;
  logic [3:0][15:0] in_q;
  logic [3:0][1:0]  in_i_res;
  logic [3:0][1:0]  in_q_res;

  cube_port u_cube_port0 (
    .clk       (clk),
    .rst       (rst),
    .cube_valid(cube0_valid),
    .cube_last (cube0_last),
    .cube_i    (cube0_i),
    .cube_q    (cube0_q),
    .cube_i_res(cube0_i_res),
    .cube_q_res(cube0_q_res),
    .cube_ready(cube_ready[0]),
    .ready_next(ready_next[0]),
    .in_valid  (in_valid[0]),
    .in_last   (in_last[0]),
    .in_i      (in_i[0]),
    .in_q      (in_q[0]),
    .in_i_res  (in_i_res[0]),
    .in_q_res  (in_q_res[0])
  );

  cube_port u_cube_port1 (
    .clk       (clk),
    .rst       (rst),
    .cube_valid(cube1_valid),
    .cube_last (cube1_last),
    .cube_i    (cube1_i),
    .cube_q    (cube1_q),
    .cube_i_res(cube1_i_res),
    .cube_q_res(cube1_q_res),
    .cube_ready(cube_ready[1]),
    .ready_next(ready_next[1]),
    .in_valid  (in_valid[1]),
    .in_last   (in_last[1]),
    .in_i      (in_i[1]),
    .in_q      (in_q[1]),
    .in_i_res  (in_i_res[1]),
    .in_q_res  (in_q_res[1])
  );

  cube_port u_cube_port2 (
    .clk       (clk),
    .rst       (rst),
    .cube_valid(cube2_valid),
    .cube_last (cube2_last),
    .cube_i    (cube2_i),
    .cube_q    (cube2_q),
    .cube_i_res(cube2_i_res),
    .cube_q_res(cube2_q_res),
    .cube_ready(cube_ready[2]),
    .ready_next(ready_next[2]),
    .in_valid  (in_valid[2]),
    .in_last   (in_last[2]),
    .in_i      (in_i[2]),
    .in_q      (in_q[2]),
    .in_i_res  (in_i_res[2]),
    .in_q_res  (in_q_res[2])
  );

  cube_port u_cube_port3 (
    .clk       (clk),
    .rst       (rst),
    .cube_valid(cube3_valid),
    .cube_last (cube3_last),
    .cube_i    (cube3_i),
    .cube_q    (cube3_q),
    .cube_i_res(cube3_i_res),
    .cube_q_res(cube3_q_res),
    .cube_ready(cube_ready[3]),
    .ready_next(ready_next[3]),
    .in_valid  (in_valid[3]),
    .in_last   (in_last[3]),
    .in_i      (in_i[3]),
    .in_q      (in_q[3]),
    .in_i_res  (in_i_res[3]),
    .in_q_res  (in_q_res[3])
  );

  assign cube0_ready = cube_ready[0];
  assign cube1_ready = cube_ready[1];
  assign cube2_ready = cube_ready[2];
  assign cube3_ready = cube_ready[3];

  // Flow control
  logic       config_loaded;
  logic       fc_adv;
  logic       fc_zero;
  logic       range_start;
  logic       range_bank;
  logic [9:0] range_index;
  logic       cfar_done;
  logic       cfar_done_bank;

  flow_control u_flow_control (
    .clk           (clk),
    .rst           (rst),
    .config_loaded (config_loaded),
    .transfer      (in_valid),
    .transfer_last (in_valid[0] & in_last[0]),
    .cfar_done     (cfar_done),
    .cfar_done_bank(cfar_done_bank),
    .ready_next    (ready_next),
    .fc_adv        (fc_adv),
    .fc_zero       (fc_zero),
    .range_start   (range_start),
    .range_bank    (range_bank),
    .range_index   (range_index)
  );

  // Lanes and their channel registers
  logic [3:0]                  lane_inject;
  logic [2:0]                  lane_inject_class;
  logic [3:0]                  lane_rst_n;
  logic [3:0]                  lane_fc_adv;
  logic [3:0]                  lane_fc_zero;
  logic [3:0]                  lane_cfg_inject;
  logic [3:0][2:0]             lane_cfg_inject_class;
  logic [3:0]                  lane_pwr_valid;
  logic [3:0]                  lane_pwr_first;
  logic [3:0][POWER_WIDTH-1:0] lane_pwr_data;
  logic [3:0][1:0]             lane_pwr_res;
  logic [3:0][4:0]             lane_flt_class;
  logic [3:0]                  lane_st_overflow;
  logic [3:0]                  lane_st_underflow;
  logic [3:0]                  lane_st_framing;
  logic [3:0]                  pwr_valid;
  logic [3:0]                  pwr_first;
  logic [3:0][POWER_WIDTH-1:0] pwr_data;
  logic [3:0][1:0]             pwr_res;
  logic [3:0][4:0]             flt_class;
  logic [3:0]                  st_overflow;
  logic [3:0]                  st_underflow;
  logic [3:0]                  st_framing;

  for (genvar lane = 0; lane < 4; lane++) begin : g_channel
    lane_channel #(
      .POWER_WIDTH(POWER_WIDTH)
    ) u_channel (
      .clk             (clk),
      .rst             (rst),
      .fc_adv_in       (fc_adv),
      .fc_zero_in      (fc_zero),
      .inject_in       (lane_inject[lane]),
      .inject_class_in (lane_inject_class),
      .lane_rst_n      (lane_rst_n[lane]),
      .fc_adv          (lane_fc_adv[lane]),
      .fc_zero         (lane_fc_zero[lane]),
      .cfg_inject      (lane_cfg_inject[lane]),
      .cfg_inject_class(lane_cfg_inject_class[lane]),
      .pwr_valid_in    (lane_pwr_valid[lane]),
      .pwr_first_in    (lane_pwr_first[lane]),
      .pwr_data_in     (lane_pwr_data[lane]),
      .pwr_res_in      (lane_pwr_res[lane]),
      .flt_class_in    (lane_flt_class[lane]),
      .st_overflow_in  (lane_st_overflow[lane]),
      .st_underflow_in (lane_st_underflow[lane]),
      .st_framing_in   (lane_st_framing[lane]),
      .pwr_valid       (pwr_valid[lane]),
      .pwr_first       (pwr_first[lane]),
      .pwr_data        (pwr_data[lane]),
      .pwr_res         (pwr_res[lane]),
      .flt_class       (flt_class[lane]),
      .st_overflow     (st_overflow[lane]),
      .st_underflow    (st_underflow[lane]),
      .st_framing      (st_framing[lane])
    );
  end

  fft_lane #(
    .BF_WIDTH(BF_WIDTH)
  ) u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .in_valid        (in_valid[0]),
    .in_last         (in_last[0]),
    .in_i            (in_i[0]),
    .in_q            (in_q[0]),
    .in_i_res        (in_i_res[0]),
    .in_q_res        (in_q_res[0]),
    .fc_adv          (lane_fc_adv[0]),
    .fc_zero         (lane_fc_zero[0]),
    .cfg_inject      (lane_cfg_inject[0]),
    .cfg_inject_class(lane_cfg_inject_class[0]),
    .pwr_valid       (lane_pwr_valid[0]),
    .pwr_first       (lane_pwr_first[0]),
    .pwr_data        (lane_pwr_data[0]),
    .pwr_res         (lane_pwr_res[0]),
    .flt_class       (lane_flt_class[0]),
    .st_overflow     (lane_st_overflow[0]),
    .st_underflow    (lane_st_underflow[0]),
    .st_framing      (lane_st_framing[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  fft_lane #(
    .BF_WIDTH(BF_WIDTH)
  ) u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .in_valid        (in_valid[1]),
    .in_last         (in_last[1]),
    .in_i            (in_i[1]),
    .in_q            (in_q[1]),
    .in_i_res        (in_i_res[1]),
    .in_q_res        (in_q_res[1]),
    .fc_adv          (lane_fc_adv[1]),
    .fc_zero         (lane_fc_zero[1]),
    .cfg_inject      (lane_cfg_inject[1]),
    .cfg_inject_class(lane_cfg_inject_class[1]),
    .pwr_valid       (lane_pwr_valid[1]),
    .pwr_first       (lane_pwr_first[1]),
    .pwr_data        (lane_pwr_data[1]),
    .pwr_res         (lane_pwr_res[1]),
    .flt_class       (lane_flt_class[1]),
    .st_overflow     (lane_st_overflow[1]),
    .st_underflow    (lane_st_underflow[1]),
    .st_framing      (lane_st_framing[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  fft_lane #(
    .BF_WIDTH(BF_WIDTH)
  ) u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .in_valid        (in_valid[2]),
    .in_last         (in_last[2]),
    .in_i            (in_i[2]),
    .in_q            (in_q[2]),
    .in_i_res        (in_i_res[2]),
    .in_q_res        (in_q_res[2]),
    .fc_adv          (lane_fc_adv[2]),
    .fc_zero         (lane_fc_zero[2]),
    .cfg_inject      (lane_cfg_inject[2]),
    .cfg_inject_class(lane_cfg_inject_class[2]),
    .pwr_valid       (lane_pwr_valid[2]),
    .pwr_first       (lane_pwr_first[2]),
    .pwr_data        (lane_pwr_data[2]),
    .pwr_res         (lane_pwr_res[2]),
    .flt_class       (lane_flt_class[2]),
    .st_overflow     (lane_st_overflow[2]),
    .st_underflow    (lane_st_underflow[2]),
    .st_framing      (lane_st_framing[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  fft_lane #(
    .BF_WIDTH(BF_WIDTH)
  ) u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .in_valid        (in_valid[3]),
    .in_last         (in_last[3]),
    .in_i            (in_i[3]),
    .in_q            (in_q[3]),
    .in_i_res        (in_i_res[3]),
    .in_q_res        (in_q_res[3]),
    .fc_adv          (lane_fc_adv[3]),
    .fc_zero         (lane_fc_zero[3]),
    .cfg_inject      (lane_cfg_inject[3]),
    .cfg_inject_class(lane_cfg_inject_class[3]),
    .pwr_valid       (lane_pwr_valid[3]),
    .pwr_first       (lane_pwr_first[3]),
    .pwr_data        (lane_pwr_data[3]),
    .pwr_res         (lane_pwr_res[3]),
    .flt_class       (lane_flt_class[3]),
    .st_overflow     (lane_st_overflow[3]),
    .st_underflow    (lane_st_underflow[3]),
    .st_framing      (lane_st_framing[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  logic [7:0] unused_scan_in;

  assign unused_scan_in  = scan_in[23:16];
  assign scan_out[23:16] = 8'd0;

  // Lane capture
  logic [14:0]                 check_load;
  logic [14:0]                 check_inject;
  logic [14:0]                 check_mismatch;
  logic [3:0]                  captured_valid;
  logic [3:0]                  captured_first;
  logic [3:0][POWER_WIDTH-1:0] captured_data;
  logic [3:0][1:0]             captured_res;

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    lane_capture #(
      .POWER_WIDTH(POWER_WIDTH)
    ) u_capture (
      .clk           (clk),
      .rst           (rst),
      .pwr_valid     (pwr_valid[lane]),
      .pwr_first     (pwr_first[lane]),
      .pwr_data      (pwr_data[lane]),
      .pwr_res       (pwr_res[lane]),
      .inject        (check_inject[lane]),
      .captured_valid(captured_valid[lane]),
      .captured_first(captured_first[lane]),
      .captured_data (captured_data[lane]),
      .captured_res  (captured_res[lane]),
      .mismatch      (check_mismatch[lane])
    );

    assign check_load[lane] = pwr_valid[lane];
  end

  // The four lanes run in lockstep
  // The checks wait for the first reset, as in the integration.
  logic before_first_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      before_first_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !before_first_reset) begin
      assert (captured_valid == {4{captured_valid[0]}});
      assert (!captured_valid[0] || captured_first == {4{captured_first[0]}});
    end
  end

  // Power sum
  logic                   total_valid;
  logic [TOTAL_WIDTH-1:0] total;
  logic [1:0]             total_res;

  power_sum #(
    .POWER_WIDTH(POWER_WIDTH)
  ) u_power_sum (
    .clk           (clk),
    .rst           (rst),
    .captured_valid(captured_valid[0]),
    .captured_data (captured_data),
    .captured_res  (captured_res),
    .inject        (check_inject[6:4]),
    .load          (check_load[6:4]),
    .total_valid   (total_valid),
    .total         (total),
    .total_res     (total_res),
    .mismatch      (check_mismatch[6:4])
  );

  // Integration
  logic                          integration_read_enable;
  logic                          integration_read_bank;
  logic [7:0]                    integration_read_bin;
  logic [INTEGRATED_WIDTH+1:0]   integration_read_data;
  logic                          integration_write_enable;
  logic                          integration_write_bank;
  logic [7:0]                    integration_write_bin;
  logic [INTEGRATED_WIDTH+1:0]   integration_write_data;
  logic                          bank_complete;
  logic                          bank_complete_bank;

  integration #(
    .TOTAL_WIDTH     (TOTAL_WIDTH),
    .INTEGRATED_WIDTH(INTEGRATED_WIDTH)
  ) u_integration (
    .clk               (clk),
    .rst               (rst),
    .captured_valid    (captured_valid[0]),
    .captured_first    (captured_first[0]),
    .total_valid       (total_valid),
    .total             (total),
    .total_res         (total_res),
    .read_enable       (integration_read_enable),
    .read_bank         (integration_read_bank),
    .read_bin          (integration_read_bin),
    .read_data         (integration_read_data),
    .write_enable      (integration_write_enable),
    .write_bank        (integration_write_bank),
    .write_bin         (integration_write_bin),
    .write_data        (integration_write_data),
    .bank_complete     (bank_complete),
    .bank_complete_bank(bank_complete_bank),
    .read_inject       (check_inject[8]),
    .adder_inject      (check_inject[7]),
    .read_load         (check_load[8]),
    .adder_load        (check_load[7]),
    .read_mismatch     (check_mismatch[8]),
    .adder_mismatch    (check_mismatch[7])
  );

  // Banks
  logic                        cfar_read_enable;
  logic                        cfar_bank;
  logic [7:0]                  cfar_read_bin;
  logic [INTEGRATED_WIDTH+1:0] cfar_read_data;

  bank_memory #(
    .WORD_WIDTH(INTEGRATED_WIDTH + 2)
  ) u_bank_memory (
    .clk                     (clk),
    .rst                     (rst),
    .integration_read_enable (integration_read_enable),
    .integration_read_bank   (integration_read_bank),
    .integration_read_bin    (integration_read_bin),
    .integration_read_data   (integration_read_data),
    .integration_write_enable(integration_write_enable),
    .integration_write_bank  (integration_write_bank),
    .integration_write_bin   (integration_write_bin),
    .integration_write_data  (integration_write_data),
    .cfar_read_enable        (cfar_read_enable),
    .cfar_read_bank          (cfar_bank),
    .cfar_read_bin           (cfar_read_bin),
    .cfar_read_data          (cfar_read_data)
  );

  // Settings kept with each bank
  logic [1:0] pending_guard;
  logic [1:0] pending_train;
  logic [7:0] pending_alpha;
  logic [9:0] cfar_range_index;
  logic [1:0] cfar_guard;
  logic [1:0] cfar_train;
  logic [7:0] cfar_alpha;

  bank_context u_bank_context (
    .clk             (clk),
    .rst             (rst),
    .range_start     (range_start),
    .range_bank      (range_bank),
    .range_index     (range_index),
    .pending_guard   (pending_guard),
    .pending_train   (pending_train),
    .pending_alpha   (pending_alpha),
    .cfar_bank       (cfar_bank),
    .cfar_range_index(cfar_range_index),
    .cfar_guard      (cfar_guard),
    .cfar_train      (cfar_train),
    .cfar_alpha      (cfar_alpha)
  );

  // CFAR
  logic [6:0]                  fifo_count;
  logic                        cfar_retire;
  logic                        cfar_pass_start;
  logic                        sums_valid;
  logic                        output_valid;
  logic [7:0]                  cfar_bin;
  logic [SUM_WIDTH-1:0]        lead;
  logic [1:0]                  lead_res;
  logic [SUM_WIDTH-1:0]        trail;
  logic [1:0]                  trail_res;
  logic [INTEGRATED_WIDTH+1:0] center;
  logic                        detection_valid;
  logic [63:0]                 detection;

  cfar_control u_cfar_control (
    .clk               (clk),
    .rst               (rst),
    .bank_complete     (bank_complete),
    .bank_complete_bank(bank_complete_bank),
    .guard             (cfar_guard),
    .train             (cfar_train),
    .fifo_count        (fifo_count),
    .retire            (cfar_retire),
    .cfar_bank         (cfar_bank),
    .read_enable       (cfar_read_enable),
    .read_bin          (cfar_read_bin),
    .pass_start        (cfar_pass_start),
    .done              (cfar_done),
    .done_bank         (cfar_done_bank)
  );

  cfar_window #(
    .VALUE_WIDTH(INTEGRATED_WIDTH),
    .SUM_WIDTH  (SUM_WIDTH)
  ) u_cfar_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_start    (cfar_pass_start),
    .read_enable   (cfar_read_enable),
    .word          (cfar_read_data),
    .guard         (cfar_guard),
    .train         (cfar_train),
    .sums_valid    (sums_valid),
    .output_valid  (output_valid),
    .bin           (cfar_bin),
    .lead          (lead),
    .lead_res      (lead_res),
    .trail         (trail),
    .trail_res     (trail_res),
    .center        (center),
    .read_inject   (check_inject[9]),
    .lead_inject   (check_inject[11]),
    .trail_inject  (check_inject[12]),
    .read_load     (check_load[9]),
    .sums_load     (check_load[11]),
    .read_mismatch (check_mismatch[9]),
    .lead_mismatch (check_mismatch[11]),
    .trail_mismatch(check_mismatch[12])
  );

  assign check_load[12] = check_load[11];

  cfar_threshold #(
    .VALUE_WIDTH(INTEGRATED_WIDTH),
    .SUM_WIDTH  (SUM_WIDTH)
  ) u_cfar_threshold (
    .clk             (clk),
    .rst             (rst),
    .sums_valid      (sums_valid),
    .output_valid    (output_valid),
    .bin             (cfar_bin),
    .lead            (lead),
    .lead_res        (lead_res),
    .trail           (trail),
    .trail_res       (trail_res),
    .center          (center),
    .alpha           (cfar_alpha),
    .range_index     (cfar_range_index),
    .retire          (cfar_retire),
    .detection_valid (detection_valid),
    .detection       (detection),
    .noise_inject    (check_inject[13]),
    .product_inject  (check_inject[14]),
    .noise_load      (check_load[13]),
    .product_load    (check_load[14]),
    .noise_mismatch  (check_mismatch[13]),
    .product_mismatch(check_mismatch[14])
  );

  // Detection FIFO and port
  detection_fifo u_detection_fifo (
    .clk          (clk),
    .rst          (rst),
    .write_enable (detection_valid),
    .write_data   (detection),
    .count        (fifo_count),
    .det_ready    (det_ready),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .read_inject  (check_inject[10]),
    .read_load    (check_load[10]),
    .read_mismatch(check_mismatch[10])
  );

  // Fault collector
  logic       inject_valid;
  logic [2:0] inject_target;
  logic [2:0] inject_class;
  logic       clear_valid;
  logic [7:0] clear_mask;
  logic [3:0] top_class;

  fault_collector u_fault_collector (
    .clk              (clk),
    .rst              (rst),
    .lane_class       (flt_class),
    .check_load       (check_load),
    .check_mismatch   (check_mismatch),
    .check_inject     (check_inject),
    .inject_valid     (inject_valid),
    .inject_target    (inject_target),
    .inject_class     (inject_class),
    .clear_valid      (clear_valid),
    .clear_mask       (clear_mask),
    .lane_inject      (lane_inject),
    .lane_inject_class(lane_inject_class),
    .top_class        (top_class),
    .fault_code       (fault_code)
  );

  // Register ring
  logic [6:0]             ring_valid;
  logic [6:0][31:0]       ring_data;
  logic [1:0]             ring_guard;
  logic [1:0]             ring_train;
  logic [7:0]             ring_alpha;
  logic                   commit_start;
  logic                   inject_start;
  logic [5:0]             inject_target_class;
  logic                   clear_start;
  logic [7:0]             clear_mask_ring;
  logic                   commit_busy;
  logic                   inject_busy;
  logic                   clear_busy;
  logic [3:0][5:0][15:0]  lane_values;
  logic [4:0][15:0]       fault_values;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0]  = ring_in_data;

  ring_node_control u_node0 (
    .clk                (ring_clk),
    .rst                (ring_rst),
    .in_valid           (ring_valid[0]),
    .in_data            (ring_data[0]),
    .out_valid          (ring_valid[1]),
    .out_data           (ring_data[1]),
    .guard              (ring_guard),
    .train              (ring_train),
    .alpha              (ring_alpha),
    .commit_start       (commit_start),
    .inject_start       (inject_start),
    .inject_target_class(inject_target_class),
    .clear_start        (clear_start),
    .clear_mask         (clear_mask_ring),
    .commit_busy        (commit_busy),
    .inject_busy        (inject_busy),
    .clear_busy         (clear_busy)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_node
    ring_node_status #(
      .NODE     (lane + 1),
      .REGISTERS(6)
    ) u_node (
      .clk      (ring_clk),
      .rst      (ring_rst),
      .in_valid (ring_valid[lane + 1]),
      .in_data  (ring_data[lane + 1]),
      .out_valid(ring_valid[lane + 2]),
      .out_data (ring_data[lane + 2]),
      .values   (lane_values[lane])
    );
  end

  ring_node_status #(
    .NODE     (5),
    .REGISTERS(5)
  ) u_node5 (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .in_valid (ring_valid[5]),
    .in_data  (ring_data[5]),
    .out_valid(ring_valid[6]),
    .out_data (ring_data[6]),
    .values   (fault_values)
  );

  assign ring_out_valid = ring_valid[6];
  assign ring_out_data  = ring_data[6];

  // Crossings
  ring_to_core u_ring_to_core (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_guard         (ring_guard),
    .ring_train         (ring_train),
    .ring_alpha         (ring_alpha),
    .commit_start       (commit_start),
    .inject_start       (inject_start),
    .inject_target_class(inject_target_class),
    .clear_start        (clear_start),
    .clear_mask_ring    (clear_mask_ring),
    .commit_busy        (commit_busy),
    .inject_busy        (inject_busy),
    .clear_busy         (clear_busy),
    .clk                (clk),
    .rst                (rst),
    .config_loaded      (config_loaded),
    .pending_guard      (pending_guard),
    .pending_train      (pending_train),
    .pending_alpha      (pending_alpha),
    .inject_valid       (inject_valid),
    .inject_target      (inject_target),
    .inject_class       (inject_class),
    .clear_valid        (clear_valid),
    .clear_mask         (clear_mask)
  );

  core_to_ring u_core_to_ring (
    .clk           (clk),
    .rst           (rst),
    .lane_class    (flt_class),
    .top_class     (top_class),
    .lane_overflow (st_overflow),
    .lane_underflow(st_underflow),
    .lane_framing  (st_framing),
    .fault_code    (fault_code),
    .ring_clk      (ring_clk),
    .lane_values   (lane_values),
    .fault_values  (fault_values)
  );

endmodule
