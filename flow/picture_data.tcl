# SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DATA) w]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc corners {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}

# OUTLINES
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [corners $die]"
puts $out "core [corners $core]"
set reserved [expr {round([dict get $settings RESERVED_SQUARE] * $dbu)}]
puts $out "reserved [um [expr {[$core xMax] - $reserved}]] [um [expr {[$core yMax] - $reserved}]] [um [$core xMax]] [um [$core yMax]]"

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [corners [$inst getBBox]]"
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    puts $out "pad [$inst getName] [$master getName] [corners [$inst getBBox]]"
  }
}

# SPARE CELLS
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $out "spare [$inst getName] [corners [$inst getBBox]]"
  }
}

# CELL DENSITY
# Cell area is summed by the cell centre into square bins four rows high, fillers left out. A bin
# that is not a whole number of rows would alternate between two and three rows and show stripes.
foreach row [$block getRows] {
  set site [$row getSite]
  if {[$site getClass] eq "CORE"} {
    set bin [expr {4 * [$site getHeight]}]
    break
  }
}
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict incr area "$column $row" [expr {[$box dx] * [$box dy]}]
}
puts $out "bins [um $bin] [um [$core xMin]] [um [$core yMin]] $columns $rows"
set full [expr {double($bin) * $bin}]
for {set row 0} {$row < $rows} {incr row} {
  set values {}
  for {set column 0} {$column < $columns} {incr column} {
    set value 0
    if {[dict exists $area "$column $row"]} {
      set value [expr {[dict get $area "$column $row"] / $full}]
    }
    lappend values [format %.3f $value]
  }
  puts $out "density $row $values"
}

# CORRIDORS
# Same definition as the floorplan check: the space between a mirrored macro and the unmirrored
# one above it.
set corridors {}
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  set low [$lower getBBox]
  set uppers {}
  foreach upper $macros {
    set up [$upper getBBox]
    if {[$upper getOrient] eq "R0" && [$up yMin] > [$low yMax] && [$up xMin] < [$low xMax] && [$up xMax] > [$low xMin]} {
      lappend uppers [list [$up yMin] $upper]
    }
  }
  if {![llength $uppers]} continue
  set up [[lindex [lsort -integer -index 0 $uppers] 0 1] getBBox]
  lappend corridors [list [$low xMin] [$low yMax] [$low xMax] [$up yMin] [$lower getName]]
}

# MOUTH NETS
# A net with a pin inside a corridor and another outside it, as in the floorplan check. Each pin
# is named by its module. Buffers and inverters that the flow added at the top are followed to the
# pins they drive or are driven by, so that a buffered net is named by its real ends.
proc module_of {name} {
  if {[string first . $name] < 0} {
    return ""
  }
  regsub {\.[^.]*$} $name {} path
  regsub {(\.gen_[A-Za-z_]+)+$} $path {} path
  string map {\\ {}} $path
}
proc is_repeater {inst} {
  expr {[string first . [$inst getName]] < 0 && [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} [[$inst getMaster] getName]]}
}
proc pin_modules {iterm visited_name} {
  upvar $visited_name visited
  set inst [$iterm getInst]
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    return [list "clock tree"]
  }
  if {![is_repeater $inst]} {
    set module [module_of [$inst getName]]
    return [list [expr {$module eq "" ? "top-level logic" : $module}]]
  }
  set modules {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach next [$net getITerms] {
      if {[$next getInst] ne $inst} {
        lappend modules {*}[pin_modules $next visited]
      }
    }
  }
  set modules [lsort -unique $modules]
  if {[llength $modules] > 4} {
    return [list "fan-out to [llength $modules] modules"]
  }
  return $modules
}
proc pin_inside {iterm lx ly ux uy} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x >= $lx && $x <= $ux && $y >= $ly - $::dbu && $y <= $uy + $::dbu}
}

foreach corridor $corridors {
  lassign $corridor lx ly ux uy name
  puts $out "corridor $name [um $lx] [um $ly] [um $ux] [um $uy]"

  set seen [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set seen [$net getName] $net
        }
      }
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $ly - $dbu && $y < $uy + $dbu && [$box xMin] >= $lx} {
        dict set seen [$net getName] $net
      }
    }
  }

  dict for {net_name net} $seen {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set inside {}
    set outside {}
    foreach iterm [$net getITerms] {
      if {[pin_inside $iterm $lx $ly $ux $uy]} {
        lappend inside $iterm
      } else {
        lappend outside $iterm
      }
    }
    if {![llength $outside]} continue
    set names {}
    foreach side {inside outside} {
      set modules {}
      foreach iterm [set $side] {
        set visited [dict create $net_name 1]
        lappend modules {*}[pin_modules $iterm visited]
      }
      lappend names [join [lsort -unique $modules] ,]
    }
    set macro_pins {}
    foreach iterm $inside {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend names [join $macro_pins ,]
    puts $out [join [list mouth $name [string map {\\ {}} $net_name] {*}$names] \t]
  }
}
close $out
