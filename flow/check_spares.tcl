set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/spare_cells.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc result {name ok detail} {
  puts [format "%-18s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    set ::failed 1
  }
}

proc um_of {value} {
  format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SPARE CELLS BY CLUSTER
set kinds [lsort -unique [concat tie_low tie_high [lmap {master count} [concat {*}[dict values $::spare_mixes]] {
  regsub {^sg13g2_} $master {}
}]]]
set pattern "^spare_(.+)_([join $kinds |])_\\d+\$"
set clusters [dict create]
set spares {}
set ties {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $pattern $name -> cluster kind]} {
    lappend unnamed $name
    continue
  }
  dict lappend clusters $cluster $inst
  if {[string match tie_* $kind]} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}
result spare_names [expr {![llength $unnamed]}] "[llength $unnamed] spare_* cells of no cluster [lrange $unnamed 0 2]"
set wanted [expr {round(0.9 * $::env(ECO_SPARE_CELLS))}]
result spare_count [expr {[llength $spares] >= $wanted}] \
  "[llength $spares] spare cells and [llength $ties] ties in [dict size $clusters] clusters, at least $wanted wanted"

# PLACES
set keepouts [spare_keepouts]
set core [$block getCoreArea]
set misplaced {}
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] eq "NONE" || [spare_overlaps $outline $keepouts] ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misplaced [$inst getName]
  }
}
result spare_places [expr {![llength $misplaced]}] \
  "[llength $misplaced] spare cells unplaced, outside the core or on a macro, halo, blockage, corridor or the reserved square [lrange $misplaced 0 2]"

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set widest 0
set widest_cluster ""
dict for {cluster insts} $clusters {
  lassign [mean_place $insts] x y
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance > $widest} {
      set widest $distance
      set widest_cluster $cluster
    }
  }
}
result spare_spread [expr {$widest <= 100 * $dbu}] "farthest cell [um_of $widest] um from its cluster's mean ($widest_cluster), at most 100 um"

# TIES
# Each input of a spare cell is on a tie of its own cluster: RESET_B high, every other input low.
# Outputs are left unconnected, and a tie drives at most the fanout limit.
set loose {}
set wired {}
foreach inst $spares {
  regexp $pattern [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend wired [$inst getName]/[[$iterm getMTerm] getName]
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set level [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "high" : "low"}]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
    }
    if {![string match spare_${cluster}_tie_${level}_* $driver]} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
result spare_inputs [expr {![llength $loose]}] "[llength $loose] spare inputs not on a tie of the right level in their cluster [lrange $loose 0 2]"
result spare_outputs [expr {![llength $wired]}] "[llength $wired] spare outputs connected [lrange $wired 0 2]"
set crowded {}
foreach tie $ties {
  set net ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL" || [$net getITermCount] - 1 > $::spare_fanout || [$net getITermCount] < 2} {
    lappend crowded [$tie getName]
  }
}
result spare_ties [expr {![llength $crowded]}] "[llength $crowded] ties with no load or over $::spare_fanout loads [lrange $crowded 0 2]"

# CLUSTERS AT THE CORRIDOR MOUTHS AND IN THE HOST BAND
set missing {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  set fence [lindex [$region getBoundaries] 0]
  set name mouth_[$region getName]
  if {![dict exists $clusters $name]} {
    lappend missing $name
    continue
  }
  lassign [mean_place [dict get $clusters $name]] x y
  set distance [expr {abs([$fence xMin] - $x) + abs(([$fence yMin] + [$fence yMax]) / 2.0 - $y)}]
  if {$x > [$fence xMin] || $distance > 60 * $dbu} {
    lappend missing "$name at [um_of $distance] um"
  }
}
result spare_mouths [expr {![llength $missing]}] "corridor mouths without a cluster within 60 um west of them: [join $missing {, }]"

set host_box {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_HOST_REGS).* [$inst getName]] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  if {![llength $host_box]} {
    set host_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $host_box lx ly ux uy
  set host_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
    [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
}
lassign $host_box lx ly ux uy
set inside 0
if {[dict exists $clusters host]} {
  lassign [mean_place [dict get $clusters host]] x y
  set inside [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}
result spare_host $inside "host cluster inside the band of $::env(ECO_HOST_REGS) ([um_of $lx] [um_of $ly] [um_of $ux] [um_of $uy] um)"

# METAL REVISION TIES
# Every pair is kept, stands side by side in the host band, and drives its bit from one cell only.
set highs {}
set lows {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_REVISION_TIES) [$inst getName]]} continue
  switch [[$inst getMaster] getName] {
    sg13g2_tiehi { lappend highs [$inst getName] }
    sg13g2_tielo { lappend lows [$inst getName] }
  }
}
set bits $::env(ECO_REVISION_BITS)
result revision_ties [expr {[llength $highs] == $bits && [llength $lows] == $bits}] \
  "[llength $highs] high and [llength $lows] low ties match $::env(ECO_REVISION_TIES), $bits of each wanted"
set faults {}
set margin [expr {20 * $dbu}]
foreach high_name [lsort -dictionary $highs] low_name [lsort -dictionary $lows] {
  if {$high_name eq "" || $low_name eq ""} break
  set high [$block findInst $high_name]
  set low [$block findInst $low_name]
  set driving 0
  foreach inst [list $high $low] {
    set box [$inst getBBox]
    if {[$box xMin] < $lx - $margin || [$box xMax] > $ux + $margin || [$box yMin] < $ly - $margin || [$box yMax] > $uy + $margin} {
      lappend faults "[$inst getName] outside the host band"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
        incr driving
      }
    }
  }
  set gap [expr {abs([[$high getBBox] xCenter] - [[$low getBBox] xCenter]) + abs([[$high getBBox] yCenter] - [[$low getBBox] yCenter])}]
  if {$gap > 10 * $dbu} {
    lappend faults "[$high getName] [um_of $gap] um from its pair"
  }
  if {$driving != 1} {
    lappend faults "[$high getName] pair drives from $driving cells"
  }
}
result revision_pairs [expr {![llength $faults]}] "[llength $faults] faults: [join [lrange $faults 0 2] {; }]"

if {$failed} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
