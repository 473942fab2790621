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

proc join_corridors {} {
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
