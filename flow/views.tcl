source [file join [file dirname [info script]] corner_libraries.tcl]
set views $::env(VIEWS_DIR)

# ROUTED DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $views/paprika_trk_$corner.spef

# TIMING VIEW
write_timing_model -library_name paprika_trk_$corner $views/paprika_trk_$corner.lib

# SLACK IN FUNC
# The read-back falls back on these figures where no sign-off report of this layout exists.
# Recovery and removal are left out, as the sign-off reports them apart.
set sta_recovery_removal_checks_enabled 0
set slack [open $views/paprika_trk_$corner.slack w]
puts $slack "setup [worst_slack -max]"
puts $slack "hold [worst_slack -min]"
close $slack
set sta_recovery_removal_checks_enabled 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# PHYSICAL VIEW AND NETLISTS
# Both netlists leave out the bond pads, pad and core fillers and corners, which carry no logic.
# The antenna diodes stay, because the SPEF loads their pins.
if {$corner eq "typ"} {
  write_abstract_lef $views/paprika_trk.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {COVER PAD_SPACER CORE_SPACER} || [$master isFiller]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/paprika_trk.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/paprika_trk_supply.v
}
