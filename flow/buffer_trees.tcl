# HIGH-FANOUT TREES
# The resets and scan_en reach thousands of flops. Left to repair_design they grow into chains of
# slew buffers across the die (40 stages on the datapath reset), so each gets a placed tree of
# fanout at most eight here, and repair_design only sizes it.
set block [ord::get_db_block]
set ::tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_fanout 8
set ::tree_index 0

proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Sinks behind a net, through any plain buffers, which are collected for removal.
proc tree_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet] buffers]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# Cuts a set of sinks into the given number of parts of equal size, each time across the longer
# side of the set.
proc split_sinks {iterms parts} {
  if {$parts <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set left_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
         [split_sinks [lrange $sorted $cut end] [expr {$parts - $left_parts}]]
}

proc build_tree {net iterms} {
  if {[llength $iterms] <= $::tree_fanout} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    return
  }
  # As few parts as the depth that the sink count needs allows.
  set reach $::tree_fanout
  while {$reach * $::tree_fanout < [llength $iterms]} {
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

set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_plain_buffer [$driver getInst]]} continue
  set controls 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B SCE}} {
      incr controls
    }
  }
  set buffers {}
  if {$controls > 0 || [llength [$net getITerms]] > 2 * $::tree_fanout} {
    set sinks [tree_sinks $net buffers]
    set controls [llength [lmap iterm $sinks { expr {[[$iterm getMTerm] getName] in {RESET_B SET_B SCE} ? 1 : [continue]} }]]
    if {$controls > 8 * $::tree_fanout} {
      lappend roots [list $net $sinks $buffers]
    }
  }
}
foreach root $roots {
  lassign $root net sinks buffers
  foreach buffer [lsort -unique $buffers] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set first $::tree_index
  build_tree $net $sinks
  utl::info FLW 970 [format "%s: %d sinks, %d buffers removed, %d tree buffers" [$net getName] \
    [llength $sinks] [llength [lsort -unique $buffers]] [expr {$::tree_index - $first}]]
}
global_connect
