# fft_lane revision C0 timing ECO: the common round, with the router run again on pins it cannot reach
#
# The first C0 round stopped in its third routing iteration with DRT-1231 on
# u_bf3.in_residue[2]$_DFF_P_/SE, a flop on a net that the round had not
# touched. Each pin that the router names so has the wires of its instance's
# nets taken out, and the router runs again on new guides.

set route_access_attempts 4
rename detailed_route detailed_route_once

proc detailed_route {args} {
  set db_block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $::route_access_attempts} {incr attempt} {
    set log $::build_dir/reports/route_attempt_$attempt.log
    if {![catch {tee -file $log "detailed_route_once $args"} message]} {
      return
    }
    set handle [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0} {
      error $message
    }

    global_route -start_incremental
    foreach {line pin} $pins {
      set name [file dirname $pin]
      set inst [$db_block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$db_block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "timing_eco: no instance $name behind the pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "timing_eco: attempt $attempt, [$net getName] of $name routed again"
        }
      }
    }
    global_route -end_incremental
  }
  error "timing_eco: detailed route stopped $::route_access_attempts times on pins without access point"
}

source flow/common/timing_eco.tcl
