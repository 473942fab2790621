Release 1.0
===========

Release 1.0 is the ``make signoff`` from a clean checkout of commit d549f95, with eight threads,
into an empty build folder. The flow rebuilt the routed database of the closure trial x31 bit
for bit (``4_1_cts`` a759df0182076a58b5be, ``5_1_grt`` 18f155729c34039a8ace, ``5_2_route``
beba2ab3d9f83f2e51f3), so ``runs/2026-12-23-closure.rst`` describes this layout.

Verdict
-------

::

    SIGNOFF FAIL paprika_trk (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       13 of 14 items passed
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The record was taken before the run with ``--only`` on the checks that give the main figures,
and ``constrained`` was left out of it. It was recorded afterwards from the same layout.

Not every check passes, so ``signoff run --release`` was not run. The release hands off the
best routed database with the two open items below. It is not signed off.

Open items
----------

::

    fail setup/func/slow_1p08V_125C: -0.67382 ns (at least 0), u_core.u_datapath_reset_sync.stage_second$_DFF_PN0_/Q to u_core.u_regs.read_channel_offset[1]$_DFFE_PN0P_/D; 35 of 24147 endpoints miss, by 6.325 ns in all
    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_core.u_store.engine_read_command[4]$_DFF_PN0_/D 3.01 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 44 pins over; worst fanout96236/X 415.4 fF (at most 300)

Both stand on their rows in ``signoff/pending`` with their causes. The slack item comes from the
datapath reset synchronizer's test mux, which drives the root of its planned tree at 625 fF, from
SECDED write data into the far command registers and from a few DOUT captures. The electrical
item comes from buffers that repair added after the last slew repair at global route, the same
test mux, and 14 ``A_DOUT`` pins over 64 fF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - setup, hold (worst of every mode and corner)
     - -0.674 ns, +0.075 ns
     - slack
   * - cells after synthesis, cell area, die
     - 64,728, 1,406,566 um2, 6,943,225 um2
     - size, placement, goals
   * - power, static drop
     - 60.4 mW, 0.47% (5.67 mV)
     - power, ir
   * - coverage, mutants
     - lines 98.1%, branches 95.7%; 96.7% and 90.0%
     - coverage, mutants
   * - clock insertion, skew
     - 2.867 ns, 0.451 ns (slow)
     - clock report
   * - drop and current at 1.25 times
     - 5.49 mV worst, 0.123 of the 60% limit
     - make ir_em

Own checks
----------

scan_shift, reset_x, final_utilization (mouths 65, 68 and 74%), clock_report, ir_em and
views_check all passed.

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as the sign-off leaves
them out of a release run above 10,000 cells.
