# Synthesis of a revision D0 level for area, run as yosys -c from the repository root

yosys -import
set block $::env(BLOCK)
source flow/common/platform.tcl
source flow/$block/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports

# D0_LEVERS names a set of the three levers, for the synthesis record.
set levers {adder target}
if {[info exists ::env(D0_LEVERS)]} {
  set levers $::env(D0_LEVERS)
}
puts "synth: levers {$levers}"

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
set slang_options [expr {[info exists slang_options] ? $slang_options : {}}]
read_slang --keep-hierarchy --blackboxed-module clock_gate {*}$slang_options --top $top_module {*}$sources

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

# Hierarchy that later ECOs need, and the parts of a cycle that are mapped against their own share
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}
if {"target" in $levers} {
  foreach {pattern share} $abc_shares {
    select -assert-any $pattern
    setattr -mod -set keep_hierarchy 1 $pattern
  }
}

# Generic synthesis without ABC, up to the adders
synth -top $top_module -flatten -noabc -run begin:fine
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {"adder" in $levers} {
  # Kogge-Stone carry logic only in the adders that placed timing needs it for
  foreach pattern $kogge_stone_adders {
    set selection "t:\$alu %i c:$pattern"
    if {[llength [get_cells $selection]] == 0} {
      error "synth: no adder matches $pattern"
    }
    techmap -map +/techmap.v -map $kogge_stone {*}$selection
  }
  synth -top $top_module -flatten -noabc -run fine:check
} else {
  synth -top $top_module -flatten -noabc -extra-map $kogge_stone -run fine:check
}
opt -purge

# Flops keep the names of their RTL registers.
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach pattern [concat $dont_use_cells $block_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
set flop_cell [cell_name DFFHQNx1 $primary_vt]
if {"polarity" in $levers} {
  # The flop has QN alone. Where this module's own logic drives D, the flop takes the inverted value, so
  # QN carries the register's own value and mapping can absorb the inverter into the driving gate. A
  # kept module, a register file, another flop or a port cannot absorb it, so those flops keep the
  # inverter behind QN, where mapping absorbs it into the gates that they drive.
  dfflegalize -cell {$_DFF_P_} 01
  select -set flops {t:$_DFF_P_}
  select -set d_wires @flops %ci1:+\[D\] w:* %i
  select -set d_gates @d_wires %ci1:+\[Y\] {t:$_*} %i @flops %d
  select -set gate_wires @d_gates %co1:+\[Y\] w:* %i
  select -set inverted_d @gate_wires %co1:+\[D\] @flops %i
  tee -o $build_dir/reports/synth_inverted_d.txt select -count @inverted_d
  set flop_map $build_dir/flop_inverted_d.v
  set handle [open $flop_map w]
  puts $handle "module \\\$_DFF_P_ (input D, input C, output Q);"
  puts $handle "  $flop_cell _TECHMAP_REPLACE_ (.CLK(C), .D(~D), .QN(Q));"
  puts $handle "endmodule"
  close $handle
  techmap -map $flop_map @inverted_d
  simplemap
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
if {"target" in $levers} {
  # Each part of a split cycle against its own share, the rest against the whole cycle's target
  # Each part of a split cycle is mapped against its own share, in the order listed, and the rest
  # against the whole cycle's target. A module mapped once is left alone by a later pattern.
  set abc_script flow/d0/abc_target.script
  foreach {pattern share} $abc_shares {
    abc -D $share -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args $pattern
  }
  abc -D $abc_target -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
  foreach {pattern share} $abc_shares {
    setattr -mod -unset keep_hierarchy $pattern
  }
  foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module*
  }
  flatten
} else {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
}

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
