# Global routing of the C0 top: a guard against clock nets that the route takes far round, and a
# second route with the clock nets ahead of the signal nets when the first one does

# In the release run of c27ecf5 the channel between the lane rows was full between x 132 and 208 um,
# and the router's overflow passes took a clock net of 100 um of pins' box (net5170, six leaf
# buffers of the register tree) round the upper lanes: 469 um of route, 320 ps more insertion to
# 120 registers, -321 ps of setup and -261 ps of hold at global route (runs/release_2_0.rst).
# Routed alone, the clock nets take the direct way. So when the first route of every net (which
# lets the router know them all) takes a clock net round, each net's terminals are taken off and
# the empty nets' routes removed; the clock nets get their terminals back and are routed alone, and
# then the signal nets, round the clock routes, which stay as they are. On the tree of c27ecf5 that
# left no clock net over the guard's limit and no overflow (-327 ps setup and -11 ps hold before
# repair). Nets keep their names and objects throughout: nets made anew in an incremental route got
# routes to only some of their pins (RSZ-0074 in the repair after). After the incremental routes,
# repair_design legalizes as it goes and took minutes more, so the second route is kept for the
# case that needs it.
proc clock_first_terminals {nets} {
  set records {}
  foreach net $nets {
    lappend records [list $net [$net getITerms] [$net getBTerms]]
  }
  return $records
}

proc clock_first_take_off {records} {
  foreach record $records {
    lassign $record net iterms bterms
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
  }
}

proc clock_first_put_back {records} {
  foreach record $records {
    lassign $record net iterms bterms
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
  }
}

proc clock_first_reroute {report_file congestion_file} {
  set block [ord::get_db_block]
  set clock_nets {}
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } else {
      lappend signal_nets $net
    }
  }
  set clocks [clock_first_terminals $clock_nets]
  set signals [clock_first_terminals $signal_nets]

  global_route -start_incremental
  clock_first_take_off $signals
  clock_first_take_off $clocks
  global_route -end_incremental
  puts "clock_first_reroute: [llength $clocks] clock nets routed alone"
  global_route -start_incremental
  clock_first_put_back $clocks
  tee -append -file $report_file [list global_route -end_incremental -verbose]
  puts "clock_first_reroute: [llength $signals] other nets routed round them"
  global_route -start_incremental
  clock_first_put_back $signals
  tee -append -file $report_file [list global_route -end_incremental -congestion_report_file $congestion_file -verbose]
}

# A clock net whose route guides run more than ratio times its pins' bounding box and more than
# excess um beyond it. The one ring_clk leaf net that runs 57 um round (112 um of route for a
# 54 um box) stays under the limits.
# Returns their number, and with fail set stops the stage on any.
proc clock_route_detours {report_file fail {ratio 1.8} {excess 100.0}} {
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
  if {$fail && [llength $detours]} {
    error "clock_route_detours: [llength $detours] clock nets routed round, see $report_file"
  }
  return [llength $detours]
}
