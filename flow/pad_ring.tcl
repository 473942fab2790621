# PAD ORDER
# West and east run south to north, south and north run west to east.
set west {
  u_pad_fe_i_sign_0 u_pad_fe_i_mag_0 u_pad_fe_q_sign_0 u_pad_fe_q_mag_0
  u_pad_fe_i_sign_1 u_pad_fe_i_mag_1 u_pad_fe_q_sign_1 u_pad_fe_q_mag_1
  u_pad_vdd_0 u_pad_vss_0
  u_pad_fe_i_sign_2 u_pad_fe_i_mag_2 u_pad_fe_q_sign_2 u_pad_fe_q_mag_2
  u_pad_fe_i_sign_3 u_pad_fe_i_mag_3 u_pad_fe_q_sign_3 u_pad_fe_q_mag_3
}
set south {
  u_pad_clk_samp u_pad_vdd_1 u_pad_vss_1
  u_pad_iovdd_0 u_pad_iovss_0 u_pad_fe_agc_0 u_pad_fe_agc_1
  u_pad_iovdd_1 u_pad_iovss_1 u_pad_fe_agc_2 u_pad_fe_agc_3 u_pad_epoch
  u_pad_iovdd_2 u_pad_iovss_2 u_pad_rst_n u_pad_vdd_2 u_pad_vss_2 u_pad_clk_core
}
set east {
  u_pad_vdd_3 u_pad_vss_3 u_pad_iovdd_3 u_pad_iovss_3 u_pad_clk_spi u_pad_spi_cs_n
  u_pad_vdd_4 u_pad_vss_4 u_pad_spi_mosi u_pad_spi_miso u_pad_iovdd_4 u_pad_iovss_4
  u_pad_irq u_pad_fault u_pad_iovdd_5 u_pad_iovss_5 u_pad_iovdd_6 u_pad_iovss_6
}
set north {
  u_pad_test_mode u_pad_scan_en u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2
  u_pad_vdd_5 u_pad_vss_5 u_pad_scan_in_3 u_pad_scan_in_4 u_pad_scan_in_5
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_scan_out_4
  u_pad_scan_out_5 u_pad_iovdd_7 u_pad_iovss_7
}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# PADS
place_pads -row IO_WEST {*}$west
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_EAST {*}$east
place_pads -row IO_NORTH {*}$north
place_corners sg13g2_Corner

# Fillers keep supply pads from abutting their neighbours, which some of the kit's supply pads
# do not allow.
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
