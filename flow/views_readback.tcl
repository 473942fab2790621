set views $::env(VIEWS_DIR)
set tolerance 0.010
set failed 0

proc fail {text} {
  puts "VIEWS FAIL: $text"
  set ::failed 1
}

# LIBRARIES AT THE SLOW CORNER
set ::env(CORNER) slow
source [file join [file dirname [info script]] corner_libraries.tcl]

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $views/paprika_trk.v
link_design paprika_trk
read_spef $views/paprika_trk_slow.spef

# Each port net joins the bond pad and the pad cell's pad pin with no wire of its own, so it has
# nothing to extract. An output that drives no other pin (a spare cell's, or the unused tie of a
# revision pair) has no wire either, and is counted apart. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [lrange [split [string trim $annotation] \n] 1 end]
set bare {}
set unloaded 0
foreach driver $unannotated {
  set driver [string trim $driver]
  if {[regexp {^Found} $driver]} {
    continue
  }
  if {[llength [get_ports -quiet $driver]] > 0 || [regexp {^u_pad_\w+/pad$} $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : {}}]
  if {[llength $pin] == 1 && ([llength $net] == 0
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
    incr unloaded
  } else {
    lappend bare $driver
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || [llength $bare] > 0} {
  puts $annotation
  fail "the slow SPEF leaves [llength $bare] drivers inside the chip unannotated"
} else {
  puts "paprika_trk_slow.spef read, [expr {$count - $unloaded}] port nets and $unloaded unloaded outputs without wire"
}
read_sdc $views/func.sdc
set_propagated_clock [all_clocks]

# REFERENCE
# A sign-off report counts only if it timed the same DEF as the views came from. Otherwise the
# figures that the layout tool gave on the routed database with the same SPEF stand in.
set source "$views/paprika_trk_slow.slack"
set reference [dict create {*}[read [open $source]]]
set report $::env(SIGNOFF_REPORT)
if {[file exists $report]} {
  package require json
  set signoff [json::json2dict [read [open $report]]]
  set database [lindex [read [open $views/source.sha256]] 0]
  set figures [dict get $signoff figures]
  if {$database ni [dict values [dict get $signoff inputs]]} {
    puts "$report timed another layout and is not used"
  } elseif {![dict exists $figures setup_slack_func_slow_1p08V_125C_ns]} {
    puts "$report has no func slack at the slow corner and is not used"
  } else {
    set source "the sign-off report $report"
    set reference [dict create setup [dict get $figures setup_slack_func_slow_1p08V_125C_ns] \
      hold [dict get $figures hold_slack_func_slow_1p08V_125C_ns]]
  }
}

# SLACK IN FUNC
# Recovery and removal are reported apart, as the sign-off does, so that the setup and hold
# figures cover the data checks alone.
set sta_recovery_removal_checks_enabled 0
set setup [worst_slack -max]
set hold [worst_slack -min]
set sta_recovery_removal_checks_enabled 1
set recovery_removal [list [worst_slack -max] [worst_slack -min]]
puts [format "%-8s %10s %10s %10s  %s" check "views ns" "ref ns" "diff ps" verdict]
foreach check {setup hold} {
  set value [set $check]
  set expected [dict get $reference $check]
  set difference [expr {1000.0 * ($value - $expected)}]
  set verdict pass
  if {abs($difference) > 1000.0 * $tolerance} {
    set verdict "over [expr {round(1000 * $tolerance)}] ps"
    set failed 1
  }
  puts [format "%-8s %10.4f %10.4f %10.1f  %s" $check $value $expected $difference $verdict]
}
puts [format "with recovery and removal: max %.4f ns, min %.4f ns" {*}$recovery_removal]
puts "reference: $source"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# OTHER MODES
# The test and MBIST constraints must read on the hand-off netlist without a warning.
foreach mode {shift mbist} {
  sta::redirect_string_begin
  set status [catch {read_sdc $views/$mode.sdc} message]
  set output [sta::redirect_string_end]
  if {$status || [regexp -nocase {warning|error} $output]} {
    puts $output
    fail "$mode.sdc does not read cleanly: $message"
  } else {
    puts "$mode.sdc read"
  }
}

# OTHER CORNERS
foreach corner {typ fast} {
  if {[catch {read_spef $views/paprika_trk_$corner.spef} message]} {
    fail "paprika_trk_$corner.spef: $message"
  } else {
    puts "paprika_trk_$corner.spef read"
  }
}

# NETLIST WITH SUPPLY PINS
# The kit's Liberty has no supply pins, so each supply connection would warn. The netlist must
# link with the same instances as the one without supply pins and add the four supply ports.
set instances [llength [get_cells -hierarchical *]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set signal_ports [llength $ports]
suppress_msg 201
read_verilog $views/paprika_trk_supply.v
link_design paprika_trk
unsuppress_msg 201
set supply_instances [llength [get_cells -hierarchical *]]
set supply_ports [llength [get_ports *]]
if {$supply_instances != $instances || $supply_ports != $signal_ports + 4} {
  fail "paprika_trk_supply.v has $supply_instances instances and $supply_ports ports against $instances and $signal_ports + 4"
} else {
  puts "paprika_trk_supply.v read, $supply_instances instances and $supply_ports ports"
}

# CHIP TIMING VIEWS
foreach corner {slow typ fast} {
  set library paprika_trk_$corner
  if {[catch {read_liberty $views/$library.lib} message]} {
    fail "$library.lib: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library/paprika_trk]
  if {[llength $cell] == 0} {
    fail "$library.lib has no cell paprika_trk"
    continue
  }
  # Buses are listed both whole and by bit, and only the bits are compared with the ports.
  set names [lmap pin [get_lib_pins -quiet $library/paprika_trk/*] { get_name $pin }]
  set buses [lsort -unique [lmap name [lsearch -all -inline $names {*\[*}] { lindex [split $name {[}] 0 }]]
  set pins [lsort [lmap name $names { if {$name in $buses} continue; set name }]]
  if {$pins ne $ports} {
    fail "$library.lib has [llength $pins] pins against the netlist's [llength $ports] ports"
  } else {
    puts "$library.lib read, [llength $pins] pins as in the netlist"
  }
}

if {$failed} {
  puts "VIEWS FAIL timing"
  exit 1
}
puts "VIEWS PASS timing"
