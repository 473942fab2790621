# CORRIDOR MEMBERS
# The corridors are fences for their wrappers' cells, and the cells that placement and repair add
# join no group, so the legalizer pushes them out, often hundreds of um away where the rows have
# room. Cells of no group that hang together, such as a hold chain, join a corridor when every
# grouped cell that they reach stands in it, and those outside are put back beside their
# neighbours before the next legalization. Joining only cells found inside left hold chains
# between a command register and its macro pin scattered west of the column, and the mouths
# carried up to 140% of their tracks. Joining cell by cell pulled whole repair trees of wide nets
# into a corridor.
proc free_cell {inst} {
  expr {[$inst getGroup] eq "NULL" && [[$inst getMaster] isCore] && ![$inst isFixed]}
}

proc corridor_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[string match corridor_* [$group getName]] ? [$group getName] : "outside"}]
  }
  if {![[$inst getMaster] isBlock]} {
    return "outside"
  }
  set box [$inst getBBox]
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match corridor_* [$region getName]]} continue
    foreach fence [$region getBoundaries] {
      if {[$box yMax] == [$fence yMin] || [$box yMin] == [$fence yMax]} {
        return [$region getName]
      }
    }
  }
  return "outside"
}

proc inside {inst fence} {
  set box [$inst getBBox]
  expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] &&
        [$box yMax] <= [$fence yMax]}
}

# Neighbours' pins of a cell that stand in the fence, or all of them when none does.
proc place_beside {inst fence} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [$other getBBox]
      if {![[[$other getInst] getMaster] isBlock] && ![inside [$other getInst] $fence]} continue
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(round($x / $count), [$fence xMin]), [$fence xMax] - $width)}]
  set y [expr {min(max(round($y / $count), [$fence yMin]), [$fence yMax] - $height)}]
  $inst setLocation $x $y
  return 1
}

# SRAM OUTPUT LOADS
# An SRAM output pin may drive 64 fF, about 150 um of wire. Setup repair remaps the gate behind a
# DOUT pin into new cells of no group, and slew repair puts buffers on the pin's net; where such a
# cell also reaches the engine, its cluster touches two guides, joins no corridor and is pushed
# out of the fence to its west end, up to 480 um from the pin (155 fF at the slow corner). Every
# cell that an SRAM output drives therefore joins the corridor that the macro faces and, when it
# stands more than 60 um from its pins, moves beside them, so that the pin drives one short net
# and the cell drives the long one.
proc pin_loads_beside_macros {} {
  set block [ord::get_db_block]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set pins [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set corridor [corridor_of $macro]
    if {$corridor eq "outside"} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      set box [$iterm getBBox]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $macro || ![[$cell getMaster] isCore] || [$cell isFixed]} continue
        dict lappend pins $cell [list $corridor [$box xCenter] [$box yCenter]]
      }
    }
  }
  set joined 0
  set moved 0
  dict for {cell list} $pins {
    set corridor [lindex $list 0 0]
    set group [$block findGroup $corridor]
    set fence [lindex [[$block findRegion $corridor] getBoundaries] 0]
    if {[$cell getGroup] ne $group} {
      if {[$cell getGroup] ne "NULL"} {
        [$cell getGroup] removeInst $cell
      }
      $group addInst $cell
      incr joined
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $list { lindex $pin 1 }]] / double([llength $list]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $list { lindex $pin 2 }]] / double([llength $list]))}]
    set box [$cell getBBox]
    if {[inside $cell $fence] && abs([$box xCenter] - $x) + abs([$box yCenter] - $y) <= $reach} continue
    set x [expr {min(max($x - [$box dx] / 2, [$fence xMin]), [$fence xMax] - [$box dx])}]
    set y [expr {min(max($y - [$box dy] / 2, [$fence yMin]), [$fence yMax] - [$box dy])}]
    if {[$cell getPlacementStatus] eq "LOCKED"} {
      $cell setPlacementStatus PLACED
    }
    $cell setLocation $x $y
    incr moved
  }
  utl::info FLW 953 "[dict size $pins] cells on SRAM outputs: $joined joined the macro's corridor, $moved moved beside their pins"
}

# CORRIDOR DRIVERS
# A tree of buffers is one cluster with cells of many corridors, so the rule below never joins it,
# and its leaves stood west of the fence: on the placed layout of the release 1.3 RTL, 110 scan
# enable leaves, 51 reset leaves, 25 repair fanout buffers and 16 scan links crossed the loop
# state corridor's mouth, against 46, 45, 7 and 1 in release 1.2, and took it from 67% to 81% of
# its tracks. A free buffer, inverter or delay cell whose loads all stand in one corridor therefore
# joins it, round by round up the tree, so that each tree crosses the mouth with the few nets above
# its corridor's branches.
proc join_corridor_drivers {} {
  set block [ord::get_db_block]
  set joined 0
  set moved 0
  for {set round 0} {$round < 16} {incr round} {
    set found 0
    foreach inst [$block getInsts] {
      if {![free_cell $inst] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} continue
      set loads {}
      set corridors {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ni {SIGNAL RESET SCAN} || [llength [$net getBTerms]]} {
          lappend corridors outside
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
          lappend loads $other
          lappend corridors [corridor_of [$other getInst]]
        }
      }
      set corridors [lsort -unique $corridors]
      if {![llength $loads] || [llength $corridors] != 1 || ![string match corridor_* $corridors]} continue
      [$block findGroup $corridors] addInst $inst
      incr found
      set fence [lindex [[$block findRegion $corridors] getBoundaries] 0]
      if {![inside $inst $fence] && [place_beside $inst $fence]} {
        incr moved
      }
    }
    incr joined $found
    if {!$found} break
  }
  utl::info FLW 954 "$joined buffers, inverters and delay cells joined the corridor of all their loads, $moved of them moved into it"
}

proc join_corridors {} {
  pin_loads_beside_macros
  join_corridor_drivers
  set block [ord::get_db_block]
  set seen [dict create]
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $seen $inst] || ![free_cell $inst]} continue
    dict set seen $inst 1
    set cluster [list $inst]
    set corridors {}
    for {set index 0} {$index < [llength $cluster]} {incr index} {
      foreach iterm [[lindex $cluster $index] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        if {[llength [$net getBTerms]]} {
          lappend corridors outside
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $seen $cell]} continue
          if {[free_cell $cell]} {
            dict set seen $cell 1
            lappend cluster $cell
          } else {
            lappend corridors [corridor_of $cell]
          }
        }
      }
    }
    set corridors [lsort -unique $corridors]
    if {[llength $corridors] != 1 || ![string match corridor_* $corridors]} continue

    # Cells outside the fence move beside neighbours that stand in it, nearest the fence first.
    set group [$block findGroup $corridors]
    set fence [lindex [[$block findRegion $corridors] getBoundaries] 0]
    set outside {}
    foreach cell $cluster {
      $group addInst $cell
      incr joined
      if {![inside $cell $fence]} {
        lappend outside $cell
      }
    }
    while {[llength $outside]} {
      set left {}
      foreach cell $outside {
        if {[place_beside $cell $fence]} {
          incr moved
        } else {
          lappend left $cell
        }
      }
      if {[llength $left] == [llength $outside]} {
        foreach cell $left {
          set box [$cell getBBox]
          $cell setLocation [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box dx])}] \
            [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box dy])}]
        }
        break
      }
      set outside $left
    }
  }
  utl::info FLW 952 "$joined cells joined the corridor that they serve, $moved of them moved back into it"
}

join_corridors
