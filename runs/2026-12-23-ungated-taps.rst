Rerun with the SRAM clocks on the ungated tree
==============================================

After the first sign-off run found two macros clocked behind a channel's clock gate, the clock
tree hook was changed to tap only nets of the ungated ``clk_core`` tree, and the flow was run
again from the floorplan (``make views``, eight threads, while the sign-off run used six
more).

The tree step reported 651 ungated nets to choose from, and every macro clock landed ahead of
the registers' mean (2.680 ns)::

    [INFO FLW-0961] u_core.u_golden_b.u_sram clock at 2.130 ns, registers' mean 2.680 ns
    [INFO FLW-0961] u_core.u_dump_mem.u_sram clock at 2.605 ns, registers' mean 2.680 ns

The detailed router did not converge this time. It ended with 15 violations, all within a few
microns of (1478, 620) um, shorts and spacing on Metal2 to Metal4, and the extraction of the
final report then stopped::

    [INFO DRT-0199]   Number of violations = 15.
    [ERROR RCX-0577] 20 faults of the layout; no parasitics are kept.

No GDS was written by this run. The hot spot lies at the west end of a corridor mouth, where the
floorplan check counts more nets than tracks. The next run needs either a routing ECO of that
spot or the corridor fix (fewer nets through the mouth, from the RTL changes named in
``2026-12-23-first-signoff.rst``).

The sign-off equivalence check passes on this run's final netlist (all six items), so the macro
clock fault is gone from the layout.
