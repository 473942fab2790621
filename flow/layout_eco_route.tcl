# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# PLACED PATCH
read_db $::env(ECO_PLACE_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(ECO_REPORTS)/6_1_2_route_drc.rpt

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

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc route {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set count [violation_count $report]
  lappend ::routes $count
  utl::info FLW 890 "detailed route [llength $::routes]: $count violations"
  return $count
}

# DETAILED ROUTE
# Only the nets without wires are routed, on the guides of the incremental global route. Nets of
# leftover violations, or of pins that the router could not reach (DRT-1231), lose their wires and
# are routed once more, for at most two rounds.
set ::routes {}
set started [clock seconds]
route $report
for {set round 1} {$round <= 2 && [violation_count $report]} {incr round} {
  set cleared 0
  foreach name [violation_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 891 "round $round: $cleared nets of the violation report are routed again"
  if {$cleared == 0} break
  route $report
}

# ANTENNAS
# Rerouted long nets can break the antenna rules again, so diodes and a reroute are repeated.
set antenna_rounds 0
set antennas [check_antennas]
set antenna_start $antennas
while {$antennas && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  incr antenna_rounds
  repair_antennas
  route $report
  set antennas [check_antennas]
}
check_antennas -report_file $::env(ECO_REPORTS)/6_1_2_route_antennas.log
check_placement
write_db $::env(ECO_ROUTE_ODB)

puts "LAYOUT ECO ROUTE"
puts [format "%-28s %s" "violations by route" [join $::routes { }]]
puts [format "%-28s %d" "violations at the end" [lindex $::routes end]]
puts [format "%-28s %d" "antenna nets before repair" $antenna_start]
puts [format "%-28s %d" "antenna repair rounds" $antenna_rounds]
puts [format "%-28s %d" "antenna nets at the end" $antennas]
puts [format "%-28s %d s" "route time" [expr {[clock seconds] - $started}]]
if {[lindex $::routes end] || $antennas} {
  utl::error FLW 892 "the reroute ends with [lindex $::routes end] violations and $antennas antenna nets"
}
