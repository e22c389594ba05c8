# Abstract LEF of a block, written to lef_file
#
# The top routes none of its signals over a lane below M7, so the abstract
# blocks M1 to M6 over the whole lane. On the pin layer a strip as deep as the
# pins stays open only in a slot around each pin, so that the top reaches each
# pin straight from the channel. The
# abstract then depends on the lane's outline and pins alone, and the clock-tree
# and routed lanes give the same one. The lane is placed mirrored at the top,
# so its LEF declares the symmetry.

write_abstract_lef $lef_file
set handle [open $lef_file]
set text [read $handle]
close $handle
regsub {(\n  CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text

set abstract_settings flow/$top_module/abstract.tcl
if {[file exists $abstract_settings]} {
  source $abstract_settings
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set strip_base [expr {$height - $abstract_pin_strip}]

  # Pin slots on the pin layer, merged where they touch
  set slots {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $abstract_pin_layer} {
          continue
        }
        if {[$shape yMax] / double($dbu) < $height - 1e-6} {
          error "abstract: pin [$bterm getName] is not on the north edge"
        }
        lappend slots [list [expr {[$shape xMin] / double($dbu) - $abstract_slot_margin}] [expr {[$shape xMax] / double($dbu) + $abstract_slot_margin}]]
      }
    }
  }
  set open {}
  foreach slot [lsort -real -index 0 $slots] {
    lassign $slot low high
    if {[llength $open] > 0 && $low <= [lindex $open end 1]} {
      lset open end 1 [expr {max($high, [lindex $open end 1])}]
    } else {
      lappend open [list $low $high]
    }
  }

  set lines [list "  OBS"]
  foreach name $abstract_blocked_layers {
    lappend lines "    LAYER $name ;"
    if {$name ne $abstract_pin_layer} {
      lappend lines [format "      RECT 0 0 %.3f %.3f ;" $width $height]
      continue
    }
    lappend lines [format "      RECT 0 0 %.3f %.3f ;" $width $strip_base]
    set cursor 0.0
    foreach slot $open {
      lassign $slot low high
      if {$low > $cursor} {
        lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" $cursor $strip_base $low $height]
      }
      set cursor $high
    }
    if {$cursor < $width} {
      lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" $cursor $strip_base $width $height]
    }
  }
  lappend lines "  END"
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
    error "abstract: no OBS section in $lef_file"
  }
  set text [string replace $text [lindex $obs_range 0] [lindex $obs_range 1] "\n[join $lines \n]\n"]
  puts "abstract: OBS on $abstract_blocked_layers over the whole block, [llength $open] pin slots on $abstract_pin_layer"
}

set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
