# LEGAL PLACES
# A centre can fall on a macro, a blockage or a region that the buffer does not belong to, where
# the legalizer would move it far. Such a place moves to the nearest free point on rings of 10 um.
proc legal_obstacles {} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] {}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
  }
  return $boxes
}
proc free_spot {x y group} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] - 20000 || $y < [$core yMin] || $y > [$core yMax] - 4000} {
    return 0
  }
  foreach box $::obstacle_boxes {
    lassign $box x0 y0 x1 y1 name
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 &&
        ($name eq "" || ($group ne "*" && $name ne $group))} {
      return 0
    }
  }
  return 1
}

# A buffer placed with the group "*" may stand in a region, whose group it then joins.
proc join_region {buffer} {
  set block [ord::get_db_block]
  lassign [$buffer getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach group [$block getGroups] {
          if {[$group getRegion] eq $region} {
            $group addInst $buffer
            return
          }
        }
      }
    }
  }
}

proc legal_spot {location group} {
  if {![info exists ::obstacle_boxes]} {
    set ::obstacle_boxes [legal_obstacles]
  }
  lassign $location x y
  if {[free_spot $x $y $group]} {
    return $location
  }
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set ring 1} {$ring < 300} {incr ring} {
    set best {}
    set reach [expr {$ring * $step}]
    for {set offset [expr {-$reach}]} {$offset <= $reach} {incr offset $step} {
      foreach point [list [list [expr {$x + $offset}] [expr {$y - $reach}]] [list [expr {$x + $offset}] [expr {$y + $reach}]] \
                          [list [expr {$x - $reach}] [expr {$y + $offset}]] [list [expr {$x + $reach}] [expr {$y + $offset}]]] {
        if {[free_spot {*}$point $group]} {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $point $distance]
          }
        }
      }
    }
    if {[llength $best]} {
      return [lindex $best 0]
    }
  }
  return $location
}
