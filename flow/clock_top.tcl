# CLOCK TOP
# Below the root the tree builder built each branch on its own: each region's root with the free
# registers and small gates of that region, each large gate's branch and each test clock mux's.
# The root's net reaches every branch through a buffer of its own that stands beside the root and
# drives the wire to the branch, fed by splitters beside the root, so that every branch can be
# timed by the size of its own feed. Branches that share nets were moved by each other's changes,
# and a top with one net per depth carried up to 760 fF and came 0.74 ns apart once routed. The
# feeds are sized again on the routed wires in the ECO (clock_balance.tcl).
set block [ord::get_db_block]

proc is_mux {inst} {
  string match sg13g2_mux2_* [[$inst getMaster] getName]
}

# The test clock muxes carry clk_core only in shift, so their branches are judged in that mode.
proc branch_time {branch} {
  lassign $branch iterm registers
  set inst [$iterm getInst]
  if {[is_mux $inst]} {
    set_case_analysis 1 [get_ports test_mode]
  }
  set time [mean_arrival $registers]
  set_case_analysis 0 [get_ports test_mode]
  return $time
}

# FEEDS
set_case_analysis 0 [get_ports test_mode]
set root_net [$block findNet $::clock_root_net]
set root [[$root_net getFirstOutput] getInst]
set branches {}
foreach iterm [input_pins $root_net] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp_* $master] && ![is_mux $inst] &&
      ![string match clock_free_root_* [$inst getName]]} continue
  lappend branches [list $iterm [branch_registers $inst]]
}
set splitters {}
set count [expr {([llength $branches] + 6) / 7}]
for {set index 0} {$index < $count} {incr index} {
  set splitter [clock_buffer clkbuf_split_$index [legal_spot [$root getLocation] "*"] sg13g2_buf_16]
  join_region $splitter
  [$splitter findITerm A] connect $root_net
  lappend splitters $splitter
}
set feeds {}
set index 0
foreach branch $branches {
  lassign $branch iterm
  set feed [clock_buffer clkbuf_top_$index [legal_spot [$root getLocation] "*"] sg13g2_buf_16]
  join_region $feed
  [$feed findITerm A] connect [[[lindex $splitters [expr {$index % $count}]] findITerm X] getNet]
  $iterm disconnect
  $iterm connect [[$feed findITerm X] getNet]
  lappend feeds $feed
  incr index
}
utl::info FLW 976 [format "clock top: %d branches, each with its own feed, under %d splitters" [llength $branches] $count]

# SIZES
# At full drive the latest branch sets the aim. Every stage of a branch's chain, the feed first,
# takes the drive that brings the branch nearest that aim while the slew at its load stays under
# 0.35 ns, and a branch that is still more than 0.08 ns early gets one more stage beside it, up to
# six. The channels' gates, whose own branches are short, sat 0.5 ns early behind a single feed.
proc chain_of {branch feed} {
  set chain [list $feed]
  set iterm [lindex $branch 0]
  while {[[[$iterm getNet] getFirstOutput] getInst] ne [lindex $chain end]} {
    set next [[[lindex $chain end] findITerm X] getNet]
    set stage [[lindex [input_pins $next] 0] getInst]
    lappend chain $stage
  }
  return $chain
}

proc size_chain {branch chain aim} {
  set iterm [lindex $branch 0]
  foreach stage $chain {
    set output [[$stage findITerm X] getNet]
    set load [lindex [input_pins $output] 0]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set best {}
    foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $stage swapMaster [[ord::get_db] findMaster $size]
      set miss [expr {abs([branch_time $branch] - $aim)}]
      if {[get_property $pin slew_max] > 0.35 && $size ne "sg13g2_buf_16"} continue
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
}

estimate_parasitics -placement
set times [lmap branch $branches { expr {[is_mux [[lindex $branch 0] getInst]] ? [continue] : [branch_time $branch]} }]
set aim [tcl::mathfunc::max {*}$times]
set staged 0
for {set round 0} {$round < 7} {incr round} {
  foreach branch $branches feed $feeds {
    size_chain $branch [chain_of $branch $feed] $aim
  }
  estimate_parasitics -placement
  if {$round == 6} break
  set added 0
  foreach branch $branches feed $feeds {
    if {[branch_time $branch] >= $aim - 0.08} continue
    set iterm [lindex $branch 0]
    lassign [pin_location $iterm] x y
    set stage [clock_buffer [$feed getName]_stage_$round [legal_spot [list $x $y] "*"] sg13g2_buf_4]
    join_region $stage
    set net [$iterm getNet]
    $iterm disconnect
    [$stage findITerm A] connect $net
    $iterm connect [[$stage findITerm X] getNet]
    incr added
  }
  incr staged $added
  estimate_parasitics -placement
  if {!$added} break
}
set times [lmap branch $branches { branch_time $branch }]
utl::info FLW 977 [format "clock top: %d stages added, branch means %.3f to %.3f ns against %.3f ns" \
  $staged [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $aim]
