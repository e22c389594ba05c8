# Scan flops swapped in by odb, since scan_replace crashes on ASAP7

# DFFHQNxN and SDFHxN both drive QN only, so the swap keeps every polarity.
# Until the chains are stitched after placement, SI takes the flop's own QN,
# a short path that keeps the reports free of duplicate endpoints.
set db_block [ord::get_db_block]
set scan_enable [$db_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}
set swapped 0
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $db_block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $loop
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# No plain flop or latch may be left.
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan twin"
  }
}
