# ECO B noise select to ASAP7 cells, with the top's synthesis settings

yosys -import
source flow/common/platform.tcl
source flow/fft_top/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/fft_top_b0"}]
file mkdir $build_dir/reports

# Cell views
set primary_vt [lindex $synth_vts 0]
set liberty_args {}
foreach vt $synth_vts {
  foreach file [cell_liberty SS $vt] {
    read_liberty -lib $file
    lappend liberty_args -liberty $file
  }
}

# Logic
read_slang --top eco_b_logic eco/eco_b_logic.sv
hierarchy -check -top eco_b_logic
synth -top eco_b_logic -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Mapping, with the load and driver of the top's synthesis
set dont_use_args {}
foreach pattern [concat $dont_use_cells $block_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
set constraint_file $build_dir/eco_b_abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [cell_name BUFx2 $primary_vt]"
puts $handle "set_load 3.9"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean-up and ties
# Every port bit must end on a cell pin, because the ECO script wires ports to nets of the database. So
# each constant bit gets a tie cell of its own, and no buffer is put between ports.
splitnets
opt_clean -purge
hilomap -hicell [cell_name TIEHIx1 $primary_vt] H -locell [cell_name TIELOx1 $primary_vt] L
opt_clean -purge

# Netlists
# The ECO script reads the BLIF, whose .subckt lines give one cell each.
tee -o $build_dir/reports/eco_b_logic_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/eco_b_logic.v
write_blif -impltf $build_dir/eco_b_logic.blif
