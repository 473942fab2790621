Clock tree and SRAM clock taps
==============================

The clock tree step builds the trees of ``clk_core``, ``clk_samp`` and
``clk_spi``, joins the nine SRAM clock pins to the core tree, puts the trunk on
a double-width, double-spacing rule, sources the flow constraints again with
the tree in place, and repairs setup and hold at the slow and fast corners
together with a hold margin of 0.1 ns.

Macros clocked last
-------------------

The first tree left the SRAMs as the latest sinks of ``clk_core``, against
the plan, which wants their clock pins about 0.3 ns ahead of the registers::

    network latency u_core.u_gather.length_held[6][11]$_DFFE_PP0P_/CLK   0.99
    network latency u_core.u_loop_state_a.u_sram/A_CLK                    3.07

The read stage then missed by 0.89 ns. ``flow/cts_pre.tcl`` now takes the
macros' clock pins off the net before the tree is built, and
``flow/cts_post.tcl`` gives each macro its own buffer fed from the tree net
whose arrival puts the pin 0.3 ns ahead of the registers' mean. The buffer
stands beside the tree buffer that it taps, and the choice is made three
times with the arrival measured at the pin.

Latency set before the tree
---------------------------

The flow constraints give the 0.3 ns advance as ideal latency on the SRAM
clock pins until the tree exists. Sourcing them again after the tree left
that latency in place, and OpenSTA used it in place of the propagated clock
at those pins, so the write paths into the macros read 0.8 ns short. The
constraints now remove the latency once ``::clock_tree_built`` is set, and
the taps are chosen after that.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - note
   * - first tree
     - -0.889
     - -21.9
     - 0.03
     - SRAMs last, 517 hold buffers
   * - SRAM taps, latency left in
     - -0.787
     - -43.9
     - 0.06
     - write paths into the macros
   * - latency removed
     - +0.385
     - 0
     - +0.100
     - 103 hold buffers
   * - with the final buffer trees
     - +0.04
     - 0
     - +0.100
     - 89 hold buffers

Figures are the flow's own, both corners loaded, on placement parasitics.
In a session with the slow corner alone, the registers of ``clk_core`` lie
between 2.36 and 3.01 ns from the pad (mean 2.86 ns, 1% to 99% within
0.35 ns), and the SRAM clock pins between 2.48 and 2.80 ns.

Open points
-----------

- The register spread is 0.65 ns at the slow corner, above the 0.6 ns
  limit. The tree builder reports 0.86 ns including the gated branches, and
  its skew bound (``-max_skew 4%``) did not bind.
- ``report_clock_skew`` reads 1.65 ns on ``clk_core``, from a clock gate's
  enable check (``u_regs.ch_enable`` into a channel's gate), where the gate
  is clocked early by design.
- The advance at the SRAMs came out between 0.17 and 0.42 ns.
