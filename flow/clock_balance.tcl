source [file join [file dirname [info script]] sink_helpers.tcl]

# CLOCK TOP ON ROUTED WIRES
# The top of the tree is balanced on placement estimates (clock_top.tcl), but the branches in the
# corridors route longer than estimated: on trial x45 the wrappers' branches came 0.4 ns after
# the rest once routed (3.05 to 3.18 ns against 2.57 to 2.70 ns). On the extracted wires each
# buffer of the top that drives branches takes again, among five drives, the one that brings its
# branches' registers nearest the mean of all registers, twice over. The resized buffers' nets
# are routed again with the round's other changes.
proc balance_clock_top {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  # Branches: the loads of the top's buffers and of the root's net that are no top buffer.
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_top* $name] && ![regexp {^clock_trunk_[0-9]+$} $name]} continue
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_top* [$load getName]] || [regexp {^clock_trunk_} [$load getName]]} continue
      if {[string match sg13g2_mux2_* [[$load getMaster] getName]]} continue
      dict lappend drivers $name $load
    }
  }
  set registers [dict create]
  dict for {name loads} $drivers {
    foreach load $loads {
      dict set registers [$load getName] [branch_registers $load]
    }
  }
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set pass 0} {$pass < 2} {incr pass} {
    set means [lmap {name pins} $registers { mean_arrival $pins }]
    set aim [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    dict for {name loads} $drivers {
      if {![string match clkbuf_top* $name]} continue
      set driver [$block findInst $name]
      set best {}
      foreach size $sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set slew 0.0
        foreach load $loads {
          foreach iterm [$load getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq [[$driver findITerm X] getNet]} {
              set slew [expr {max($slew, [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max])}]
            }
          }
        }
        if {$slew > 0.35 && $size ne "sg13g2_buf_16"} continue
        set error 0.0
        foreach load $loads {
          set error [expr {$error + pow([mean_arrival [dict get $registers [$load getName]]] - $aim, 2)}]
        }
        if {![llength $best] || $error < [lindex $best 1]} {
          set best [list $size $error]
        }
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    set means [lmap {name pins} $registers { mean_arrival $pins }]
    utl::info FLW 983 [format "clock top on routed wires, pass %d: branch means %.3f to %.3f ns" $pass \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  set_case_analysis 0 [get_ports test_mode]
}
