# MACRO HALO
# Rows stop short of each macro's edges, because a cell's n-well that ends within 1.8 um of a
# macro's n-well breaks the kit's well spacing rule NW.b1. At a north or south edge a halo of 1 um
# still left the next row's n-well 1.79 um from the macro's, so the halo is 2.4 um on every side.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# RESERVED SQUARE
# Rows are cut back to the square's west edge, so that no cell and no follow-pin rail enters it.
set block [ord::get_db_block]
set reserved [expr {round($::env(RESERVED_SQUARE) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set square_lx [expr {[$core xMax] - $reserved}]
set square_ly [expr {[$core yMax] - $reserved}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $square_ly || [$box xMax] <= $square_lx} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set sites [expr {($square_lx - $origin_x) / $site_width}]
  odb::dbRow_destroy $row
  incr removed
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}
utl::info FLW 930 "$removed rows cut back at the reserved square"
