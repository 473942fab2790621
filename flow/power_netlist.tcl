read_db $::env(IR_DB)

# Cover cells such as the bond pads have no simulation model and are left out.
set covers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isCover]} {
      lappend covers [$master getName]
    }
  }
}
write_verilog -remove_cells $covers $::env(IR_NETLIST)
