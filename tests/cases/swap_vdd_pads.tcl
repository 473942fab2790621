read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set iovdd [$block findNet IOVDD]

# Five of the six core VDD pads become pad-ring supply pads, whose bond pad feeds iovdd. Their
# vdd rails stay on VDD, so the ring is whole, but VDD is fed from u_pad_vdd_2 alone.
set ring_pad [[ord::get_db] findMaster sg13g2_IOPadIOVdd]
set swapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" && [$inst getName] ne "u_pad_vdd_2"} {
    $inst swapMaster $ring_pad
    [$inst findITerm iovdd] connect $iovdd
    lappend swapped [$inst getBBox]
  }
}

proc touches {first second} {
  expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax]
        && [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}
}

# The bond pads in front of them move to IOVDD with their pads, and the VDD port loses its pins
# on those bond pads.
set bond_pads {}
foreach iterm [$vdd getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isCover]} {
    continue
  }
  foreach pad $swapped {
    if {[touches [$inst getBBox] $pad]} {
      $iterm connect $iovdd
      lappend bond_pads [$inst getBBox]
    }
  }
}
foreach bterm [$vdd getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach bond_pad $bond_pads {
      if {[touches [$bpin getBBox] $bond_pad]} {
        odb::dbBPin_destroy $bpin
        break
      }
    }
  }
}
write_db $::env(BAD_DB)
