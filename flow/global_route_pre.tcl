# TOOL SETTINGS
# Settings that only the installed router has come from the make include, if it names any.
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# LAYER ADJUSTMENTS
# Pin access crowds Metal2 and Metal3, so global routing leaves them more room than Metal4 and
# Metal5. A deeper cut on Metal2 (0.65) overflowed at the corridor mouths.
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# CORRIDOR MOUTHS
# Every net of a corridor leaves through its west end on Metal3 or Metal5, the only horizontal
# layers, so these keep their full capacity over the corridor and the 30 um in front of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set approach 30.0
foreach lower [$block getInsts] {
  if {![[$lower getMaster] isBlock] || [$lower getOrient] ne "MX"} continue
  set low [$lower getBBox]
  set top {}
  foreach upper [$block getInsts] {
    set up [$upper getBBox]
    if {[[$upper getMaster] isBlock] && [$upper getOrient] eq "R0" && [$up yMin] > [$low yMax] &&
        [$up xMin] < [$low xMax] && [$up xMax] > [$low xMin] && ($top eq "" || [$up yMin] < $top)} {
      set top [$up yMin]
    }
  }
  if {$top eq ""} continue
  set region [list [expr {[$low xMin] / double($dbu) - $approach}] [expr {[$low yMax] / double($dbu)}] \
    [expr {[$low xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
  foreach layer {Metal3 Metal5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
  }
}
