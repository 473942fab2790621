source [file join [file dirname [info script]] corner_libraries.tcl]
set mode $::env(CLOCK_MODE)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# ROUTED DESIGN
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
# The nets from the signal ports to their pad cells have no routed wire, only the bond pad, so
# the extraction leaves their drivers out. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  puts "CLOCK FAIL $mode $corner: no parasitic annotation report"
  exit 1
}
set uncovered {}
set unwired 0
set spare_outputs 0
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set port [get_ports -quiet $name]

  # A spare cell's output is left unconnected, so it drives no net to annotate.
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {![llength $port] && [string match spare_* $name] && $inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr spare_outputs
      continue
    }
  }
  set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
  if {[llength $net] == 1 && [[sta::sta_to_db_net $net] getWire] eq "NULL" && [[sta::sta_to_db_net $net] getSWires] eq ""} {
    incr unwired
  } else {
    lappend uncovered $name
  }
}
puts "parasitics: $count drivers unannotated, $unwired of them on nets without wires, $spare_outputs unconnected spare outputs, $partial partially annotated"
if {[llength $uncovered] || $partial > 0} {
  puts "CLOCK FAIL $mode $corner: the parasitics do not cover the layout ([llength $uncovered] drivers, first [lrange $uncovered 0 2])"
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
    lappend found [list [expr {$time - $offset}] [get_full_name $pin]]
  }
  return $found
}

set failed 0
set shared 0
set extremes {}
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
  set late [lsort -real -index 0 $late]
  set first [lindex $late 0 0]
  set last [lindex $late end 0]
  set skew [expr {$last - $first}]
  lappend extremes [format "%s %s earliest: %s" $mode $name [join [lmap entry [lrange $late 0 2] {
    format "%s %.3f" [lindex $entry 1] [lindex $entry 0] }] ", "]]
  lappend extremes [format "%s %s latest: %s" $mode $name [join [lmap entry [lreverse [lrange $late end-2 end]] {
    format "%s %.3f" [lindex $entry 1] [lindex $entry 0] }] ", "]]

  set macro_text -
  set macro_late [lmap entry [arrivals $macro_pins $name 0.0] { lindex $entry 0 }]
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
puts [join $extremes \n]

# TRUNK RULE
# The clock root and the nets of the first two levels below it must carry a rule of at least twice
# the width and twice the spacing on every layer, and be routed. The walk is the clock tree step's:
# single-load nets from the pad through any cell, the root at the output of the last cell on that
# way that is not a buffer or inverter, else the pad net, and the nets up to the root as well.
proc clock_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc cell_outputs {inst} {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return {}
  }
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}
proc rule_fault {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return "no rule"
  }
  if {![llength [$rule getLayerRules]]} {
    return "[$rule getName] has no layers"
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      return "[$rule getName] is under double on [$layer getName]"
    }
  }
  if {[$net getWire] eq "NULL"} {
    return "not routed"
  }
  return ""
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set starts {}
  foreach iterm [clock_loads $port_net] {
    foreach net [cell_outputs [$iterm getInst]] {
      if {$net ne $port_net} {
        lappend starts $net
      }
    }
  }
  if {[llength $starts] != 1} {
    puts "CLOCK FAIL: $name has [llength $starts] pad outputs, not one"
    set failed 1
    continue
  }
  set net [lindex $starts 0]
  set trunk [list $net]
  set root_index 0
  while {[llength [clock_loads $net]] == 1} {
    set inst [[lindex [clock_loads $net] 0] getInst]
    set outputs [cell_outputs $inst]
    if {[llength $outputs] != 1} break
    set net [lindex $outputs 0]
    lappend trunk $net
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set root_index [expr {[llength $trunk] - 1}]
    }
  }
  set root [lindex $trunk $root_index]
  set trunk [lrange $trunk 0 $root_index]
  set level [list $root]
  foreach depth {1 2} {
    set level [concat {*}[lmap net $level { concat {*}[lmap iterm [clock_loads $net] { cell_outputs [$iterm getInst] }] }]]
    lappend trunk {*}$level
  }
  set trunk [lsort -unique $trunk]
  set faults 0
  foreach net $trunk {
    set fault [rule_fault $net]
    if {$fault ne ""} {
      puts "CLOCK FAIL: $name trunk net [$net getName]: $fault"
      incr faults
      set failed 1
    }
  }
  puts [format "CLOCK TRUNK %s: root %s, %d nets, %d without the double rule" $name [$root getName] [llength $trunk] $faults]
}

if {$failed} {
  puts "CLOCK FAIL $mode $corner"
  exit 1
}
puts "CLOCK PASS $mode $corner"
