set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/spare_cells.tcl

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# START DATABASE
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

proc placements {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc connections {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

set placed_start [placements]
set connected_start [connections]

# LOCKS
# Every placed cell of the start database is locked, so that only the patch's cells and the spares
# find sites. Names are kept, because the patch may delete some of these cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# The reset trees and a few clock nets are dont_touch, and the database refuses a new pin on such a
# net (ODB-0373). The marks are taken off while the patch and the tree loads are applied, and put
# back on whatever still exists.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}

# ROUTING SETTINGS
# The layer and corridor mouth adjustments of the first global route. The script also draws the
# cells of no group into their corridors, which leaves every locked cell in place.
source $::flow_dir/global_route_pre.tcl
set reroute_all [expr {$::env(ECO_REROUTE) eq "all"}]
if {!$reroute_all} {
  global_route -start_incremental
}

# PATCH
source $::env(ECO_PATCH)
foreach name {::eco_new_insts ::eco_touched_nets ::eco_tree_loads} {
  if {![info exists $name]} {
    utl::error FLW 880 "the patch $::env(ECO_PATCH) does not set $name"
  }
}
global_connect

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_start [$inst getName]]} {
    lappend new_cells $inst
  }
}
set listed [lsort $::eco_new_insts]
set found [lsort [lmap inst $new_cells { $inst getName }]]
if {$listed ne $found} {
  utl::warn FLW 881 "the patch lists [llength $listed] new cells and [llength $found] cells are new; the new cells are taken"
}
set tree_pins [dict create]
foreach load $::eco_tree_loads {
  lassign $load name pin root
  dict set tree_pins $name/$pin $root
}

# GROUPS OF NEW CELLS
# A new cell joins the group that holds the start cells of its own module, or of the nearest
# module above it that has any, where at least nine in ten of them belong to that group. Gates
# that synthesis named without a module are left to the corridor rule below.
set module_groups [dict create]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![regexp {^(.*)\.[^.]+$} [$inst getName] -> module]} continue
  while {1} {
    dict update module_groups $module counts {
      dict incr counts [$group getName]
    }
    if {![regexp {^(.*)\.[^.]+$} $module -> module]} break
  }
}
set members [dict create]
foreach name [lsort [dict keys $placed_start]] {
  if {[regexp {^(.*)\.[^.]+$} $name -> module]} {
    while {1} {
      dict incr members $module
      if {![regexp {^(.*)\.[^.]+$} $module -> module]} break
    }
  }
}
proc group_of_module {name} {
  upvar #0 module_groups groups members all
  set module $name
  while {[regexp {^(.*)\.[^.]+$} $module -> module]} {
    if {![dict exists $all $module]} continue
    if {![dict exists $groups $module]} {
      return ""
    }
    foreach {group count} [dict get $groups $module] {
      if {$count >= 0.9 * [dict get $all $module]} {
        return $group
      }
    }
    return ""
  }
  return ""
}
set joined 0
foreach inst $new_cells {
  set group [group_of_module [$inst getName]]
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
    incr joined
  }
}

# FIRST PLACES
# Each new cell starts at the mean of the nets that it joins, each net counted at the mean of its
# placed pins. Tree pins are left out, since their nets run back to a root anywhere on the die.
# Chains of new cells are placed outward from the cells that already have neighbours.
proc net_centre {net skip} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc cell_centre {inst tree_pins} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $tree_pins [$inst getName]/[[$iterm getMTerm] getName]]} continue
    set point [net_centre $net $inst]
    if {[llength $point]} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
}

proc clamp_to_group {inst x y} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return [list $x $y]
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set master [$inst getMaster]
  list [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
}

set waiting $new_cells
set left {}
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set point [cell_centre $inst $tree_pins]
    if {![llength $point]} {
      lappend left $inst
      continue
    }
    lassign $point x y
    set master [$inst getMaster]
    lassign [clamp_to_group $inst [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $waiting]} {
    break
  }
  set waiting $left
}

# A cell that reaches no placed cell, such as a tie whose output nothing reads, starts at the mean
# place of the start cells of its module, or of the nearest module above it.
set module_places [dict create]
dict for {name place} $placed_start {
  lassign $place master x y
  set module $name
  while {[regexp {^(.*)\.[^.]+$} $module -> module]} {
    dict lappend module_places $module [list $x $y]
  }
}
foreach inst $left {
  set module [$inst getName]
  set points {}
  while {![llength $points] && [regexp {^(.*)\.[^.]+$} $module -> module]} {
    if {[dict exists $module_places $module]} {
      set points [dict get $module_places $module]
    }
  }
  if {![llength $points]} {
    utl::error FLW 882 "[$inst getName] reaches no placed cell and its module has none"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  lassign [clamp_to_group $inst $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# METAL REVISION TIES
# The ID revision bits come from pairs of tie cells, one of each pair wired and the other kept for
# a later metal change. Each pair stands side by side at its load, held within the band of the host
# registers' cells, and both cells are kept dont_touch.
set host_box {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_HOST_REGS).* [$inst getName]] || ![dict exists $placed_start [$inst getName]]} continue
  set box [$inst getBBox]
  if {![llength $host_box]} {
    set host_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $host_box lx ly ux uy
  set host_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
    [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
}
set highs {}
set lows {}
foreach inst $new_cells {
  set name [$inst getName]
  if {![string match $::env(ECO_REVISION_TIES) $name]} continue
  switch [[$inst getMaster] getName] {
    sg13g2_tiehi { lappend highs $name }
    sg13g2_tielo { lappend lows $name }
  }
}
if {[llength $highs] != $::env(ECO_REVISION_BITS) || [llength $lows] != $::env(ECO_REVISION_BITS)} {
  utl::error FLW 883 "expected $::env(ECO_REVISION_BITS) high and low revision ties matching $::env(ECO_REVISION_TIES),\
    found [llength $highs] and [llength $lows]"
}
set revision_pairs {}
foreach high [lsort -dictionary $highs] low [lsort -dictionary $lows] {
  set pair [list [$block findInst $high] [$block findInst $low]]
  set anchor [lindex $pair 0]
  foreach inst $pair {
    set net [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }] 0]
    if {$net ne "" && [$net getITermCount] > 1} {
      set anchor $inst
    }
  }
  lassign [$anchor getLocation] x y
  lassign $host_box lx ly ux uy
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  set x [expr {min(max($x, $lx), $ux - $width)}]
  set y [expr {min(max($y, $ly), $uy - [[[lindex $pair 0] getMaster] getHeight])}]
  [lindex $pair 0] setLocation $x $y
  [lindex $pair 1] setLocation [expr {$x + [[[lindex $pair 0] getMaster] getWidth]}] $y
  lappend revision_pairs [lmap inst $pair { $inst getName }]
}

# TREE LOADS
# Each new register pin listed as a tree load is taken off its root net and hung on the nearest
# leaf of that tree that drives fewer than the fanout limit of pins. The walk goes down through
# buffers and inverters, and a leaf must have the root's polarity and drive registers through the
# same pin, not clock gates.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc tree_leaves {root pin} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue [list $next [expr {$parity ^ ($kind eq "inv")}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] isSequential] &&
                [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$registers && !$parity} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Where every leaf near the register is full, the buffers from the nearest leaf up to the first
# net with room are copied, each copy driven by the one above, so that the register keeps the depth
# and about the delay of its neighbours. The root's own driver is never copied. A leaf with room
# further than the reach beyond the nearest leaf is not taken.
proc chain_to_room {leaf root} {
  set drivers {}
  set net $leaf
  while {[$net getName] ne [$root getName]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return ""
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getITermCount] - 1 < $::spare_fanout} {
      return [list $net $drivers]
    }
  }
  return ""
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

set tree_reach [expr {round($::env(ECO_TREE_REACH) * $dbu)}]
set copies 0
set chains 0
set far_loads 0
set hung {}

# All tree loads leave their roots before the first is hung. New registers still on a root would
# make it a leaf, and a root's driver is a clock gate or a reset mux, which must not be copied.
foreach load $::eco_tree_loads {
  lassign $load name pin root_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$block findNet $root_name] eq "NULL"} {
    utl::error FLW 884 "tree load $name/$pin or its root $root_name does not exist"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

set handle [open $::env(ECO_REPORTS)/tree_loads.txt w]
foreach load $::eco_tree_loads {
  lassign $load name pin root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set iterm [$inst findITerm $pin]
  lassign [$inst getLocation] x y
  set leaves {}
  foreach leaf [tree_leaves $root $pin] {
    set driver [net_driver $leaf]
    if {$driver eq "" || [[$driver getMaster] isBlock] || ![[$driver getMaster] isCore]} continue
    lassign [$driver getLocation] leaf_x leaf_y
    lappend leaves [list $leaf [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver]
  }
  if {![llength $leaves]} {
    utl::error FLW 885 "the tree of $root_name has no leaf for $name/$pin"
  }
  set leaves [lsort -integer -index 1 $leaves]

  # A leaf with room within the reach, else a copied chain above a leaf within the reach, else the
  # same two at any distance.
  set choice ""
  foreach limit [list [expr {[lindex $leaves 0 1] + $tree_reach}] 1e18] {
    foreach entry $leaves {
      lassign $entry leaf distance driver
      if {$distance > $limit} break
      if {[$leaf getITermCount] - 1 < $::spare_fanout} {
        set choice [list hang {*}$entry {}]
        break
      }
    }
    if {$choice ne ""} break
    foreach entry $leaves {
      lassign $entry leaf distance driver
      if {$distance > $limit} break
      set chain [chain_to_room $leaf $root]
      if {$chain ne ""} {
        set choice [list copy {*}$entry $chain]
        break
      }
    }
    if {$choice ne ""} break
  }
  if {$choice eq ""} {
    utl::error FLW 887 "no leaf of $root_name has room for $name/$pin, and no net above a leaf has room"
  }
  lassign $choice action leaf distance driver chain
  if {$distance > [lindex $leaves 0 1] + $tree_reach} {
    incr far_loads
  }
  if {$action eq "copy"} {
    lassign $chain net drivers
    set type [$leaf getSigType]
    foreach original [lreverse $drivers] {
      set master [$original getMaster]
      set copy [odb::dbInst_create $block $master eco_tree_buffer_$copies]
      set output [odb::dbNet_create $block eco_tree_net_$copies]
      $output setSigType $type
      [$copy findITerm A] connect $net
      [$copy findITerm [output_pin $master]] connect $output
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
      lappend new_cells $copy
      set net $output
      incr copies
    }
    set leaf $net
    set driver $copy
    set distance 0
    incr chains
  }
  $iterm connect $leaf
  puts $handle [list $name $pin [$leaf getName]]
  lappend hung [list $name/$pin [$leaf getName] [$driver getName] [expr {[$leaf getITermCount] - 1}] \
    [expr {double($distance) / $dbu}]]
  utl::info FLW 886 [format "%s/%s hangs on %s (%s), %d loads, %.1f um away" $name $pin [$leaf getName] \
    [$driver getName] [expr {[$leaf getITermCount] - 1}] [expr {double($distance) / $dbu}]]
}
close $handle

# CORRIDORS AND GUIDES
# New cells whose grouped neighbours all stand in one corridor join it and move beside them, and
# the rest take the guide that they stand in. A patch cell left out of every group moved up to
# 351 um and a spare up to 1,137 um.
source $::flow_dir/corridor_members.tcl
incr joined [join_guide_at_place $new_cells]
detailed_placement
check_placement

# SPARES
# The patch's cells are locked too, and the spares take the free sites that are left.
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
}
set spares [add_spares $::env(ECO_SPARE_CELLS) $::env(ECO_HOST_REGS)]
join_guide_at_place $spares
global_connect
detailed_placement
check_placement

# REPAIR OF NEW NETS
# The patch's cells come from synthesis with no wires, and a new net placed across the die can be
# far over its slew or capacitance limit, which the detailed router then tries to mend by routing it
# again. New nets are buffered and their new drivers sized on placement estimates, with every start
# net and every tree net held.
estimate_parasitics -placement
set repair_held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [string match $::env(ECO_NET_PREFIX)* [$net getName]]} continue
  $net setDoNotTouch 1
  lappend repair_held $net
}
set before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
set repair_buffers [expr {[llength [$block getInsts]] - $before}]
foreach net $repair_held {
  $net setDoNotTouch 0
}
detailed_placement

# RELEASE
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [concat $new_cells $spares] {
  $inst setPlacementStatus PLACED
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach pair $revision_pairs {
  foreach name $pair {
    [$block findInst $name] setDoNotTouch 1
  }
}
# Spare flops stay free, since the tree builder stops at a dont_touch flop (ODB-0370).
foreach inst $spares {
  if {[[$inst getMaster] getName] ne $::spare_flop} {
    $inst setDoNotTouch 1
  }
}

# CHANGES
set placed_end [placements]
set added 0
set removed 0
set resized 0
set moved 0
set spare_count 0
dict for {name place} $placed_end {
  if {[string match spare_* $name]} {
    incr spare_count
  } elseif {![dict exists $placed_start $name]} {
    incr added
  } elseif {[lindex [dict get $placed_start $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $placed_start $name] ne $place} {
    incr moved
  }
}
dict for {name place} $placed_start {
  if {![dict exists $placed_end $name]} {
    incr removed
  }
}

# TOUCHED NETS
# A net loses its wires when its pins changed, when a cell on it moved or changed size, or when the
# patch names it.
set touched [dict create]
foreach name $::eco_touched_nets {
  dict set touched $name 1
}
dict for {name pins} [connections] {
  if {![dict exists $connected_start $name] || [dict get $connected_start $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $placed_end {
  if {![dict exists $placed_start $name] || [dict get $placed_start $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set cleared 0
set routed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr routed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

# GLOBAL ROUTE
# Only the touched nets are routed again when ECO_REROUTE is "touched". With "all", every signal net
# loses its wires and the whole chip is routed again on the kept placement. The touched nets of a
# patch of release 1.3 left an incremental overflow of 27,385 tracks, and the detailed router still
# had 11,167 violations after seven passes, where the same placement routed whole overflowed by
# 2,252 tracks and the detailed router reached 327 violations in three passes.
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
}
write_db $::env(ECO_PLACE_ODB)

puts "LAYOUT ECO PLACE"
puts [format "%-28s %8d" "cells added" $added]
puts [format "%-28s %8d" "cells removed" $removed]
puts [format "%-28s %8d" "cells resized" $resized]
puts [format "%-28s %8d" "start cells moved" $moved]
puts [format "%-28s %8d" "new cells that joined a group" $joined]
puts [format "%-28s %8d" "spare cells and ties" $spare_count]
puts [format "%-28s %8d" "nets to route" $routed]
puts [format "%-28s %8d" "nets that lost their wires" $cleared]
puts [format "%-28s %8d" "buffers on new nets" $repair_buffers]
puts [format "%-28s %8d" "tree loads" [llength $hung]]
puts [format "%-28s %8d" "tree buffer copies" $copies]
puts [format "%-28s %8d" "tree chains copied" $chains]
puts [format "%-28s %8d" "tree loads beyond the reach" $far_loads]
foreach entry [lrange [lsort -real -decreasing -index 4 $hung] 0 4] {
  puts [format "tree load %s on %s (%s), %d loads, %.1f um" {*}$entry]
}
foreach pair $revision_pairs {
  puts "revision pair [join $pair { }]"
}
