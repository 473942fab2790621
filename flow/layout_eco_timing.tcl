set ::flow_dir [file dirname [file normalize [info script]]]

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# ROUTED PATCH
read_db $::env(ECO_FILL_ODB)
read_sdc $::env(ECO_FILL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# OpenROAD extracts each corner from a DEF of the session with the hand-off views' script, as the
# routed database's repair does, since the layout tool's own extraction reads the slow corner's
# setup about 0.4 ns better than the sign-off.
set folder $::env(ECO_OBJECTS)/parasitics
file mkdir $folder
write_def $folder/6_final.def
exec env RESULTS_DIR=$folder VIEWS_DIR=$folder openroad -exit -no_splash -threads [ord::thread_count] \
  $::flow_dir/views_spef.tcl > $folder/extraction.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/paprika_trk_$corner.spef
}

# LIMITS
# The output pads drive the 10 pF board load, which sign-off holds to the pads' delay tables and
# not to their Liberty limits.
proc violations {kind corner} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -corner $corner
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line] && ![regexp {^u_pad_\S+/pad\s} $line]} {
      incr count
    }
  }
  return $count
}

set failed 0
set lines {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set counts [lmap kind {max_slew max_capacitance max_fanout} { violations $kind $corner }]
  lappend lines [format "%-6s %9.3f %9.3f %6d %6d %6d" $corner $setup $hold {*}$counts]
  if {$setup < 0 || $hold < 0 || [tcl::mathop::+ {*}$counts]} {
    set failed 1
  }
}

# TREE LOADS
# The slew at each pin that the patch hung on a clock or reset tree, and the load count of its net.
set tree_lines {}
set handle [open $::env(ECO_REPORTS)/tree_loads.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  lassign $line name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set slew [get_property [get_pins $name/$pin] slew_max]
  set loads [expr {[$net getITermCount] - 1}]
  lappend tree_lines [format "%s/%s on %s: slew %.3f ns, %d loads" $name $pin [$net getName] $slew $loads]
  if {$loads > 8} {
    set failed 1
  }
}
close $handle

puts "LAYOUT ECO TIMING"
puts [format "%-6s %9s %9s %6s %6s %6s" corner setup_ns hold_ns slew cap fanout]
puts [join $lines \n]
puts [join $tree_lines \n]
if {$failed} {
  puts "ECO TIMING FAIL"
  exit 1
}
puts "ECO TIMING PASS"
