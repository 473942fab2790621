Paprika-TRK power integrity
===========================

The core is fed from six ``VDD`` and six ``VSS`` pads through a core ring on TopMetal1 and
TopMetal2. The grid inside the ring is a TopMetal mesh with Metal1 follow-pins below it, and a
finer Metal5 grid over the SRAM strips. The specification (section Power grid) derives the grid
and gives the limits: at most 24 mV static drop per rail at 1.25 times the sustained workload's
power, and supply current within 60% of the DC limits of the SG13G2 Process Specification, pad
connections and macro pins included. This note describes how ``make ir_em`` checks both and what
it found in the release 1.1 run (make signoff of commit 857de89).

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

The TopMetal2 straps run out past the ring on the east and west edges and land on the pad ring's
own rails, so the pads of those edges reach the ring through these stubs. The TopMetal1 straps end
at the ring, so the north and south pads feed the core only through the pad ring's rails.

The check
---------

``make ir_em`` takes the newest database of the layout run, or the one named by ``POWER_DB``, and
writes everything under ``POWER`` (``build/power`` by default). It writes the database's netlist,
simulates the sustained workload and the MBIST run on it, and cuts the MBIST run into its three
groups of three macros. Each load is solved on its own: every instance gets its power at the
typical corner from that activity, times 1.25, and both rails are solved with sources on the six
core pads of the rail alone. ``POWER_COMMIT`` names the commit that the database came from, and
the check runs on four threads when called with ``NUM_CORES=4``.

.. list-table:: Outputs
   :header-rows: 1

   * - file
     - contents
   * - ``drop_report.txt``
     - worst drop per rail and load, at the SRAM pins, and the strip grid's own share
   * - ``current_report.txt``
     - worst segments of each current class over all loads, pad currents
   * - ``LOAD/report.txt``
     - one load in full: power, drop, pad stubs, the ring beside the reserved square, the grid
       over the SRAM strips, every class, the misses
   * - ``LOAD/VDD.drop.png``, ``LOAD/VSS.drop.png``
     - drop maps in 20 um cells, with the rail's pads in red, the SRAMs filled with the worst drop
       at their pins, and the reserved square hatched
   * - ``LOAD/classes.csv``, ``LOAD/pads.summary.csv``, ``summary.csv``
     - the same figures for scripts

Every figure in these files is generated, and none of them is committed. The target fails if a
load misses the drop or current limit, if a current class holds no segment, if the reserved square
is not found, if the pads' currents do not add up to the cells' current within 5%, if more than
0.01 mA flows in resistors that match no shape, or if the kit's technology LEF disagrees with the
typed-in table of limits.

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

Results
-------

The figures below come from the release 1.1 run (make signoff of commit 857de89). It removed the
build directories and rebuilt the chip from synthesis, and ``make signoff`` then ran the check on
the final routed database beside the sign-off command, with
``POWER_DB=build/flow/results/6_final.odb`` and the defaults for the rest (``POWER=build/power``,
``NUM_CORES=8``, ``POWER_COMMIT`` from the checkout). The check's own log is
``build/checks/ir_em.log``. By the times of its files it took about 7 minutes, 6 of them in the
simulations. All four loads pass. The make signoff of commit b14072c built the same layout (the
same ``6_final.def`` checksum), and its drop and current reports are the same line for line but
for the commit named in their headers.

.. list-table:: Static drop at 1.25 times, limit 24 mV
   :header-rows: 1

   * - load
     - power on the grid (mW)
     - VDD worst (mV)
     - VDD at the SRAM pins (mV)
     - VSS worst (mV)
     - VSS at the SRAM pins (mV)
   * - workload
     - 54.76
     - 5.37
     - 4.81
     - 3.88
     - 3.27
   * - MBIST group 0 (loop state a and b, golden a)
     - 51.60
     - 5.28
     - 5.23
     - 3.36
     - 3.15
   * - MBIST group 1 (golden b, dump, reference state)
     - 47.95
     - 5.57
     - 5.34
     - 4.05
     - 3.89
   * - MBIST group 2 (measurement banks, event log)
     - 38.78
     - 5.21
     - 5.11
     - 4.06
     - 3.82

The worst drop is 5.57 mV on ``VDD`` in MBIST group 1, 23% of the limit, and the worst ``VSS``
drop is 4.06 mV in MBIST group 2, with 4.05 mV in group 1 close behind. In the workload the drop
peaks over the logic north of the core's middle, west of the SRAM column and south of the
measurement banks, far from the pads. Under MBIST it peaks beside the macros under test. In group 0
that is between loop state a and b, in group 1 over the reference state macro and just north of it
and in group 2 just south of the measurement banks. The worst of all lies at a clock buffer
(``clkbuf_9_9_0__000514_``) just north of the reference state macro, between it and measurement
bank 1 and southwest of the reserved square, the part of the core farthest from the pads. The worst
``VSS`` point of every MBIST group is one clock buffer (``clkbuf_8_11_0__000514_``) in the same
area, between the reference state macro and the measurement banks.

.. list-table:: Current density at 1.25 times, worst of all loads, as a share of 60% of the DC limit
   :header-rows: 1

   * - class
     - worst
     - where
   * - pad stubs
     - 0.065
     - Metal4 rail in ``u_pad_vdd_4``, 1.24 mA, MBIST group 1
   * - core ring beside the reserved square
     - 0.033
     - TopMetal1, 2.95 mA, MBIST group 2
   * - core ring elsewhere
     - 0.074
     - TopMetal1, 6.66 mA, MBIST group 0
   * - TopMetal2 straps
     - 0.107
     - 4.12 mA, MBIST group 0
   * - TopMetal1 straps
     - 0.040
     - 1.45 mA, MBIST group 0
   * - TopVia2 arrays
     - 0.067
     - 4 cuts, 1.60 mA, MBIST group 0
   * - TopVia1 arrays down to Metal5
     - 0.057
     - 4 cuts, 0.19 mA on ``VSS`` over ``golden_b``, MBIST group 1
   * - via stacks down to the follow-pins
     - 0.039
     - Metal5 landing, 0.029 mA on ``VSS``, MBIST group 1
   * - Metal1 follow-pins
     - 0.126
     - 0.033 mA on ``VDD``, MBIST group 0
   * - Metal5 straps over the macros
     - 0.049
     - 0.12 mA, over ``loop_state_a``, MBIST group 0
   * - Via4 arrays to the macro pins
     - 0.005
     - 24 cuts, 0.028 mA, over ``loop_state_b``, MBIST group 0
   * - macro supply pins
     - 0.038
     - 0.13 mA on a 2.81 um ``VDD!`` stripe, MBIST group 1

The worst element is a ``VDD`` follow-pin in MBIST group 0 at 0.126 of the 60% limit, which is
7.6% of the DC limit. In the workload the worst element is a ``VSS`` follow-pin at 0.097.

Known risks
~~~~~~~~~~~

The requirements name two places where current may crowd.

- Pad stubs. The east and west pads carry most of the current, because only the east and west
  edges have stubs. In the workload ``u_pad_vdd_0`` gives 15.17 mA (33.1% of ``VDD``) and
  ``u_pad_vdd_2`` 0.04 mA. The busiest pad carries about twice the mean, 1.83 to 2.23 times over
  the loads, and the most is ``u_pad_vss_4`` with 37.2% of ``VSS`` in MBIST group 1. The worst stub
  is at 0.050 (``u_pad_vdd_3``, MBIST group 0) and the worst segment of any pad connection at
  0.065, in the own Metal4 rail of ``u_pad_vdd_4`` (MBIST group 1), so the crowding costs no margin
  that matters. It does mean that the north and south pads feed the core less, each at most 16%
  of its rail (``u_pad_vdd_5`` in MBIST group 2), and ``u_pad_vdd_2`` hardly at all.
- The ring beside the reserved square. The straps keep running over the square, so the ring beside
  it carries at most 2.95 mA in one segment (0.033, MBIST group 2), against 6.66 mA elsewhere on the
  ring (MBIST group 0). In MBIST group 2 the rest of the ring carries at most 3.25 mA, so in that
  load the segment beside the square comes close to the busiest of the ring, but at 0.033 it keeps
  a wide margin. No crowding that matters is seen there.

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
     - 15.17
     - 16.25
   * - ``u_pad_vdd_1``, ``u_pad_vss_1``
     - south
     - none
     - 5.69
     - 4.67
   * - ``u_pad_vdd_2``, ``u_pad_vss_2``
     - south
     - none
     - 0.04
     - 1.09
   * - ``u_pad_vdd_3``, ``u_pad_vss_3``
     - east
     - 6, 8
     - 6.44
     - 7.16
   * - ``u_pad_vdd_4``, ``u_pad_vss_4``
     - east
     - 27, 27
     - 12.56
     - 12.77
   * - ``u_pad_vdd_5``, ``u_pad_vss_5``
     - north
     - none
     - 5.86
     - 4.22

Grid over the SRAM strips
~~~~~~~~~~~~~~~~~~~~~~~~~

The script measures the grid over every macro from the database. Each of the nine macros has ten
Metal5 straps per rail, 2.00 um wide at a pitch of 12.00 um, under TopMetal1 feeds at 75.6 um per
rail (ten per rail over a 256x64 macro, five or six over a 256x32 macro and three over the 256x16
event log). In MBIST a 256x64 macro draws 6.40 to 6.45 mA per rail, as the specification's 6.4 mA
assumes.

The drop at the SRAM pins is at most 5.34 mV on ``VDD`` and 3.89 mV on ``VSS``, both at the
reference state macro in MBIST group 1. The script also bounds the strip grid's own share of it,
from the TopMetal1 feeds down to the pins, by adding the worst TopVia1 array, the worst Metal5
section between two feeds, the worst Via4 array and the worst pin-stripe segment of each macro
rail. That bound is at most 0.44 mV (``VDD`` over loop state a, MBIST group 0), and on ``VSS`` at
most 0.40 mV (over golden b, MBIST group 1). The reports give the bound only as a whole, so how it
splits between those four parts is not known for this run. The specification's even-current
estimate is 0.09 mV. The bound is larger because it adds the
worst element of each kind and because a macro draws its current unevenly, and the reports do not
separate the two. At the worst pin the bound is 0.22 mV, so at least 5.1 mV of the 5.34 mV there
lies in the TopMetal mesh and the ring.

Report excerpts
~~~~~~~~~~~~~~~

From ``drop_report.txt``::

   Static drop at 1.25 times per rail and load, database 6_final (commit 857de89), limit 24 mV

   load           rail  power mW  worst mV  SRAM pins mV  strip grid mV  verdict
   workload       VDD      54.76      5.37          4.81          0.316     PASS
   workload       VSS      54.76      3.88          3.27          0.265     PASS
   mbist_group0   VDD      51.60      5.28          5.23          0.442     PASS
   mbist_group0   VSS      51.60      3.36          3.15          0.392     PASS
   mbist_group1   VDD      47.95      5.57          5.34          0.379     PASS
   mbist_group1   VSS      47.95      4.05          3.89          0.404     PASS
   mbist_group2   VDD      38.78      5.21          5.11          0.285     PASS
   mbist_group2   VSS      38.78      4.06          3.82          0.312     PASS

From ``current_report.txt`` (the first row of five classes, the summary per load, and two pads)::

   class                                      load            ratio rail layer     size               mA  limit mA rule                place
   pad stubs, pad to core ring                mbist_group1    0.065 VDD  Metal4    w 15.80 um      1.236    18.960 per width           in pad u_pad_vdd_4
   core ring beside the reserved square       mbist_group2    0.033 VDD  TopMetal1 w 10.00 um      2.951    90.000 per width           core ring
   TopMetal2 straps                           mbist_group0    0.107 VDD  TopMetal2 w 4.00 um       4.117    38.400 per width           core grid
   Metal1 follow-pins                         mbist_group0    0.126 VDD  Metal1    w 0.44 um       0.033     0.264 per width           core grid
   macro supply pins                          mbist_group1    0.038 VDD  Metal4    w 2.81 um       0.129     3.372 per width, whole pin  pin u_core.u_dump_mem.gen_macro.u_sram/VDD!

   load            worst  ring by square  pad crowding VDD   VSS
   workload        0.097           0.030              1.99  2.11
   mbist_group0    0.126           0.026              1.83  1.86
   mbist_group1    0.101           0.031              2.03  2.23
   mbist_group2    0.098           0.033              1.86  1.98

   pad          rail      mA  share  stubs   stub  worst  load
   u_pad_vdd_0  VDD    15.17  33.1%     34  0.029  0.057  workload
   u_pad_vdd_2  VDD     0.05   0.1%      0  0.000  0.000  mbist_group0

Bad input
---------

The check was seen to fail on damaged copies of the workload's results, one without the reserved
square, one without the macros' supply pins and one judged against 0.5% of the DC limits. Those
copies were made from the results of an earlier database (commit 1605dbe), not from the release
1.1 run, and they were not made again. The check's files (``power.mk``, ``flow/ir_em.tcl`` and
``flow/ir_em_report.py``) and the activity script (``tools/activity.sh``) are the same at 857de89
as in the commit that brought in this note. On the release 1.1 run's results the same three cases
read:

.. code-block:: sh

   mkdir -p build/pwr/bad
   cp -r build/power/workload build/pwr/bad/no_square
   sed -i '/^reserved,/d' build/pwr/bad/no_square/regions.csv
   python3 flow/ir_em_report.py build/pwr/bad/no_square
   cp -r build/power/workload build/pwr/bad/no_pins
   sed -i '/^V[DS][DS],pin,/d' build/pwr/bad/no_pins/shapes.csv
   python3 flow/ir_em_report.py build/pwr/bad/no_pins
   cp -r build/power/workload build/pwr/bad/low_limit
   sed 's/^DERATING = 0.6$/DERATING = 0.005/' flow/ir_em_report.py > build/pwr/bad/ir_em_report_low.py
   python3 build/pwr/bad/ir_em_report_low.py build/pwr/bad/low_limit

In the earlier runs the first copy gave a miss for the absent square and for the empty class
'core ring beside the reserved square', the second for the empty class 'macro supply pins' and
for current in resistors that matched no shape, and the third for the elements over 0.5% of the
DC limit. All three exited with 1.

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
- How the strip grid's bound splits between its four parts, which the release 1.1 run's reports
  do not give.
- The three damaged-input cases on the release 1.1 run's results (see Bad input).
