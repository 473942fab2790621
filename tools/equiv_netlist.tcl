read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Pad spacers, corners, bond pads and fillers have no function and are not in the RTL.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {COVER COVER_BUMP PAD_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# PLACED NETLIST
write_verilog -remove_cells $physical $::env(NETLIST)

# COPY WITHOUT SCAN OUTPUTS
# Only the ports go. Their pads stay, and with nothing to drive they drop out of the comparison.
set removed 0
foreach bterm [$block getBTerms] {
  foreach port $::env(REMOVED_PORTS) {
    if {[regexp "^${port}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {!$removed} {
  utl::error FLW 970 "no port named $::env(REMOVED_PORTS) in the placed database"
}
puts "equiv: $removed scan output ports taken off the candidate"
write_verilog -remove_cells $physical $::env(CANDIDATE)
