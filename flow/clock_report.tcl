source [file join [file dirname [info script]] corner_libraries.tcl]
set mode $::env(CLOCK_MODE)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# ROUTED DESIGN
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
  puts "CLOCK FAIL $mode $corner: the parasitics do not cover the layout"
  exit 1
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

# ARRIVALS
# Every register of the kit takes the rising edge at its clock pin, so a register that a clock
# reaches inverted counts from that clock's falling edge. The register search ignores case
# analysis, so each pin keeps only the clocks that reach it in this mode, and a pin that two
# clocks reach is left out and counted apart. The SRAM clock pins are reported apart too, since
# they are taken early on purpose.
proc arrivals {pins clock offset} {
  set found {}
  foreach pin $pins {
    set reaching [lmap entry [get_property $pin clocks] { get_name $entry }]
    if {$clock ni $reaching} continue
    if {[llength $reaching] > 1} {
      incr ::shared
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      puts "CLOCK FAIL: no arrival at [get_full_name $pin]"
      set ::failed 1
      continue
    }
    lappend found [expr {$time - $offset}]
  }
  return $found
}

set failed 0
set shared 0
set macro_pins [get_pins -quiet {*.u_sram/A_CLK}]
puts [format "%-6s %-5s %-9s %7s %9s %9s %9s %9s  %s" mode corner clock sinks "min ns" "max ns" "skew ns" "macros ns" verdict]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  set rising {}
  set falling {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend rising $pin
    }
  }
  foreach pin [all_registers -fall_clock $name -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend falling $pin
    }
  }
  set late [concat [arrivals $rising $name 0.0] [arrivals $falling $name $half]]
  if {[llength $late] == 0} {
    puts "CLOCK FAIL: $name reaches no register"
    set failed 1
    continue
  }
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  set skew [expr {$last - $first}]

  set macro_text -
  set macro_late [arrivals $macro_pins $name 0.0]
  if {[llength $macro_late]} {
    set macro_text [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    set last [expr {max($last, [tcl::mathfunc::max {*}$macro_late])}]
  }

  set verdict pass
  if {$last > $insertion_limit} {
    set verdict "insertion over $insertion_limit ns"
    set failed 1
  }
  if {$skew > $skew_limit} {
    set verdict [expr {$verdict eq "pass" ? "" : "$verdict, "}]
    append verdict "skew over $skew_limit ns"
    set failed 1
  }
  puts [format "%-6s %-5s %-9s %7d %9.3f %9.3f %9.3f %9s  %s" $mode $corner $name [llength $late] $first $last \
    $skew $macro_text $verdict]
}

puts "register pins reached by two clocks, left out: $shared"

if {$failed} {
  puts "CLOCK FAIL $mode $corner"
  exit 1
}
puts "CLOCK PASS $mode $corner"
