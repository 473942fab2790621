run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
2026-12-22-synthesis-spi-cs,synthesis,-33.30,,,,,2988923,estimate by synthesis; spi_cs_n timed through its core synchronizer against a 40 ns input delay
2026-12-22-synthesis-spi-cs,synthesis,-0.29,-600.7,,,,2984271,after the spi_cs_n bound; area includes pads and macros
2026-12-22-first-chip-placement,global placement,-326.89,-5205292.2,,0.0953,,2148451,no buffering yet (scan_en 13703 pins); cells 1505956 um2 and macros 642495 um2; floorplan check passes
2026-12-22-first-chip-placement,repair_design (3_4),-8.95,-3754.0,,,,,12316 buffers added; run by hand after make place
2026-12-22-constraints-early,early sign-off on the placed DEF,,,,,,,constrained and exceptions pass in all modes; sdc fails on port entries missing from the limits
2026-12-22-channel-count,synthesis,,,,,,1629602,12 channels 81349 cells 13695 registers; 8 channels 62452 cells 10223 registers; NUM_CHANNELS set to 8
2026-12-22-placement-timing,placement,-0.830,-35.4,,,,,8 channels; repair at placement on a wire-length placement
2026-12-22-placement-timing,placement,-0.360,-1.1,,,,,timing-driven global placement; only SRAM read stages fail
2026-12-22-placement-timing,placement,0.206,0.0,,,,,footprints free; SRAM clock advance as ideal latency before the tree
2026-12-22-placement-timing,placement,0.374,0.0,,,,,reset and scan_en buffer trees
2026-12-22-placement-timing,placement,0.237,0.0,,,,1928449,trees only as deep as needed; cells 1285954 um2 and macros 642495 um2
2026-12-22-clock-tree,clock tree,-0.889,-21.9,0.03,,,,SRAMs clocked last by the tree builder
2026-12-22-clock-tree,clock tree,-0.787,-43.9,0.06,,,,SRAM taps; pre-tree latency left on A_CLK
2026-12-22-clock-tree,clock tree,0.385,0.0,0.10,,,,latency removed once the tree is built
2026-12-22-clock-tree,clock tree,0.04,0.0,0.10,,,,with the final buffer trees; 89 hold buffers
2026-12-22-global-route,global route,,,,88335,,,Metal2 adjustment 0.65; repair added 13195 noise buffers; GRT-0232
2026-12-22-global-route,global route,,,,24837,,,adjustments 0.3 and 0.15; GRT-0232 after repair_design
2026-12-22-global-route,global route,,,,85451,,,pair gaps blocked and mouths at full capacity; repair_design added 5096 buffers; GRT-0232
2026-12-22-global-route,global route,-5.158,-367.6,-0.42,10184,,,same without repair; no gcell edge short of tracks
2026-12-22-global-route,global route,,,,20274,,,corridors 200 um; one gcell edge short; GRT-0116
2026-12-22-global-route,global route,-5.790,-448.0,-1.79,14282,,,corridors 170 um and host band to the west edge; placement -1.47
2026-12-22-global-route,global placement,,,,,,,gates without guides: GPL-0301 at 149% outside the guides
2026-12-22-supply-drop-current,clock tree (4_cts),,,,,,,static drop at 1.25x: workload VDD 4.97 mV VSS 2.62 mV; MBIST groups at most VDD 5.17 mV VSS 2.96 mV; worst current 0.10 of 60% DC limit; estimates before routing
2026-12-22-first-route,placement,-0.150,-0.2,,,,1920272,new RTL (64127 cells; 10812 registers); corridors back at 140 um; cells 1277777 um2 and macros 642495 um2
2026-12-22-first-route,global route,-6.539,-27.0,-0.70,10781,,,adjustments 0.2 and 0.1; setup repair on global routes; two gcell edges short; -allow_congestion
2026-12-22-first-route,finish,-2.37,-18.08,-0.34,,0,,routed and filled with seal ring; 52 setup and 19 hold violators; A_BIST_CLK left on the register tree
2026-12-22-first-route,finish,-1.75,-42.28,0.04,11159,0,,BIST clocks on the taps; 95 setup and 0 hold violators; 0 antenna violations; views written
2026-12-23-first-signoff,sign-off of the first routed layout,-2.619,-127.9,-0.117,,429,1331600,setup and recovery (func/mbist slow) and shift hold miss; SRAM clocks of golden_b and dump_mem behind a clock gate; LVS clean
2026-12-23-ungated-taps,detailed route,,,,,15,,SRAM clock taps on the ungated tree; 15 router violations at one corridor mouth; no GDS
2026-12-23-first-make-signoff,global route,0.17,0.0,-0.30,1594,,,commit 6025cff; one SRAM wrapper with local BIST register and reset; pad ports against the pin edge
2026-12-23-first-make-signoff,sign-off (stopped in DRC),-0.220,-0.6,-2.344,,,1303429,setup and recovery func slow; hold shift slow on the sample inputs; 215 capacitance misses (165 SRAM A_DOUT); LVS and mutants pass
2026-12-23-dout-beside-pins,global route,-1.33,-13.9,0.07,4302,,,commit f062c1c; DOUT registers beside their pins; SRAM-net and hold repair at global route
2026-12-23-dout-beside-pins,sign-off,-1.731,-14.3,-1.323,,0,1335520,hold closed in func; setup and recovery worse; 68 capacitance misses
2026-12-23-dout-by-placer,global route,-0.43,-2.8,0.07,1887,,,commit 95a30a9; DOUT registers left to the placer
2026-12-23-dout-by-placer,sign-off (stopped in DRC),-0.341,-3.9,-1.554,,,1317015,setup better; clock tree 1.65 ns spread and 3.56 ns insertion; sign-off clock check fails in shift
2026-12-23-release,sign-off of commit 9099661 (stopped in the extra DRC rules),-1.731,-14.3,-1.323,,,1335520,same layout as the release run; extra rules still running after 75 minutes
2026-12-23-release,global route,-1.33,-13.9,0.07,4302,,,commit c86adcf (flow of f062c1c); routed database identical to the fourth run's (9099661)
2026-12-23-release,sign-off,-1.731,-14.3,-1.323,,,1335520,see runs/2026-12-23-release.rst; extra DRC rules left out
2026-12-23-closure,global route (base; 8 threads),-0.76,-7.7,0.02,4143,11,,flow of fc07c88; mouths 95/126/140%; 11 Metal1 shorts at the 256x32 macros' south edges
2026-12-23-closure,sign-off (base; timing and layout groups),-1.870,-121.0,-0.095,,,,313 setup endpoints; 355 slew and 161 capacitance pins over; drop 3.13% on VDD; crossings pass
2026-12-23-closure,global route (x24; 8 threads),-0.59,-2.3,0.02,1166,0,,cells joined to the corridor they serve; mouths 57/63/77%
2026-12-23-closure,sign-off (x24; timing layout logic),-0.528,-5.5,,,,,31 setup endpoints; 20 slew and 10 capacitance pins; 202 NW.b1 items (decks)
2026-12-23-closure,global route (x25; 4 threads),-1.00,-2.3,0.05,1297,0,,join decided per cluster; mouths 64/69/74%
2026-12-23-closure,sign-off (x25; timing),-0.712,-10.0,-0.150,,,,shift hold from scan_en at the fast corner; 4 slew and 24 capacitance pins
2026-12-23-closure,sign-off (x30; all groups but function),-1.152,-27.9,,,,,2.4 um halo; drc passes; lvs passes; recovery -0.226 ns
2026-12-23-closure,global route (x31; 8 threads),-0.17,-0.17,0.07,1277,0,,scan enable pad buffer; the release layout
2026-12-23-closure,sign-off (x31; all groups but function),-0.674,-6.3,0.075,,0,1406566,22 slew and 44 capacitance pins; drc and lvs pass; clock report passes
2026-12-23-closure,ECO on x31 (sign-off timing),-0.829,-10.5,,,,,slew 8 and capacitance 33 pins; not in the flow
2026-12-23-eco-closure,global route (x32; 8 threads),-0.27,-2.28,0.06,1787,0,,SRAM output loads beside their pins; root buffers on logic-driven trees
2026-12-23-eco-closure,sign-off (x32; timing and routing),-0.057,-0.09,0.087,,0,1412100,ECO of d30af88 in the flow; 1 slew and 1 capacitance pin (2 in shift)
2026-12-23-eco-closure,sign-off (x33; timing and routing),0.015,0.0,0.087,,0,1412100,ECO of 611fc46 on x32's routed database; no pin over a limit
2026-12-23-release-1.1,make signoff (857de89; 8 threads),0.015,0.0,0.087,1787,0,1412077,SIGNOFF PASS; 30 checks passed; every own check passed
2026-12-24-power-recovery,global route (x40; 6 threads),-1.119,-24.6,,1510,,,gated RTL with the release 1.1 flow; tree builder root 2 mm from the pad
2026-12-24-power-recovery,sign-off (x41; power and timing),0.034,0.0,0.014,1172,0,,41.36 mW; 4 pins over a limit at the rst_n pad
2026-12-24-power-recovery,global route (x43; 6 threads),-1.224,-27.0,,910,,,bridging gates free of the guides
2026-12-24-power-recovery,sign-off (x45; power and timing),0.036,0.0,0.096,1071,0,,40.93 mW; 12 slew pins over; clock skew 0.742 ns routed
2026-12-24-power-recovery,sign-off (x50; power and timing),-0.095,-0.44,0.100,1185,0,,41.51 mW; weak last stage into the golden_b corridor; skew 0.352 ns routed
2026-12-24-release-1.2,make signoff (fa765d2; 8 threads),0.154,0.0,0.079,983,0,1391529,SIGNOFF PASS; 30 checks passed; every own check passed; 41.4 mW
2026-12-24-release-1.2,signoff run --release (fa765d2 build; 7 threads),0.154,0.0,0.079,983,0,1391529,SIGNOFF PASS; 30 checks passed; release run
2026-12-24-clock-helpers,clock tree and routed ECO (f159e29 scripts; 8 and 1 threads),,,,,,,4_cts.def and 5_4_eco.odb identical to release 1.2
2026-12-24-netlist-patch-1.3,netlist patch of release 1.3 (two rounds; layout stage stopped at tree loads),,,,,,,623 changed points; 5742 cells added and 4025 removed; 396 tree loads; EQUIVALENT to the new netlist
2026-12-24-layout-eco-1.3,layout ECO c40f220 whole cones (touched nets; 6 threads),,,,78595,209103,,incremental global route; detailed route stopped after two passes
2026-12-24-layout-eco-1.3,layout ECO c40f220 reused logic (touched nets; 6 threads),,,,27385,11167,,detailed route stopped after seven passes; patch not proven
2026-12-24-layout-eco-1.3,layout ECO c40f220 reused logic (every net; 6 threads),,,,2252,21679,,327 violations after three passes then 6636 at the dump corridor mouth; router rested
2026-12-24-layout-eco-1.3,layout ECO 4e290ca whole cones (every net; 6 threads),,,,46039,,,global route only; fallback to the full flow
2026-12-24-layout-eco-1.3,full flow 1604903 (make signoff; 8 threads; stopped in detailed route),-0.331,-0.7,,48259,626876,,placement estimate; 2518 hold buffers; corridor mouths 79% and 81% against 75%
2026-12-24-layout-eco-1.3,full flow a5856d6 (make signoff; 8 threads; spares after the tree; corridor drivers),-0.680,-0.7,,1067,0,,placement estimate; 1283 hold buffers at the tree; corridor mouths 59/63/66% routed; sign-off slack and routing pass
2026-12-25-release-1.3,make signoff (d1667ed; 8 threads),0.166,0.0,0.087,1067,0,1426860,SIGNOFF PASS; 31 checks passed; views read-back failed on 628 unloaded outputs then passed after bfdf62e; 43.1 mW
2026-12-25-release-1.3,signoff run --release (d1667ed build; 7 threads),0.166,0.0,0.087,1067,0,1426860,SIGNOFF PASS; 31 checks passed; release run
2026-12-25-release-1.3-spi-inputs,make signoff (e4582c4; 8 threads; stopped after the slack verdict),-0.883,-0.883,0.087,1350,0,1430710,slack failed on one scan link from clk_spi to clk_samp timed at the closest edges; own checks to check_spares passed
2026-12-25-release-1.3-spi-inputs,make signoff (a50f28b; 8 threads),0.165,0.0,0.087,1350,0,1430710,SIGNOFF PASS; 31 checks passed; layout bit for bit that of e4582c4; every own check passed; 43.8 mW
2026-12-25-release-1.3-spi-inputs,signoff run --release (a50f28b build; 7 threads),0.165,0.0,0.087,1350,0,1430710,SIGNOFF PASS; 31 checks passed; release run
2026-12-26-release-1.3-ring,signoff run (working checkout ahead of 654b560; 8 threads),0.164,0.0,0.086,1350,0,1430665,SIGNOFF PASS; 31 checks passed; core ring rails 5 um apart; make wide_space 0 markers (2 on release 1.2's GDS)
2026-12-26-release-1.3-ring,make signoff (654b560; 8 threads),0.164,0.0,0.086,1350,0,1430665,SIGNOFF PASS; 31 checks passed; 6_final.def equal to the run above; every own check passed; 43.8 mW
2026-12-26-release-1.3-ring,signoff run --release (654b560 build; 6 threads),0.164,0.0,0.086,1350,0,1430665,SIGNOFF PASS; 31 checks passed; release run
