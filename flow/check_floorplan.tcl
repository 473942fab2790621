# SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  dict get $::settings $name
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro [setting SRAM_MACROS] {
  read_lef $sram/lef/$macro.lef
}

set failures 0
proc um {value} {
  expr {double($value) / $::dbu}
}
# OPEN ITEMS
# A miss that stands in signoff/pending as floorplan.RULE is printed as open and does not fail the
# check, and a row under which nothing fails is itself a failure, as for the sign-off's own rows.
set ::pending [dict create]
set ::open_items 0
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s} $line -> rule]} {
      dict set ::pending $rule 0
    }
  }
  close $handle
}

proc result {name ok text} {
  if {!$ok && [dict exists $::pending $name]} {
    puts [format "%-14s %-4s %s" $name "OPEN" $text]
    dict set ::pending $name 1
    incr ::open_items
    return
  }
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}
proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

# Cell and macro area of the current block, fillers and pads left out.
proc placed_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && ![$master isBlock] || [$master isFiller]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# UTILIZATION
# The target holds for the scan netlist at the floorplan, before placement adds its buffers, so
# it is measured on the floorplan's own DEF. The placed figure is only reported.
read_def $::env(FLOORPLAN_DEF_FILE)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [placed_area] cell_area macro_area
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set reserved [expr {round([setting RESERVED_SQUARE] * $dbu)}]
set square [list [expr {[$core xMax] - $reserved}] [expr {[$core yMax] - $reserved}] [$core xMax] [$core yMax]]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - [um $reserved] * [um $reserved]}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set usable [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set target [expr {100.0 * [setting UTILIZATION_TARGET]}]
set ceiling [expr {100.0 * [setting UTILIZATION_CEILING]}]
result utilization [expr {$usable >= $target - 0.5 && $usable <= $ceiling}] \
  [format "%.2f%% of the frozen core less the reserved square (target %.0f%%, at most %.0f%%), %.2f%% of the whole core, cells %.0f um2, macros %.0f um2" \
    $usable $target $ceiling $whole $cell_area $macro_area]
lassign [placed_area] placed_cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts [format "%-14s %-4s %.2f%% of the core less the reserved square once placed, cells %.0f um2" placed info \
  [expr {100.0 * ($placed_cells + $macro_area) / $free_area}] $placed_cells]

# RESERVED SQUARE
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$square]} {
    lappend intruders [$inst getName]
  }
}
result reserved_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the square [lrange $intruders 0 4]"

set lower_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set names [lmap box [$sbox getViaBoxes] { [$box getTechLayer] getName }]
      } else {
        set names [list [[$sbox getTechLayer] getName]]
      }
      if {[llength [lmap name $names { if {$name in $lower_layers} { set name } else continue }]] && [overlaps $sbox {*}$square]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    set shape [odb::dbShape]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in $lower_layers && [overlaps $shape {*}$square]} {
        incr shapes
      }
    }
  }
}
result reserved_metal [expr {$shapes == 0}] "$shapes Metal1 to Metal5 shapes in the square"

set guarded {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $square 0] && [$box yMin] <= [lindex $square 1] && [$box xMax] >= [lindex $square 2] && [$box yMax] >= [lindex $square 3]} {
    lappend guarded [[$box getTechLayer] getName]
  }
}
set missing [lmap name $lower_layers { if {$name ni $guarded} { set name } else continue }]
set placement_guard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $square 0] && [$box yMin] <= [lindex $square 1] && [$box xMax] >= [lindex $square 2] && [$box yMax] >= [lindex $square 3]} {
    set placement_guard 1
  }
}
# The flow drops routing blockages from the final DEF, where reserved_metal counts the square's
# wires instead.
if {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)} {
  puts [format "%-14s %-4s %s" reserved_guard info "final DEF without routing blockages, placement blockage $placement_guard"]
} else {
  result reserved_guard [expr {$placement_guard && ![llength $missing]}] "hard placement blockage $placement_guard, routing blockages missing on {$missing}"
}

# PAD SIDES
set sides {
  west  {fe_i_sign_* fe_i_mag_* fe_q_sign_* fe_q_mag_*}
  south {clk_samp fe_agc_* epoch rst_n clk_core}
  east  {clk_spi spi_cs_n spi_mosi spi_miso irq fault}
  north {test_mode scan_en scan_in_* scan_out_*}
}
proc edge_of {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}
set wrong {}
set counts [dict create west 0 south 0 east 0 north 0]
set core_pairs [dict create west 0 south 0 east 0 north 0]
set facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]]} continue
  set name [string range [$inst getName] 6 end]
  set edge [edge_of $inst]
  dict incr counts $edge
  if {[string match vdd_* $name]} {
    dict incr core_pairs $edge
  }
  if {[regexp {^v(dd|ss)_} $name]} {
    set box [$inst getBBox]
    if {($edge eq "east" && [$box yMax] > [lindex $square 1]) || ($edge eq "north" && [$box xMax] > [lindex $square 0])} {
      lappend facing $name
    }
  }
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $edge ne $side} {
        lappend wrong "$name on $edge"
      }
    }
  }
}
result pad_sides [expr {![llength $wrong]}] "signal pads off their edge: [llength $wrong] {$wrong}"
set full [expr {[lsort -unique [dict values $counts]] eq "18"}]
result pad_counts $full "pads per edge $counts"
set paired [expr {[lsort -integer [dict values $core_pairs]] > 0 && [tcl::mathfunc::min {*}[dict values $core_pairs]] > 0}]
result core_pairs [expr {$paired && ![llength $facing]}] "core supply pairs per edge $core_pairs, facing the reserved square {$facing}"

# MACROS
set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX}} {
    lappend bad "[$inst getName] $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[overlaps $box {*}$square]} {
    lappend bad "[$inst getName] in the reserved square"
  }
}
result macros [expr {[llength $macros] == 9 && ![llength $bad]}] "[llength $macros] macros, R0 or MX only: {$bad}"

# CORRIDORS
# A corridor is the space between a mirrored macro and the unmirrored one above it.
set corridor_width [expr {round([setting CORRIDOR_WIDTH] * $dbu)}]
set corridors {}
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  set low [$lower getBBox]
  set uppers {}
  foreach upper $macros {
    set up [$upper getBBox]
    if {[$upper getOrient] eq "R0" && [$up yMin] > [$low yMax] && [$up xMin] < [$low xMax] && [$up xMax] > [$low xMin]} {
      lappend uppers [list [$up yMin] $upper]
    }
  }
  if {![llength $uppers]} {
    result corridor 0 "[$lower getName] has no macro facing it"
    continue
  }
  set up [[lindex [lsort -integer -index 0 $uppers] 0 1] getBBox]
  lappend corridors [list [$low xMin] [$low yMax] [$low xMax] [$up yMin] [$lower getName]]
}
set track_layers {Metal3 Metal5}
set mouth [expr {round(20 * $dbu)}]
foreach corridor $corridors {
  lassign $corridor lx ly ux uy name
  set width [expr {$uy - $ly}]
  result corridor_width [expr {$width >= $corridor_width}] [format "%s: %.2f um" $name [um $width]]

  # Demand: nets with a pin inside the corridor and another outside it, which can only leave
  # through the west end.
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      dict set inside [$inst getName] 1
    }
  }
  set demand 0
  set seen [dict create]
  foreach member [dict keys $inside] {
    foreach iterm [[$block findInst $member] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set seen [$net getName] $net
      }
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $ly - $dbu && $y < $uy + $dbu && [$box xMin] >= $lx} {
        dict set seen [$net getName] $net
      }
    }
  }
  dict for {net_name net} $seen {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $lx || $x > $ux || $y < $ly - $dbu || $y > $uy + $dbu} {
        incr demand
        break
      }
    }
  }

  # Supply: horizontal tracks on Metal3 and Metal5 across the mouth, less those that a supply via
  # in the mouth takes.
  set supply 0
  foreach layer_name $track_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    foreach y [$grid getGridY] {
      if {$y > $ly && $y < $uy} {
        incr supply
      }
    }
  }
  set stacks 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [overlaps $sbox $lx $ly [expr {$lx + $mouth}] $uy]} {
          incr stacks
        }
      }
    }
  }
  set share [expr {$supply > 0 ? 100.0 * $demand / $supply : 100.0}]
  result corridor_mouth [expr {$stacks == 0 && $share < 75.0}] \
    [format "%s: %d nets over %d tracks (%.0f%%), %d supply vias in the last 20 um" $name $demand $supply $share $stacks]
}
result corridors [expr {[llength $corridors] == 3}] "[llength $corridors] corridors"

# ROUTING LAYERS
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_ok [expr {[setting MIN_ROUTING_LAYER] in $signal_layers && [setting MAX_ROUTING_LAYER] in $signal_layers}]
# A net between a pad cell and its bond pad belongs to the pad ring and is drawn on TopMetal2.
set high 0
set pad_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set core_pins [llength [lmap iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isCore]} { set iterm } else continue }]]
  if {$core_pins == 0 && [llength [$net getBTerms]] == 0} {
    incr pad_nets
    continue
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  set shape [odb::dbShape]
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      incr high
    }
  }
}
result routing_layers [expr {$layer_ok && $high == 0}] \
  "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], $high signal shapes above Metal5, $pad_nets pad to bond pad nets left out"

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins unconnected [lrange $floating 0 4]"

# SCAN CHAINS
proc sync_first_stage {inst} {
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
    if {[$driver isPad] || [$driver findMTerm SCD] ne "NULL" || [string match sg13g2_tie* [$driver getName]]} { return 1 }
  }
  return 0
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
# Placement repair may put buffers or inverters on a chain, so the walk follows cells with one
# input and one output, up to 64 deep (hold repair strings delay cells on the scan inputs), to the
# next scan input or to the scan output pad.
proc chain_next {net out depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst] 0]
    }
  }
  if {$net eq $out} {
    return [list out $net 0]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
      set found [chain_next [$other getNet] $out [expr {$depth - 1}]]
      if {[llength $found]} {
        lset found 2 [expr {[lindex $found 2] + [string match sg13g2_inv* [$master getName]]}]
        return $found
      }
    }
  }
  return {}
}
set lengths {}
set chain_faults {}
set inversions {}
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set inverted 0
  set last ""
  set out [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
  set reached 0
  while {$net ne "NULL"} {
    set step [chain_next $net $out 64]
    if {![llength $step]} break
    lassign $step kind next flips
    incr inverted $flips
    if {$kind eq "out"} {
      set reached [expr {$last ne ""}]
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      lappend chain_faults "chain $chain loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[sync_first_stage $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
  lappend inversions $inverted
}
set unchained [llength [lmap {name used} $scan_flops { if {$used} continue; set name }]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $chain_faults] && $unchained == 0 && $spread <= 1}] \
  "lengths {$lengths}, inverters {$inversions}, $unchained scan flops outside the chains, [llength $chain_faults] faults {$chain_faults}"

dict for {rule seen} $::pending {
  if {!$seen} {
    puts [format "%-14s %-4s %s" $rule "FAIL" "nothing fails under the pending row floorplan.$rule: remove the row"]
    incr failures
  }
}

puts "$failures failed, $::open_items open"
exit [expr {$failures ? 1 : 0}]
