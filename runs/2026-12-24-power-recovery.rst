Power recovery: clock gates on the register banks and a new clock tree
=======================================================================

Release 1.1 drew 60.9 mW in the sustained workload by the sign-off's power check, 87% of it in
the clock reaching flip-flops. Most of those flops were enable flops on the free clock that hold
their value in almost every cycle. The trials below (x40 to x50, all from commit bf991f0's RTL
on) gated them, rebuilt the clock tree around the new gates and closed timing again. The release
record (``runs/2026-12-24-release-1.2.rst``) gives the verdict and the figures of the release.

Clock gates
-----------

96 gates were added behind the ``clock_gate`` wrapper, each on the enable that already selected
its bank: the host registers (1,373 flops), the command, BIST and DOUT registers of the nine
wrappers (1,071), the state store (439), the gather (260) and the reference loop (228). The
specification's clocking section lists them. Cells after synthesis fell from 64,765 to 59,472,
since a gated bank has no hold multiplexer. The bench, coverage, mutants, scan shift and reset X
checks passed on the unchanged bench, and a review of the change added rows R33 to R40 to the
review table. Trial x41, the first routed layout, gave 41.36 mW in the sign-off's power check:

.. list-table:: Power by group, sign-off power check, typical corner, sustained workload (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - trial x41
   * - flip-flops
     - 37.00
     - 20.26
   * - clock tree buffers
     - 16.10
     - 13.83
   * - clock gates
     - 0.04
     - 0.26
   * - combinational cells
     - 3.08
     - 2.48
   * - SRAM macros
     - 2.36
     - 2.23
   * - pads
     - 2.30
     - 2.29
   * - total
     - 60.90
     - 41.36

The release record splits the flops' share by unit.

Clock tree
----------

With 105 gates the tree builder, given the whole of ``clk_core`` as before, put the root of its
tree 2 mm from the pad (404 fF on the pad's output, 0.7 ns lost there) and took 15 levels: the
registers came 2.68 to 3.90 ns after the pad on placement estimates (x40), where release 1.1's
tree had 2.16 to 2.82 ns. Attempts in their order, each judged on placement estimates:

- The builder's own settings (larger clusters, a looser slew aim, no timing, fewer buffer kinds)
  gave fewer levels but later registers, 2.8 to 4.4 ns, on the ungated design already.
- A tree of our own from the pad to every register, with the same depth on every branch and the
  drives sized level by level, spread 0.96 ns: leaves cut by count across the longer side span
  too much wire.
- A scripted trunk, then the builder on each gate's net alone (``-clk_nets``), left every gated
  branch up to 1 ns late, and hanging 105 gates on the upper nets to make up for it loaded them
  by 0.7 ns. The builder on the root's net through the held gate branches balanced them (0.28 ns)
  but took 13 levels, 2.98 to 3.26 ns.
- The design that was kept: one root for the free registers of each region and corridor, which
  also takes the gates of 256 registers or fewer in that region, the builder on each gate's,
  mux's and region's net, and a top in which each branch has its own feed beside the root. On
  x50 the branches' means lay within 0.10 ns on placement estimates.

A top with one shared net per depth (x45, x48) had come 0.74 ns apart once routed: its nets
carried up to 760 fF over the die and read far from their estimates. Each branch now has its own
feed, so the ECO can size it again on the routed wires. The falling-edge register
``u_spi.miso_bit`` came 0.45 ns after the mean of ``clk_spi``, because the pads pass the falling
edge 0.7 to 0.8 ns late and its inverter already stood at the top of the SPI tree, so the rest
of that tree now moves behind delay stages.

.. list-table:: Clock report, slow corner, routed
   :header-rows: 1

   * - run
     - ``clk_core`` registers (ns)
     - skew func / shift (ns)
     - latest
   * - release 1.1
     - 2.387 to 2.933
     - 0.546 / 0.559
     - ``u_store.dump_rdata``, ``u_engine.lsa_en``
   * - x45
     - 2.435 to 3.177
     - 0.742 / 1.206
     - ``u_dump_mem.dout``, ``u_spi.miso_bit`` in shift
   * - x50
     - 2.631 to 2.983
     - 0.352 / 0.452
     - ``u_ref_state`` command registers, ``u_spi.miso_bit`` in shift
   * - release 1.2
     - 2.672 to 2.985
     - 0.313 / 0.344
     - ``u_ref_state`` command registers

In release 1.1 the latest registers sat behind three single-fanout ``sg13g2_buf_4`` stages
(``clkbuf_6_5_0``, ``clkbuf_7_5_0``, ``clkbuf_8_6_0``, 0.53 ns once routed) and behind
``sg13g2_buf_4`` and ``sg13g2_buf_8`` stages that drove 88 to 161 fF of routed wire west of the
dump corridor, where global routing detoured. The earliest were the channel 0 accumulators, one
gate stage and four levels below a leaf of the upper tree.

Setup and routing
-----------------

The paths from the store into the wrappers' command registers set the worst slack in every
trial. Three causes were found and each was mended in the flow:

- A synthesized gate between two guides joined the one with more of its nets, so the store's
  command logic for host accesses stood in the host guide, 1.2 mm north of the corridor it
  drives (x42: 472 fF on one net at global route). Such gates now stay free (x43: overflow
  910 tracks, from 1,272).
- Setup repair stopped far short at the tool's default price of speed (x43: -1.22 ns at global
  route). With repair allowed to spend area and a 0.2 ns margin before routing, global route
  ended at -0.28 ns with one failing endpoint (x45).
- The last stage into a corridor is the SEC-DED encoder's ``sg13g2_xnor2_1``. On x50's worst
  path it drove 98 fF at a 1.29 ns slew (1.10 ns, and 0.16 ns more setup time at the register),
  while setup repair strung 30 inverters further up. The ECO now strengthens the driver of any
  register data pin reached at over 0.5 ns of slew.

Two other faults were found on the way. The scan stitch linked a ``clk_spi`` flop to a
``clk_samp`` synchronizer, and with ``scan_en`` free that link was timed at the closest edges of
the two periods (-1.85 ns, x44); it has no functional path and is now unconstrained in the flow's
SDC. The clock scripts' own case analysis was left unset once, which freed ``test_mode`` in the
ECO and read -47 ns (x46).

.. list-table:: Trials
   :header-rows: 1

   * - run
     - change
     - global route WNS, TNS (ns)
     - overflow
     - ECO result, slow setup (own extraction)
   * - x40
     - gated RTL, release 1.1 flow
     - -1.119, -24.6
     - 1,510
     - not run
   * - x41
     - trunk, region roots, depth top
     - -0.064, -0.1
     - 1,172
     - +0.065 ns, 4 pins over a limit (rst_n pad)
   * - x42
     - reset tree sizing, rst_n root buffer
     - -0.558, -15.2
     - 1,272
     - -0.289 ns, 2 pins over
   * - x43
     - bridging gates free
     - -1.224, -27.0
     - 910
     - not run
   * - x44
     - repair spends area, 0.2 ns margin
     - -1.822, -7.2
     - 1,148
     - not run (scan link)
   * - x45
     - scan link unconstrained
     - -0.284, -0.3
     - 1,071
     - +0.034 ns, 11 pins over
   * - x48
     - routing allowance for the corridors
     - -0.876, -8.5
     - 1,093
     - -0.854 ns
   * - x50
     - a feed per branch
     - -0.158, -0.4
     - 1,185
     - -0.096 ns, no pin over
   * - release 1.2
     - SPI delay stages, weak last stages of critical paths
     - -0.559, -1.4
     - 983
     - +0.154 ns in round 1, no pin over

No trial reached global routing without overflow; the release's 983 tracks are the fewest, against
1,787 in release 1.1. The overflow lies in the north logic band and west of the dump corridor's
mouth, where the host registers' nets and three wrappers' data cross
(``2026-12-24-congestion-release-1.2.png``, drawn by ``make congestion_picture`` from the release
run's global route). The detailed router routed x45, x48, x50 and the release without violations.
