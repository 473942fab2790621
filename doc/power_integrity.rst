Paprika-TRK power integrity
===========================

The core is fed from six ``VDD`` and six ``VSS`` pads through a core ring on TopMetal1 and
TopMetal2. The grid inside the ring is a TopMetal mesh with Metal1 follow-pins below it, and a
finer Metal5 grid over the SRAM strips. The specification (section Power grid) derives the grid
and gives the limits: at most 24 mV static drop per rail at 1.25 times the sustained workload's
power, and supply current within 60% of the DC limits of the SG13G2 Process Specification, pad
connections and macro pins included. ``make ir_em`` checks both.

.. list-table:: Grid as built
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch per rail (um)
   * - core ring, each rail
     - TopMetal1 (east and west), TopMetal2 (north and south)
     - 10
     - 
   * - straps, east-west
     - TopMetal2
     - 4
     - 75.6
   * - straps, north-south
     - TopMetal1
     - 4
     - 75.6
   * - follow-pins, tied up by via stacks at every TopMetal1 strap
     - Metal1
     - 0.44
     - every row
   * - straps over the SRAMs, tied down to the Metal4 supply stripes
     - Metal5
     - 2
     - 12

The ring's two rails stand 5 um apart (TM2.bR, checked by ``make wide_space``).

The TopMetal2 straps run out past the ring on the east and west edges and land on the pad ring's
own rails, so the pads of those edges reach the ring through these stubs. The TopMetal1 straps end
at the ring, so the north and south pads feed the core only through the pad ring's rails.

The check
---------

``make ir_em`` takes the newest database of the layout run, or the one named by ``POWER_DB``, and
writes everything under ``POWER`` (``build/power`` by default). It writes the database's netlist,
simulates the sustained workload and the MBIST run on it, and cuts the MBIST run into its three
groups of three macros. A routed database is also written as a DEF and extracted in OpenROAD with
the script of the hand-off views, and the typical SPEF is read with the database. Each load is
solved on its own: every instance gets its power at the typical corner from that activity and those
parasitics, times 1.25, and both rails are solved with sources on the six core pads of the rail
alone. ``POWER_COMMIT`` names the commit that the database came from, and the check runs on four
threads when called with ``NUM_CORES=4``.

.. list-table:: Outputs
   :header-rows: 1

   * - file
     - contents
   * - ``drop_report.txt``
     - worst drop per rail and load, at the SRAM pins, the strip grid's own share, and the power of
       each load per cell group
   * - ``current_report.txt``
     - worst segments of each current class over all loads, pad currents
   * - ``LOAD/report.txt``
     - one load in full: power per group, drop, pad stubs, the ring beside the reserved square, the
       grid over the SRAM strips, every class, the comparison with the sign-off's power if asked
       for, the misses
   * - ``LOAD/VDD.drop.png``, ``LOAD/VSS.drop.png``
     - drop maps in 20 um cells, with the rail's pads in red, the SRAMs filled with the worst drop
       at their pins, and the reserved square hatched
   * - ``LOAD/instances.tsv``, ``LOAD/groups.csv``
     - power of every instance with its group, and the sums per group
   * - ``LOAD/classes.csv``, ``LOAD/pads.summary.csv``, ``summary.csv``
     - the same figures for scripts

Every figure in these files is generated, and none of them is committed. The target fails if a
load misses the drop or current limit, if a current class holds no segment, if the reserved square
is not found, if the pads' currents do not add up to the cells' current within 5%, if more than
0.01 mA flows in resistors that match no shape, or if the kit's technology LEF disagrees with the
typed-in table of limits. It also fails on a routed database without its SPEF, or with more than
1% of its routed nets left without parasitics.

The load
~~~~~~~~

The workload's power is taken over the two epochs after setup (1.0006 to 3.0004 ms of the bench
run), when all twelve channels track and the loop engine and the scrubber run. The simulator's
toggle count and high time of every net are set on all pins of the net, clock nets and clock-tree
buffers included, so a gated clock counts at its own rate. On the release 1.1 layout 283,151 of
283,223 pins have their own activity.

- Parasitics. A routed database is read with its extracted SPEF. Before routing, the placement
  estimate stands in and the report marks the figures as estimates. Before the clock tree is
  built, each clock gate drives all of its flops alone. On ``3_place.odb`` of release 1.1 the
  follow-pin beside the loop engine's gate (``u_core.u_engine.u_clock_gate.u_cell``) is then at
  1.03 of the 60% limit, with or without the placement estimate, so a check of a placed database
  is only a guide.
- Clocks. Once the database holds a clock tree (nets of type CLOCK), the clocks are propagated, so
  the flops see the slews of the tree and the clock nets keep their wires. Before the tree is built
  they stay ideal, because one unbuffered net would give every flop a slew far outside its tables.
  The activity of a clock pin comes from the simulation either way.
- Groups. Instances are grouped as the sign-off groups its power figures: macros, pads, cells with
  a clock on an output (clock), other registers (sequential) and the rest (combinational).

``POWER_SIGNOFF`` can name the sign-off's ``power/instances.tsv`` of the same layout. The workload's
report then sets both side by side per group and fails if the sign-off's core power, pads left out,
exceeds the load on the grid at 1.25 times, if the table names other instances than the database,
or if any of its lines cannot be read. ``make signoff`` runs the sign-off command and this check at
the same time, so the comparison is run afterwards:

.. code-block:: sh

   make ir_em POWER_DB=build/flow/results/6_final.odb POWER_SIGNOFF=build/signoff_full/power/instances.tsv

Sources
~~~~~~~

The solver ties each source to the nodes of the net's top layer, TopMetal2, inside the source
square, or to the nearest such node where the square holds none. The ``VSS`` rails of the pad
cells end on TopMetal1, so without help the ``VSS`` sources of the north and south pads fall onto
the nearest TopMetal2 node, which is the core ring itself, and part of the ``VSS`` current skips
the pad ring. The check therefore places a copy of the ring's TopVia2 array at every source of such
a pad, in its own copy of the database only, and the whole ``VSS`` current then crosses the ring's
outer edge. ``VDD`` is not affected. The release 1.1 run was checked with these vias only, so its
reports do not show how much they change the ``VSS`` drop.

Current-density limits
~~~~~~~~~~~~~~~~~~~~~~

The limits are those of the SG13G2 Process Specification, section Maximum Current Densities, which
are rated for less than 0.01% failures in 11 years at 105 C. The script holds every element to 60%
of them.

.. list-table::
   :header-rows: 1

   * - layer
     - DC limit
     - how it is applied
   * - Metal1
     - 1 mA/um, 0.36 mA up to 0.36 um wide
     - per um of width, the fixed current for a line up to the narrow width
   * - Metal2 to Metal5
     - 2 mA/um, 0.6 mA up to 0.3 um wide
     - as Metal1
   * - TopMetal1
     - 15 mA/um
     - per um of width
   * - TopMetal2
     - 16 mA/um
     - per um of width
   * - Via1 to Via4
     - 0.4 mA per cut
     - the via array's current over its cuts, the cuts sharing equally
   * - TopVia1
     - 1.4 mA per cut
     - as Via1
   * - TopVia2
     - 10 mA per cut
     - as Via1

A segment lying in several shapes of one layer takes the widest of them. A macro's Metal4 supply
stripe is held as a whole to the sum of the via currents that land on it. The narrowest grid line
is the 0.44 um follow-pin, so the fixed currents of narrow lines apply to no grid line as built.

Current classes
~~~~~~~~~~~~~~~

Every judged segment belongs to one class. A class marked as required fails the check when the
grid has no segment of it.

.. list-table::
   :header-rows: 1

   * - class
     - holds
     - required
   * - pad stubs
     - the supply pads' own rails, the pad ring's rails and the stubs out to the core ring
     - yes
   * - core ring beside the reserved square
     - the ring and its vias along the north edge east of the square's west side, and along the
       east edge north of its south side
     - yes
   * - core ring elsewhere
     - the rest of the ring
     - no
   * - TopMetal2 straps, TopMetal1 straps
     - the straps inside the ring
     - yes
   * - TopVia2 arrays
     - the mesh vias between the straps
     - no
   * - TopVia1 arrays down to the Metal5 straps
     - over the SRAMs
     - yes
   * - via stacks down to the follow-pins
     - Via1 to TopVia1 outside the SRAMs, with their landing metal
     - yes
   * - Metal1 follow-pins
     - the rows' supply rails
     - yes
   * - Metal5 straps over the macros
     - the SRAM grid
     - yes
   * - Via4 arrays to the macro pins, macro supply pins
     - the SRAM grid's connection to the Metal4 stripes, and the stripes
     - yes

The sign-off's power figure
---------------------------

Up to release 1.1 the check loaded the grid with 54.76 mW, 1.25 times 43.81 mW, while the
sign-off's power check gives 60.90 mW for the same workload at the same typical corner. We traced
the difference on the rebuilt release 1.1 layout, whose sign-off power is again 60.898 mW. Each
column of the table below changes one thing against the column before it.

- A. The check as it was: pin capacitance only, ideal clocks, the two-epoch window.
- B. The check as it is now: extracted parasitics and propagated clocks, the same window.
- C. As B, over the whole 5.23 ms bench run.
- D. The sign-off's own inputs (its activity from the whole run, its SPEF, the port loads of the
  SDC and no clocks), timed by the layout tool.
- E. The sign-off's figure, the same inputs timed by the sign-off command (OpenROAD 26Q2).

.. list-table:: Workload power at 1.0 times (mW)
   :header-rows: 1

   * - group
     - A
     - B
     - C
     - D
     - E
   * - sequential
     - 24.31
     - 24.31
     - 20.64
     - 20.67
     - 37.01
   * - clock
     - 13.63
     - 17.92
     - 15.69
     - 16.15
     - 16.15
   * - combinational
     - 2.34
     - 4.54
     - 2.90
     - 3.07
     - 3.08
   * - macro
     - 3.52
     - 3.53
     - 2.36
     - 2.36
     - 2.36
   * - core, the sum of the above
     - 43.81
     - 50.30
     - 41.58
     - 42.25
     - 58.60
   * - pad
     - 3.07
     - 3.08
     - 2.30
     - 2.30
     - 2.30
   * - all
     - 46.88
     - 53.38
     - 43.88
     - 44.55
     - 60.90
   * - internal power of the flops
     - 24.12
     - 23.71
     - 20.27
     - 20.27
     - 36.61
   * - switching on clock nets (clock cells)
     - 5.75
     - 10.05
     - 8.80
     - 9.25
     - 9.25
   * - switching on data nets (other core cells)
     - 1.36
     - 3.96
     - 2.50
     - 2.70
     - 2.70

Going from A to E, the 17.09 mW between 43.81 and 60.90 mW is made up as follows.

- Wires, +6.49 mW (A to B). Without parasitics each net loaded its driver with pin capacitance
  alone. The extracted wires add 4.30 mW on the clock nets and 2.60 mW on the data nets, and the
  tree's real slews take 0.41 mW off the flops, which the ideal clocks had given zero slew.
- Window, -8.72 mW (B to C). The whole run holds the setup before the first epoch and the readout
  after the last, in which the channels are idle. The two-epoch window is the busier part, so it
  stays the load of the check.
- Simulators, +0.67 mW (C to D). The sign-off counts toggles in a two-state simulation of its own,
  and its clock nets toggle slightly more. Its unannotated pins are none, ours 72.
- Timer, +16.35 mW (D to E). The sign-off's timer gives the flops 36.61 mW of internal power where
  the layout tool gives 20.27 mW from the same activity, slews and Liberty. Every other group
  agrees within 0.02 mW.
- Pads, +2.30 mW. The sign-off's figure includes the pad cells, which draw on the pad ring. Its own
  drop check leaves them out, as this check does.

Corner and library play no part. Both use the typical corner, and timing D with the kit's Liberty
in place of the platform's copy, which the sign-off reads, changes the total by 0.01 mW. The
macros differ only by the window.

The flops' clock pin has an internal-power group for each state of ``D``, ``SCE``, ``SCD``,
``Q`` and ``RESET_B``, and one group without a condition, which Liberty applies to the states that
no condition covers. The sign-off's timer adds the group without a condition at full weight on top
of the group of the state. An idle register shows it clearly (``u_core.u_regs.agc_level[0]``, its
clock pin toggling 2.667e8 times a second, data and output held at 0).

.. list-table:: One idle ``sg13g2_sdfrbpq_2`` register
   :header-rows: 1

   * - source
     - internal power (uW)
   * - sign-off's timer
     - 5.73
   * - layout tool's timer
     - 2.84
   * - by hand, the state's group (about 0.0105 pJ per clock edge)
     - 2.8
   * - by hand, the state's group and the group without a condition (about 0.0106 pJ per edge)
     - 5.6

Of the sign-off's 36.61 mW of flop internal power, 16.34 mW is this second count. Its figure
therefore overstates the workload rather than showing a busier part of it, and the check does not
take it over. Because the extracted
wires raise the check's own load, the grid now carries 62.88 mW at 1.25 times, 1.073 times the
sign-off's core figure of 58.60 mW and above its whole figure with the pads. The comparison with
``POWER_SIGNOFF`` shows whether this still holds on a later layout. Clock gating in release 1.2
lowers the activity of the flops' clock pins, and with it the part that the sign-off's timer counts
twice.

.. list-table:: The check against the sign-off's power table of the same layout
   :header-rows: 1

   * - figure
     - release 1.1 (rebuilt)
     - release 1.2
   * - core power of the check at 1.0 times (mW)
     - 50.30
     - 39.01
   * - sign-off's core power, pads left out (mW)
     - 58.60
     - 39.15
   * - load on the grid over the sign-off's core power
     - 1.073
     - 1.246
   * - sign-off's flop internal power, sign-off's timer over the layout tool's (mW)
     - 36.61 over 20.27
     - not replayed

On release 1.2 the check's core power and the sign-off's lie within 0.4% of each other. Its
flip-flops read 15.37 mW against the sign-off's 20.24 mW, and its clock network 16.55 mW
against 14.13 mW: with most banks gated the double count shrinks, and the check's two-epoch
window is busier on the clock than the whole run.

Results
-------

On the release 1.2 layout (``6_final.odb`` of commit fa765d2, checked with the sign-off's power
table of the same layout) all four loads pass:

.. list-table:: Release 1.2, static drop and current at 1.25 times
   :header-rows: 1

   * - load
     - power on the grid (mW)
     - VDD worst (mV)
     - VSS worst (mV)
     - worst current, share of 60% of the DC limit
   * - workload
     - 48.77
     - 7.31
     - 5.29
     - 0.480
   * - MBIST group 0
     - 49.53
     - 7.14
     - 5.05
     - 0.466
   * - MBIST group 1
     - 45.75
     - 7.72
     - 5.70
     - 0.476
   * - MBIST group 2
     - 36.39
     - 6.97
     - 5.26
     - 0.466

The worst drop is 7.72 mV, 32% of the limit. The worst current is a ``VDD`` follow-pin at
(1325.5, 1674.5) um in the workload, at 0.480 of the 60% limit (28.8% of the DC limit). It lies
under the root of the clock tree, where the trunk's last buffer, the three splitters and the
feeds of the 17 branches stand side by side as ``sg13g2_buf_16`` cells; every other class stays
at 0.122 or less. The MBIST loads draw less than the workload on the flops and more on the
macros, as before.

The tables below come from the rebuilt release 1.1 layout (commit 92c6e4c, ``6_final.odb``),
checked with the sign-off's power table of the same layout as ``POWER_SIGNOFF``. They show the
check in full on that layout. All four loads pass, and on the grid the workload's 50.30 mW at 1.0
times becomes 62.88 mW, 1.073 times the sign-off's core power. On two threads the simulations, the
extraction and the four grid analyses took about 9 minutes.

.. list-table:: Static drop at 1.25 times, limit 24 mV
   :header-rows: 1

   * - load
     - power on the grid (mW)
     - VDD worst (mV)
     - VDD at the SRAM pins (mV)
     - VSS worst (mV)
     - VSS at the SRAM pins (mV)
   * - workload
     - 62.88
     - 6.49
     - 5.52
     - 5.04
     - 3.72
   * - MBIST group 0 (loop state a and b, golden a)
     - 55.38
     - 6.46
     - 5.54
     - 4.38
     - 3.32
   * - MBIST group 1 (golden b, dump, reference state)
     - 51.67
     - 6.16
     - 5.70
     - 4.49
     - 4.14
   * - MBIST group 2 (measurement banks, event log)
     - 42.42
     - 5.64
     - 5.46
     - 4.42
     - 4.06

The worst drop is 6.49 mV on ``VDD`` in the workload, 27% of the limit, at a clock buffer
(``clkbuf_4_0__f__000514_``) over the logic north of the core's middle. The worst ``VSS`` drop is
5.04 mV, also in the workload. Under MBIST the drop peaks at clock buffers beside the macros under
test, and in group 1 at ``clkbuf_9_9_0__000514_`` just north of the reference state macro, as in
release 1.1.

.. list-table:: Current density at 1.25 times, worst of all loads, as a share of 60% of the DC limit
   :header-rows: 1

   * - class
     - worst
     - where
   * - pad stubs
     - 0.070
     - Metal4 rail in ``u_pad_vdd_4``, 1.32 mA, MBIST group 1
   * - core ring beside the reserved square
     - 0.035
     - TopMetal1, 3.16 mA, MBIST group 2
   * - core ring elsewhere
     - 0.078
     - TopMetal1, 7.02 mA, MBIST group 0
   * - TopMetal2 straps
     - 0.113
     - 4.35 mA, MBIST group 0
   * - TopMetal1 straps
     - 0.043
     - 1.54 mA, MBIST group 0
   * - TopVia2 arrays
     - 0.070
     - 4 cuts, 1.69 mA, MBIST group 0
   * - TopVia1 arrays down to Metal5
     - 0.058
     - 4 cuts, 0.20 mA on ``VSS`` over ``golden_b``, MBIST group 1
   * - via stacks down to the follow-pins
     - 0.064
     - Metal5 landing, 0.047 mA on ``VDD``, workload
   * - Metal1 follow-pins
     - 0.285
     - 0.075 mA on ``VDD``, MBIST group 0
   * - Metal5 straps over the macros
     - 0.050
     - 0.12 mA, over ``loop_state_a``, MBIST group 0
   * - Via4 arrays to the macro pins
     - 0.005
     - 24 cuts, 0.029 mA, over ``loop_state_b``, MBIST group 0
   * - macro supply pins
     - 0.038
     - 0.13 mA on a 2.81 um ``VDD!`` stripe, MBIST group 1

The worst element is a ``VDD`` follow-pin at (1476.7, 616.1) um in MBIST group 0, at 0.285 of the
60% limit, which is 17.1% of the DC limit. In the workload the worst is the ``VSS`` follow-pin at
(1514.5, 619.9) um, at 0.261. Both lie beside ``clkbuf_3_0__f__000514_``, a 16x clock-tree
buffer that draws 71.3 uW at 1.0 times, 50.7 uW of it in switching the net that it drives. Its
current enters through a few microns of one follow-pin. Without the net's wires it drew far less,
and the worst follow-pin of release 1.1 was at 0.126.

Known risks
~~~~~~~~~~~

The requirements name two places where current may crowd.

- Pad stubs. The east and west pads carry most of the current, because only the east and west
  edges have stubs. In the workload ``u_pad_vdd_0`` gives 17.44 mA (33.2% of ``VDD``) and
  ``u_pad_vdd_2`` 0.05 mA. The busiest pad carries about twice the mean, 1.83 to 2.21 times over
  the loads, and the most is ``u_pad_vss_4`` with 36.8% of ``VSS`` in MBIST group 1. The worst stub
  is at 0.053 (``u_pad_vdd_3``, MBIST group 0) and the worst segment of any pad connection at
  0.070, in the Metal4 rail of ``u_pad_vdd_4`` (MBIST group 1), so the crowding costs no margin
  that matters. The north and south pads feed the core less, each at most 15.8% of its rail
  (``u_pad_vdd_5`` in MBIST group 2), and ``u_pad_vdd_2`` hardly at all.
- The ring beside the reserved square. The straps keep running over the square, so the ring beside
  it carries at most 3.16 mA in one segment (0.035, MBIST group 2), against 7.02 mA elsewhere on the
  ring (MBIST group 0). In MBIST group 2 the rest of the ring carries at most 3.50 mA, so in that
  load the segment beside the square comes close to the busiest of the ring, but at 0.035 it keeps
  a wide margin.

.. list-table:: Pad currents in the workload at 1.25 times
   :header-rows: 1

   * - pads
     - edge
     - stubs to the ring (VDD, VSS)
     - VDD (mA)
     - VSS (mA)
   * - ``u_pad_vdd_0``, ``u_pad_vss_0``
     - west
     - 34, 35
     - 17.44
     - 18.68
   * - ``u_pad_vdd_1``, ``u_pad_vss_1``
     - south
     - none
     - 6.54
     - 5.37
   * - ``u_pad_vdd_2``, ``u_pad_vss_2``
     - south
     - none
     - 0.05
     - 1.25
   * - ``u_pad_vdd_3``, ``u_pad_vss_3``
     - east
     - 6, 8
     - 7.40
     - 8.22
   * - ``u_pad_vdd_4``, ``u_pad_vss_4``
     - east
     - 27, 27
     - 14.42
     - 14.65
   * - ``u_pad_vdd_5``, ``u_pad_vss_5``
     - north
     - none
     - 6.70
     - 4.82

Grid over the SRAM strips
~~~~~~~~~~~~~~~~~~~~~~~~~

The script measures the grid over every macro from the database. Each of the nine macros has ten
Metal5 straps per rail, 2.00 um wide at a pitch of 12.00 um, under TopMetal1 feeds at 75.6 um per
rail (ten per rail over a 256x64 macro, five or six over a 256x32 macro and three over the 256x16
event log). In MBIST a 256x64 macro draws 6.40 to 6.46 mA per rail, as the specification's 6.4 mA
assumes.

The drop at the SRAM pins is at most 5.70 mV on ``VDD`` and 4.14 mV on ``VSS``, both at the
reference state macro in MBIST group 1. The script also bounds the strip grid's own share of it,
from the TopMetal1 feeds down to the pins, by adding the worst TopVia1 array, the worst Metal5
section between two feeds, the worst Via4 array and the worst pin-stripe segment of each macro
rail. That bound is at most 0.47 mV (``VDD`` over loop state a, MBIST group 0), and on ``VSS`` at
most 0.42 mV (over golden b, MBIST group 1). The specification's even-current estimate is 0.09 mV.
The bound is larger because it adds the worst element of each kind and because a macro draws its
current unevenly, and the reports do not separate the two. At the worst pin the bound is 0.22 mV,
so at least 5.4 mV of the 5.70 mV there lies in the TopMetal mesh and the ring.

Report excerpts
~~~~~~~~~~~~~~~

From ``drop_report.txt``::

   Static drop at 1.25 times per rail and load, database 6_final (commit 92c6e4c), limit 24 mV

   load           rail  power mW  worst mV  SRAM pins mV  strip grid mV  verdict
   workload       VDD      62.88      6.49          5.52          0.362     PASS
   workload       VSS      62.88      5.04          3.72          0.305     PASS
   mbist_group0   VDD      55.38      6.46          5.54          0.465     PASS
   mbist_group1   VDD      51.67      6.16          5.70          0.400     PASS

   Power at 1.0 times per group (mW). The pads draw on the pad ring, not on the grid.
   load              sequential         clock combinational         macro           pad
   workload              24.307        17.924         4.541         3.528         3.084
   mbist_group0          13.479        11.122         0.827        18.876         0.053

From ``workload/report.txt``::

   Parasitics: extracted, clocks propagated through the tree, 74 drivers without parasitics
   Switching on clock nets 10.059 mW, on data nets 6.653 mW

   group            here mW  sign-off mW  ratio
   sequential        24.307       37.005  0.657
   clock             17.924       16.149  1.110
   core              50.300       58.599  0.858
   The grid carries 62.88 mW, 1.073 times the sign-off's core power

Bad input
---------

Each case below was run on a copy of the workload's results above, and each ended with a FAIL
line and exit status 1. The last one runs the workload's grid analysis again on the database, so it
goes last and the check is run once more afterwards.

.. code-block:: sh

   bad=build/power/bad
   mkdir -p $bad
   damage() { rm -rf $bad/$1; cp -r build/power/workload $bad/$1; }
   compare() { sed -i "s#^signoff_power,.*#signoff_power,$2#" $bad/$1/run.csv; }
   table=build/signoff_full/power/instances.tsv

   damage no_square; sed -i '/^reserved,/d' $bad/no_square/regions.csv
   damage no_pins; sed -i '/^V[DS][DS],pin,/d' $bad/no_pins/shapes.csv
   damage low_limit; sed 's/^DERATING = 0.6$/DERATING = 0.005/' flow/ir_em_report.py > $bad/low_limit.py
   damage estimate; sed -i 's#^parasitics,.*#parasitics,placement estimate#' $bad/estimate/run.csv
   damage no_groups; rm $bad/no_groups/groups.csv
   damage no_table; compare no_table $bad/none.tsv
   awk 'NR == 1000 {print "u_core.x\tsg13g2_buf_1\t1e-6\tn/a\t0\t1e-6"; next} {print}' $table > $bad/unread.tsv
   damage unread; compare unread $bad/unread.tsv
   sed '1000d' $table > $bad/other.tsv
   damage other; compare other $bad/other.tsv
   awk -F'\t' 'BEGIN {OFS = "\t"} NR > 1 {for (i = 3; i <= 6; i++) $i *= 1.2} {print}' $table > $bad/higher.tsv
   damage higher; compare higher $bad/higher.tsv
   python3 $bad/low_limit.py $bad/low_limit
   for case in no_square no_pins estimate no_groups no_table unread other higher; do
     python3 flow/ir_em_report.py $bad/$case
   done
   make ir_em POWER_LOADS=workload POWER_SPEF=$bad/none.spef

.. list-table::
   :header-rows: 1

   * - case
     - misses reported
   * - reserved square removed
     - no placement blockage in the northeast corner, and the empty class 'core ring beside the
       reserved square'
   * - macro supply pins removed
     - the empty class 'macro supply pins', and 8064 resistors with current matched to no shape
   * - judged at 0.5% of the DC limits
     - 45289 elements over the limit
   * - routed database read with the placement estimate
     - the database has 80736 routed nets and was read with the placement estimate
   * - ``groups.csv`` missing
     - the grid analysis left no ``groups.csv``
   * - sign-off's table missing
     - no sign-off comparison, the file does not exist
   * - sign-off's table with a line that is not an instance row
     - no sign-off comparison, line 1000 is not an instance row
   * - sign-off's table short of one instance
     - the sign-off's table is of another netlist
   * - sign-off's powers raised by 20%
     - the sign-off puts the core at 70.32 mW, above the 62.88 mW on the grid
   * - routed database without its SPEF
     - the grid analysis stops (FLW-0981, the database has 80736 routed nets and no extracted
       parasitics) and writes no figure

Not checked
-----------

- Corners other than the typical one. The powers are typical and 1.25 times covers the margin
  that the requirements ask for.
- Glitches, since the activity comes from a zero-delay simulation.
- The pad cells' own current, which the pad ring's supplies carry.
- Uneven sharing of current between the cuts of one via array, and the contacts below Metal1.
- The pad cells' internal metal between the bond pad and the rails, which the cell views do not
  give. The sources sit on the rails at the core side.
- Lifetimes beyond the table's 11 years at 105 C, other than through the 60%.
- How the strip grid's bound splits between its four parts, which the reports do not give.
- Which of the two timers is right about the flops' clock pins. We follow the reading of Liberty
  that applies the group without a condition only where no condition holds, and the comparison
  with the sign-off's table holds the check above the other reading as well.
- The MBIST loads against the sign-off, which measures the workload only.
