# CORRIDOR MEMBERS
# The corridors are fences for their wrappers' cells, and the buffers that placement and repair
# add join no group, so the legalizer would push them out. A buffer, inverter or delay cell that
# stands inside a corridor and whose every placed neighbour stands in it too joins that corridor,
# or a net that runs between two of the wrapper's cells would leave through the mouth and come
# back.
proc corridor_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[string match corridor_* [$group getName]] ? [$group getName] : "outside"}]
  }
  if {![[$inst getMaster] isBlock]} {
    return ""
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

proc inside {inst corridor} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence [[[ord::get_db_block] findRegion $corridor] getBoundaries] {
    if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
      return 1
    }
  }
  return 0
}

proc join_corridors {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} continue
      set corridors {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        if {[llength [$net getBTerms]]} {
          lappend corridors outside
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend corridors [corridor_of [$other getInst]]
          }
        }
      }
      # Other buffers of no group are left out of the vote, so a chain of them between two cells
      # of one corridor joins it link by link.
      set corridors [lsort -unique [lsearch -all -inline -not -exact $corridors ""]]
      if {[llength $corridors] == 1 && [string match corridor_* $corridors] && [inside $inst $corridors]} {
        [$block findGroup $corridors] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 952 "$joined buffers joined the corridor of their neighbours"
}

join_corridors
