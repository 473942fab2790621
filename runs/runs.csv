run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
2026-12-22-synthesis-spi-cs,synthesis,-33.30,,,,,2988923,estimate by synthesis; spi_cs_n timed through its core synchronizer against a 40 ns input delay
2026-12-22-synthesis-spi-cs,synthesis,-0.29,-600.7,,,,2984271,after the spi_cs_n bound; area includes pads and macros
2026-12-22-first-chip-placement,global placement,-326.89,-5205292.2,,0.0953,,2148451,no buffering yet (scan_en 13703 pins); cells 1505956 um2 and macros 642495 um2; floorplan check passes
2026-12-22-first-chip-placement,repair_design (3_4),-8.95,-3754.0,,,,,12316 buffers added; run by hand after make place
2026-12-22-constraints-early,early sign-off on the placed DEF,,,,,,,constrained and exceptions pass in all modes; sdc fails on port entries missing from the limits
2026-12-22-channel-count,synthesis,,,,,,1629602,12 channels 81349 cells 13695 registers; 8 channels 62452 cells 10223 registers; NUM_CHANNELS set to 8
