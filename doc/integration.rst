Paprika-TRK integration notes
=============================

Paprika-TRK sits between four 2-bit GPS front ends and a host processor and tracks up to eight
signals in this build (``NUM_CHANNELS`` = 8). The front ends and the chip share the sample clock,
the chip sends each front end a gain control stream and a 1 ms epoch pulse, and the host runs the
chip over SPI. These notes are for the board, package and software designers. The registers and
the behaviour at the pins are specified in the Paprika-TRK interface note.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - pads
     - feeds
   * - ``VDD``, ``VSS``
     - 1.2 V
     - six each
     - core logic and SRAMs
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - eight each
     - pad ring

The chip is timed from 1.08 V at 125 C to 1.32 V at -40 C on ``VDD``. The pad ring follows the
kit's I/O cells, which are characterized from 3.0 V to 3.6 V. Every supply pad must be bonded,
because the drop and current-density budgets assume that each rail is fed from all six core pads.
Every edge has at least one ``VDD`` and ``VSS`` pad.

Pinout
------

The chip has 18 pads on each edge between the corner cells: 44 signal pads, six ``VDD``, six
``VSS``, eight ``IOVDD`` and eight ``IOVSS``. The samples are on the west edge, the clocks, reset,
AGC and epoch on the south, SPI, ``irq`` and ``fault`` on the east and the test pins on the
north. The Paprika-TRK pinout lists every pad with its position, direction, cell and drive. It is
generated from the routed database, so it follows the layout.

Inputs use sg13g2_IOPadIn. ``fe_agc[3:0]`` and ``epoch`` use sg13g2_IOPadOut16mA.
``spi_miso``, ``irq``, ``fault`` and ``scan_out[5:0]`` use sg13g2_IOPadOut4mA. The supply pads are
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

In use, ``test_mode`` and ``scan_en`` must be tied low. ``scan_in`` may be tied low. ``scan_out`` follows the last flop of its chain in use as well and should be left
open.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - nominal
     - tolerance
   * - ``clk_core``
     - 133.33 MHz
     - 7.5 ns is the shortest period. Jitter is covered by the 0.22 ns setup uncertainty. The
       clock must stay at or above 8.0 times ``clk_samp`` (130.9 MHz with a nominal sample clock)
       for the loop engine to keep up at the shortest integration
   * - ``clk_samp``
     - 16.368 MHz
     - 61.09 ns is the shortest period, and the frequency must stay at or below one eighth of
       ``clk_core``. The front ends must sample on this same clock
   * - ``clk_spi``
     - 10 MHz or less
     - 100 ns is the shortest period, and the period must also be at least 13.3 ``clk_core``
       periods, so that the core answers a read in time. No lower limit. Idle low between
       frames, as in SPI mode 0

The three clocks come from their own pads and need no phase relation. Every transfer between them
goes through a synchronizer inside the chip, so the board may derive them from unrelated
oscillators. The constraints assume a 50% duty cycle on every clock. A slower core clock can be
used with a longer integration. The engine keeps up while ``INT_LENGTH`` is at least 192 (24
cycles for each of the eight channels) divided by the ratio of ``clk_core`` to ``clk_samp``.

With ``test_mode`` high, ``clk_core`` clocks every register, those of the sample and SPI domains
through their test clock muxes. ``clk_samp`` and ``clk_spi`` are then unused and may be stopped.
MBIST runs on ``clk_core`` at its functional period with ``test_mode`` low.

Interface timing
----------------

All figures are at the chip's pins. Inputs are timed with a 0.5 ns transition and every output
into 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signals
     - requirement
   * - ``fe_i_*``, ``fe_q_*``
     - launched by a rising edge of ``clk_samp``, valid at most 27 ns after it and held at least
       2 ns after the next rising edge, which captures them
   * - ``fe_agc[3:0]``, ``epoch``
     - change after a rising edge of ``clk_samp`` and are valid within 12 ns of it into 10 pF.
       They hold their old value until the edge (0 ns hold)
   * - ``spi_mosi``, ``spi_cs_n``
     - launched by the host on a falling edge of ``clk_spi`` and valid at most 40 ns after it,
       which leaves the chip 10 ns before the rising edge at 10 MHz. Held until the next falling
       edge
   * - ``spi_miso``
     - changes on a falling edge of ``clk_spi`` and is valid 15 ns after it at 10 MHz, which
       leaves the host 35 ns for board delay and setup before its sampling rising edge
   * - ``spi_cs_n``
     - falls at least half a ``clk_spi`` period before the first rising edge and stays high for
       at least 100 ns between frames and after ``rst_n`` is released
   * - ``irq``, ``fault``
     - registered on ``clk_core`` and at the pins within 15 ns of the register's clock edge
   * - ``rst_n``
     - asynchronous. Its assertion reaches every register within 25 ns
   * - ``scan_en``, ``scan_in[5:0]``
     - in shift, valid at most 16 ns (40% of the 40 ns period) after a rising edge of ``clk_core``
   * - ``scan_out[5:0]``
     - in shift, valid at least 16 ns before the next rising edge of ``clk_core``

``irq`` and ``fault`` change with no relation to any host clock. They are levels: ``irq`` stays
high while any enabled bit of ``IRQ_STATUS`` is set, and ``fault`` while any bit of
``FAULT_STATUS`` is set. The host must synchronize them, with two flops or through an interrupt
input that does, and clears them by writing 1 to the status bits.

Reset and start-up
------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n`` low
     - 250 ns, with ``clk_core`` and ``clk_samp`` running at its release
     - every register in every domain
   * - ``CORE_RESET`` (``CONTROL`` bit 0)
     - three ``clk_core`` cycles, which any SPI write exceeds
     - the core datapath, the channel enables and the counters
   * - ``SAMPLE_RESET`` (``CONTROL`` bit 1)
     - three ``clk_core`` cycles
     - sample capture, epoch counter and AGC
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI shifter

The bring-up order is reset, configuration and then channel start:

1. Apply the supplies and start ``clk_core`` and ``clk_samp``, with ``test_mode`` and ``scan_en``
   low. Hold ``rst_n`` low for at least 250 ns, with both clocks running when it is released.
   ``spi_cs_n`` stays high.
2. Release ``rst_n`` and wait at least 100 ns before the first frame. A frame that is under way
   at the release is ignored, and the first frame that starts after it is accepted.
3. Wait for the memory fill: ``STATUS`` bit 0 is set about 2 us after the release, and
   ``IRQ_STATUS`` bit 3 records it. ``ID`` reads 0x50A7_1308 in release 1.3 at eight channels
   (0x50A7_0000 + 256 x revision + ``NUM_CHANNELS``).
4. Write the global settings: loop gains, discriminator and reference shifts, divergence bounds,
   ``AGC_LEVEL``, ``MEAS_PERIOD``, ``SCRUB_INTERVAL``, ``SCRUB_EN`` in ``CONTROL`` and
   ``IRQ_ENABLE``.
5. For each channel write ``CH_CONTROL`` (enable, front end, PRN, integration mode),
   ``INT_LENGTH`` (24 samples or more, smaller values read back as 24), ``CARRIER_CENTER``,
   ``CODE_CENTER`` and ``CODE_INIT``, then ``CH_START`` with bit 0 set. ``CH_STATUS`` shows the
   start pending, then the channel running.

A started channel begins at the next flagged sample, and that sample is the first one it
correlates, so ``CODE_INIT`` must hold the code state for that sample. The start is written
within a few microseconds of the ``CH_START`` frame, so a frame that ends at least 10 us before an
``epoch`` pulse starts the channel at that epoch.

Measurement epochs are every ``MEAS_PERIOD``-th epoch counted from the release of the core datapath
(``rst_n`` or ``CORE_RESET``), not from the write. A new ``MEAS_PERIOD`` takes effect within 40
``clk_core`` cycles (0.3 us) of the 48th rising ``clk_spi`` edge of its write, not of the end of its
frame. An epoch whose flagged sample is captured in that time is not measured, except when the
sample is captured less than two ``clk_core`` cycles after that edge: it can still be measured under
the old period. A period written during step 4 is therefore in effect long before the first channel
runs.

In operation the host reads each measurement record through the memory window after
``IRQ_STATUS`` bit 0, from the bank that ``MEAS_STATUS`` names, before the record after next
overwrites it. It reads ``MAG_COUNT_01`` and ``MAG_COUNT_23`` each epoch to close the gain loops
through ``AGC_LEVEL``, and pops events through ``EVENT_POP``.

``CORE_RESET`` and ``SAMPLE_RESET`` are held by the host through ``CONTROL``. After
``CORE_RESET`` is cleared the host waits for ``STATUS`` bit 0 again and starts its channels
anew, because the channel enables are cleared. After ``SAMPLE_RESET`` the running channels have
missed samples and the epoch count restarts, so they must be restarted too.

What the host must not do
-------------------------

- Change a running channel's settings (``CH_CONTROL`` other than clearing enable,
  ``INT_LENGTH``, ``CARRIER_CENTER``, ``CODE_CENTER`` or ``CODE_INIT``). An update that meets
  such a write may use either value. Stop the channel by clearing enable, or write the new
  settings and start it again.
- Change a channel's settings while its start is pending (``CH_STATUS`` bit 1).
- Start a frame within 100 ns of the previous one or of the release of ``rst_n``.
- Expect a measurement at an epoch that comes within 0.3 us of a ``MEAS_PERIOD`` write.
- Drive ``test_mode`` or ``scan_en`` high in use.
- Rely on the order of events from different sources in the event log.
- Count on the memory window during the fill or MBIST. It reads 0 then.

Gains, shifts and bounds are shared by all channels, and each update uses the values it reads, so
a change applies from the next update of each channel. A gain changed without the matching
reference shift makes the updates fail the divergence check and leads to reloads, as intended.

MBIST
-----

The memory test runs over SPI in use, with ``test_mode`` low and both functional clocks running:

1. Write 1 to ``MBIST_CONTROL`` (0x0006) bit 0. MBIST sets ``CORE_RESET`` first, so all tracking
   stops, and then marches the nine macros in three groups of three.
2. Wait for ``IRQ_STATUS`` bit 2, about 8,000 ``clk_core`` cycles (60 us) later, or poll
   ``MBIST_STATUS`` until bit 31 (busy) is clear. A second write while it runs is ignored.
3. Read ``MBIST_STATUS`` (0x0007). A pass reads 0x0000_01FF: every done bit set and no fail
   bit. ``FAULT_STATUS`` bit 1 is set on any failure.
4. Clear ``CORE_RESET`` in ``CONTROL``, which starts the zero fill, wait for ``STATUS`` bit 0 and
   start the channels again.

.. list-table::
   :header-rows: 1

   * - bit of ``MBIST_STATUS``
     - macro
     - group
   * - 0 and 16
     - ``loop_state_a``
     - 1
   * - 1 and 17
     - ``loop_state_b``
     - 1
   * - 2 and 18
     - ``golden_a``
     - 1
   * - 3 and 19
     - ``golden_b``
     - 2
   * - 4 and 20
     - ``dump_mem``
     - 2
   * - 5 and 21
     - ``ref_state``
     - 2
   * - 6 and 22
     - ``meas_bank0``
     - 3
   * - 7 and 23
     - ``meas_bank1``
     - 3
   * - 8 and 24
     - ``event_log``
     - 3

The lower bit is done and the upper bit is fail. ``CORE_RESET`` stays set after the test, and a
write that clears it while MBIST runs is ignored. No March pattern is ever read as state, because
the zero fill rewrites every macro when ``CORE_RESET`` is released.

Scan
----

The chip has six scan chains of 1,966 and 1,967 flops (11,797 in all), from ``scan_in[k]`` to
``scan_out[k]``. The macros are not in the chains, but their command pins follow the chain
contents during shift, since no enable is held off by ``scan_en``: a shift may write the
memories. Shift runs on ``clk_core`` at 25 MHz, so a load takes 78.7 us.

- ``test_mode`` is held high for the whole test. It routes ``clk_core`` to every register and
  takes every asynchronous reset straight from ``rst_n``.
- ``scan_en`` is high to shift and low for the capture cycles.
- ``rst_n`` and ``spi_cs_n`` are held high through shift and capture.
- The tester's budget is 16 ns on each side, as given under Interface timing.
- Chain 5 starts with the one falling-edge flop (the ``spi_miso`` register), which takes
  ``scan_in[5]`` half a cycle after the tester drives it. Every other flop takes the rising edge.

``CORE_RESET`` and ``SAMPLE_RESET`` have no effect in test mode, because their ``CONTROL`` bits are
scan flops. After a scan test the chip holds no valid state and its memories are undefined, so
``rst_n`` must be applied with ``test_mode`` low before use.

Supply drop and current
-----------------------

The grid is checked by ``make ir_em`` on the final routed database at 1.25 times the power of
two loads: the sustained workload of the testbench (all channels tracking, the engine back to
back and the scrubber on), and MBIST, one run for each group of three macros. The pads of each
rail are the sources. The limits are 24 mV (2%) of static drop per rail and a current density
within 60% of the DC limits of the SG13G2 Process Specification (section Maximum Current
Densities), pad connections and macro pins included.

The figures of the current release (the worst drop on each rail for the workload and for each
MBIST group, and the worst current against its limit) stand in the README's table of targets and
results, from that release's ``make signoff``, and the release's run record gives the whole table
of ``make ir_em``. The Paprika-TRK power integrity note describes the load and the extraction.

Reserved area
-------------

A 300 um square at the northeast corner of the core is reserved for the next revision's
total-dose and temperature monitor. It spans x = 1,970.4 to 2,270.4 um and y = 1,971.78 to
2,271.78 um from the die's southwest corner. It holds no cell, macro or Metal1 to Metal5 shape,
which the floorplan check confirms on the routed database. Only the core grid crosses it:

- seven TopMetal1 straps running north to south (four ``VDD``, three ``VSS``)
- eight TopMetal2 straps running east to west (four ``VDD``, four ``VSS``)

All are 4 um wide and keep their pitch over the square, so no supply current has to turn through
the core ring beside it. The pads facing the square at the north end of the east edge are
pad-ring supplies.

Hand-off views
--------------

``make views`` writes the views from the final routed database into ``build/views``, and
``make views_check`` reads them back in fresh sessions.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``paprika_trk.gds``
     - the layout with the seal ring and metal fill
   * - ``paprika_trk.lef``
     - abstract of the die, with the 44 signal pins at their bond pads on TopMetal2 and the four
       supply pins at their bond pads and on the core grid's TopMetal1 and TopMetal2 straps
   * - ``paprika_trk.v``, ``paprika_trk_supply.v``
     - the netlist without and with supply pins. Both leave out bond pads, fillers and corner
       cells, which carry no logic
   * - ``paprika_trk_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing of the chip's ports at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C
   * - ``paprika_trk_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed layout. The kit has one set of extraction rules, and the slow and
       fast files take its capacitance 12% up and down, as the sign-off's RC corners do
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - the constraints of the three modes, with ``clocks.sdc``, ``interfaces.sdc`` and
       ``scan_links.sdc``, which they source
   * - ``source.sha256``
     - checksum of the DEF that the views come from

The read-back holds the views to each other and to the sign-off:

- KLayout reads the LEF against the GDS. The cell name and the 2,635 x 2,635 um outline agree,
  the 48 pins (44 signal) lie in 321 LEF ports, every port lies on pin shapes of its layer, and
  each of the 74 GDS labels lies in a port of its own name and layer. The seal ring spans the die
  and metal fill is present from Metal1 to TopMetal2.
- OpenSTA reads the netlist with the kit's standard-cell and I/O Liberty and the SRAMs' Liberty
  at the slow corner, the slow SPEF and ``func.sdc``, with propagated clocks. Every driver is
  annotated but the 44 port nets, which join the bond pad to the pad cell with no wire. Setup
  and hold must come within 10 ps of the sign-off report of the same DEF, or of the layout
  tool's own figure where no such report exists.
- The same session reads ``shift.sdc`` and ``mbist.sdc`` without a warning, the typical and
  fast SPEF, the netlist with supply pins (same instances, four more ports) and the three Liberty
  views, whose pins match the netlist's 44 ports.

Each release's run record gives the checksum of the DEF that its views come from and the setup
and hold that the read-back found against the sign-off's. The check was seen to fail on views
with the wrong corner's SPEF and an older LEF (setup 1,487 ps off, outline 2,631 um), on a
truncated Liberty, on an SDC line that matches no port, on a missing view, and on a slow SPEF
with one loaded net taken out. Outputs that drive no pin (the spare cells' and the unused
revision ties') have no wire and are counted apart. Each corner's Liberty is written in a
session with that corner alone loaded.

Open items
----------

The README gives the signed-off release, its sign-off verdict and its figures, and lists what
stays open. For integration:

- The typical Liberty of release 1.2 came from a session that read 0.029 ns less setup slack
  (1.856 against 1.885 ns) and 0.005 ns less hold slack than the sign-off's typical corner, and
  the cause was not found. At the fast and slow corners the same session agreed with the
  sign-off within 0.2 ps. The read-back compares only the slow corner with the sign-off, and
  the typical view was not compared again on release 1.3.
- The Liberty views leave out exceptions that name ``-through`` or ``-to`` points, so they can
  be tighter than the chip.
