read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# NETLIST
# Cover cells such as the bond pads have no simulation model and are left out.
set covers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isCover]} {
      lappend covers [$master getName]
    }
  }
}
write_verilog -remove_cells $covers $::env(PLACED_NETLIST)

# SCAN FLOPS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# CHAIN LENGTHS
# A cell with one signal input and one signal output is a buffer, an inverter or a delay cell,
# which repair and hold fixing may put into a scan path. Hold fixing put nine delay cells between
# scan_in[0] and its first flop in the release 1.2 layout, one more than the walk once allowed, so
# it now follows up to 32.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Scan inputs and scan output pads that a net reaches, directly or through repeaters.
proc scan_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match u_pad_scan_out_* [$inst getName]]} {
      lappend loads $iterm
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $loads
}

# Each chain is followed from its scan input pad to its scan output pad. A chain that forks,
# ends early, loops or reaches another chain's pad stops the walk.
set lengths {}
set chain 0
while {[set pad_in [$block findInst u_pad_scan_in_$chain]] ne "NULL"} {
  set net [[$pad_in findITerm p2c] getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net 32]
    if {[llength $loads] != 1 || $length > $scan_flops} {
      utl::error FLW 930 "scan chain $chain: [llength $loads] scan loads on net [$net getName] after $length flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match u_pad_scan_out_* [$inst getName]]} {
      if {[$inst getName] ne "u_pad_scan_out_$chain"} {
        utl::error FLW 931 "scan chain $chain ends at [$inst getName]"
      }
      break
    }
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 932 "scan chain $chain: open output after $length flops"
    }
  }
  puts "scan chain $chain: $length flops"
  lappend lengths $length
  incr chain
}

set chained [tcl::mathop::+ 0 {*}$lengths]
if {$chain == 0 || $chained != $scan_flops} {
  utl::error FLW 933 "$chained of $scan_flops scan flops are on the $chain chains"
}

set plusargs [open $::env(CHAIN_LENGTHS) w]
set chain 0
foreach length $lengths {
  puts $plusargs "+chain_length_$chain=$length"
  incr chain
}
close $plusargs
