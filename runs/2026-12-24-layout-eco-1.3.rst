Layout ECO of release 1.3
=========================

Release 1.3 was planned as a functional ECO on release 1.2's routed database: the netlist patch
of the new RTL applied with every start cell locked, spares added in the free sites, and only
the touched nets routed again. The patch is proven equal to the new netlist, and it places, but
the kept placement does not route. This record gives the figures of the ECO's own runs, which
led us to the fallback of a full layout run on the new RTL.

Start
-----

``make start`` rebuilt release 1.2 from commit fa765d2 with eight threads, and its
``6_final.def`` has the sha256 e8b2940e47519b085c23b40e9d63dd6e2aa17fea624c5d8120ee452915c70b1e
of release 1.2. The last global route line of that rebuild::

  [INFO GRT-9038] Overflow: 983 tracks on 866 gcell edges, 0 edges short of tracks.

So release 1.2 already left 983 tracks of global overflow, which its detailed router cleared in
seven passes (12,546 violations to none in 2.5 minutes) with every net free to move. The worst
current of its drop and current check was 0.480 of its limit, at a follow-pin beside the clock
root's feeds (``runs/2026-12-24-release-1.2.rst``). No ECO layout reached that check.

Patch size
----------

The patch copies the whole fan-in cone of each changed point from the new netlist, down to
registers, clock gates, macros, pads and ties (``make eco_patch``). Each patch below was proven
equal to its netlist by the equivalence check in two rounds.

.. list-table::
   :header-rows: 1

   * - RTL
     - changed points
     - new registers
     - cells added
     - cells removed
     - nets touched
     - tree loads
   * - c40f220 (command check, before the review fixes)
     - 681
     - 241
     - 6,182
     - 4,176
     - 8,332
     - 482
   * - 4e290ca (final, with the fixes of R41, R43, R44 and R45)
     - 876
     - 254
     - 8,489
     - 7,065
     - 12,621
     - 508

The final patch touches 12,621 of release 1.2's 72,376 routed nets. Most of the copied logic is
the SEC-DED encoders and the data multiplexers into the nine wrappers' ``command_din``, which the
new poison and check terms changed.

A patch that takes inner nets from the start database by signature (``--reuse-logic``) is about
half the size, but it did not converge. On c40f220 it still had 62, 84, 78, 33 and 77 points
different in five rounds, and on 4e290ca, with four times the patterns, 94 and 36 in two rounds,
by which point it had grown to 5,797 cells. Its rare-condition differences sit in the same
``command_din`` cones (the 8-bit compare of the error injection address).

Placement
---------

The placement stage works on both patches. On c40f220 it added 6,266 cells and 801 spare cells
and ties, moved no start cell, and hung the 482 new clock and reset pins on tree leaves, with 84
buffer copies in 59 chains where the nearest leaves were full (this had stopped at FLW-0887
before). On 4e290ca it added 9,837 cells, 1,258 of them buffers on new nets.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - global route (first, final)
     - detailed route
   * - c40f220, whole cones, touched nets (8,790)
     - 78,595 incremental, 5% of the die over 115% (up to 431%)
     - 174,592 and 209,103 violations after two passes, 3.5 minutes each; stopped
   * - c40f220, whole cones, every net
     - 123,655 and 24,109
     - not run
   * - c40f220, reused logic (round 2, not proven), touched nets (5,017)
     - 27,385 incremental, 1% of the die over 115% (up to 169%)
     - 45,703 to 11,167 violations in seven passes, 13 minutes; stopped
   * - same patch, every net
     - 72,490 and 2,252
     - 23,469, 922 and 327 violations in three passes, then 6,636 at the end of the call, and
       21,679 after the violation nets were routed again (the router rested, DRT-9976)
   * - same patch, every net, new cells kept 40 um from the corridor mouths
     - 6,846 final
     - 33,183 after the first pass; dropped
   * - 4e290ca, whole cones, every net, new nets buffered
     - 171,204 and 46,039
     - not run

The reused-logic patch came closest. Its violations at the end were at the dump corridor's west
mouth::

  1184 at ( 1476.90 1536.26 ) - ( 1497.70 1555.16 ): more nets than tracks
  389 at ( 1477.78 1554.69 ) - ( 1497.94 1574.48 ): more nets than tracks

The copied cones stand at the mean of their nets, which for the wrapper logic is the corridor
mouth that already carries most of its tracks (R9). Keeping them 40 um away made global
routing worse, because their nets then ran longer through the same mouth.

Decision
--------

The ECO cannot be closed on the kept placement: the final patch changes about a sixth of the
nets of a layout that was already at its routing limit, and its global route overflows by
46,039 tracks against 983. We then took the fallback, the full layout flow on the new RTL, with
the same floorplan, pad ring and pins, and the spares placed by the flow after global placement.
Its ``[frozen]`` check keeps ports, pins, pin order and outline against release 1.2, not
placement or the clock tree. That run did not route either (below).

Full flow on the new RTL
------------------------

``make signoff`` at commit 1604903, from a clean clone with the start folder copied from the
verified rebuild above (the start rule accepts it by its checksum), ran the full flow on eight
threads. The spares (801 cells with their ties) and the eight revision pairs went in after global
placement as planned. Placement estimated setup at -0.331 ns, on three paths into the gather's
``dm_wdata``. The clock tree stage took 37 minutes and put in 2,518 hold buffers, against 1,275 in
release 1.2. Global routing then overflowed far beyond release 1.2::

  [INFO GRT-9038] Overflow of the first routes: 183470 tracks on 53072 gcell edges, 36135 edges short of tracks.
  [INFO GRT-9038] Overflow: 48259 tracks on 32873 gcell edges, 10433 edges short of tracks.
  [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 419% near (2044.8, 1771.2) um.

The detailed router's first pass left 626,876 violations, and we stopped the run there. The
floorplan check on the placed database of the same commit (``make ci``) names the cause::

  corridor_mouth ok   u_core.u_dump_mem.gen_macro.u_sram: 491 nets over 676 tracks (73%)
  corridor_mouth FAIL u_core.u_golden_a.gen_macro.u_sram: 536 nets over 676 tracks (79%)
  corridor_mouth FAIL u_core.u_loop_state_a.gen_macro.u_sram: 546 nets over 676 tracks (81%)

Release 1.2 had 62%, 67% and 68% at these mouths. The command check sends each wrapper its check
bit, the second copy of each request enable, the BIST select that it now compares, and returns
the DOUT address tag and ``command_error``, so 72 to 86 more nets cross each mouth. The
congestion report's most frequent nets around the top of the macro column include
``u_mbist.bist_en``, ``u_mbist.bist_men`` and ``u_regs.command_error_q``. The layout ECO and the
full flow fail for the same reason, which is the wiring of the new RTL on this floorplan, not
the kept placement.

The way on is a floorplan change, which the die goal leaves little room for (6,943,225 um2 of
6,944,000), or a check that keeps its nets inside the corridors: the parity could be formed from
the command register's own inputs beside the macro, and the tag compare could move into the
wrapper, so that only ``command_error`` leaves it. Neither was tried.

Second full run: the cause
--------------------------

The first full run's overflow did not come from the RTL's nets. Its cells at placement were
close to release 1.2's, but the clock tree stage put in about 16,000 hold buffers by global
routing (release 1.2 had 1,692 in its final layout), and its setup slack fell from -0.331 ns at
placement to -4.26 ns after the tree. The tree builder's own report showed why: the trees behind
the wrappers' command and DOUT gates, 73 registers each along a macro's pin edge, took up to
81,116 um of wire and 2.4 ns, against about 2,000 um and 0.6 ns in release 1.2. Their buffers
stood in the narrow gaps between the placement guides, up to 1 mm from their registers.

A trial of the tree builder on one such gate net (the DOUT gate of ``u_loop_state_b``) on the
first run's placed database narrowed it down:

.. list-table::
   :header-rows: 1

   * - placed database
     - buffers
     - wire (um)
     - latency (ns)
   * - release 1.2
     - 12
     - 1,847
     - 0.60
   * - release 1.3, as placed
     - 55
     - 46,638
     - 1.27 to 1.49
   * - release 1.3, corridor fences made inclusive
     - 13
     - 6,769
     - 1.21 to 1.29
   * - release 1.3, spare cells left out
     - 13
     - 2,374
     - 0.56 to 0.57
   * - release 1.3, spare flops left out
     - 13
     - 2,374
     - 0.56 to 0.57
   * - release 1.3, one spare flop, unconnected, at the core's corner
     - 55
     - 46,699
     - 1.27 to 1.49

One register with no clock anywhere in the database is enough for the tree builder to keep every
new buffer out of the placement guides. The spares now go in after the tree and its repair, each
cluster wholly inside one guide (the mouth clusters had straddled the gap beside the corridor and
slid up to 280 um along it), and they are FIRM from then on (specification, Spare cells).

The corridor mouths had a second cause. On the first run's placed database, the nets across the
loop state mouth were, by kind of the first pin inside:

.. list-table::
   :header-rows: 1

   * - nets across the loop state mouth
     - release 1.2
     - release 1.3, first run
   * - scan enable tree leaves
     - 46
     - 110
   * - reset tree leaves
     - 45
     - 51
   * - repair fanout buffers
     - 7
     - 25
   * - scan links
     - 1
     - 16
   * - other nets
     - 353
     - 344
   * - total
     - 452 (67%)
     - 546 (81%)

So the command check's own nets were not the cause: the other nets even fell by nine. The trees'
leaves stood west of the fence, one net across the mouth for each eight registers. A buffer,
inverter or delay cell whose loads all stand in one corridor now joins it, round by round up its
tree (``flow/corridor_members.tcl``). On the same placed database this took the mouths from 73,
79 and 81% to 54, 59 and 60%.

Second full run
---------------

``make signoff`` at commit a5856d6 from a clean clone, on eight threads, with the start folder
copied from the verified rebuild as before:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3, first run
     - release 1.3, second run
   * - corridor mouths at placement
     - 62, 67, 68%
     - 73, 79, 81%
     - 58, 62, 66%
   * - setup at placement (estimate)
     - +0.483 ns
     - -0.331 ns
     - -0.680 ns
   * - clock tree stage
     - 12 minutes
     - 37 minutes
     - 14 minutes
   * - hold buffers of the tree stage
     - 1,275
     - 2,518
     - 1,283
   * - setup after the tree
     - +0.408 ns
     - -4.26 ns
     - -0.750 ns
   * - global route, first and final overflow
     - 52,876 and 983
     - 183,470 and 48,259
     - 47,500 and 1,067
   * - detailed route
     - 12,546 to 0 violations, 2.5 minutes
     - 626,876 after the first pass, stopped
     - 0 violations, 3.1 minutes

The worst path at placement runs from ``u_loop_state_b``'s reset release flop into its BIST clock
gate's enable: the gate's enable term was placed in the host band beside ``u_mbist``, 1.2 mm from
the gate, and drove 0.3 pF. Repair after the tree and the routed repair rounds mended it: the sign-off's setup slack of that
layout is +0.166 ns. The release 1.3 candidate is the clean-checkout rebuild of this layout
(``runs/2026-12-24-release-1.3.rst``).

Not done: a patch that copies cones less wholly but still converges, placement of the copied
cones inside their corridors, and a metal-only route that holds the start wires. The layout ECO
scripts (``make layout_eco``) stay in the project, with the whole-cone patch as default, for a
smaller later change.
