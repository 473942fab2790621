set block [ord::get_db_block]
set ::eco_new_insts {}
set ::eco_touched_nets {}
set ::eco_tree_loads {}

proc new_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::eco_new_insts $name
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_touched_nets $name
  return $net
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::eco_touched_nets [$net getName]
}

proc free_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  lappend ::eco_touched_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# METAL REVISION 0x13
# Each bit has its own pair of ties. The chosen tie enters the D input of an AGC level register
# through an AND with the high tie or an OR with the low one, which leaves the function as it was.
set revision 0x13
for {set bit 0} {$bit < 8} {incr bit} {
  set high [new_cell "u_core.u_regs.u_revision.gen_bit\\\[$bit\\\].u_rev_hi" sg13g2_tiehi]
  set low [new_cell "u_core.u_regs.u_revision.gen_bit\\\[$bit\\\].u_rev_lo" sg13g2_tielo]
  set high_net [new_net "u_core.u_regs.u_revision.tie_high\\\[$bit\\\]"]
  set low_net [new_net "u_core.u_regs.u_revision.tie_low\\\[$bit\\\]"]
  join_pin $high L_HI $high_net
  join_pin $low L_LO $low_net

  set register [$block findInst "u_core.u_regs.agc_level\\\[[expr {$bit + 8}]\\\]\$_DFF_PN0_"]
  set data [[$register findITerm D] getNet]
  free_pin $register D
  if {($revision >> $bit) & 1} {
    set gate [new_cell eco_revision_$bit sg13g2_and2_1]
    join_pin $gate B $high_net
  } else {
    set gate [new_cell eco_revision_$bit sg13g2_or2_1]
    join_pin $gate B $low_net
  }
  join_pin $gate A $data
  set output [new_net eco_revision_net_$bit]
  join_pin $gate X $output
  join_pin $register D $output
}

# BUFFER TO INVERTER PAIR
set buffer [$block findInst load_slew83372]
set input [[$buffer findITerm A] getNet]
set output [[$buffer findITerm X] getNet]
lappend ::eco_touched_nets [$input getName] [$output getName]
odb::dbInst_destroy $buffer
set first [new_cell eco_inverter_0 sg13g2_inv_2]
set second [new_cell eco_inverter_1 sg13g2_inv_2]
set middle [new_net eco_inverter_net_0]
join_pin $first A $input
join_pin $first Y $middle
join_pin $second A $middle
join_pin $second Y $output

# NEW REGISTERS ON THE TREES
# One in the host registers behind the AGC gate and one in the golden_a wrapper behind its
# command gate. Each clock and reset pin starts on the root net of its tree.
foreach {name data clock reset} {
  u_core.u_regs.layout_test_register eco_revision_net_2 _000597_ _015353_
  u_core.u_golden_a.layout_test_register net86915 _000609_ _023336_
} {
  set register [new_cell $name sg13g2_dfrbpq_1]
  join_pin $register D [$block findNet $data]
  join_pin $register CLK [$block findNet $clock]
  join_pin $register RESET_B [$block findNet $reset]
  lappend ::eco_tree_loads [list $name CLK $clock] [list $name RESET_B $reset]
}

set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
