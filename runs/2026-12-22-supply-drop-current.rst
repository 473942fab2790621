Static drop and supply current at 1.25 times
============================================

``make ir_em`` (``power.mk``, included beside the top ``Makefile``) checks the core grid
on the newest legal layout database. It writes that database's netlist, simulates the
sustained workload and the MBIST run on it, gives every instance its power from that
activity at the typical corner, scales it by 1.25 and solves VDD and VSS with sources on
the six core VDD and six core VSS pads alone. Each segment, via array and macro pin shape
is then held to 60% of its DC limit. No routed database existed yet, so the runs below
took the clock-tree and global-route databases, and every figure is an estimate.

We checked 4_cts.odb of 00:14 with:

.. code-block:: sh

   make -f Makefile -f power.mk ir_em

.. list-table::
   :header-rows: 1

   * - load
     - power on the grid at 1.25 times (mW)
     - VDD drop (mV)
     - VSS drop (mV)
     - worst current, share of the 60% limit
     - verdict
   * - workload, epochs 2 to 4
     - 49.9
     - 4.97
     - 2.62
     - 0.09 (Metal1 rail at 1057, 718 um)
     - PASS
   * - MBIST group 0 (loop state a and b, golden a)
     - 47.1
     - 4.94
     - 2.20
     - 0.10 (TopMetal2 strap at 2258, 572 um)
     - PASS
   * - MBIST group 1
     - 43.5
     - 5.17
     - 2.96
     - 0.09
     - PASS
   * - MBIST group 2
     - 34.3
     - 4.74
     - 2.54
     - 0.09
     - PASS

The limit is 24 mV per rail. The worst share on the pad connections and the pad ring was
0.059, on the core ring 0.068 and on the macro pins 0.049. In MBIST group 0 each of the
three macros under test takes 6.4 mA per rail, close to the 6.0 mA that the plan assumed.
From the workload report::

   Core power 39.91 mW at 1.0 times (3.52 mW in 9 macros), 49.89 mW on the grid at 1.25 times.
   VDD         4.97     24.00        4.12  ...
    0.088 VSS  Metal1     w 0.44 um       1057.06   718.20    0.023     0.264  core grid
    0.078 VDD  TopMetal2  w 4.00 um        378.37  1176.68    2.996    38.400  core grid

Findings
--------

- The TopMetal2 straps reach the pad ring on the east and west sides only. The south and
  north core pads feed the grid through the pad cells' own rails, so the pads share the
  current unequally: in the workload u_pad_vdd_0 gives about 12.4 mA and u_pad_vdd_2 almost
  none. No limit is missed, but the plan's equal share of 13.9 mA per pad does not hold.
  TopMetal1 straps run out to the south and north pads would even it out.
- The workload takes 40 mW at 1.0 times, half the 80 mW that the plan assumed. The
  simulator can run the sample driver's initial block after the testbench has loaded the
  replay, and the workload then tracks random samples (16 bench failures on record
  words). The power window is therefore taken by epoch count, and this figure should be
  taken again once the replay runs in the simulator.
- A check on the 5_1_grt.odb of 00:04 passed with 35.8 mW while 48,252 of 77,190 nets of the
  workload were unknown for most of the window. The check now counts such nets and fails
  when more than 5% of them are unknown for over a tenth of the run. On the database above
  93 nets were.
- An earlier 4_cts.odb (23:41) left 2,206 supply pins of inserted buffers
  (``fanout_tree_*``, ``sram_clock_buffer_*``) on no net. The check failed on them, as
  sign-off's grid check would. The later databases have them connected.

Bad input
---------

``tests/cases/swap_vdd_pads.tcl`` turns five core VDD pads into pad-ring supply pads, so
that VDD is fed from u_pad_vdd_2 alone while the pad ring stays whole. Both scripts ran in
the layout tool as ``LAYOUT_RUN`` of ``tools/flow.mk`` runs them, on the activity of the
good run:

.. code-block:: sh

   GOOD_DB=build/power/database/4_cts.odb BAD_DB=build/power/bad/4_cts.odb \
     $LAYOUT_RUN tests/cases/swap_vdd_pads.tcl
   IR_DB=build/power/bad/4_cts.odb IR_LOAD=workload IR_ACTIVITY=build/power/activity/workload.saif \
     IR_SCOPE=paprika_tb/dut IR_SDC=constraints/func.sdc IR_OUT=build/power/bad/workload \
     $LAYOUT_RUN flow/ir_em.tcl
   python3 flow/ir_em_report.py build/power/bad/workload

.. list-table::
   :header-rows: 1

   * - grid
     - VDD pads
     - VDD drop (mV)
     - worst current share
     - verdict
   * - as built
     - 6
     - 4.97
     - 0.09
     - PASS
   * - five VDD pads unbonded
     - 1
     - 21.26
     - 0.22 (Metal3 pad-ring rail at 2311, 309 um)
     - FAIL, ``1 core supply pads feed VDD, the ring has 6``

Not checked
-----------

- The routed database: the grid is the same, but the final netlist's buffers and the
  routed parasitics will change the power.
- The activity comes from zero-delay simulation, so glitches are not counted.
- Pad cells' own current, which the pad ring's supplies carry.
- The process specification's fixed currents for narrow lines. The check uses the LEF's
  per-width figures, which are never looser.
- Uneven sharing of current between the cuts of one via array, and the contacts below
  Metal1.
- Corners other than the typical one.
