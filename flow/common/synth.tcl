# Synthesis to ASAP7 cells, run as yosys -c from the repository root

yosys -import
set block $::env(BLOCK)
source flow/common/platform.tcl
source flow/$block/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports

# Cell and macro views
set primary_vt [lindex $synth_vts 0]
foreach master $regfile_masters {
  read_liberty -lib [macro_liberty $master]
}
set liberty_args {}
foreach vt $synth_vts {
  foreach file [cell_liberty SS $vt] {
    read_liberty -lib $file
    lappend liberty_args -liberty $file
  }
}

# RTL
set handle [open $rtl_list]
set listing [read $handle]
close $handle
set sources {}
foreach line [split $listing "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "//*" $line] && ![string match "#*" $line]} {
    lappend sources $line
  }
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $assignment
  }
}
read_slang --keep-hierarchy --blackboxed-module clock_gate --top $top_module {*}$parameters {*}$sources

# The clock gate wrapper becomes the kit's ICG, with its test enable on SE.
set clock_gate_file $build_dir/clock_gate.v
set handle [open $clock_gate_file w]
puts $handle "module clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $handle "  [cell_name ICGx1 $primary_vt] u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $handle "endmodule"
close $handle
read_verilog -overwrite $clock_gate_file
hierarchy -check -top $top_module

# Assertions are for simulation only
chformal -remove

# Hierarchy that later ECOs need
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Generic synthesis without ABC
synth -top $top_module -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops keep the names of their RTL registers.
splitnets
yosys rename -wire t:*DFF*

# Mapping
set dont_use_args {}
foreach pattern [concat $dont_use_cells $block_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [cell_liberty SS $primary_vt] *_SEQ_*] {*}$dont_use_args
opt

# ABC loads every output with about four buffer inputs.
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [cell_name BUFx2 $primary_vt]"
puts $handle "set_load 3.9"
close $handle
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 $primary_vt] H -locell [cell_name TIELOx1 $primary_vt] L
insbuf -buf [cell_name BUFx2 $primary_vt] A Y
opt_clean -purge

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
