source $::env(FLOW_DIR)/path_report.tcl

# CONSTRAINTS BEHIND THE TREE
# The SDC drops the SRAM clock pins' ideal advance once the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each macro gets its own buffer, fed from a tree net whose arrival puts the clock pin about
# SRAM_CLOCK_ADVANCE ahead of the registers' mean at the slow corner. The buffer stands beside the
# tree buffer that it taps, so the tree net only sees one more input, and drives the wire to the
# macro itself. The choice is made again twice with the arrival measured at the pin.
set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set register_sum 0.0
set registers 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr registers
}
set register_mean [expr {$register_sum / $registers}]
set target [expr {$register_mean - $advance}]

# UNGATED TREE
# Only nets reached from the clk_core pad through buffers and inverters may feed a macro clock.
# The tree builder also buffers the nets behind the channel and engine clock gates, and a tap there
# would stop the macro's clock whenever that gate is closed.
set ungated [dict create]
set queue [list [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $ungated [$net getName]]} continue
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
    foreach output [$driver getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [$output getNet]
      }
    }
  }
}

set ::taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival >= $half_period} continue
    if {![dict exists $ungated [[$iterm getNet] getName]]} continue
    lappend ::taps [list $inst [$iterm getNet] $arrival]
  }
}

# The nearest tree net whose arrival lies within 80 ps of the wanted one, else the closest in time.
# A net keeps to the Liberty fanout limit of 8 with its taps counted in.
proc tap_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      incr loads
    }
  }
  expr {$loads + ([dict exists $::assigned [$net getName]] ? [dict get $::assigned [$net getName]] : 0)}
}
proc choose_tap {sram wanted} {
  lassign [$sram getLocation] x y
  set best {}
  set best_key {}
  foreach tap $::taps {
    lassign $tap inst net arrival
    if {[tap_loads $net] >= 8} continue
    lassign [$inst getLocation] tap_x tap_y
    set miss [expr {abs($arrival - $wanted)}]
    set key [list [expr {$miss > 0.08}] [expr {$miss > 0.08 ? $miss : abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {![llength $best] || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $tap
      set best_key $key
    }
  }
  if {![llength $best]} {
    utl::error FLW 964 "no tree net with room for another tap near [$sram getName]"
  }
  return $best
}

if {![llength $::taps]} {
  utl::error FLW 962 "no ungated clk_core tree net to tap for the SRAM clocks"
}
utl::info FLW 963 "[llength $::taps] ungated tree nets can feed the SRAM clocks"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set wanted {}
foreach entry $::sram_clock_pins {
  set index [llength $wanted]
  set sram [$block findInst [lindex $entry 0]]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    if {[$sram findITerm $pin] ne "NULL"} {
      [$sram findITerm $pin] connect $net
    }
  }
  lappend wanted [expr {$target - 0.35}]
}
global_connect
for {set round 0} {$round < 3} {incr round} {
  set index 0
  set ::assigned [dict create]
  foreach entry $::sram_clock_pins {
    set buffer [$block findInst sram_clock_buffer_$index]
    lassign [choose_tap [$block findInst [lindex $entry 0]] [lindex $wanted $index]] tap_inst tap_net
    dict incr ::assigned [$tap_net getName]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    $buffer setLocation {*}[$tap_inst getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  set index 0
  foreach entry $::sram_clock_pins {
    set miss [expr {[get_property [get_pins [lindex $entry 0]/A_CLK] arrival_max_rise] - $target}]
    lset wanted $index [expr {[lindex $wanted $index] - $miss}]
    incr index
  }
}
set index 0
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set_dont_touch [get_cells sram_clock_buffer_$index]
  utl::info FLW 961 [format "%s clock at %.3f ns, registers' mean %.3f ns" $name \
    [get_property [get_pins $name/A_CLK] arrival_max_rise] $register_mean]
  incr index
}

# CLOCK TRUNK RULE
# The net from each clock pad and the nets of the first two buffer levels below it are routed at
# double width and double spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set trunk_levels 3
foreach port {clk_core clk_samp clk_spi} {
  set nets [list [[[$block findInst u_pad_$port] findITerm p2c] getNet]]
  for {set level 0} {$level < $trunk_levels} {incr level} {
    set next {}
    foreach net $nets {
      assign_ndr -ndr clock_trunk -net [$net getName]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_clock_latency
report_clock_skew
report_worst_paths $::env(REPORTS_DIR)/4_cts_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
write_def $::env(RESULTS_DIR)/4_cts.def
