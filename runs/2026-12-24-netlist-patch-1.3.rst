Netlist patch of release 1.3
============================

The functional change of release 1.3 (command check in the memory wrappers, scrub write-back
bound to its read, metal revision in ``ID``) reaches release 1.2's routed database as a netlist
patch. ``make eco_patch`` builds it from the netlist synthesized from the new RTL
(``1_2_yosys.v``) and the start database's netlist (``6_final.v``, the release 1.2 database that
its DEF's sha256 names). The patch is a Tcl script that the layout stage sources.

How the patch is found
----------------------

- Both netlists are simulated on 16 rounds of 8,192 random patterns, half of them with
  ``scan_en`` and ``test_mode`` held at 0. Registers, clock gates, macros, pads and ties are
  the leaves, and registers pair by name.
- A point (a register, clock gate, macro or pad input, or an output port) changed where its
  signatures differ.
- The logic cone of each changed point, and of each input of a new register, is copied whole
  from the new netlist. Leaves are taken by name. Logic of the start netlist that then drives
  nothing is removed.
- A clock or reset pin of a new register goes to the root net of the tree that feeds it in the
  new netlist, and is listed as a tree load. The generator stops if a tree load is not on the
  root (the same source and polarity, with no tree buffer between).
- The patch is applied to the start database and written back as a netlist, which must compare
  equal by signatures and be proven equal by the equivalence check, register by register. A
  point that only the proof finds different is copied whole in the next round.

Our first version matched each net of a changed cone to any start net of the same signature. It
needed several rounds of the proof and 467 forced points, because random patterns miss rare
conditions. The first was the 8-bit compare of ``inject_addr`` with the dump address, which
feeds ``u_dump_mem.command_din[60]`` to ``[62]`` with one more rare term. Copying cones whole
costs about 1,600 more cells and needs one forced round. That round remains for these three
points, whose change itself no pattern showed.

Results
-------

Two rounds, 94 s in all on two threads. The proof of a round takes about 4 s.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2 (the patch)
   * - changed points
     - 623
     - 623, and 3 forced
   * - new registers (plain flops, on no scan chain)
     - 198
     - 198
   * - cells added
     - 5,739
     - 5,742
   * - cells removed
     - 3,892
     - 4,025
   * - nets touched
     - 7,843
     - 7,774
   * - tree loads (clock and reset pins)
     - 396
     - 396
   * - scan chain breaks
     - 0
     - 0
   * - points that differ in the proof
     - 3
     - 0

The changed points lie in the nine memory wrappers (43 to 78 each), ``u_store`` (60) and
``u_regs`` (17). The 5,742 new cells include 1,362 XNOR2 and 441 XOR2 of the copied SEC-DED
encoders, the 198 registers and the eight pairs of revision ties. Of the 4,025 removed cells,
866 were added by the release 1.2 layout's repair (418 ``rebuffer``, 166 ``remap``, 140
``load_slew``, 107 ``fanout``, 19 ``eco_last``, 10 ``hold`` and 6 ``max_cap``). The copies come
from synthesis without that repair, so the layout stage must repair timing and hold on the
touched nets.

The proof of the patched netlist against the new netlist::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, assuming inputs held at constants: scan_en=0, test_mode=0;
   control_rule: off

Self-checks
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco_patch_same``: release 1.2's RTL synthesized again, against the start netlist
     - 0 changed points, 0 new or removed registers (the netlist is byte for byte release
       1.2's own synthesis)
   * - ``make eco_patch_bad``: NAND ``_074275_`` of the start netlist turned into a NOR
     - 14 changed points, all ``u_engine.u_mult_b.partial[2][7..20]`` D, 239 cells added, the
       NAND among the 109 removed
   * - ``make eco_patch_bad`` with a generator that is given the start netlist as its target
     - fails as it should: ``0 changed points and _074275_ is not among the removed cells``
   * - patched netlist against the new netlist, by signatures
     - 0 changed points
   * - ``make eco_patch_equiv``: the patch applied again on its own and proven
     - EQUIVALENT (exit 0)
   * - tree load rule, with a generator that took the nearest tree buffer for a clock pin
     - stopped: ``command_check/CLK is on clknet_0__000518_, from u_command_gate.u_cell/GCLK
       through a tree buffer``

The 468 nets of the release 1.2 synthesis that no start net matches are logic that the
release 1.2 layout restructured. They change no compared point.

Layout stage
------------

The layout stage took the patch, found the eight revision pairs, and stopped at the tree loads:

- It first stopped at the 30th load, on ``u_golden_a.u_test_mux``. The registers still waiting
  on a root made the root a leaf, and the mux has no pin A to copy. Every tree load now leaves
  its root before any is hung.
- It then hung 87 loads and stopped with
  ``FLW-0887 no leaf of _023337_ has room near u_golden_b.gen_address.read_address[0]/RESET_B``.
  The patch has 19 new registers on each wrapper's reset, 67 on the datapath reset and 94 on the
  ``clk_core`` pad root, more than the copy of one leaf buffer can take at a fanout of eight.

Not checked here: placement, routing and timing of the patched layout, and scan. The 198 new
registers are plain flops on no chain, which lowers scan coverage.
