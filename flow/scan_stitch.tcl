set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS
# A corridor's flops form one unit, so that its chain enters and leaves once through the mouth. The
# unit runs east along the lower half of the corridor and back west along the upper half.
set units {}
set corridors [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  incr count
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match corridor_* [$group getName]]} {
    dict lappend corridors [$group getName] [list $inst $x $y]
    continue
  }
  lappend units [list $x $y [list $inst]]
}
dict for {name flops} $corridors {
  set box [lindex [[[$block findGroup $name] getRegion] getBoundaries] 0]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set out {}
  set back {}
  foreach flop [lsort -integer -index 1 $flops] {
    lassign $flop inst x y
    if {$y < $middle} {
      lappend out $inst
    } else {
      set back [linsert $back 0 $inst]
    }
  }
  lappend units [list [$box xMin] $middle [concat $out $back]]
}
if {$count < $chains} {
  utl::error FLW 920 "only $count scan flops for $chains chains"
}

# Cut an ordered list of units after a given number of flops, splitting the unit that straddles it.
proc cut_units {units size} {
  set head {}
  set taken 0
  while {[llength $units] && $taken < $size} {
    set unit [lindex $units 0]
    set units [lrange $units 1 end]
    lassign $unit x y insts
    set room [expr {$size - $taken}]
    if {[llength $insts] > $room} {
      lappend head [list $x $y [lrange $insts 0 [expr {$room - 1}]]]
      set units [linsert $units 0 [list $x $y [lrange $insts $room end]]]
      set taken $size
    } else {
      lappend head $unit
      incr taken [llength $insts]
    }
  }
  list $head $units
}

# The first stage of a synchronizer must not end a chain, or the crossing check sees a second
# source on it. Any flop whose output goes only to another flop's D, and whose D comes straight
# from a flop, a pad or a tie cell, is treated as one.
proc is_sync_first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} { return 0 }
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [[[$iterm getInst] getMaster] isPad]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} { return 0 }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} { return 0 }
  foreach iterm [$d getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getMaster]
    set name [$driver getName]
    if {[$driver isPad] || [$driver findMTerm SCD] ne "NULL" || [string match sg13g2_tie* $name]} { return 1 }
  }
  return 0
}

# A flop clocked through an inverter takes its scan input half a cycle after the rising-edge flop
# before it, so the chain would lose a stage there. Such flops go to the head of their chain, where
# the scan input pad feeds them.
proc falls_on_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ORDER BY LOCATION
# The units are cut into vertical bands of equal flop count, one band a chain. Each chain runs south
# in the west half of its band and north in the east half, so that it starts and ends at the north
# edge, where the scan pads are. Within a half it snakes through 30 um slices.
set units [lsort -integer -index 0 $units]
set slice [expr {30 * [$block getDbUnitsPerMicron]}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
  lassign [cut_units $units $size] band units
  lassign [cut_units $band [expr {$size / 2}]] west east
  set path {}
  foreach half [list $west $east] direction {-decreasing -increasing} {
    set keyed {}
    foreach unit $half {
      lassign $unit x y insts
      set row [expr {$y / $slice}]
      lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $insts]
    }
    set keyed [lsort -integer -index 1 $keyed]
    foreach item [lsort -integer -index 0 $direction $keyed] {
      lappend path {*}[lindex $item 2]
    }
  }
  set end [expr {[llength $path] - 1}]
  for {set index $end} {$index > 0 && [is_sync_first_stage [lindex $path $index]]} {incr index -1} {}
  if {$index != $end} {
    set swap [lindex $path $index]
    lset path $index [lindex $path $end]
    lset path $end $swap
  }
  set falling {}
  set rising {}
  foreach inst $path {
    if {[falls_on_clock $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if {[llength $falling]} {
    utl::info FLW 922 "chain $chain starts with [llength $falling] falling-edge flops"
  }
  lappend order [concat $falling $rising]
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set path [lindex $order $chain]
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  foreach inst $path {
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set net [output_net $inst]
  }

  # The scan output pad takes the last flop in place of the core's tied-off output.
  set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 921 "scan chain $chain: [llength $path] flops, from [[lindex $path 0] getName] to [[lindex $path end] getName]"
}
