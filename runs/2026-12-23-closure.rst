Closure of the release run's misses
===================================

The release run of commit c86adcf ended ``SIGNOFF FAIL`` with setup, recovery, shift timing,
electrical, crossings, routing and DRC open, and the clock report failing. This record follows
each class from its cause to the fix, over the runs of this round. Every run used the RTL with
the SRAM command stage (commit fc07c88) and the frozen 2,635 um die. The flow repeats exactly at
a fixed thread count, so a run is named by its build folder and thread count.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - threads
   * - base
     - the flow of commit fc07c88: corridor fences, DOUT registers within reach, planned reset and
       macro pin trees, trunk rule through the test muxes
   * - x21
     - base, plus a macro halo of 1 um to the north and south, the scan enable tap held from
       repair, and a reset tree whose root keeps one load free for its inverted branch
   * - x24
     - x21, plus cells of no group joining the corridor of their neighbours wherever repair put
       them, and moved back beside them; the root of a tree into macro pins left open to hold
       repair; a second round of hold repair after the cells joined
   * - x25
     - x24, with the corridor join decided per cluster of connected cells of no group, so that a
       repair tree of a wide net no longer follows one of its leaves into a corridor
   * - x29
     - x25, with the clock tree built from buf_4 to buf_16
   * - x30
     - x29, with a macro halo of 2.4 um on every side
   * - x31
     - x30, with the scan enable pad driving only its falling-edge tap and a held buffer that
       feeds the tree; the flow of commit 6d2aade, which the release run rebuilds

Congestion and the corridor mouths
----------------------------------

The base run's global route ended with 4,143 tracks of overflow and 12 gcell edges short, and
its mouths carried 95% (dump), 126% (golden) and 140% (loop state) of their tracks against the
75% rule. The congestion map (``2026-12-23-congestion-before.png``, drawn by ``make
congestion_picture`` from the base run) shows the overflow in the golden and loop state
corridors from their west ends inwards, not in the logic band. The list of nets across each
mouth (``reports/corridor_mouths.txt``) named 290 ``A_DOUT`` nets of ``u_dump_mem`` alone, and
the hold chains of the write data:

::

    corridor above u_loop_state_a: 948 nets cross the west mouth (x 1485.6 um, y 481.7 to 623.7 um)
    u_core.u_loop_state_a.command_addr[3] -> hold117149 (1067, 559) -> hold117150 (1064, 968)
      -> hold117151 (1062, 646) -> load_slew132274 (1478, 767) -> ... -> A_ADDR[3]

The cause was the fence. Repair places each new buffer where it is needed, and its own
legalization then pushes every cell that is not a member out of an exclusive region, to the
nearest free site. Beside the corridors that is west of the column, past the 60% full engine
area, often 400 um away. The old join step only took cells that were still inside, so the hold
chains between a command register and its macro pin, the rebuffers behind ``A_DOUT`` and the
reset and BIST trees of a wrapper left the corridor and came back. Run x24 joined these cells
by their connections and put them back beside their neighbours before each legalization, and
hold was repaired once more after that. In x24 a cell joined as soon as one neighbour had, so a
few repair trees of wide nets followed a leaf into a corridor. Run x25 decides the join for each
cluster of connected new cells, by all the grouped cells that the cluster reaches.

The halo change of x21 came from the base run's router, which left 11 Metal1 shorts along the
south edges of the two 256x32 macros. Their rows ended exactly at the macro edge, so the row's
rail overlapped the macro's pins. The same rail gap gave the base run 3.1% of static drop on
``VDD`` at the east end of the loop state corridor.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - base
     - x24
     - x25
     - x31
   * - overflow at global route (tracks, gcell edges short)
     - 4,302, 64
     - 4,143, 12
     - 1,166, 0
     - 1,297, 0
     - 1,277, 0
   * - mouths, dump, golden, loop state
     - 74%, 90%, 73%
     - 95%, 126%, 140%
     - 57%, 63%, 77%
     - 64%, 69%, 74%
     - 65%, 68%, 74%
   * - setup at global route (WNS, TNS)
     - -1.33, -13.9 ns
     - -0.76, -7.7 ns
     - -0.59, -2.3 ns
     - -1.00, -2.3 ns
     - -0.17, -0.17 ns
   * - router violations after detailed route
     - 0
     - 11 (Metal1)
     - 0
     - 0
     - 0

Timing and electrical
---------------------

The sign-off's figures of each routed trial, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - check
     - release
     - base
     - x24
     - x25
     - x31
   * - setup, func and mbist
     - -1.731 ns (67)
     - -1.870 ns (313)
     - -0.528 ns (31)
     - -0.712 ns (55)
     - -0.674 ns (35)
   * - recovery
     - -1.567 ns (47)
     - pass
     - pass
     - pass
     - pass
   * - hold, every mode and corner
     - shift -1.323 ns
     - -0.095 ns (3, ``A_DIN``)
     - pass
     - shift -0.150 ns at fast (135, ``scan_en`` into SCE)
     - pass (+0.075 ns)
   * - shift setup
     - -0.926 ns
     - -1.298 ns (``scan_en`` into ``miso_bit``)
     - pass
     - pass
     - pass
   * - slew, capacitance, fanout pins over
     - 146, 68, 0
     - 355, 161, 1
     - 20, 10, 0
     - 4, 24, 1
     - 22, 44, 0
   * - static drop, VDD and VSS
     - 0.46%, 0.37%
     - 3.13%, 1.83%
     - pass
     - not run
     - pass

Recovery closed with the planned reset trees of the earlier round. The base run's worst setup
path shows the fence at work: the SECDED encoder's last gate drove 221 fF to a hold cell that
the legalizer had put far from its register, 2.2 ns and 1.3 ns of the 11.7 ns arrival.

Shift setup from ``scan_en`` into the falling-edge ``u_core.u_spi.miso_bit`` came back in the
base run at -1.30 ns: repair had rebuffered the pad net and put the six delay cells that the
rising-edge registers need for hold ahead of the tap of its own (``scan_enable_early``). The
tap, its net and the pad's net are now held from repair, so hold repair works below the split,
and the register sees the pad 1.3 ns after the launch.

The rst_n pad drove nine loads in the base run (Liberty allows eight): the reset tree put eight
buffers on the root net beside the inverter of its other branch. The root now keeps one load for
that inverter.

Run x29 changed only the clock buffers and gave -0.655 ns on 59 endpoints, with the scan enable
pad at 695 fF against 512 in shift, since its held net now ran from the pad to every tree top.
In x31 the pad drives the tap and one held buffer beside it. x31 is the release layout: global
route ended at -0.17 ns, and the sign-off reads -0.674 ns on 35 endpoints (6.3 ns in all):

::

    fail setup/func/slow_1p08V_125C: -0.67382 ns (at least 0), u_core.u_datapath_reset_sync.stage_second$_DFF_PN0_/Q
      to u_core.u_regs.read_channel_offset[1]$_DFFE_PN0P_/D; 35 of 24147 endpoints miss, by 6.325 ns in all
    4  624.9941  1.8477  0.9657  4.0028 ^ u_core.u_datapath_reset_sync.u_test_mux/X (sg13g2_mux2_2)

The datapath reset's test mux, a kit mux cell so that the synchronizer's test select stays a
known structure, drives the root of the planned reset tree. That net is held from repair, so the
mux drives 625 fF at a 1.85 ns slew, and the registers that take the reset as data arrive late.
A strong buffer at the root of every planned tree is the next fix, and it is not done. The
other misses are SECDED write data into the far command registers and a few DOUT captures.

The electrical misses of x31 are buffers that setup and hold repair put on long nets after the
last slew repair at global route (``load_slew``, ``max_cap`` and ``rebuffer`` cells at up to
415 fF against 300), the same test mux, and 14 ``A_DOUT`` pins at up to 136 fF against 64 at the
typical corner where a DOUT register was moved out of reach by its corridor's join.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted ECO stage (``flow/eco.tcl``, ``make eco``) repairs slew, capacitance, setup and hold
on the extracted wires of the routed database, legalizes only new and changed cells, and
reroutes the nets that it touched. Two versions were run on the x31 layout, each judged by the
sign-off on its own output folder:

.. list-table::
   :header-rows: 1

   * - sign-off figure, slow corner
     - x31
     - first version
     - final version
   * - setup, func
     - -0.674 ns (35 endpoints, 6.3 ns)
     - -0.829 ns (41 endpoints, 10.5 ns)
     - -0.081 ns (3 endpoints, 0.15 ns)
   * - slew, capacitance pins over
     - 22, 44
     - 8, 33
     - 3, 17
   * - routing, antennas
     - pass
     - pass
     - pass

The first version repaired in one round on the router's own extraction, which read +0.154 ns
where the sign-off read -0.674 ns. The final version extracts with ``flow/views_spef.tcl``
(-0.670 ns), repairs slew and capacitance in its first round only, with the SRAM output nets
held, and repairs setup and hold again in a second round on the new wires. It leaves 14
``A_DOUT`` pins at up to 155 fF, whose registers stand far from the pins, the held nets of the
datapath reset tree, and three setup endpoints from ``u_store.fill_active`` into
``u_golden_b.command_din``. It came after the release run had started, so it is not part of
release 1.0's flow; ``make eco`` before ``make finish`` applies it.

Clocks
------

The release run's clock report failed on skew from the falling-edge ``miso_bit`` and passed
insertion at 2.72 ns. The clock round before this one put that register's inversion at the
root of its own branch and extended the trunk rule through the test muxes. In the base flow the
report could not run at all: the hand-off SPEF leaves out the 74 nets from the signal ports to
their pad cells, which have no routed wire, and the report counted them as uncovered. It now
accepts an unannotated driver only on a net without wires, and still fails on a database whose
wires the parasitics do not cover.

On x24 the report then failed on the tree itself: clk_core reached its latest register at
3.798 ns against 3.5 and spread 0.685 ns (0.857 ns in shift). The tree builder's log gave the
cause:

::

    [INFO CTS-0017]     Max level of the clock tree: 15.
    [INFO CTS-0901]  Latency 2516.3 - 3451.1 ps, skew 934.8 ps
    [INFO CTS-0934] ... the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 25 % to the latency of the tree.

A first attempt also set a buffer distance of 100 um: the tree grew to 40 levels and 5.5 ns, and
was dropped. With ``-root_buf sg13g2_buf_16 -buf_list "sg13g2_buf_4 sg13g2_buf_8
sg13g2_buf_16"`` alone the same placement gave 13 levels and 2.33 to 3.05 ns. On x31 the report
passes in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_core insertion, skew
     - clk_samp
     - clk_spi
   * - func, slow
     - 2.867 ns, 0.451 ns
     - 2.650 ns, 0.250 ns
     - 2.091 ns, 0.346 ns
   * - shift, slow
     - 2.867 ns, 0.451 ns
     - -
     - -
   * - func, typical
     - 1.753 ns, 0.286 ns
     - 1.584 ns, 0.164 ns
     - 1.428 ns, 0.371 ns
   * - shift, typical
     - 1.874 ns, 0.407 ns
     - -
     - -

Every trunk net of the three clocks carries the double rule on the routed database. The SRAM
clock pins come 2.134 to 2.481 ns after the pad at the slow corner, ahead of the registers'
earliest 2.416 ns.

DRC
---

The base flow's layout (x24) had 202 NW.b1 items in 399 markers and no density or fill marker,
so the fill script clears the release run's 34 density items. Of the NW.b1 markers, 200 lay
between the north edge of the top pair (``ref_state``, ``event_log``) and the n-wells of the
row above, 1.79 um against 1.8, since a 1 um halo left the row whose edge stood 2.18 um away.
196 more lay inside those two macros, between n-well stripes of the macros' own layout as the
sign-off's checked GDS holds them; the kit's deck on each macro alone finds none, and cutting
the row above in a clip of the checked GDS left them in place. With the halo at 2.4 um on every
side (x30 and x31) the drc check passes, both sets gone, and LVS passes 26 of 26 items on x30.
Why the inner markers went with the halo was not found. The kit's extra rules stay out of the
sign-off, as a release run leaves them out above 10,000 cells.

What failed or went unchecked
-----------------------------

- The trials ran the sign-off in groups, each on its own output folder. The drop of x25 and the
  decks of x25 and x29 were not run.
- x25 missed shift hold at the fast corner (-0.150 ns, 135 endpoints from ``scan_en``), which
  x31 does not, so the cluster join's effect on shift hold was not separated from the run's
  noise.
- The ECO stage was run once, on x31, and not with other margins.
- The figures of x31 are those of the release run only if it rebuilds the same database; the
  release run's record compares them.
