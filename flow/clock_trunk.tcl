# CLOCK TRUNK
# With the clock gates of the register banks, the tree builder put the root of clk_core 2 mm from
# its pad (404 fF on the pad's output, 0.7 ns lost there) and took 15 levels. The trunk is built
# here: a buffer beside the pad, repeaters every 1000 um, and a root buffer at the centre of the
# registers. The tree builder then builds on the root's net and on each gate's and test clock
# mux's output net alone, and the gated branches are balanced afterwards (cts_post.tcl).
set block [ord::get_db_block]
set ::clock_trunk_step 1000.0
set ::clock_nets {}

proc clock_buffer {name location master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend ::clock_nets ${name}_net
  return $buffer
}

source $::env(FLOW_DIR)/legal_places.tcl
source $::env(FLOW_DIR)/sink_helpers.tcl


# TRUNK OF CLK_CORE
set pad [$block findInst u_pad_clk_core]
set pad_net [[$pad findITerm p2c] getNet]
set sinks [input_pins $pad_net]
set core [$block getCoreArea]
set pad_box [$pad getBBox]
set start [legal_spot [list [expr {min(max([$pad_box xCenter], [$core xMin]), [$core xMax])}] \
  [expr {min(max([$pad_box yCenter], [$core yMin]), [$core yMax])}]] "*"]
set end [legal_spot [center_of $sinks] "*"]
set dbu [$block getDbUnitsPerMicron]
set length [expr {(abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])) / double($dbu)}]
set steps [expr {max(1, int(ceil($length / $::clock_trunk_step)))}]
foreach iterm $sinks {
  $iterm disconnect
}
set feed $pad_net
for {set step 0} {$step <= $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  set location [list [expr {round([lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0]))}] \
    [expr {round([lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1]))}]]
  set buffer [clock_buffer clock_trunk_$step [legal_spot $location "*"] sg13g2_buf_16]
  join_region $buffer
  [$buffer findITerm A] connect $feed
  $buffer setDoNotTouch 1
  set feed [[$buffer findITerm X] getNet]
}
# The registers on the free clock get roots of their own, one for each region or corridor and for
# parts of at most 160 of those in none, so that the tree builder builds and balances each such
# branch like a gate's. One root for all 1,281 of them spanned the die and took 1.4 ns. A gate of
# 256 registers or fewer joins the root of its region as well, where the tree builder balances its
# branch against the free registers; the channels' and the engine's gates, whose own branches take
# about as long as a region's, stay on the root's net with the test clock muxes.
set free [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set small_gate [expr {[string match sg13g2_*lgcp_* [$master getName]] &&
                        [llength [input_pins [[$inst findITerm GCLK] getNet]]] <= $::env(CLOCK_GATE_REGION_LIMIT)}]
  if {$small_gate || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]])} {
    set group [$inst getGroup]
    dict lappend free [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
  } else {
    $iterm connect $feed
  }
}
set ::clock_free_nets {}
set index 0
dict for {group iterms} $free {
  set parts [expr {$group eq "" ? ([llength $iterms] + 159) / 160 : 1}]
  foreach part [split_sinks $iterms $parts] {
    set buffer [clock_buffer clock_free_root_$index [legal_spot [center_of $part] "*"] sg13g2_buf_16]
    join_region $buffer
    [$buffer findITerm A] connect $feed
    foreach iterm $part {
      $iterm connect [[$buffer findITerm X] getNet]
    }
    lappend ::clock_free_nets [[$buffer findITerm X] getNet]
    incr index
  }
}
set ::clock_root_net [$feed getName]

# NETS TO BUILD ON
# The gates' and muxes' branches are built first, then the regions' roots, through the gates'
# finished branches, then the top of the tree (clock_top.tcl).
set ::clock_gate_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    lappend ::clock_gate_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm A1] getNet] eq $feed} {
    lappend ::clock_gate_nets [[$inst findITerm X] getNet]
  }
}
utl::info FLW 985 [format "clk_core trunk of %d buffers over %.0f um, root net %s, %d gate and mux nets, %d region roots" \
  [expr {$steps + 1}] $length $::clock_root_net [llength $::clock_gate_nets] [llength $::clock_free_nets]]
