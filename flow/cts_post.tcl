source $::env(FLOW_DIR)/path_report.tcl
source $::env(FLOW_DIR)/corridor_members.tcl

# CONSTRAINTS BEHIND THE TREE
# The SDC drops the SRAM clock pins' ideal advance once the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# CLOCK TREE
# The trunk and the region roots (clock_trunk.tcl), then the tree builder on each gate's and test
# clock mux's net, then on the region roots through those finished branches, which are held while
# it works, and last the top of the tree (clock_top.tcl). The flow's own call keeps what stands.
proc hold_clock_tree {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_* [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}
source $::env(FLOW_DIR)/clock_trunk.tcl
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets [lmap net $::clock_gate_nets { $net getName }]
hold_clock_tree 1
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets [lmap net $::clock_free_nets { $net getName }]
hold_clock_tree 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FALLING-EDGE REGISTERS
# Every register of the kit takes the rising edge, so one on the falling edge has an inverter of
# its own, which the tree builder hangs on a leaf like any rising-edge sink. The input pads pass a
# falling edge 0.7 to 0.8 ns later than a rising one at the slow corner, which made that register
# the last of its clock. Its inverter is moved up its branch, at most to the test clock mux or the
# pad, to the net whose arrival brings it nearest its clock's mean, and is then kept as it is.
proc clock_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Nets up the tree from a pin's net, through buffers and inverters, that carry the same polarity
# and have room for one more load under the Liberty fanout limit of 8. The pad net is left out, as
# a load there would hang a long wire on the pad.
proc branch_taps {net} {
  set taps [list $net]
  set parity 0
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} break
    if {[regexp {^sg13g2_inv_} [[[$source getInst] getMaster] getName]]} {
      set parity [expr {!$parity}]
    }
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} break
    if {!$parity && [llength [clock_loads $net]] < 8} {
      lappend taps $net
    }
  }
  return $taps
}

# A tree net left without loads goes, with the buffer or inverter that drove it, up the branch.
proc prune_branch {net} {
  while {![llength [clock_loads $net]]} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} break
    set above [[[$source getInst] findITerm A] getNet]
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
    set net $above
  }
}

# The register search ignores case analysis, so each pin keeps only the clocks that reach it.
proc reached {pin clock} {
  expr {[lmap entry [get_property $pin clocks] { get_name $entry }] eq [list $clock]}
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || ![reached $pin $clock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  foreach pin [all_registers -fall_clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || ![reached $pin $name]} continue
    set register [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$register findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_inv_} [[[$driver getInst] getMaster] getName]]} continue
    set inverter [$driver getInst]
    set input [$inverter findITerm A]
    set leaf [$input getNet]
    set mean [register_mean $name]
    # The inverter is also tried beside each tap's driver at eight times the drive, so that it
    # drives the long wire to its register itself. Beside the register, fed from the top of the
    # SPI tree, it left the register 0.43 ns after its clock's mean (trial x45).
    set home [list [$inverter getLocation] [[$inverter getMaster] getName]]
    set best {}
    foreach tap [branch_taps [$input getNet]] {
      foreach place [list $home [list [[[$tap getFirstOutput] getInst] getLocation] sg13g2_inv_8]] {
        lassign $place location master
        $inverter setLocation {*}$location
        $inverter swapMaster [[ord::get_db] findMaster $master]
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set miss [expr {abs([get_property $pin arrival_max_rise] - $half - $mean)}]
        if {![llength $best] || $miss < [lindex $best 1]} {
          set best [list $tap $miss $place]
        }
      }
    }
    lassign [lindex $best 2] location master
    $inverter setLocation {*}$location
    $inverter swapMaster [[ord::get_db] findMaster $master]
    $input disconnect
    $input connect [lindex $best 0]
    # The pads pass the falling edge 0.7 to 0.8 ns after the rising one, so a register whose
    # inverter already hangs at the top of its clock's tree can still come last: in trial x48
    # 0.45 ns after the mean of clk_spi, and 0.89 ns once routed. The rest of that net then moves
    # behind a sg13g2_buf_4 beside its driver, up to three times, until the register is within
    # 0.1 ns of its clock's mean.
    estimate_parasitics -placement
    set tap [lindex $best 0]
    for {set stage 0} {$stage < 3} {incr stage} {
      set late [expr {[get_property $pin arrival_max_rise] - $half - [register_mean $name]}]
      if {$late <= 0.1} break
      set source [[$tap getFirstOutput] getInst]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_falling_delay_$stage]
      $delay setLocation {*}[$source getLocation]
      $delay setPlacementStatus PLACED
      set behind [odb::dbNet_create $block clkbuf_falling_delay_${stage}_net]
      $behind setSigType CLOCK
      foreach iterm [clock_loads $tap] {
        if {[$iterm getInst] eq $inverter} continue
        $iterm disconnect
        $iterm connect $behind
      }
      [$delay findITerm A] connect $tap
      [$delay findITerm X] connect $behind
      estimate_parasitics -placement
    }
    prune_branch $leaf
    set_dont_touch [get_cells [$inverter getName]]
    estimate_parasitics -placement
    utl::info FLW 965 [format "%s on the falling edge of %s: inverter on %s, %.3f ns against a mean of %.3f ns" \
      [$register getName] $name [[lindex $best 0] getName] [expr {[get_property $pin arrival_max_rise] - $half}] $mean]
  }
}

# CLOCK TOP
# The top of clk_core's tree comes after the falling-edge registers, which can add stages to the
# SPI tree that the top balances in shift.
source $::env(FLOW_DIR)/clock_top.tcl
detailed_placement
estimate_parasitics -placement

# TEST CLOCK MUXES
# In shift, clk_core reaches the SPI and sample registers through the test clock muxes, which the
# tree builder hangs where their rising-edge registers line up with the rest. The falling-edge
# register behind the SPI mux still came about 0.4 ns after the latest clk_core register, so each
# mux takes the clk_core net up its branch that gives the least spread of clk_core in shift.
proc shift_spread {} {
  set times {}
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  foreach edge {rise fall} offset [list 0.0 $half] {
    foreach pin [all_registers -${edge}_clock clk_core -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro] || ![reached $pin clk_core]} continue
      lappend times [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
  }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

set test_muxes {}
foreach inst [$block getInsts] {
  set input [$inst findITerm A1]
  if {$input eq "NULL" || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
    lappend test_muxes $inst
  }
}
set_case_analysis 1 [get_ports test_mode]
foreach inst $test_muxes {
  set input [$inst findITerm A1]
  set first [shift_spread]
  set leaf [$input getNet]
  set best [list $leaf $first]
  foreach tap [lrange [branch_taps [$input getNet]] 1 end] {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set spread [shift_spread]
    if {$spread < [lindex $best 1] - 0.02} {
      set best [list $tap $spread]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  prune_branch $leaf
  set_dont_touch [get_cells [$inst getName]]
  estimate_parasitics -placement
  utl::info FLW 967 [format "%s in shift: A1 on %s, clk_core spread %.3f ns, %.3f ns before" [$inst getName] \
    [[lindex $best 0] getName] [lindex $best 1] $first]
}
set_case_analysis 0 [get_ports test_mode]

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
  join_corridors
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
# Each clock's root and the nets of the first two levels below it are routed at double width and
# double spacing. From the pad the walk follows single-load nets through any cell, so it passes
# the tree builder's buffers and the test clock muxes, and the root is the output of the last
# cell on that way that is not a buffer or inverter, else the pad net. The nets from the pad to
# the root take the rule too.
proc cell_outputs {inst} {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return {}
  }
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach clock [all_clocks] {
  set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set net {}
  foreach iterm [clock_loads $port_net] {
    foreach output [cell_outputs [$iterm getInst]] {
      if {$output ne $port_net} {
        set net $output
      }
    }
  }
  set trunk [list $net]
  set root_index 0
  while {[llength [clock_loads $net]] == 1} {
    set inst [[lindex [clock_loads $net] 0] getInst]
    set outputs [cell_outputs $inst]
    if {[llength $outputs] != 1} break
    set net [lindex $outputs 0]
    lappend trunk $net
    if {![is_tree_cell $inst]} {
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
  foreach net [lsort -unique $trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  utl::info FLW 966 "[get_name $clock]: root [$root getName], [llength [lsort -unique $trunk]] trunk nets ruled"
}

# REPAIR
repair_timing_helper
join_corridors

# SPARE CELLS
# The planned spares go in once the tree and its repair stand. A register with no clock anywhere in
# the database made the tree builder keep every new buffer out of the placement guides: on the
# first full run of release 1.3 the tree of a 73-register DOUT gate took 81,116 um of wire and
# 2.4 ns, against 2,374 um and 0.57 ns with the spare flops left out. Gates and ties are dont_touch,
# which keeps repair off their tie nets, and once legalized every spare is FIRM, so that later
# repair and legalization leave the clusters where they are. The metal revision pairs are set
# side by side once more, since legalization since placement may have parted them, and are FIRM too.
source $::env(FLOW_DIR)/spare_cells.tcl
set spares [add_spares $::env(SPARE_CELLS) $::env(SPARE_HOST_REGS)]
join_guide_at_place $spares
foreach inst $spares {
  if {[[$inst getMaster] getName] ne $::spare_flop} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 932 "[llength $spares] spare cells and ties added"
set revision_ties [pair_revision_ties $::env(REVISION_TIES) 1]
detailed_placement
foreach inst [concat $spares $revision_ties] {
  $inst setPlacementStatus FIRM
}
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
