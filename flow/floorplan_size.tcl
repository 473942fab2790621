# TOOL SETTINGS
# Settings that only the installed router has come from the make include, if it names any.
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  dict set scan_twin {*}[split $pair :]
}

# AREA ON THE SCAN NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} continue
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The outline was frozen at RTL freeze, from the 52% core of the freeze netlist, so that a change
# during closure moves utilization and never the outline. Utilization counts against the core less
# the reserved square.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set reserved $::env(RESERVED_SQUARE)
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]

# The pad ring stands outside the seal ring offset and the bond pads, with room for the core ring.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set die $::env(DIE_SIDE)
set margin [expr {ceil(($ring_depth + $::env(PAD_RING_CLEARANCE)) / $row_height) * $row_height}]
if {$die < max($core_width, $core_height) + 2 * $margin} {
  utl::error FLW 902 "the frozen die of $die um cannot hold the core and the pad ring"
}
set pads_per_edge 18
set ring_need [expr {2 * ($::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)) + $pads_per_edge * $::env(IO_WIDTH)}]
if {$die < $ring_need} {
  utl::error FLW 901 "die of [format %.1f $die] um cannot hold $pads_per_edge pads an edge ($ring_need um)"
}
set die [expr {round($die)}]
set offset_x [expr {round(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set offset_y [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]

set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $offset_x $offset_y [expr {$offset_x + $core_width}] [expr {$offset_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %d um" \
  $cell_area $macro_area $core_width $core_height $die]
puts [format "Floorplan: utilization %.1f%% of the core less the reserved square, %.1f%% of the core" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $reserved * $reserved)}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
