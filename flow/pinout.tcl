read_db $::env(PINOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDefUnits])}]

# PADS BY EDGE
# Each pad is found through its bond pad, whose pin net is the port or the supply rail. Positions
# are the bond pad centres from the die's southwest corner.
set rows {}
foreach bond [$block getInsts] {
  if {![[$bond getMaster] isCover]} {
    continue
  }
  set pad [$block findInst [string range [$bond getName] [string length IO_BOND_] end]]
  if {$pad eq "NULL"} {
    error "bond pad [$bond getName] has no pad cell"
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  set box [$bond getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $unit}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $unit}]
  set side [expr {min($x, $y, [$die dx] / $unit - $x, [$die dy] / $unit - $y)}]
  if {$side == $x} {
    set edge west
    set along $y
  } elseif {$side == $y} {
    set edge south
    set along $x
  } elseif {$side == [$die dx] / $unit - $x} {
    set edge east
    set along $y
  } else {
    set edge north
    set along $x
  }

  set cell [[$pad getMaster] getName]
  set name [$net getName]
  set drive -
  if {[$net getSigType] in {POWER GROUND}} {
    set direction [string tolower [$net getSigType]]
  } else {
    set direction [string tolower [[$block findBTerm $name] getIoType]]
    regexp {(\d+)mA} $cell -> drive
  }
  lappend rows [list $edge $along $x $y $name $direction $cell $drive]
}
if {[llength $rows] != 72} {
  error "found [llength $rows] pads, not 72"
}

# DOCUMENT
set out [open $::env(PINOUT_FILE) w]
puts $out "Paprika-TRK pinout"
puts $out "=================="
puts $out ""
puts $out "Paprika-TRK has 72 pads, 18 on each edge between the corner cells, on a die of"
puts $out "[format %g [expr {[$die dx] / $unit}]] x [format %g [expr {[$die dy] / $unit}]] um. Positions are the centres of the 70 um bond pads in um from the"
puts $out "die's southwest corner. West and east count from the south, south and north from the west."
puts $out ""
puts $out "This file is generated from the final routed database by ``flow/pinout.tcl`` (``make pinout``)"
puts $out "and is not edited by hand."
puts $out ""
puts $out "Supplies"
puts $out "--------"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - rail"
puts $out "     - pads"
puts $out "     - pad cell"
puts $out "     - edges"
puts $out "     - use"
foreach {rail use} {
  VDD "core logic and SRAMs, 1.2 V"
  VSS "core ground"
  IOVDD "pad ring, 3.3 V"
  IOVSS "pad ring ground"
} {
  set members [lsearch -all -inline -index 4 $rows $rail]
  set edges {}
  foreach edge {west south east north} {
    set count [llength [lsearch -all -index 0 $members $edge]]
    if {$count} {
      lappend edges "$edge $count"
    }
  }
  puts $out "   * - ``$rail``"
  puts $out "     - [llength $members]"
  puts $out "     - [lsort -unique [lmap row $members { lindex $row 6 }]]"
  puts $out "     - [join $edges {, }]"
  puts $out "     - $use"
}
puts $out ""
puts $out "Signal pads take ``VDD`` and ``VSS`` for their core side and ``IOVDD`` and ``IOVSS`` for"
puts $out "their drivers and receivers, from the pad ring. Drive is the output cell's rating in mA."
foreach edge {west south east north} {
  set title "[string totitle $edge] edge"
  puts $out ""
  puts $out $title
  puts $out [string repeat - [string length $title]]
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  puts $out "   * - position"
  puts $out "     - x (um)"
  puts $out "     - y (um)"
  puts $out "     - pad"
  puts $out "     - direction"
  puts $out "     - pad cell"
  puts $out "     - drive (mA)"
  set position 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along x y name direction cell drive
    puts $out "   * - [incr position]"
    puts $out "     - [format %.1f $x]"
    puts $out "     - [format %.1f $y]"
    puts $out "     - ``$name``"
    puts $out "     - $direction"
    puts $out "     - $cell"
    puts $out "     - $drive"
  }
}
close $out
puts "pinout: [llength $rows] pads written to $::env(PINOUT_FILE)"
