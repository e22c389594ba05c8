# Detailed route run again on pins that the router cannot reach
#
# ECO rounds on routed C0 databases can stop with DRT-1231 on a pin of a net
# that the round did not touch. Each pin that the router names so has the
# wires of its instance's nets taken out, and the router runs again on new
# guides, up to route_access_attempts times.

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
        error "route_access: no instance $name behind the pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "route_access: attempt $attempt, [$net getName] of $name routed again"
        }
      }
    }
    global_route -end_incremental
  }
  error "route_access: detailed route stopped $::route_access_attempts times on pins without access point"
}
