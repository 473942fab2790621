# LEFTOVER VIOLATIONS
# A few shorts can stay at a corridor mouth after the router's last pass. The nets named in the
# violation report lose their wires and are routed again on their guides, for at most two rounds.
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets [string map {\\ {}} $name]
        }
      }
    }
  }
  close $handle
  lsort -unique $nets
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set names [violation_nets $report]
  if {[llength $names] == 0} break
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 975 "round $round: $cleared nets of the violation report are routed again"
  if {$cleared == 0} break
  detailed_route {*}$::all_args
}
