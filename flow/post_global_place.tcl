# DOUT REGISTERS WITHIN REACH OF THEIR PINS
# A macro's DOUT pin allows 64 fF at every corner, but the placer draws each DOUT register and its
# enable logic toward the logic at the corridor's west end, up to 700 um from the pin. Where the
# first cell behind the pin stands farther than DOUT_REACH from it, that cell and up to two more
# single-load cells behind it move along the line to the pin until they are within it. Moving the
# whole chain to the register as well crowded the corridors (3,677 tracks of overflow). The
# detailed placer legalizes them.
source $::env(FLOW_DIR)/corridor_members.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(4.0 * $dbu)}]
set reach [expr {round($::env(DOUT_REACH) * $dbu)}]
set moved 0
set within 0
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cells {}
    set cell [single_load $net]
    while {$cell ne "" && [llength $cells] < 3} {
      lappend cells $cell
      if {[[$cell getMaster] findMTerm CLK] ne "NULL"} break
      set output ""
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      set cell [expr {$output eq "" || $output eq "NULL" ? "" : [single_load $output]}]
    }
    if {![llength $cells]} continue
    set pin_y [expr {$facing_up ? [$box yMax] + $gap : [$box yMin] - $gap - $row_height}]
    lassign [[lindex $cells 0] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $pin_y)}]
    if {$distance <= $reach} {
      incr within
      continue
    }
    set share [expr {double($reach) / $distance}]
    set row 0
    foreach cell $cells {
      set new_x [expr {round($x + $share * ($cell_x - $x))}]
      set new_y [expr {round($pin_y + $share * ($cell_y - $pin_y)) + ($facing_up ? 1 : -1) * $row * $row_height}]
      $cell setLocation $new_x $new_y
      incr row
      incr moved
    }
  }
}
utl::info FLW 931 "$moved DOUT register cells moved within [expr {$reach / $dbu}] um of their macro pins, $within pairs already within"

source $::env(FLOW_DIR)/scan_stitch.tcl

# METAL REVISION PAIRS
source $::env(FLOW_DIR)/spare_cells.tcl
pair_revision_ties $::env(REVISION_TIES)

# The placed database goes out as DEF, which every later tool reads.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
