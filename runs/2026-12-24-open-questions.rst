Three open questions of release 1.1
===================================

Release 1.1 left three causes unread. Each was followed on rebuilt layouts or in simulation; the
builds were clones of the commits named, outside this repository.

Global route setup from -0.17 to -0.27 ns
------------------------------------------

Trial x31 is commit d549f95 and x32 is commit 611fc46. Both were rebuilt to global route at four
threads and reproduced their records (x31: -0.166 ns, 1,277 tracks of overflow; x32: -0.275 ns,
1,787). Each of 611fc46's two changes was then built alone:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ns)
     - TNS (ns)
     - overflow
   * - x31
     - none
     - -0.166
     - -0.17
     - 1,277
   * - x32
     - both
     - -0.275
     - -2.28
     - 1,787
   * - SRAM output loads beside their pins only
     - ``pin_loads_beside_macros``
     - -0.388
     - -1.39
     - 1,706
   * - root buffers only
     - ``sg13g2_buf_16`` at logic-driven trees
     - -0.301
     - -0.87
     - 1,082

The 0.10 ns is not a cost of the new cells: every variant ends on another worst path, none of
them through a moved or added cell, and setup repair reaches about +0.4 ns on its own estimate
in all four before hold repair, the corridor join and the reroute take it back. The overflow
does follow one change. ``pin_loads_beside_macros`` acts after global placement, where it moved
333 cells beside their pins, and the DOUT reach step after it then moved 38 cells instead of 551,
so the rest of each chain stayed at the corridor's west end. The first gate behind each
``A_DOUT`` pin then drove a long net back west (755 um for ``remap112125`` in x32), and the SRAM
output nets grew from 10.0 mm to 30.6 mm in all. The detours of x32's worst path (three nets
routed 2.9 to 3.8 times their bounding box, mostly on Metal5) cross the band west of
``dump_mem`` where that overflow sits. In release 1.2 the DOUT registers take ``A_DOUT``
directly, with no gate between, so the procedure moves the registers themselves.

The NW.b1 markers inside the top pair of macros
-----------------------------------------------

Not found. NW.b1 marks p-well under 1.8 um between n-wells that extract as different nets; n-wells
of one net need only NW.b (0.62 um). The 256x32 macro's n-well stripes, 1.15 um wide with
1.66 um gaps, all extract as one net with ``VDD!`` and ``VDDARRAY!``. Small layouts of the macro
with a row of kit cells gave markers only outside the macro, and only where the row's supply was
not tied to the macro's (132 markers at 2.18 um, none at 2.4 um). Commit d549f95 built with a
1 um halo gave no NW.b1 marker on the whole chip in the kit's well table, in deep and in flat
tiled mode. The inner markers of trial x24 would need two stripes of one macro on different
nets; x24's flow was never committed and could not be rebuilt, so the cause stays open.

The first frame after ``rst_n`` with random initial values
----------------------------------------------------------

The frame is the read of ``ID`` that every bench run except ``testmode`` makes first, and it
reads 0 because the SPI target's shifter starts it with random values. Its reset,
``rst_n & (test_mode | (~spi_cs_n & armed))``, is low from time 0, and in a two-state random start
a reset that is low from the start never has a falling edge, so the asynchronous clear is never
seen. ``clk_spi`` runs only while ``spi_cs_n`` is low, so the shifter's first clock edge comes
inside the first frame, after the clear has already ended. In the ``spi`` run with start seed 1,
``bit_count`` entered the frame at 45, a phantom write went to a random address, and the
response was never loaded. In silicon the clear is level-sensitive and holds the shifter while
``spi_cs_n`` is high, so the RTL is correct; four-state runs pass, since X to 0 counts as an edge.

.. list-table::
   :header-rows: 1

   * - simulation of the unchanged bench (seed 1)
     - runs passed
   * - four-state
     - 12 of 12
   * - two-state, random start
     - 1 of 12
   * - two-state, random start, shifter cleared once at time 0 from outside the bench
     - 12 of 12

The cause lies partly in the locked bench. Its ``rst_n`` is declared ``logic rst_n = 1'b0``, so
the ``rst_n = 1'b0`` of ``chip_reset`` is no falling edge either, and the bench's monitor
``always @(negedge rst_n) reset_seen = 1'b1`` never arms in the nine runs that reset once: their
checks of unknown outputs, of outputs during reset and of ``spi_miso`` while ``spi_cs_n`` is high
do not run. With the declaration at ``1'b1`` the monitor arms in all twelve four-state runs. In
random-start runs it then also needs the shifter cleared at time 0 and its first 48 ns left out,
since ``irq``, ``fault`` and ``fe_agc`` hold their random values until the first clock edges.
These changes wait for the bench to be unlocked. The sign-off's Verilator bench starts every
register at 0, so it does not see this.
