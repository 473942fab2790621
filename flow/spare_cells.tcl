# SPARE CELL MIX
# A logic cluster serves a metal fix in the channels, the engine or the front end, where a fix is
# most often a missing gate or an inversion. A mouth cluster stands where the corridor nets leave
# the SRAM column, and takes more buffers and inverters for a long or slow corridor net. The host
# cluster serves register and read mux fixes, so it has more flops and multiplexers.
set ::spare_mixes {
  logic {sg13g2_inv_2 4 sg13g2_buf_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 3 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_dfrbpq_1 1}
  mouth {sg13g2_inv_2 6 sg13g2_buf_2 6 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_xor2_1 1 sg13g2_mux2_1 2 sg13g2_dfrbpq_1 1}
  host {sg13g2_inv_2 6 sg13g2_buf_2 6 sg13g2_nand2_1 8 sg13g2_nor2_1 8 sg13g2_xor2_1 4 sg13g2_mux2_1 8 sg13g2_dfrbpq_1 8}
}
set ::spare_flop sg13g2_dfrbpq_1
set ::spare_fanout 8   ;# Liberty's default fanout limit, which also binds the tie cells

proc spare_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_count {kind} {
  tcl::mathop::+ {*}[lmap {master count} [dict get $::spare_mixes $kind] { set count }]
}

# KEEP-OUT BOXES
# Macros with their halo, hard placement blockages (the reserved square and the gaps between SRAM
# pairs), the reserved square once more from its own setting, and the exclusive corridor fences.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  lassign $::env(SPARE_HALO) halo_x halo_y
  set halo_x [spare_um $halo_x]
  set halo_y [spare_um $halo_y]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set reserved [spare_um $::env(RESERVED_SQUARE)]
  lappend boxes [list [expr {[$core xMax] - $reserved}] [expr {[$core yMax] - $reserved}] [$core xMax] [$core yMax]]
  concat $boxes [region_boxes 1]
}

# Boxes of the exclusive corridor fences, or of the other placement guides.
proc region_boxes {exclusive} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if {([$region getRegionType] eq "EXCLUSIVE") != $exclusive} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box lx ly ux uy
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} {
      return 1
    }
  }
  return 0
}

# A cluster takes a square of about twice its cell area, since the rows around it are half full.
proc spare_side {kind} {
  set area 0.0
  foreach {master count} [dict get $::spare_mixes $kind] {
    set cell [[ord::get_db] findMaster $master]
    set area [expr {$area + $count * double([$cell getWidth]) * [$cell getHeight]}]
  }
  expr {round(sqrt(2.0 * $area))}
}

proc spare_box {x y side} {
  set half [expr {$side / 2}]
  list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# CLUSTER CENTRES
# One cluster west of each corridor mouth, one at the mean place of the host registers' cells, and
# logic clusters on an even grid over the rest of the core. The grid pitch starts from the free
# area shared among the clusters and shrinks until enough grid points clear every keep-out.
proc spare_centres {total host_prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts [spare_keepouts]
  set centres {}

  set side [spare_side mouth]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set fence [lindex [$region getBoundaries] 0]
    set x [expr {[$fence xMin] - $side / 2 - [spare_um 5]}]
    set y [expr {([$fence yMin] + [$fence yMax]) / 2}]
    lappend centres [list mouth_[$region getName] mouth $x $y]
  }

  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $host_prefix.* [$inst getName]] || ![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 870 "no cell of $host_prefix for the host spare cluster"
  }
  lappend centres [list host host [expr {round($x / $count)}] [expr {round($y / $count)}]]

  set taken 0
  foreach centre $centres {
    incr taken [spare_count [lindex $centre 1]]
  }
  set wanted [expr {max(0, round(double($total - $taken) / [spare_count logic]))}]
  set side [spare_side logic]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach box $keepouts {
    lassign $box lx ly ux uy
    set free [expr {$free - double($ux - $lx) * ($uy - $ly)}]
  }
  set pitch [expr {sqrt($free / max($wanted, 1))}]
  while {$wanted > 0} {
    set points {}
    for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {set gy [expr {$gy + $pitch}]} {
      for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {set gx [expr {$gx + $pitch}]} {
        set box [spare_box [expr {round($gx)}] [expr {round($gy)}] $side]
        lassign $box lx ly ux uy
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} continue
        if {[spare_overlaps $box $keepouts]} continue
        lappend points [list [expr {round($gx)}] [expr {round($gy)}]]
      }
    }
    if {[llength $points] >= $wanted} break
    set pitch [expr {0.95 * $pitch}]
  }
  set index 0
  foreach point $points {
    lappend centres [list logic_$index logic {*}$point]
    incr index
  }
  return [lmap centre $centres { spare_fit $centre $keepouts }]
}

# GUIDE FIT
# The legalizer keeps a cell of no guide out of every guide, so a cluster that straddles a guide's
# edge was torn apart: on the first full run of release 1.3 the mouth clusters, which stood across
# the 10 um gap between the engine guide and the corridor, slid up to 280 um along that gap. A
# cluster therefore moves wholly into the guide that holds its centre, or wholly out of the guides
# that it overlaps, unless that would put it on a keep-out.
proc spare_fit {centre keepouts} {
  lassign $centre name kind x y
  set half [expr {[spare_side $kind] / 2 + [spare_um 2]}]
  set fit_x $x
  set fit_y $y
  set home {}
  foreach guide [region_boxes 0] {
    lassign $guide lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set home $guide
    }
  }
  if {[llength $home]} {
    lassign $home lx ly ux uy
    set fit_x [expr {min(max($x, $lx + $half), $ux - $half)}]
    set fit_y [expr {min(max($y, $ly + $half), $uy - $half)}]
  } else {
    foreach guide [region_boxes 0] {
      lassign $guide lx ly ux uy
      if {![spare_overlaps [spare_box $fit_x $fit_y [expr {2 * $half}]] [list $guide]]} continue
      set moves [list [list [expr {$lx - $half}] $fit_y] [list [expr {$ux + $half}] $fit_y] \
        [list $fit_x [expr {$ly - $half}]] [list $fit_x [expr {$uy + $half}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $fit_x) + abs([lindex $move 1] - $fit_y)}] {*}$move
      }]] 0]
      lassign $best distance fit_x fit_y
    }
  }
  if {[spare_overlaps [spare_box $fit_x $fit_y [expr {2 * $half}]] $keepouts]} {
    return $centre
  }
  list $name $kind [expr {round($fit_x)}] [expr {round($fit_y)}]
}

# CLUSTER
# Cells are set out in rows about the centre and legalized with every other cell locked. Each tie
# cell drives at most the fanout limit of pins. Gate inputs and a flop's D and CLK are tied low,
# and RESET_B high.
proc spare_tie {name kind master pin} {
  upvar #0 ::spare_ties ties
  set key $name,$kind
  if {![info exists ties($key)] || [lindex $ties($key) 1] >= $::spare_fanout} {
    set index [expr {[info exists ties($key)] ? [lindex $ties($key) 2] + 1 : 0}]
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_tie_${kind}_$index]
    set net [odb::dbNet_create $block spare_${name}_tie_${kind}_net_$index]
    [$tie findITerm $pin] connect $net
    set ties($key) [list $net 0 $index $tie]
    lappend ::spare_tie_cells($name) $tie
  }
  lset ties($key) 1 [expr {[lindex $ties($key) 1] + 1}]
  return $ties($key)
}

proc add_spare_cluster {name kind x y} {
  set block [ord::get_db_block]
  set cells {}
  set index 0
  foreach {master count} [dict get $::spare_mixes $kind] {
    set short [regsub {^sg13g2_} $master {}]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_${short}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          set tie [spare_tie $name high sg13g2_tiehi L_HI]
        } else {
          set tie [spare_tie $name low sg13g2_tielo L_LO]
        }
        $iterm connect [lindex $tie 0]
      }
      lappend cells $inst
    }
  }
  lappend cells {*}$::spare_tie_cells($name)

  set row_width [spare_side $kind]
  set height [[[lindex $cells 0] getMaster] getHeight]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set row_y [expr {$y - $height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      set row_y [expr {$row_y + $height}]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
  return $cells
}

proc add_spares {total host_prefix} {
  array unset ::spare_ties
  array unset ::spare_tie_cells
  set added {}
  foreach centre [spare_centres $total $host_prefix] {
    lassign $centre name kind x y
    lappend added {*}[add_spare_cluster $name $kind $x $y]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 871 [format "spare cluster %s (%s, %d cells) at %.1f %.1f um" $name $kind [spare_count $kind] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $added
}

# GUIDES
# The legalizer keeps a cell of no group out of every guide, which covers nearly the whole core, so
# a new cell that joined no group takes the guide that it stands in.
proc join_guide_at_place {insts} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      if {[$region getRegionType] eq "EXCLUSIVE"} continue
      set fence [lindex [$region getBoundaries] 0]
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# METAL REVISION PAIRS
# The unread tie of each ID revision bit stands beside the wired one, at the wired tie's load. The
# wired tie is FIRM, when asked, while the unread one is legalized beside it. The ties are returned.
proc pair_revision_ties {pattern {firm 0}} {
  set block [ord::get_db_block]
  set ties {}
  foreach high [$block getInsts] {
    if {![string match $pattern [$high getName]] || [[$high getMaster] getName] ne "sg13g2_tiehi"} continue
    set low [$block findInst [regsub {u_rev_hi$} [$high getName] u_rev_lo]]
    if {$low eq "NULL"} {
      utl::error FLW 934 "[$high getName] has no low tie beside it"
    }
    set wired $high
    set unread $low
    set net [[$high findITerm L_HI] getNet]
    if {$net eq "NULL" || [$net getITermCount] < 2} {
      set wired $low
      set unread $high
    }
    lassign [$wired getLocation] x y
    $unread setLocation [expr {$x + [[$wired getMaster] getWidth]}] $y
    $unread setPlacementStatus PLACED
    if {$firm} {
      $wired setPlacementStatus FIRM
    }
    lappend ties $wired $unread
  }
  utl::info FLW 935 "[expr {[llength $ties] / 2}] metal revision pairs set side by side"
  return $ties
}
