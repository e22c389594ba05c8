# Global routing of the C0 top with the clock nets routed ahead of the signal nets, and a guard
# against clock nets that the route takes far round

# In the release run of c27ecf5 the channel between the lane rows was full between x 132 and 208 um,
# and the router's overflow passes took a clock net of 100 um of pins' box (net5170, six leaf
# buffers of the register tree) round the upper lanes: 469 um of route, 320 ps more insertion to
# 120 registers, -321 ps of setup and -261 ps of hold at global route (runs/release_2_0.rst).
# Routed alone, the clock nets take the direct way. So the signal nets are taken out with their
# terminals recorded, the clock nets are routed, and the signal nets are put back, by name, and
# routed incrementally round the clock routes, which stay as they are.
proc clock_first_global_route {report_file congestion_file} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    lappend saved [list [$net getName] [$net isDoNotTouch] [$net getITerms] [$net getBTerms]]
  }
  foreach record $saved {
    lassign $record name do_not_touch iterms bterms
    set net [$block findNet $name]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
  }
  puts "clock_first_global_route: [llength $saved] signal nets taken out"
  tee -file $report_file [list global_route -congestion_iterations 30 -allow_congestion -verbose]

  global_route -start_incremental
  foreach record $saved {
    lassign $record name do_not_touch iterms bterms
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "clock_first_global_route: net $name could not be made again"
    }
    $net setSigType SIGNAL
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    if {$do_not_touch} {
      $net setDoNotTouch 1
    }
  }
  puts "clock_first_global_route: [llength $saved] signal nets put back"
  tee -append -file $report_file [list global_route -end_incremental -congestion_report_file $congestion_file -verbose]
}

# A clock net whose route guides run more than ratio times its pins' bounding box and more than
# excess um beyond it. The one ring_clk leaf net that runs 57 um round (112 um of route for a
# 54 um box) stays under the limits.
proc clock_route_detours {report_file {ratio 1.8} {excess 100.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set length 0.0
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "clock_route_detours: clock net [$net getName] has no route guides"
    }
    foreach guide $guides {
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set length [expr {$length + double(abs($width - $height)) / $dbu}]
    }
    if {$length > $ratio * $span && $length - $span > $excess} {
      lappend detours [format "%s %.1f %.1f" [$net getName] $span $length]
    }
  }
  set handle [open $report_file w]
  puts $handle "clock nets read: $clock_nets; limit: route over ${ratio} times the pins' box and $excess um beyond it"
  foreach detour $detours {
    puts $handle "DETOUR $detour"
  }
  puts $handle "[llength $detours] clock nets over the limit"
  close $handle
  if {$clock_nets == 0} {
    error "clock_route_detours: no clock net read"
  }
  if {[llength $detours]} {
    error "clock_route_detours: [llength $detours] clock nets routed round, see $report_file"
  }
}
