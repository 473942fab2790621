# SPI PORT PATHS
# Reads the hand-off views of one corner (netlist, SPEF, func.sdc) with propagated clocks and
# reports the worst path of each SPI input check in full, so that the launching edge of clk_spi
# can be read: setup and hold from spi_mosi, recovery and removal of the shifter's clear from
# spi_cs_n, and the bound from spi_cs_n to its core synchronizer. It is a report, not a check.
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_verilog $views/paprika_trk.v
link_design paprika_trk
read_spef $views/paprika_trk_$corner.spef
read_sdc $views/func.sdc
set_propagated_clock [all_clocks]

set shifter_clears [get_pins -quiet {u_core.u_spi.bit_count*/RESET_B u_core.u_spi.shift_data*/RESET_B
  u_core.u_spi.sending*/RESET_B u_core.u_spi.miso_bit*/RESET_B}]
set core_sync [get_pins -quiet {u_core.u_spi.u_chip_select_sync.stage_first*/D}]
if {[llength $shifter_clears] != 40 || [llength $core_sync] != 1} {
  puts "SPI PATHS FAIL: found [llength $shifter_clears] shifter clear pins (40 expected) and [llength $core_sync] core synchronizer inputs (1 expected)"
  exit 1
}

set mosi [get_ports spi_mosi]
set cs [get_ports spi_cs_n]
set reports [list \
  "spi_mosi setup"                [list -from $mosi -path_delay max] \
  "spi_mosi hold"                 [list -from $mosi -path_delay min] \
  "spi_cs_n recovery"             [list -from $cs -to $shifter_clears -path_delay max] \
  "spi_cs_n removal"              [list -from $cs -to $shifter_clears -path_delay min] \
  "spi_cs_n to core synchronizer" [list -from $cs -to $core_sync -path_delay max]]
foreach {title options} $reports {
  set paths [find_timing_paths {*}$options -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "SPI PATHS FAIL: no path for $title at $corner"
    exit 1
  }
  puts [format "== %s, %s corner: slack %.3f ns" $title $corner [get_property [lindex $paths 0] slack]]
  report_checks {*}$options -format full_clock_expanded -digits 3
}
puts "SPI PATHS DONE $corner"
