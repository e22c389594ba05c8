{
  "top": "fft_top",
  "files": [
    "build/d0/rtl/common/residue_pkg.sv",
    "build/d0/rtl/common/mod3_unsigned.sv",
    "build/d0/rtl/common/mod3_signed.sv",
    "build/d0/rtl/common/clock_gate.sv",
    "build/d0/rtl/common/regfile_128x64.sv",
    "build/d0/rtl/common/regfile_64x64.sv",
    "build/d0/rtl/common/regfile_32x46.sv",
    "build/d0/rtl/lane/twiddle_pkg.sv",
    "build/d0/rtl/lane/round_half.sv",
    "build/d0/rtl/lane/residue_check.sv",
    "build/d0/rtl/lane/carry_save_tree.sv",
    "build/d0/rtl/lane/multiplier_booth.sv",
    "build/d0/rtl/lane/constant_product.sv",
    "build/d0/rtl/lane/delay_flops.sv",
    "build/d0/rtl/lane/delay_memory.sv",
    "build/d0/rtl/lane/butterfly.sv",
    "build/d0/rtl/lane/minus_j.sv",
    "build/d0/rtl/lane/rotation_output.sv",
    "build/d0/rtl/lane/twiddle_rom.sv",
    "build/d0/rtl/lane/twiddle_multiplier.sv",
    "build/d0/rtl/lane/w16_multiplier.sv",
    "build/d0/rtl/lane/squarer.sv",
    "build/d0/rtl/lane/power_stage.sv",
    "build/d0/rtl/lane/input_fifo.sv",
    "build/d0/rtl/lane/fft_lane.sv",
    "build/d0/rtl/common/sync_2ff.sv",
    "build/d0/rtl/top/residue_checker.sv",
    "build/d0/rtl/top/reset_synchronizer.sv",
    "build/d0/rtl/top/cube_port.sv",
    "build/d0/rtl/top/lane_channel.sv",
    "build/d0/rtl/top/flow_control.sv",
    "build/d0/rtl/top/lane_capture.sv",
    "build/d0/rtl/top/power_sum.sv",
    "build/d0/rtl/top/integration.sv",
    "build/d0/rtl/top/bank_memory.sv",
    "build/d0/rtl/top/bank_context.sv",
    "build/d0/rtl/top/cfar_control.sv",
    "build/d0/rtl/top/cfar_window.sv",
    "build/d0/rtl/top/cfar_threshold.sv",
    "build/d0/rtl/top/detection_fifo.sv",
    "build/d0/rtl/top/fault_collector.sv",
    "build/d0/rtl/top/event_counter.sv",
    "build/d0/rtl/top/core_to_ring.sv",
    "build/d0/rtl/top/request_crossing.sv",
    "build/d0/rtl/top/ring_to_core.sv",
    "build/d0/rtl/top/ring_node_control.sv",
    "build/d0/rtl/top/ring_node_status.sv",
    "build/d0/rtl/top/fft_top.sv"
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
      "+test=eco +revision=B0",
      "+test=after_reset +revision=B0"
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
    "config": "flow/fft_top_d0/setup.tcl",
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
