Setup and electrical closure by cause, and the ECO stage in the flow
====================================================================

Release 1.0 (``runs/2026-12-23-release-1.0.rst``) left two classes open: setup at the slow corner
(-0.674 ns on 35 endpoints in func and mbist) and the electrical limits (22 slew and 44
capacitance pins at the slow corner). The ECO stage of commit d30af88, run by hand on that layout,
took them to -0.081 ns on 3 endpoints and 3 slew and 17 capacitance pins. This record follows
what was left to its causes. Every run used the RTL and synthesized netlist of release 1.0 and
8 threads, at which the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - run
     - flow
   * - x31
     - the flow of release 1.0 (commit d549f95, whose ``make signoff`` rebuilt it bit for bit)
   * - x31 + ECO
     - x31's routed database with the ECO stage of commit d30af88 (two rounds, slew and
       capacitance repair in the first only), by ``make eco``
   * - x32
     - x31, with the cells on SRAM outputs kept beside their pins and a root buffer on the planned
       trees whose root is driven by a logic cell; the ECO of commit d30af88 in the flow
   * - x33
     - x32's routed database with the ECO of commit 611fc46: rounds until one is clean (at most
       four), the best kept, stronger drivers for pins over a limit from the second round, a setup
       aim of +0.05 ns and setup repair allowed to spend area (``tools/eco_settings.tcl``)

Causes
------

The datapath reset's test mux. The worst setup path of release 1.0 started at
``u_core.u_datapath_reset_sync.stage_second`` and ended at
``u_core.u_regs.read_channel_offset[1]``, a register that takes the reset as data. The reset
synchronizer's test mux (``sg13g2_mux2_2``, 0.6 pF at most) drives the root of the planned reset
tree, whose first level of four ``sg13g2_buf_8`` stands spread over the die; the tree builder holds
that net from repair, so it stayed at 625 fF and a 1.85 ns slew (603 fF after the ECO), and the
tree's first-level inputs at 2.78 ns. The tree builder now puts a ``sg13g2_buf_16`` beside a root
driver that is neither a pad nor a register, and that buffer drives the first level. The driver
keeps one short net.

The ``A_DOUT`` loads. The 14 ``A_DOUT`` pins over 64 fF after the ECO (up to 155 fF) all drove one
cell that stood at x = 1,476 to 1,481 um, the west end of the corridor, up to 480 um from its pin:

::

    u_core.u_loop_state_b.gen_macro.u_sram/A_DOUT[36] pin (1955.85, 623.83) -> wire124514 (1477.44, 669.06)
    u_core.u_loop_state_b.gen_macro.u_sram/A_DOUT[52] pin (2135.69, 623.83) -> remap128853 (1476.00, 650.16)
    u_core.u_golden_b.gen_macro.u_sram/A_DOUT[34]     pin (1933.37, 1156.81) -> wire124503 (1479.36, 1160.46)

These cells did not exist after the clock tree. Setup repair at global route rebuilt the DOUT
capture gates (the ``remap*`` cells) and slew repair put buffers on the pins' nets (``wire*``),
all of no group. Each of them also reaches a cell in the engine's guide, so its cluster touches
two guides, joins no corridor, and the legalizer pushes it out of the exclusive fence to the
nearest free site at the corridor's west end. The corridor join now takes every cell that an
SRAM output drives into the corridor that the macro faces, and moves it beside its pins when it
stands more than 60 um away; on x31's global route database that moved 313 of 368 such cells,
with at most 12.8 um of legalization displacement.

The ECO's reroute. On x32, after the ECO of commit d30af88, one slew pin and two capacitance pins
remained, all on nets that the ECO had made or rerouted. ``load_slew140039``, a ``sg13g2_buf_2``
that the first round's slew repair placed at (1478, 756), drove ``rebuffer106766`` at (1492, 1746)
over 638 fF (600 at most), 3.54 ns at its input; the second round repaired setup only. The
second round's setup repair had reached +0.008 ns, and the reroute of its 332 touched nets left
-0.058 ns on 2 endpoints (``u_core.u_engine.lsa_en`` to ``u_core.u_loop_state_a.command_din[32]``).
In the first round, setup repair stopped at -0.135 ns with RSZ-9933: it priced 1% of the period
at 2.9% of area, with 85% of the cell area free (``tools/log_excerpts.txt``). The ECO now runs
rounds until one leaves no pin over a limit and no setup or hold miss, at most four, writes each
round whose reroute closed and keeps the best by that score; from the second round each driver
of a pin over a slew or capacitance limit on the extracted wires takes a stronger size of its
kind; setup repair aims at +0.05 ns; and setup repair may spend area. On x33 the first round
already left no pin over a limit, so the resizing step found nothing to do there.

Results
-------

Setup and the electrical counts are the sign-off command's (``--only`` groups, each with its own
``--out``), at the slow corner in func; the global route figures are the flow's.

.. list-table::
   :header-rows: 1

   * - run
     - global route: setup ns, overflow
     - ECO rounds (own extraction, slow setup ns)
     - sign-off setup ns (endpoints)
     - slew pins
     - capacitance pins
   * - x31
     - -0.17, 1,277
     - none
     - -0.674 (35)
     - 22
     - 44
   * - x31 + ECO
     - as x31
     - -0.670, -0.662, -0.082
     - -0.081 (3)
     - 3
     - 17
   * - x32
     - -0.27, 1,787
     - -0.352, -0.061, -0.058
     - -0.057 (2)
     - 1
     - 1 (2 in shift)
   * - x33
     - as x32
     - -0.352, -0.092, +0.013 (round 2 clean)
     - +0.015 (0)
     - 0
     - 0

On x33 hold was +0.087 ns at worst (fast), and routing (0 violations, 0 opens, 0 shorts),
antennas, clocks, crossings, placement, the constrained check and power (60.9 mW) passed. The
global route of x32 ended with 510 more tracks of overflow than x31's and no gcell edge short;
the cells that moved beside the SRAM pins stand inside the corridors.

Left as found
-------------

- The resizing of drivers over a limit was not exercised on x33, since no pin was over a limit
  after the first round. It was seen to act once, on x31's routed database at 4 threads (a test
  of the stage alone, ``build/x31t``): the second round gave four drivers a stronger size
  (``u_core.u_store.host_rdata[28]`` from ``sg13g2_sdfrbpq_1`` to ``_2``, three ``sg13g2_buf_1``
  to ``_4``), the pins over a limit fell from 9 to 5 and setup from -0.659 to -0.340 ns, rounds 3
  and 4 scored worse, and the stage kept round 2. That layout still has the held test mux net
  and the far ``A_DOUT`` loads, which no ECO round mends.
- The global route's setup fell from -0.17 to -0.27 ns between x31 and x32. The ECO makes up
  for it here, but the cause was not read.
