# Hierarchical synthesis of one block for per-unit cell counts, run as yosys -c from the repository root.
# It maps like flow/common/synth.tcl but keeps every module, so each unit is counted alone. ABC sees one
# module at a time, so the sum of the units is larger than the flat count.

yosys -import
set block $::env(BLOCK)
source flow/common/platform.tcl
source flow/$block/setup.tcl
set work_dir $::env(UNIT_SIZES_DIR)
if {[info exists ::env(RTL_LIST)]} {
  set rtl_list $::env(RTL_LIST)
}
file mkdir $work_dir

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
set sources {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "//*" $line] && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle
read_slang --keep-hierarchy --blackboxed-module clock_gate --top $top_module {*}$sources
hierarchy -check -top $top_module
chformal -remove

# Generic synthesis and mapping, module by module
synth -top $top_module -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
set dont_use_args {}
foreach pattern [concat $dont_use_cells $block_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [cell_liberty SS $primary_vt] *_SEQ_*] {*}$dont_use_args
opt
set constraint_file $work_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [cell_name BUFx2 $primary_vt]"
puts $handle "set_load 3.9"
close $handle
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge
insbuf -buf [cell_name BUFx2 $primary_vt] A Y
opt_clean -purge

tee -q -o $work_dir/stat.json stat -json
