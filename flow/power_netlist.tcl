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

# ROUTED LAYOUT
# The parasitics are extracted from a DEF, as for the hand-off views. A database before routing
# has nothing to extract and gets no DEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  write_def $::env(IR_DEF)
}
puts "routed nets: $routed"
