# DOUT REGISTERS BESIDE THEIR PINS
# A macro's DOUT pin allows only 64 fF, but the placer draws each DOUT register and its enable
# mux toward the logic at the corridor's west end, up to 700 um from the pin. Both move to the
# corridor row next to their pin, and the register's output carries the word west instead. The
# detailed placer legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(4.0 * $dbu)}]
set moved 0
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
      if {[[$cell getMaster] findMTerm SCD] ne "NULL"} break
      set output ""
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      set cell [expr {$output eq "" || $output eq "NULL" ? "" : [single_load $output]}]
    }
    set row 0
    foreach cell $cells {
      set offset [expr {$gap + $row * $row_height}]
      set y [expr {$facing_up ? [$box yMax] + $offset : [$box yMin] - $offset - $row_height}]
      $cell setLocation $x $y
      incr row
      incr moved
    }
  }
}
utl::info FLW 931 "$moved DOUT register cells moved beside their macro pins"

source $::env(FLOW_DIR)/scan_stitch.tcl

# The placed database goes out as DEF, which every later tool reads.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
