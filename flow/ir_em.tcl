set database $::env(IR_DB)
set load $::env(IR_LOAD)
set activity $::env(IR_ACTIVITY)
set scope $::env(IR_SCOPE)
set out $::env(IR_OUT)
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply 1.2
file mkdir $out
if {[info exists ::env(IR_THREADS)]} {
  set_thread_count $::env(IR_THREADS)
}

proc microns {box {x 0} {y 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.4f,%.4f,%.4f,%.4f" [expr {($x + [$box xMin]) / double($dbu)}] \
    [expr {($y + [$box yMin]) / double($dbu)}] [expr {($x + [$box xMax]) / double($dbu)}] \
    [expr {($y + [$box yMax]) / double($dbu)}]
}

# DATABASE AND TYPICAL LIBRARIES
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}
read_sdc $::env(IR_SDC)

# CLOCKS AND PARASITICS
# Clocks are propagated once the tree is built, so that flops see the slews of the tree and clock
# nets keep their wires. Before that, one unbuffered net would give every flop a slew far beyond
# its tables, so clocks stay ideal. Clock pins take the simulated activity either way, which is
# what a gated or stopped clock needs.
set tree_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr tree_nets
  }
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$tree_nets > 0} {
  set_propagated_clock [all_clocks]
}

# A routed database is read with the parasitics extracted from it, because without them the nets
# load their drivers with pin capacitance alone. The placement estimate stands in before routing.
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
if {$routed_nets > 0} {
  if {$spef eq "" || ![file isfile $spef] || [file size $spef] == 0} {
    utl::error FLW 981 "the database has $routed_nets routed nets and no extracted parasitics ($spef)"
  }
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  utl::error FLW 982 "the parasitic annotation report gives no count of unannotated drivers"
}

# KIT RESISTANCES
# The database holds the flow's set_layer_rc values, which are fitted for signal timing. The grid
# is solved with the sheet and cut resistances of the kit's technology LEF instead.
set limits [open $out/layers.csv w]
puts $limits "layer,type,resistance,dc_limit"
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set resistance ""
    continue
  }
  if {$layer eq ""} {
    continue
  }
  if {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> resistance]} {
    [$tech findLayer $layer] setResistance $resistance
  }
  if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> density]} {
    puts $limits "$layer,[[$tech findLayer $layer] getType],$resistance,$density"
  }
  if {[regexp "^END\\s+$layer\\s*$" $line]} {
    set layer ""
  }
}
close $lef
close $limits

# ACTIVITY
# The simulator writes the activity of nets, which read_saif gives only to the ports of a flat
# netlist. Each net's toggle count and high time under the scope are set on all pins of the net.
# Nets that are unknown for over a tenth of the run are counted, since their toggles are lost.
set nets 0
set unknown_nets 0
if {[string match *.vcd $activity]} {
  read_vcd -nets -scope $scope $activity
} else {
  set saif [open $activity]
  set path {}
  set duration 0
  set step_ns 1e-3
  while {[gets $saif line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $line -> count unit]} {
      set step_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
      continue
    }
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
      lappend path $instance
      continue
    }
    if {[join $path /] ne $scope || $duration == 0} {
      continue
    }
    if {![regexp {^\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name high unknown toggles]} {
      continue
    }
    incr nets
    if {$unknown > 0.1 * $duration} {
      incr unknown_nets
    }
    set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]]]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density [expr {$toggles / ($duration * $step_ns)}] \
        -duty [expr {double($high) / $duration}]
    }
  }
  close $saif
}
report_activity_annotation > $out/activity.txt

# CELL GROUPS
# The groups are those of the sign-off's power figures. A cell with a clock on an output drives a
# clock net and belongs to the clock network, whatever else it is.
set group_of [dict create]
foreach cell [all_registers -cells] {
  dict set group_of [get_full_name $cell] sequential
}
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_drivers [get_full_name [$pin instance]] 1
  }
}
foreach name [dict keys $clock_drivers] {
  dict set group_of $name clock
}

# POWER PER INSTANCE
# Pad cells draw from the pad ring's own supplies and get no share of the core grid. Every other
# instance is given its power times the scale, so that the solution is the one at 1.25 times.
report_power > $out/power.txt
set corner [sta::cmd_corner]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tgroup"
set groups {sequential clock combinational macro pad}
set sums [dict create]
foreach group $groups {
  dict set sums $group {0.0 0.0 0.0 0.0}
}
set core_power 0.0
set macro_power 0.0
set pad_power 0.0
set clock_switching 0.0
set data_switching 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [[$block findInst $name] getMaster]
  lassign [sta::instance_power $cell $corner] internal switching leakage total
  if {[$master isPad]} {
    set group pad
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } else {
    set group combinational
  }
  puts $table [format "%s\t%s\t%.4e\t%.4e\t%.4e\t%.4e\t%s" $name [$master getName] $internal $switching $leakage \
    $total $group]
  dict set sums $group [lmap sum [dict get $sums $group] part [list $internal $switching $leakage $total] {
    expr {$sum + $part}
  }]
  if {[dict exists $clock_drivers $name]} {
    set clock_switching [expr {$clock_switching + $switching}]
  } else {
    set data_switching [expr {$data_switching + $switching}]
  }
  if {$group eq "pad"} {
    set pad_power [expr {$pad_power + $total}]
    set_pdnsim_inst_power -inst $name -power 0.0
    continue
  }
  if {$group eq "macro"} {
    set macro_power [expr {$macro_power + $total}]
  }
  set core_power [expr {$core_power + $total}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $total}]
}
close $table

set split [open $out/groups.csv w]
puts $split "group,internal_w,switching_w,leakage_w,total_w"
foreach group $groups {
  puts $split [format "%s,%.6e,%.6e,%.6e,%.6e" $group {*}[dict get $sums $group]]
}
close $split

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$iterm getName]
    }
  }
}

# PAD SOURCES
# A core supply pad is one whose bonded pin, the pin that reaches the outer edge of the cell, is on
# the net. Its sources tile the rail of that pin on its highest layer at the core side.
#
# The solver ties a source to the nodes of the net's top layer inside its square, or else to the
# nearest such node. A pad whose rail lies below that layer gets a copy of the ring's TopVia2 array
# at every source, because the source would otherwise land on the nearest strap or on the core
# ring itself. These vias exist in the checked copy only and are written as IOWIRE.
set pads [open $out/pads.csv w]
puts $pads "pad,net,x_min,y_min,x_max,y_max,rail_layer,source_vias"
set net_volts [dict create VDD $supply VSS 0.0]
dict for {net volts} $net_volts {
  set sources [open $out/$net.vsrc w]
  set top_level 0
  set ring_via ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      } elseif {$ring_via eq "" && [$box getWireShapeType] eq "RING" && [$box getBlockVia] ne "NULL"} {
        set ring_via [$box getBlockVia]
      }
    }
  }
  set source_wire ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq $net} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      continue
    }
    set bonded 0
    set rail ""
    set rail_level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          set bonded 1
        } elseif {[[$box getTechLayer] getRoutingLevel] > $rail_level} {
          set rail [$box getBox]
          set rail_level [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    if {!$bonded || $rail eq ""} {
      continue
    }
    [$inst getTransform] apply $rail
    set lifted [expr {$rail_level < $top_level}]
    if {$lifted && ($ring_via eq "" || [[$ring_via getTopLayer] getRoutingLevel] != $top_level)} {
      utl::error FLW 980 "$net has no ring via up to its top layer for the sources of [$inst getName]"
    }
    if {$lifted && $source_wire eq ""} {
      set source_wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    }
    set width [expr {min([$rail dx], [$rail dy]) / double($dbu)}]
    set length [expr {max([$rail dx], [$rail dy]) / double($dbu)}]
    set count [expr {int(ceil($length / $width))}]
    set step [expr {($length - $width) / max($count - 1, 1)}]
    for {set i 0} {$i < $count} {incr i} {
      set along [expr {$width / 2.0 + $i * $step}]
      if {[$rail dx] >= [$rail dy]} {
        set x [expr {[$rail xMin] / double($dbu) + $along}]
        set y [expr {([$rail yMin] + [$rail yMax]) / 2.0 / $dbu}]
      } else {
        set x [expr {([$rail xMin] + [$rail xMax]) / 2.0 / $dbu}]
        set y [expr {[$rail yMin] / double($dbu) + $along}]
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
      if {$lifted} {
        odb::dbSBox_create $source_wire $ring_via [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] IOWIRE
      }
    }
    set rail_layer [[$tech findRoutingLayer $rail_level] getName]
    puts $pads "[$inst getName],$net,[microns [$inst getBBox]],$rail_layer,[expr {$lifted ? $count : 0}]"
  }
  close $sources
}
close $pads

# GRID SHAPES
set shapes [open $out/shapes.csv w]
puts $shapes "net,kind,layer,top_layer,cuts,x_min,y_min,x_max,y_max,owner"
foreach net [dict keys $net_volts] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $shapes "$net,wire,[[$box getTechLayer] getName],,,[microns $box],[$box getWireShapeType]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set layers {}
      set cuts 0
      lassign [$box getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        set via_layer [$via_box getTechLayer]
        if {[$via_layer getType] eq "CUT"} {
          incr cuts
          continue
        }
        lappend layers [$via_layer getRoutingLevel] [$via_layer getName]
        puts $shapes "$net,wire,[$via_layer getName],,,[microns $via_box $via_x $via_y],VIA"
      }
      set layers [lsort -integer -stride 2 -index 0 $layers]
      puts $shapes "$net,via,[lindex $layers 1],[lindex $layers end],$cuts,[microns $box],[$box getWireShapeType]"
    }
  }
}

# MACRO AND PAD SUPPLY PINS
# The solver takes the supply pins of the macros and of the pad ring as conductors, the ring's
# rails included, so their shapes are judged like the grid's.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind pin
  } elseif {[$master isPad]} {
    set kind padpin
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni [dict keys $net_volts]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        puts $shapes "[[$iterm getNet] getName],$kind,[[$box getTechLayer] getName],,,[microns $rect],[$iterm getName]"
      }
    }
  }
}
close $shapes

# REGIONS
set regions [open $out/regions.csv w]
puts $regions "name,kind,x_min,y_min,x_max,y_max"
puts $regions "core,core,[microns [$block getCoreArea]]"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $regions "[$inst getName],macro,[microns [$inst getBBox]]"
    incr macros
  }
}

# The reserved square is the placement blockage in the northeast core corner.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box xMax] - [$core xMax]) < $dbu && abs([$box yMax] - [$core yMax]) < $dbu} {
    puts $regions "reserved,reserved,[microns $box]"
  }
}
close $regions

# STATIC DROP AND CURRENTS
dict for {net volts} $net_volts {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -enable_em -em_outfile $out/$net.current.csv \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}

# RUN FIGURES
set figures [open $out/run.csv w]
puts $figures "key,value"
puts $figures "load,$load"
puts $figures "database,[file normalize $database]"
puts $figures "commit,[expr {[info exists ::env(IR_COMMIT)] ? $::env(IR_COMMIT) : {unknown}}]"
puts $figures "activity,[file normalize $activity]"
puts $figures "scale,$scale"
puts $figures "supply_v,$supply"
puts $figures [format "core_power_w,%.6e" $core_power]
puts $figures [format "macro_power_w,%.6e" $macro_power]
puts $figures [format "pad_power_w,%.6e" $pad_power]
puts $figures "macros,$macros"
puts $figures "parasitics,$parasitics"
puts $figures "routed_nets,$routed_nets"
puts $figures "clock_tree_nets,$tree_nets"
puts $figures "unannotated_drivers,$unannotated_drivers"
puts $figures [format "clock_net_switching_w,%.6e" $clock_switching]
puts $figures [format "data_net_switching_w,%.6e" $data_switching]
puts $figures "signoff_power,[expr {[info exists ::env(IR_SIGNOFF_POWER)] ? $::env(IR_SIGNOFF_POWER) : {}}]"
puts $figures "activity_nets,$nets"
puts $figures "unknown_nets,$unknown_nets"
puts $figures "floating_supply_pins,[llength $floating]"
puts $figures "floating_examples,[join [lrange $floating 0 5] { }]"
close $figures
