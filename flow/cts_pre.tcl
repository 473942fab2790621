# SRAM CLOCK PINS
# The tree builder clocks the macros last, where their read stage needs them early. Their clock pins,
# the BIST port's too, leave the net here and join the finished tree ahead of the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[[$inst findITerm A_CLK] getNet] getName]]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
