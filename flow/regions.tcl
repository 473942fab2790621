set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set density 0.6

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# GUIDE MEMBERSHIP
# Registers and named cells keep their module path, joined by dots. Gates made by synthesis have no
# path, so each joins the guide that most of its nets lead to, over a few rounds.
set ::guide_of [dict create]
proc label {insts guide} {
  foreach inst $insts {
    dict set ::guide_of $inst $guide
  }
}
proc named {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "u_core.$prefix.*" $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc input_guides {inst} {
  set guides {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![dict exists $::guide_of $driver]} {
      return {}
    }
    lappend guides [dict get $::guide_of $driver]
  }
  lsort -unique $guides
}

# A gate whose every input comes from one corridor joins it, since that can only cut the nets that
# leave through the mouth. Wide nets count too: synthesis buffers a wrapper's read_issued to its 64
# DOUT enable gates, and with those nets left out the gates joined the engine.
proc grow_corridors {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $::guide_of $inst] || ![[$inst getMaster] isCore]} continue
      set guides [input_guides $inst]
      if {[llength $guides] == 1 && [string match corridor_* $guides]} {
        dict set added $inst $guides
      }
    }
    set ::guide_of [dict merge $::guide_of $added]
  }
}

# Any other gate joins the guide that at least two thirds of its nets' votes lead to. A gate
# between two guides stays free, so that placement can put it between them: the store's command
# logic for host accesses, whose nets led to the host registers two to one, was held in the host
# guide, and its path from the store ran 1.2 mm north and back south to the loop state corridor
# (0.84 ns on one net of 472 fF at global route).
proc spread_labels {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $::guide_of $inst] || ![[$inst getMaster] isCore]} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $::guide_of $neighbour] && ![string match corridor_* [dict get $::guide_of $neighbour]]} {
            dict incr votes [dict get $::guide_of $neighbour]
          }
        }
      }
      if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        set total [tcl::mathop::+ {*}[dict values $votes]]
        if {3 * [lindex $ranked 1] >= 2 * $total} {
          dict set added $inst [lindex $ranked 0]
        }
      }
    }
    set ::guide_of [dict merge $::guide_of $added]
  }
}
proc members {guide} {
  set found {}
  dict for {inst name} $::guide_of {
    if {$name eq $guide && [[$inst getMaster] isCore]} {
      lappend found $inst
    }
  }
  return $found
}
proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  return $total
}
proc make_guide {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set fill [expr {[area_of $insts] / (double($ux - $lx) * ($uy - $ly))}]
  utl::info FLW 950 [format "guide %s: %d cells, %.0f x %.0f um at %.0f %.0f, %.0f%% full" $name [llength $insts] \
    [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {100 * $fill}]]
}

# MACROS
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_core\.(\w+)\.gen_macro\.u_sram$} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
set column_west $core_ux
set column_top $core_ly
foreach wrapper {u_loop_state_a u_loop_state_b u_golden_a u_golden_b u_dump_mem u_ref_state u_event_log} {
  set box [[dict get $srams $wrapper] getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_top [expr {max($column_top, [$box yMax])}]
}
set banks_bottom $core_uy
set banks_west $core_ux
foreach wrapper {u_meas_bank0 u_meas_bank1} {
  set box [[dict get $srams $wrapper] getBBox]
  set banks_bottom [expr {min($banks_bottom, [$box yMin])}]
  set banks_west [expr {min($banks_west, [$box xMin])}]
}
set pairs {
  u_loop_state_a {u_loop_state_b}
  u_golden_a {u_golden_b}
  u_dump_mem {u_ref_state u_event_log}
}

# MEMBERS
foreach {lower uppers} $pairs {
  label [named [concat $lower $uppers]] corridor_$lower
  foreach wrapper [concat $lower $uppers] {
    label [list [dict get $srams $wrapper]] corridor_$lower
  }
}
label [named {u_engine u_ref u_store u_gather}] engine
label [named {u_regs u_spi u_mbist u_meas u_events}] host
label [list [dict get $srams u_meas_bank0] [dict get $srams u_meas_bank1]] host
label [named u_frontend] frontend
set channels 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.gen_channel\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> index]} {
    set channels [expr {max($channels, $index + 1)}]
  }
}
set rows 4
set columns [expr {($channels + $rows - 1) / $rows}]
for {set channel 0} {$channel < $channels} {incr channel} {
  label [named [list "gen_channel\\\[$channel\\\]"]] channel_$channel
}
grow_corridors 8
spread_labels 4
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $::guide_of $inst]} {
    incr loose
  }
}
utl::info FLW 951 "$loose cells follow no guide"

# CORRIDORS
# Each corridor holds its macros' wrappers: output registers, hold buffers and BIST compare. It is
# a fence, so that only the wrappers' own interface nets leave through its west end. As a plain
# guide it took other logic too, and the golden mouth carried 90% of its tracks.
foreach {lower uppers} $pairs {
  set low [[dict get $srams $lower] getBBox]
  set up [[dict get $srams [lindex $uppers 0]] getBBox]
  make_guide corridor_$lower [list [$low xMin] [$low yMax] $core_ux [$up yMin]] [members corridor_$lower]
  [$block findRegion corridor_$lower] setRegionType EXCLUSIVE
}

# LOOP ENGINE
# The engine, reference loop, state store and dump gather stand west of the column, along its height.
set engine [members engine]
set engine_width [expr {round([area_of $engine] / $density / ($column_top - $core_ly))}]
set engine_lx [expr {$column_west - [um 10] - $engine_width}]
make_guide engine [list $engine_lx $core_ly [expr {$column_west - [um 10]}] $column_top] $engine

# HOST AND MEASUREMENTS
# Registers, SPI, MBIST, measurement writer and event logger fill the band between the column and
# the banks, from the reserved square westward.
set host [members host]
set host_ux [expr {$core_ux - [um $::env(RESERVED_SQUARE)]}]
set host_ly [expr {$column_top + [um 10]}]
set host_uy [expr {$banks_bottom - [um 10]}]
set host_width [expr {round([area_of $host] / $density / ($host_uy - $host_ly))}]
set host_lx [expr {$host_ux - $host_width}]
make_guide host [list $host_lx $host_ly $host_ux $host_uy] $host

# SAMPLE FRONT END
# Next to the sample pads, mid-way up the west edge.
set frontend [members frontend]
set frontend_height [expr {($core_uy - $core_ly) / 3}]
set frontend_width [expr {round([area_of $frontend] / $density / $frontend_height)}]
set frontend_ly [expr {$core_ly + $frontend_height}]
make_guide frontend [list $core_lx $frontend_ly [expr {$core_lx + $frontend_width}] [expr {$frontend_ly + $frontend_height}]] $frontend

# CHANNELS
# Four rows between the front end and the engine, channel 0 in the south-west, as many columns as
# the channel count needs.
set field_lx [expr {$core_lx + $frontend_width + [um 10]}]
set field_ux [expr {$engine_lx - [um 10]}]
set field_uy [expr {$host_lx < $field_ux ? $host_ly - [um 10] : $core_uy}]
set slot_width [expr {($field_ux - $field_lx) / $columns}]
set slot_height [expr {($field_uy - $core_ly) / $rows}]
set gap [um 5]
for {set channel 0} {$channel < $channels} {incr channel} {
  set insts [members channel_$channel]
  if {![llength $insts]} continue
  set lx [expr {$field_lx + ($channel % $columns) * $slot_width + $gap}]
  set ly [expr {$core_ly + ($channel / $columns) * $slot_height + $gap}]
  make_guide channel_$channel [list $lx $ly [expr {$lx + $slot_width - 2 * $gap}] [expr {$ly + $slot_height - 2 * $gap}]] $insts
}
