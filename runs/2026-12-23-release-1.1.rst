Release 1.1
===========

Release 1.1 is the ``make signoff`` from a clean checkout of commit 857de89, with eight threads,
into an empty build folder. The flow rebuilt the routed database of trial x33 bit for bit (its
``6_final.def`` is byte-identical), so ``runs/2026-12-23-eco-closure.rst`` describes this layout.

Verdict
-------

::

    SIGNOFF PASS paprika_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 1447 s
    PASS  record       18 of 18 items passed, 0 s

Every check passed, so ``signoff run signoff/paprika_trk.toml --release`` was run next on the
same build, with its own output folder. It applies the release bars, under which an open item
fails, and ended the same way (``report.json``: verdict PASS, release true, nothing left unrun):

::

    SIGNOFF PASS paprika_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

A first run of commit b14072c, one commit earlier, built the same layout and ended
``SIGNOFF FAIL`` on one item of the gate simulation:

::

    FAIL  gatesim      23 of 24 items passed, 1429 s
            fail final/test=mbist,fault_macro=golden_b: fails from seed2: BENCH FAIL mbist: MBIST_STATUS 0x000801ff, expected every macro done and none failed (at 419968.6 ns)

Bit 19 of ``MBIST_STATUS`` is the failure bit of ``golden_b``, so the planted fault was already
present in the first MBIST of the run, which must pass. A debug build of the same netlist printed
each rise of ``A_BIST_EN`` at the planted model:

::

    DBG posedge bist_en paprika_tb.dut.u_u_core.u_golden_b.gen_macro.u_sram.u_check at 0.0 ns, sessions 1
    DBG posedge bist_en paprika_tb.dut.u_u_core.u_golden_b.gen_macro.u_sram.u_check at 371802.5 ns, sessions 2

With random initial values (seed 2) the net rose at 0 ns, before reset, and the model counted
that rise as the first MBIST. The fault was in the testbench's model, not in the design. Commit
857de89 counts a session where a clock edge after the first two finds ``A_BIST_EN`` high after an
edge that found it low. On the b14072c netlist the run then passed from all four starts, with the
sessions at 371.8 us and 2,364.7 us, and the RTL bench passed 17 of 17. Every other check of
that run passed, and its figures equal those below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - setup, hold (worst of every mode and corner)
     - +0.015 ns (func and mbist, slow), +0.087 ns (shift, fast)
     - slack
   * - pins over a slew, capacitance or fanout limit
     - none
     - electrical
   * - cells after synthesis, cell area, die
     - 64,728, 1,412,077 um2, 6,943,225 um2
     - size, placement, goals
   * - power, static drop
     - 60.9 mW, 0.47% (5.65 mV)
     - power, ir
   * - coverage, mutants
     - lines 98.1%, branches 95.7%; 96.7% and 90.0%
     - coverage, mutants
   * - clock insertion, skew
     - 2.933 ns, 0.559 ns (slow, shift)
     - clock report
   * - drop and current at 1.25 times
     - 5.57 mV worst, 0.126 of the 60% limit
     - make ir_em
   * - corridor mouths, utilization
     - 60, 63 and 66%; 53.01% of the frozen core less the reserved square, 57.90% routed
     - final_utilization

Own checks
----------

scan_shift (six chains of 1,923 and 1,924 flops), reset_x (six runs), final_utilization,
clock_report (trunk rule on every clock), ir_em and views_check (setup +0.0153 ns and hold
+0.2547 ns, as the sign-off's) all passed. Their reports equal those of the b14072c run but for
the commit named in the drop report's title.

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as the sign-off leaves
them out of a release run above 10,000 cells.
