# Register-file grid vias with one row of cuts
#
# pdngen fills each crossing of a register file's 96 nm M4 rail with a
# two-row M4-M5 via whose M4 pad is 96 nm tall. The register files have no
# layout, and a level that does not draw their pins (the top, for the files
# inside a lane) sees that pad alone: a short M4 shape whose height is an even
# multiple of the minimum width breaks M4.W.3. Each such via is replaced by a
# one-row via of the same cut, whose 72 nm pad stays inside the rail.

set via_block [ord::get_db_block]
set swaps {}
foreach net_name {VDD VSS} {
  foreach swire [[$via_block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via ne "NULL" && [regexp {^via4_5_\d+_96_2_1_} [$via getName]]} {
        lappend swaps [list $swire $sbox $via]
      }
    }
  }
}

set one_row_vias [dict create]
foreach swap $swaps {
  lassign $swap swire sbox via
  set name [$via getName]
  if {![dict exists $one_row_vias $name]} {
    # pdngen may have made the same via already where a rail crossing was short.
    set one_row_name [regsub {_96_2_1_} $name {_72_1_1_}]
    set one_row [$via_block findVia $one_row_name]
    if {$one_row eq "NULL"} {
      set params [$via getViaParams]
      $params setNumCutRows 1
      $params setYBottomEnclosure 24
      set one_row [odb::dbVia_create $via_block $one_row_name]
      $one_row setViaParams $params
    }
    dict set one_row_vias $name $one_row
  }
  lassign [$sbox getViaXY] x y
  set shape [$sbox getWireShapeType]
  odb::dbSBox_create $swire [dict get $one_row_vias $name] $x $y $shape
  odb::dbSBox_destroy $sbox
}
puts "pdn: [llength $swaps] register-file vias with one row of cuts"
