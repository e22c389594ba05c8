rtl/common/residue_pkg.sv
rtl/common/mod3_unsigned.sv
rtl/common/mod3_signed.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/common/regfile_128x64.sv
rtl/common/regfile_64x64.sv
rtl/top/residue_checker.sv
rtl/top/reset_synchronizer.sv
rtl/top/cube_port.sv
rtl/top/lane_channel.sv
rtl/top/flow_control.sv
rtl/top/lane_capture.sv
rtl/top/power_sum.sv
rtl/top/integration.sv
rtl/top/bank_memory.sv
rtl/top/bank_context.sv
rtl/top/cfar_control.sv
rtl/top/cfar_window.sv
rtl/top/cfar_threshold.sv
rtl/top/detection_fifo.sv
rtl/top/fault_collector.sv
rtl/top/event_counter.sv
rtl/top/core_to_ring.sv
rtl/top/request_crossing.sv
rtl/top/ring_to_core.sv
rtl/top/ring_node_control.sv
rtl/top/ring_node_status.sv
rtl/top/fft_top.sv
