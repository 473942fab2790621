# HIGH-FANOUT TREES
# The resets and scan_en reach thousands of flops, and a wrapper's BIST data bit 64 macro pins.
# Left to repair they grow into chains of slew buffers across the die (40 stages on the datapath
# reset), so each gets a placed tree of fanout at most eight here, which later repairs leave alone.
source $::env(FLOW_DIR)/legal_places.tcl
source $::env(FLOW_DIR)/sink_helpers.tcl
set block [ord::get_db_block]
set ::tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_fanout 8
set ::tree_root_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::tree_index 0

proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Sinks behind a net, through any plain buffers and inverters, which are collected for removal.
# Each sink comes with the number of inversions ahead of it, modulo two.
proc tree_sinks {net buffers_name {parity 0}} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set through [expr {[is_plain_buffer $inst] ? 0 : ([is_inverter $inst] ? 1 : -1)}]
    if {$through >= 0 && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet] buffers [expr {$parity ^ $through}]]
      }
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

proc build_tree {net iterms {limit 0}} {
  if {$limit == 0} {
    set limit $::tree_fanout
  }
  if {[llength $iterms] <= $limit} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    return
  }
  # As few parts as the depth that the sink count needs allows.
  set reach $::tree_fanout
  while {$reach * $limit < [llength $iterms]} {
    set reach [expr {$reach * $::tree_fanout}]
  }
  set parts [expr {([llength $iterms] + $reach - 1) / $reach}]
  set block [ord::get_db_block]
  foreach part [split_sinks $iterms $parts] {
    set name [incr ::tree_index]
    set buffer [odb::dbInst_create $block $::tree_buffer fanout_tree_$name]
    $buffer setLocation {*}[center_of $part]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block fanout_tree_net_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    build_tree $branch $part
  }
}

set ::tree_inverter [[ord::get_db] findMaster sg13g2_inv_8]
set ::control_pins {RESET_B SET_B SCE}
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ([is_plain_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in $::control_pins || [is_plain_buffer $inst] || [is_inverter $inst] ||
        [[$inst getMaster] isBlock]} {
      incr reaches
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  set buffers {}
  if {$reaches > 0} {
    set sinks [tree_sinks $net buffers]
    set clocks [llength [lmap sink $sinks { expr {[string match *CLK* [[[lindex $sink 0] getMTerm] getName]] ? 1 : [continue]} }]]
    if {$clocks > 0} continue
    set controls [llength [lmap sink $sinks { expr {[[[lindex $sink 0] getMTerm] getName] in $::control_pins ||
      [[[[lindex $sink 0] getInst] getMaster] isBlock] ? 1 : [continue]} }]]
    if {$controls > 2 * $::tree_fanout} {
      lappend roots [list $net $sinks $buffers]
    }
  }
}

# Sinks behind an odd number of inversions get one inverter at the root of their own tree. Repair
# keeps off the finished trees, since on the wrappers' local resets setup repair had strung
# sg13g2_buf_1 cells at up to 412 fF each.
set ::tree_nets {}
set ::held_roots {}
foreach root $roots {
  lassign $root net sinks buffers
  foreach buffer [lsort -unique $buffers] {
    set output [lindex [lmap term [$buffer getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set output [$output getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }
  set first $::tree_index
  set root_net $net
  # ROOT BUFFER
  # The trees' first level spreads over the die, and a logic cell at the root, such as a reset
  # synchroniser's test mux (sg13g2_mux2_2, 0.6 pF at most), drove that net at 625 fF and a 1.85 ns
  # slew, which made the datapath reset the worst setup path. A strong buffer beside such a driver
  # takes the net over, and the driver keeps one short net. The rst_n pad gets one too, at the
  # nearest free place of the core, since its first level stood 2.1 mm away and its input slew
  # broke the limit. The scan_en pad's net has its own taps below, and repair may buffer the root
  # net of a register, so these are left as they are.
  set driver [$net getFirstOutput]
  set scan_tree [llength [lmap sink $sinks { expr {[[[lindex $sink 0] getMTerm] getName] eq "SCE" ? 1 : [continue]} }]]
  if {$driver ne "NULL" && !([[[$driver getInst] getMaster] isPad] && $scan_tree) &&
      ![llength [lmap term [[$driver getInst] getITerms] { expr {[string match *CLK* [[$term getMTerm] getName]] ? 1 : [continue]} }]]} {
    set name [incr ::tree_index]
    set root [odb::dbInst_create $block $::tree_root_buffer fanout_tree_$name]
    set box [[$driver getInst] getBBox]
    if {[[[$driver getInst] getMaster] isPad]} {
      set core [$block getCoreArea]
      $root setLocation {*}[legal_spot [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
        [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]] "*"]
      join_region $root
    } else {
      $root setLocation [$box xMin] [$box yMin]
      if {[[$driver getInst] getGroup] ne "NULL"} {
        [[$driver getInst] getGroup] addInst $root
      }
    }
    $root setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block fanout_tree_net_$name]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    set net $trunk
  }
  foreach parity {0 1} {
    set group [lmap sink $sinks { expr {[lindex $sink 1] == $parity ? [lindex $sink 0] : [continue]} }]
    if {![llength $group]} continue
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    set top $net
    if {$parity} {
      set name [incr ::tree_index]
      set inverter [odb::dbInst_create $block $::tree_inverter fanout_tree_$name]
      $inverter setLocation {*}[center_of $group]
      $inverter setPlacementStatus PLACED
      set top [odb::dbNet_create $block fanout_tree_net_$name]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $top
    }
    # The inverted branch hangs on the root net too, so the other branch leaves it one load.
    set inverted [llength [lmap sink $sinks { expr {[lindex $sink 1] ? 1 : [continue]} }]]
    build_tree $top $group [expr {$parity == 0 && $inverted ? $::tree_fanout - 1 : $::tree_fanout}]
  }
  if {![llength [lmap sink $sinks { expr {[[[lindex $sink 0] getMTerm] getName] eq "SCE" ? 1 : [continue]} }]]} {
    set macro_sinks [llength [lmap sink $sinks { expr {[[[[lindex $sink 0] getInst] getMaster] isBlock] ? 1 : [continue]} }]]
    lappend ::held_roots $root_net $first $::tree_index $macro_sinks
  }
  utl::info FLW 970 [format "%s: %d sinks, %d buffers and inverters removed, %d tree cells" [$root_net getName] \
    [llength $sinks] [llength [lsort -unique $buffers]] [expr {$::tree_index - $first}]]
}
# STAGE STRENGTHS
# A fanout of eight says nothing of the wire: the upper levels of the datapath reset spread over
# the die, and their sg13g2_buf_8 stages drove 455 to 655 fF once routed, at about 1 ns a stage and
# a 1.62 ns slew at the RESET_B pins. Each stage of a held tree is therefore sized by the load that
# placement estimates for its net, and a net over what a sg13g2_buf_16 should drive is split among
# new buffers, each at the centre of its loads and the driver, so that a long wire to a few loads
# gets a repeater on its way. The estimate reads routed loads about 1.5 times low, so
# the limits below stand for about 180 fF on a sg13g2_buf_8 and 380 fF on a sg13g2_buf_16.
set ::stage_limits {sg13g2_buf_8 120e-15 sg13g2_buf_16 250e-15}
set ::split_index 0
set ::split_cells {}

proc tree_net_load {net} {
  sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_corner] max
}

proc stage_master {load} {
  foreach {name limit} $::stage_limits {
    if {$load <= $limit} {
      return $name
    }
  }
  return {}
}

proc split_net {net load} {
  set sinks [input_pins $net]
  set limit [lindex $::stage_limits end]
  set parts [expr {min($::tree_fanout, max(2, int(ceil($load / (0.8 * $limit)))))}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach part [split_sinks $sinks $parts] {
    if {![llength $part]} continue
    set name [incr ::split_index]
    set buffer [odb::dbInst_create $block $master fanout_tree_split_$name]
    $buffer setLocation {*}[center_of [concat $part [list [$net getFirstOutput]]]]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block fanout_tree_split_net_$name]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend ::split_cells $buffer $branch
  }
}

proc held_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach {net first last macro_sinks} $::held_roots {
    lappend nets $net
    for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
      set branch [$block findNet fanout_tree_net_$index]
      if {$branch ne "NULL"} {
        lappend nets $branch
      }
    }
  }
  foreach {buffer branch} $::split_cells {
    lappend nets $branch
  }
  return $nets
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set splits 0
  foreach net [held_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match fanout_tree_* [$inst getName]]} continue
    set load [tree_net_load $net]
    set master [stage_master $load]
    if {$master eq ""} {
      split_net $net $load
      incr splits
      set load [tree_net_load $net]
      set master sg13g2_buf_16
    }
    if {$master ne [[$inst getMaster] getName] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  utl::info FLW 973 "held trees, round $round: $splits nets split"
  if {!$splits} break
}
set sizes [dict create]
foreach net [held_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match fanout_tree_* [[$driver getInst] getName]]} continue
  dict incr sizes [[[$driver getInst] getMaster] getName]
}
utl::info FLW 974 "held tree stages: $sizes"

# EARLY SCAN ENABLE TAP
# A falling-edge register captures scan_en half a shift period after launch, which leaves 4 ns
# after the 16 ns input delay. Through the tree, behind the hold delay that the rising-edge
# registers need, scan_en came 0.9 ns too late there, so its SCE pin gets a buffer of its own
# beside the scan_en pad.
set scan_pad [$block findInst u_pad_scan_en]
set scan_net [[$scan_pad findITerm p2c] getNet]
set early_pins {}
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered] {
  set enable [[sta::sta_to_db_inst $cell] findITerm SCE]
  if {$enable eq "NULL"} continue
  set net [$enable getNet]
  while {$net ne "NULL" && $net ne $scan_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $scan_net} {
    lappend early_pins $enable
  }
}
if {[llength $early_pins]} {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_enable_early_buffer]
  set tap_net [odb::dbNet_create $block scan_enable_early]
  set core [$block getCoreArea]
  set x [expr {min(max([[$scan_pad getBBox] xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([[$scan_pad getBBox] yCenter], [$core yMin]), [$core yMax])}]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $scan_net
  [$tap findITerm X] connect $tap_net
  foreach enable $early_pins {
    $enable disconnect
    $enable connect $tap_net
  }
  # Repair would otherwise rebuffer the pad net and put the rising-edge registers' hold delay
  # back in front of the tap. The pad's net is kept short, so a buffer beside the tap drives the
  # tree, and repair works from the tree's first level down.
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_enable_trunk_buffer]
  set trunk_net [odb::dbNet_create $block scan_enable_trunk]
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tap} {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  [$trunk findITerm A] connect $scan_net
  [$trunk findITerm X] connect $trunk_net
  foreach held [list $tap $trunk] {
    $held setDoNotTouch 1
  }
  foreach held [list $tap_net $trunk_net $scan_net] {
    $held setDoNotTouch 1
  }
  utl::info FLW 972 "[llength $early_pins] falling-edge SCE pins on scan_enable_early"
}

# The scan enable trees stay open to repair, since shift hold needs delay cells at their leaves.
# The root net of a tree into macro pins stays open, so that hold repair can put one delay cell
# ahead of the whole tree for the SRAMs' long hold time.
foreach {net first last macro_sinks} $::held_roots {
  if {!$macro_sinks} {
    lappend ::tree_nets $net
  }
  for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
    set branch [$block findNet fanout_tree_net_$index]
    if {$branch ne "NULL"} {
      lappend ::tree_nets $branch
    }
    [$block findInst fanout_tree_$index] setDoNotTouch 1
  }
}
foreach {buffer branch} $::split_cells {
  $buffer setDoNotTouch 1
  lappend ::tree_nets $branch
}
foreach net $::tree_nets {
  $net setDoNotTouch 1
}
utl::info FLW 971 "[llength $::tree_nets] nets of the reset and macro pin trees held from repair"
global_connect
