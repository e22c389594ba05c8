{
  "top": "fft_top",
  "files": [
    "rtl/common/residue_pkg.sv",
    "rtl/common/mod3_unsigned.sv",
    "rtl/common/mod3_signed.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/regfile_32x46.sv",
    "rtl/lane/twiddle_pkg.sv",
    "rtl/lane/round_half.sv",
    "rtl/lane/residue_check.sv",
    "rtl/lane/carry_save_tree.sv",
    "rtl/lane/multiplier_carry_save.sv",
    "rtl/lane/square_carry_save.sv",
    "rtl/lane/constant_product.sv",
    "rtl/lane/delay_flops.sv",
    "rtl/lane/delay_memory.sv",
    "rtl/lane/butterfly.sv",
    "rtl/lane/minus_j.sv",
    "rtl/lane/rotation_output.sv",
    "rtl/lane/twiddle_rom.sv",
    "rtl/lane/twiddle_multiplier.sv",
    "rtl/lane/w16_multiplier.sv",
    "rtl/lane/power_stage.sv",
    "rtl/lane/input_fifo.sv",
    "rtl/lane/fft_lane.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/top/residue_checker.sv",
    "rtl/top/reset_synchronizer.sv",
    "rtl/top/cube_port.sv",
    "rtl/top/lane_channel.sv",
    "rtl/top/flow_control.sv",
    "rtl/top/lane_capture.sv",
    "rtl/top/power_sum.sv",
    "rtl/top/integration.sv",
    "rtl/top/bank_memory.sv",
    "rtl/top/bank_context.sv",
    "rtl/top/cfar_control.sv",
    "rtl/top/cfar_window.sv",
    "rtl/top/cfar_threshold.sv",
    "rtl/top/detection_fifo.sv",
    "rtl/top/fault_collector.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/core_to_ring.sv",
    "rtl/top/request_crossing.sv",
    "rtl/top/ring_to_core.sv",
    "rtl/top/ring_node_control.sv",
    "rtl/top/ring_node_status.sv",
    "rtl/top/fft_top.sv"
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
      "+test=workload",
      "+test=cubes",
      "+test=stalls +seed=2",
      "+test=detection_stall",
      "+test=config",
      "+test=inject",
      "+test=residue",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=corners +verilator+rand+reset+2 +verilator+seed+5"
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
