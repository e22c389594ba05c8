{
  "top": "fft_top",
  "files": [
    "build/eco/rtl_b0/common/residue_pkg.sv",
    "build/eco/rtl_b0/common/mod3_unsigned.sv",
    "build/eco/rtl_b0/common/mod3_signed.sv",
    "build/eco/rtl_b0/common/clock_gate.sv",
    "build/eco/rtl_b0/common/regfile_128x64.sv",
    "build/eco/rtl_b0/common/regfile_64x64.sv",
    "build/eco/rtl_b0/common/regfile_32x46.sv",
    "build/eco/rtl_b0/lane/twiddle_pkg.sv",
    "build/eco/rtl_b0/lane/round_half.sv",
    "build/eco/rtl_b0/lane/residue_check.sv",
    "build/eco/rtl_b0/lane/carry_save_tree.sv",
    "build/eco/rtl_b0/lane/multiplier_carry_save.sv",
    "build/eco/rtl_b0/lane/square_carry_save.sv",
    "build/eco/rtl_b0/lane/constant_product.sv",
    "build/eco/rtl_b0/lane/delay_flops.sv",
    "build/eco/rtl_b0/lane/delay_memory.sv",
    "build/eco/rtl_b0/lane/butterfly.sv",
    "build/eco/rtl_b0/lane/minus_j.sv",
    "build/eco/rtl_b0/lane/rotation_output.sv",
    "build/eco/rtl_b0/lane/twiddle_rom.sv",
    "build/eco/rtl_b0/lane/twiddle_multiplier.sv",
    "build/eco/rtl_b0/lane/w16_multiplier.sv",
    "build/eco/rtl_b0/lane/power_stage.sv",
    "build/eco/rtl_b0/lane/input_fifo.sv",
    "build/eco/rtl_b0/lane/fft_lane.sv",
    "build/eco/rtl_b0/common/sync_2ff.sv",
    "build/eco/rtl_b0/top/residue_checker.sv",
    "build/eco/rtl_b0/top/reset_synchronizer.sv",
    "build/eco/rtl_b0/top/cube_port.sv",
    "build/eco/rtl_b0/top/lane_channel.sv",
    "build/eco/rtl_b0/top/flow_control.sv",
    "build/eco/rtl_b0/top/lane_capture.sv",
    "build/eco/rtl_b0/top/power_sum.sv",
    "build/eco/rtl_b0/top/integration.sv",
    "build/eco/rtl_b0/top/bank_memory.sv",
    "build/eco/rtl_b0/top/bank_context.sv",
    "build/eco/rtl_b0/top/cfar_control.sv",
    "build/eco/rtl_b0/top/cfar_window.sv",
    "build/eco/rtl_b0/top/cfar_threshold.sv",
    "build/eco/rtl_b0/top/detection_fifo.sv",
    "build/eco/rtl_b0/top/fault_collector.sv",
    "build/eco/rtl_b0/top/event_counter.sv",
    "build/eco/rtl_b0/top/core_to_ring.sv",
    "build/eco/rtl_b0/top/request_crossing.sv",
    "build/eco/rtl_b0/top/ring_to_core.sv",
    "build/eco/rtl_b0/top/ring_node_control.sv",
    "build/eco/rtl_b0/top/ring_node_status.sv",
    "build/eco/rtl_b0/top/fft_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fft_top_tb",
    "files": [
      "tb/fft_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +revision=B0",
      "+test=cubes +revision=B0",
      "+test=stalls +seed=2 +revision=B0",
      "+test=detection_stall +revision=B0",
      "+test=config +revision=B0",
      "+test=inject +revision=B0",
      "+test=residue +revision=B0",
      "+test=core_reset +revision=B0",
      "+test=ring_reset +revision=B0",
      "+test=corners +verilator+rand+reset+2 +verilator+seed+5 +revision=B0",
      "+test=eco +revision=B0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fft_model.py",
  "macros": [
    "fft_lane",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fft_top/setup.tcl",
    "sdc": [
      "constraints/fft_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "V. M. Amerbaev, D. V. Telpukhov, E. S. Balaka, A. V. Konstantinov, Implementation of a modular-arithmetic reverse converter combined with rounding for DSP tasks, IPPM RAS",
      "R. A. Solovyev, Microelectronic digital signal processing devices based on modular computing structures, doctoral thesis abstract, IPPM RAS, Moscow, 2018"
    ]
  }
}
