set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/clock_balance.tcl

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
if {[info exists ::env(ECO_TOOL_TCL)]} {
  source $::env(ECO_TOOL_TCL)
}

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

# A round's score: pins over a slew, capacitance or fanout limit at any corner, then the worst
# setup miss against ECO_SETUP_TARGET and the worst hold miss in ns (0 where met). Lower is better,
# in that order.
set ::summary {}
proc record_checks {stage} {
  set over 0
  set setup_miss 0.0
  set hold_miss 0.0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set counts [lmap kind {max_slew max_capacitance max_fanout} { violations $kind $corner }]
    lappend ::summary [format "%-7s %-5s %9.3f %9.3f %6d %6d %6d" $stage $corner $setup $hold {*}$counts]
    utl::info FLW 991 [lindex $::summary end]
    set over [expr {$over + [tcl::mathop::+ {*}$counts]}]
    set setup_miss [expr {max($setup_miss, $::env(ECO_SETUP_TARGET) - $setup)}]
    set hold_miss [expr {max($hold_miss, -$hold)}]
  }
  list $over [format %.4f $setup_miss] [format %.4f $hold_miss]
}

proc better {score than} {
  foreach a $score b $than {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

# DRIVERS OF PINS OVER A LIMIT
# A net that repair buffered on its estimate can route round a crowded corridor mouth, and then
# carry twice its planned load (a sg13g2_buf_2 at 638 fF over 1.3 mm in one trial). On the
# extracted wires each driver of a pin over its slew or capacitance limit takes the next drive
# strength of its kind that meets the limit, which keeps its net and its route.
proc limit_drivers {} {
  set drivers [dict create]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach kind {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -corner $corner
      set report [sta::redirect_string_end]
      foreach line [split $report \n] {
        if {![string match *VIOLATED* $line] || [regexp {^u_pad_\S+/pad\s} $line]} continue
        regexp {^(\S+)} $line -> name
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind drive]} continue
    # Four times the drive where the kit has it, else the largest.
    set sizes [lmap larger {2 4 8 16} {
      expr {$larger > $drive && [[ord::get_db] findMaster ${kind}_$larger] ne "NULL" ? $larger : [continue]}
    }]
    # A cell that the kit has in one drive only (sg13g2_xnor2_1, sg13g2_a22oi_1 and others) gets a
    # sg13g2_buf_8 beside it, which takes over its whole net. Such cells drove host to engine
    # nets at up to 2.75 ns, and the rounds could not move them.
    if {![llength $sizes]} {
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
      if {$output eq ""} continue
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_drive -net_name eco_drive_net
      incr resized
      utl::info FLW 996 "$name: $master gets a sg13g2_buf_8 for a pin over its slew or capacitance limit"
      continue
    }
    set size [lindex $sizes end]
    foreach larger $sizes {
      if {$larger >= 4 * $drive} {
        set size $larger
        break
      }
    }
    replace_cell $name ${kind}_$size
    incr resized
    utl::info FLW 993 "$name: $master to ${kind}_$size for a pin over its slew or capacitance limit"
  }
  return $resized
}

# WEAK LAST STAGES
# The paths from the store into the wrappers' command registers end in the SEC-DED encoder, whose
# last sg13g2_xnor2_1 drives the wire into the corridor: 98 fF at a 1.29 ns slew on trial x50,
# 1.10 ns of delay and 0.16 ns more setup time at the register, where setup repair strung
# inverters further up the path instead. Each register data pin whose setup slack is under the
# repair's aim and which is reached at over 0.5 ns of slew at the slow corner gets its driver four
# times as strong where the kit has that size, else a sg13g2_buf_8 beside the driver that takes
# over the net. Taken to every such pin, the first round changed 1,649 drivers, and the reroutes
# left more pins over a limit in each round than before.
proc weak_last_stages {} {
  set drivers [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slew_max] eq "" || [get_property $pin slew_max] <= 0.5} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      dict set drivers [$inst getName] $inst
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind drive]} continue
    set size ""
    foreach larger {4 8 16} {
      if {$larger >= 4 * $drive && [[ord::get_db] findMaster ${kind}_$larger] ne "NULL"} {
        set size $larger
        break
      }
    }
    if {$size ne ""} {
      replace_cell $name ${kind}_$size
    } else {
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
      if {$output eq ""} continue
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_last -net_name eco_last_net
    }
  }
  utl::info FLW 997 "[dict size $drivers] drivers of critical register data pins at over 0.5 ns of slew made stronger"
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
  if {$round == 1} {
    balance_clock_top
  }
  if {$round > 1} {
    limit_drivers
  }
  weak_last_stages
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
  return [record_checks round$round]
}

# ROUNDS
# Rounds go on until one leaves no pin over a limit and no setup or hold miss, or up to
# ECO_ROUNDS. A reroute can lose what its repair gained, so each round whose routing closed is
# written, and the best by its score becomes the result.
extract_routed
set best_score [record_checks before]
set best_round 0
set best_file ""
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set score [repair_round $round]
  set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc_round$round.rpt
  if {$violations} {
    utl::warn FLW 992 "round $round: the reroute left $violations violations, listed in 5_4_eco_drc_round$round.rpt"
    continue
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_round$round.log
  check_placement
  set file $::env(ECO_OUTPUT).round$round
  write_db $file
  utl::info FLW 994 "round $round: score $score (pins over a limit, setup miss, hold miss), best so far $best_score"
  if {$best_file eq "" || [better $score $best_score]} {
    set best_score $score
    set best_round $round
    set best_file $file
  }
  if {$score eq {0 0.0000 0.0000}} break
}

# RESULT
# No round with a clean reroute is an error, since the routed database then stands unrepaired.
if {$best_file eq ""} {
  utl::error FLW 995 "no round of the ECO ended with a clean reroute"
}
file copy -force $best_file $::env(ECO_OUTPUT)
lappend ::summary "result: round $best_round, score $best_score"

puts "ECO SUMMARY"
puts [format "%-7s %-5s %9s %9s %6s %6s %6s" stage corner setup_ns hold_ns slew cap fanout]
puts [join $::summary \n]
