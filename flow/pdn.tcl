# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# No TopMetal1 via stack may stand in the 20 um mouth of a corridor. The VDD and VSS straps of a
# pitch stand half a pitch apart from the offset on, so the offset puts the mouth midway between two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set column_west $core_ux
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && abs([$box xMax] / double($dbu) - $core_ux) < 1.0} {
    set column_west [expr {min($column_west, [$box xMin] / double($dbu))}]
  }
}
set strap_pitch 75.6
set strap_width 4.0
set mouth 20.0
set half_pitch [expr {$strap_pitch / 2.0}]
set strap_offset [expr {fmod($column_west + $mouth / 2.0 - $core_lx - $half_pitch / 2.0, $half_pitch)}]
utl::info FLW 940 [format "corridor mouths at x %.2f um, TopMetal1 straps offset %.2f um" $column_west $strap_offset]

# CORE GRID
# The ring's 10 um lines run the length of the core side by side, and TopMetal2 wants 5 um beside a
# line over 5 um wide on a run of more than 50 um (TM2.bR), so the pair stands 5 um apart.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {5.0 5.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros bring their supplies up on Metal4 stripes, so Metal5 straps cross them at a fine pitch
# and carry the current up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
