First routed chip
=================

The flow went from the clock tree through global route with Metal2 and
Metal3 at 80% and Metal4 and Metal5 at 90% of their tracks, the corridors'
Metal3 and Metal5 at full capacity, and a setup repair on global routes with
incremental routing. Global routing ended with two gcell edges short of
tracks beside the top SRAM pair, and the detailed router was let to judge
them (``-allow_congestion``). It then took 17 minutes on eight threads:

    [INFO DRT-0199]   Number of violations = 49082.
    [INFO DRT-0199]   Number of violations = 891.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Fill cells (no decaps), metal fill, the kit's seal ring and the GDS merge
took 40 s more. The second run took 35 minutes from the floorplan to the views.

Timing of the routed database
-----------------------------

The final report, on extracted parasitics with both corners loaded, reads
-2.37 ns of setup slack and -0.34 ns of hold slack::

    rebuffer12362/X (sg13g2_dlygate4sd2_1)   1.74   10.47 ^
    u_core.u_loop_state_b.u_sram/A_DIN[6]    0.12   10.59 ^
    library setup time                      -1.56    8.22
    slack (VIOLATED)                                -2.37

A hold delay cell that the clock tree step added before a macro input drives
0.32 pF of wire with a slew of 2.7 ns, and the macro's setup time grows with
that slew. The worst hold miss was at ``u_ref_state.u_sram/A_BIST_CLK``,
which had stayed on the register tree while ``A_CLK`` was moved ahead of it.
The BIST clock pins now join the same taps as ``A_CLK``.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - BIST clocks on the taps
   * - setup WNS, TNS (ns)
     - -2.37, -18.08
     - -1.75, -42.28
   * - setup and hold violators
     - 52, 19
     - 95, 0
   * - worst hold (ns)
     - -0.34
     - +0.04 (fast), +0.07 (typ), +0.12 (slow)
   * - clk_core minimum period (ns)
     - 9.87
     - 9.25
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - slew, capacitance violators
     - 183, 176
     - 183, 188

The second run rebuilt everything from the floorplan with the BIST clock
pins on the taps, and hold then met at every corner. In a session with the
slow corner alone on its own SPEF (``make views``), the worst setup paths are
in and around the corridors::

    u_core.u_golden_a.bist_fail$_DFFE_PP0P_/D          9.46   11.21   -1.75 (VIOLATED)
    u_core.u_loop_state_b.u_sram/A_DIN[15]             8.58   10.22   -1.63 (VIOLATED)
    u_core.u_dump_mem.u_sram/A_DIN[61]                 7.93    9.36   -1.43 (VIOLATED)
    u_core.u_golden_a.dout[4]$_DFFE_PP0P_/D            9.17   10.45   -1.27 (VIOLATED)
    u_core.u_loop_state_a.dout[2]$_DFFE_PP0P_/RESET_B  7.94    9.05   -1.11 (VIOLATED)

The BIST compare, the write data into the macros, the read capture and the
reset of the capture flops all run through the corridor mouths, which carry
87% to 112% of their tracks by the floorplan check. The registers of
``clk_core`` lie between 1.74 and 2.80 ns from the pad (spread 1.07 ns, against
0.6 ns), and the SRAM clock pins between 1.74 and 2.32 ns, 0.14 to 0.72 ns
ahead of the registers' mean of 2.46 ns.

Most slew and capacitance violators are output pads (``irq``, ``fault``,
``spi_miso``, ``scan_out``, 16.4 ns against the pad's 1.2 ns) and macro inputs
on the BIST buses, which repair on global routes no longer reaches because
``repair_design`` is left out there.

Not checked
-----------

Sign-off was not run on either database, and neither were KLayout's DRC and
LVS nor a density check of the metal fill. The hand-off views (GDS, LEF,
Liberty and SPEF for each corner, netlist, SDC) were written from the second
run by ``make views``, and the Liberty views were not read back anywhere. The
shift and mbist modes were not timed on the routed database.
