rtl/common/residue_pkg.sv
rtl/common/mod3_unsigned.sv
rtl/common/mod3_signed.sv
rtl/common/clock_gate.sv
rtl/common/regfile_128x64.sv
rtl/common/regfile_64x64.sv
rtl/common/regfile_32x46.sv
rtl/lane/twiddle_pkg.sv
rtl/lane/round_half.sv
rtl/lane/residue_check.sv
rtl/lane/carry_save_tree.sv
rtl/lane/multiplier_booth.sv
rtl/lane/constant_product.sv
rtl/lane/delay_flops.sv
rtl/lane/delay_memory.sv
rtl/lane/butterfly.sv
rtl/lane/minus_j.sv
rtl/lane/rotation_output.sv
rtl/lane/twiddle_rom.sv
rtl/lane/twiddle_multiplier.sv
rtl/lane/w16_multiplier.sv
rtl/lane/squarer.sv
rtl/lane/power_stage.sv
rtl/lane/input_fifo.sv
rtl/lane/fft_lane.sv
