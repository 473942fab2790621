set failures 0
proc result {name ok text} {
  puts [format "%-22s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# UNMATCHED CONSTRAINTS
# Every object query of the SDC that finds nothing is only a warning, so the reader's own output is
# kept and searched for those warnings.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set unmatched {}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING} $line] && [regexp {not found|does nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
result unmatched_objects [expr {![llength $unmatched]}] "[llength $unmatched] queries or constraints match nothing"
foreach line [lrange $unmatched 0 9] {
  puts "    $line"
}

# UNCONSTRAINED ENDPOINTS
# The spare flops' clock pins are tied low by design, so a list of unclocked pins that names only
# spare cells is not a finding. Any other pin in that list is.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set findings {}
set spare_pins 0
foreach block_text [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $setup_log] {
  set lines [split $block_text \n]
  set pins [lmap line [lrange $lines 1 end] { string trim $line }]
  set others [lsearch -all -inline -not -glob $pins spare_*]
  if {[regexp {unclocked} [lindex $lines 0]] && [llength $pins] && ![llength $others]} {
    incr spare_pins [llength $pins]
    continue
  }
  lappend findings [lindex $lines 0]
}
puts "    $spare_pins unclocked pins of spare flops, tied low"
result unconstrained [expr {![llength $findings]}] "[llength $findings] warnings from the constraint check"
foreach line [lrange [split [string trim $setup_log] \n] 0 19] {
  puts "    $line"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "$name in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend bad "$name off the site and row grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros [expr {[llength $macros] && ![llength $bad]}] "[llength $macros] macros, [llength $bad] faults"
foreach fault [lrange $bad 0 9] {
  puts "    $fault"
}

# SUPPLY PINS
# Pads and pad spacers carry both rings and name their pins after the nets. Every other cell and
# macro has its power pins on VDD and its ground pins on VSS.
set floating {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pad [string match PAD* [$master getType]]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    if {$pad} {
      set want [string toupper [[$iterm getMTerm] getName]]
    } else {
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
  }
}
result supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins off their net"
foreach pin [lrange $floating 0 9] {
  puts "    $pin"
}

# POWER GRID
# Before detailed placement the cells stand off their rows, and their rails would show as loose
# shapes. The grid is therefore checked as at the floorplan, and the cells by their pins above.
foreach net {VDD VSS} {
  set grid_log ""
  set status [catch {tee -quiet -variable grid_log [list check_power_grid -net $net -floorplanning]} message]
  set shapes [regexp -all -line {Unconnected} $grid_log]
  result grid_$net [expr {!$status && !$shapes}] [expr {$status ? "$shapes unconnected shapes, $message" : "$shapes unconnected shapes"}]
}

# VERDICT
if {$failures} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
