# PINS AND PLACES
proc input_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# A pin's own place counts, since a macro's 64 BIST data pins share one instance location.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] ix iy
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
  set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms { list [lindex [pin_location $iterm] $axis] $iterm }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set left_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
         [split_sinks [lrange $sorted $cut end] [expr {$parts - $left_parts}]]
}

# CLOCK BRANCHES
# Register clock pins behind a cell's outputs, through buffers, inverters and clock gates.
proc branch_registers {inst} {
  set found {}
  set queue [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]} }]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_pins $net] {
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        lappend queue [[lindex [lmap term [$load getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
      } elseif {[string match sg13g2_*lgcp_* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm GCLK] getNet]
      } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
        lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}
