set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  dict set scan_twin {*}[split $pair :]
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# SWAP FLOPS FOR SCAN FLOPS
# The scan twin has the same pins plus SCD and SCE, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
