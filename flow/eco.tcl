set ::flow_dir [file dirname [file normalize [info script]]]

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# ROUTED DESIGN
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION AND CHECKS
# Each corner's SPEF comes from the hand-off views' extraction in OpenROAD, run on a DEF of the
# session. The layout tool's own extraction read the slow corner's setup at +0.154 ns where the
# sign-off read -0.674 ns, and the OpenROAD SPEF gave -0.670 ns. That script reads 6_final.def
# from RESULTS_DIR and writes one SPEF a corner into VIEWS_DIR.
proc extract_routed {} {
  set folder $::env(OBJECTS_DIR)/5_4_eco_parasitics
  file mkdir $folder
  write_def $folder/6_final.def
  exec env RESULTS_DIR=$folder VIEWS_DIR=$folder openroad -exit -no_splash -threads [ord::thread_count] \
    $::flow_dir/views_spef.tcl > $folder/extraction.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $folder/paprika_trk_$corner.spef
  }
}

proc violations {kind corner} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -corner $corner
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report \n] {
    # The output pads drive the 10 pF board load, which sign-off holds to the pads' delay tables
    # and not to their Liberty limits.
    if {[string match *VIOLATED* $line] && ![regexp {^u_pad_\S+/pad\s} $line]} {
      incr count
    }
  }
  return $count
}

set ::summary {}
proc record_checks {stage} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend ::summary [format "%-7s %-5s %9.3f %9.3f %6d %6d %6d" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [violations max_slew $corner] [violations max_capacitance $corner] [violations max_fanout $corner]]
    utl::info FLW 991 [lindex $::summary end]
  }
}

# CELLS AND CONNECTIONS
proc placements {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc connections {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# REPAIR ROUND
# Each round repairs on the extracted wires of the one before, legalises what it changed and
# routes the touched nets again. The estimates of new and resized nets miss their routes, so a
# second round repairs on the new wires (-0.662 to -0.082 ns of setup in the trial).
proc repair_round {round} {
  set block [ord::get_db_block]

  # Fillers come out first, so that they are not counted as changed cells and leave room.
  remove_fillers
  set placed_before [placements]
  set connected_before [connections]

  # REPAIR
  # The routing layers' adjustments and the corridor mouths are set as for the first global route.
  source $::flow_dir/global_route_pre.tcl
  global_route -start_incremental
  # Slew and capacitance are repaired in the first round alone, and the nets of the SRAM outputs
  # are held meanwhile. Their DOUT registers stand beyond the 64 fF that a pin may drive, and the
  # buffer chains that repair hung on them cost up to 1 ns of setup without bringing a pin under
  # its limit. A second repair put in a buffer whose rerouted wire ran 3 mm through a corridor
  # mouth, and that net then broke the slew limit at every corner.
  if {$round == 1} {
    set held {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend held $net
        }
      }
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # LEGALISATION
  # Cells that the repairs left as they were are locked, so that only new, resized and moved
  # cells find sites. New cells that serve one corridor join its fence first.
  set placed_after [placements]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name] &&
        [dict get $placed_before $name] eq [dict get $placed_after $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::flow_dir/corridor_members.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # TOUCHED NETS
  # A net loses its wires when its pins changed or a cell on it moved or changed size.
  set placed_after [placements]
  set touched [dict create]
  dict for {name pins} [connections] {
    if {![dict exists $connected_before $name] || [dict get $connected_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} $placed_after {
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set cleared 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 990 "round $round: [expr {[dict size $placed_after] - [dict size $placed_before]}] cells added,\
    [dict size $touched] nets touched, $cleared of them lose their wires"

  # ROUTING
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  global_connect
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
  for {set pass 0} {$pass < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }

  extract_routed
  record_checks round$round
}

extract_routed
record_checks before
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  repair_round $round
}

# ROUTING CHECK
# The database is written only when the last reroute closed.
set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} {
  utl::error FLW 992 "the reroute left $violations violations, listed in 5_4_eco_drc.rpt"
}

# RESULT
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
check_placement
write_db $::env(ECO_OUTPUT)

puts "ECO SUMMARY"
puts [format "%-7s %-5s %9s %9s %6s %6s %6s" stage corner setup_ns hold_ns slew cap fanout]
puts [join $::summary \n]
