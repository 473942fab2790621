set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macros sit on the site and row grid of the core, so that the cut rows end cleanly.
proc snap_x {x} {
  upvar #0 ::macro_grid grid
  expr {[dict get $grid lx] + ([dict get $grid site] * (($x - [dict get $grid lx]) / [dict get $grid site]))}
}
proc snap_y {y} {
  upvar #0 ::macro_grid grid
  expr {[dict get $grid ly] + ([dict get $grid row] * (($y - [dict get $grid ly]) / [dict get $grid row]))}
}
set ::macro_grid [dict create lx $core_lx ly $core_ly site $site_width row $row_height]

# FIND THE SRAMS
# Each wrapper holds one macro, named gen_macro.u_sram below it.
proc find_sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_1P_* [$master getName]]} continue
    if {[string match "*.$wrapper.gen_macro.u_sram" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "expected one SRAM in wrapper $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 911 "[$inst getName] ([[$inst getMaster] getName]) at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# SRAM COLUMN
# Three pairs stand against the east core edge from the south edge up. In each pair the lower macro
# is mirrored, so both face their pins into the shared corridor.
set corridor [um $::env(CORRIDOR_WIDTH)]
set reserved [um $::env(RESERVED_SQUARE)]
set clearance [um $::env(COLUMN_CLEARANCE)]
set pairs {
  {u_loop_state_a {u_loop_state_b}}
  {u_golden_a {u_golden_b}}
  {u_dump_mem {u_ref_state u_event_log}}
}
set pair_height 0
foreach pair $pairs {
  set lower [find_sram [lindex $pair 0]]
  set height [[$lower getMaster] getHeight]
  set pair_height [expr {$pair_height + 2 * $height + $corridor}]
}
set column_room [expr {$core_uy - $reserved - $clearance - $core_ly}]
set pair_gap [expr {($column_room - $pair_height) / ([llength $pairs] - 1)}]
if {$pair_gap < 0} {
  utl::error FLW 912 "the SRAM column needs [expr {double($pair_height + $reserved + $clearance) / $dbu}] um of core height"
}
set pair_gap [snap_y [expr {$core_ly + $pair_gap}]]
set pair_gap [expr {$pair_gap - $core_ly}]

set y $core_ly
foreach pair $pairs {
  set lower [find_sram [lindex $pair 0]]
  set height [[$lower getMaster] getHeight]
  place_sram $lower [snap_x [expr {$core_ux - [[$lower getMaster] getWidth]}]] $y MX
  set upper_y [snap_y [expr {$y + $height + $corridor + $row_height - 1}]]
  set x $core_ux
  foreach name [lreverse [lindex $pair 1]] {
    set upper [find_sram $name]
    set x [snap_x [expr {$x - [[$upper getMaster] getWidth]}]]
    place_sram $upper $x $upper_y R0
    set x [expr {$x - [um 20]}]
  }
  set y [snap_y [expr {$upper_y + $height + $pair_gap + $row_height - 1}]]
}

# PAIR GAPS
# The space between two pairs opens only to the west, because the macros block Metal1 to Metal4
# above and below it. Placement repair filled it with buffers whose wires crowded its west end and
# the strip east of the core, so it takes no cells.
set column {}
foreach pair $pairs {
  foreach name [concat [lindex $pair 0] [lindex $pair 1]] {
    lappend column [[find_sram $name] getBBox]
  }
}
set column_lx [tcl::mathfunc::min {*}[lmap box $column { $box xMin }]]
for {set index 0} {$index < [llength $pairs] - 1} {incr index} {
  set top [tcl::mathfunc::max {*}[lmap name [lindex $pairs $index 1] { [[find_sram $name] getBBox] yMax }]]
  set bottom [[[find_sram [lindex $pairs [expr {$index + 1}] 0]] getBBox] yMin]
  if {$bottom > $top} {
    odb::dbBlockage_create $block $column_lx $top $core_ux $bottom
  }
}

# MEASUREMENT BANKS
# Along the north edge west of the reserved square, pins facing south.
set x [expr {$core_ux - $reserved - [um 40]}]
foreach name {u_meas_bank1 u_meas_bank0} {
  set bank [find_sram $name]
  set x [snap_x [expr {$x - [[$bank getMaster] getWidth]}]]
  set y [snap_y [expr {$core_uy - [[$bank getMaster] getHeight]}]]
  place_sram $bank $x $y R0
  set x [expr {$x - [um 40]}]
}

# RESERVED SQUARE
# The square is kept for the next revision's monitor, so it takes no cells and no Metal1 to Metal5.
# Only the top-metal power straps cross it.
set reserved_lx [expr {$core_ux - $reserved}]
set reserved_ly [expr {$core_uy - $reserved}]
odb::dbBlockage_create $block $reserved_lx $reserved_ly $core_ux $core_uy
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $reserved_lx $reserved_ly $core_ux $core_uy
}
