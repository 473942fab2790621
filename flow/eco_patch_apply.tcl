read_db $::env(ECO_START_DB)
remove_fillers

if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  source $::env(ECO_PATCH)
}

# NETLIST
# Fillers, pad spacers, bond pads and antenna diodes have no function, as in the flow's own
# final netlist.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(ECO_NETLIST)
