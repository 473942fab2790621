# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set names {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set suffix [dict get $names $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $platform/lib/sg13g2_io_[dict get $suffix io].lib
foreach line [split [exec grep {^export SRAM_MACROS} $::env(FLOW_CONFIG)] \n] {
  foreach macro [lrange $line 3 end] {
    read_liberty $sram/${macro}_[dict get $suffix sram].lib
  }
}
