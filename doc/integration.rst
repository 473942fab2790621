Paprika-TRK integration notes
=============================

Paprika-TRK sits between four 2-bit GPS front ends and a host processor and tracks up to eight
signals in this build (``NUM_CHANNELS`` = 8). The front ends and the chip share the sample clock,
the chip sends each front end a gain control stream and a 1 ms epoch pulse, and the host runs the
chip over SPI. These notes are for the board and software designers. The registers and the
behaviour at the pins are specified in the Paprika-TRK interface note.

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

Pinout
------

The chip has 18 pads on each edge between the corner cells: 44 signal pads, six ``VDD``, six
``VSS``, eight ``IOVDD`` and eight ``IOVSS``. The tables give the order that the floorplan
plans, counted from the corner named in each heading. The pad list of the layout flow fixes the
final positions.

Inputs use sg13g2_IOPadIn. ``fe_agc[3:0]`` and ``epoch`` use sg13g2_IOPadOut16mA and drive up
to 10 pF. ``spi_miso``, ``irq``, ``fault`` and ``scan_out[5:0]`` use sg13g2_IOPadOut4mA. The
supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

West edge, from the south
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample inputs are grouped by front end, with the core supply pair in the middle of the edge.

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - position
     - pad
   * - 1
     - ``fe_i_sign[0]``
     - 10
     - ``VSS``
   * - 2
     - ``fe_i_mag[0]``
     - 11
     - ``fe_i_sign[2]``
   * - 3
     - ``fe_q_sign[0]``
     - 12
     - ``fe_i_mag[2]``
   * - 4
     - ``fe_q_mag[0]``
     - 13
     - ``fe_q_sign[2]``
   * - 5
     - ``fe_i_sign[1]``
     - 14
     - ``fe_q_mag[2]``
   * - 6
     - ``fe_i_mag[1]``
     - 15
     - ``fe_i_sign[3]``
   * - 7
     - ``fe_q_sign[1]``
     - 16
     - ``fe_i_mag[3]``
   * - 8
     - ``fe_q_mag[1]``
     - 17
     - ``fe_q_sign[3]``
   * - 9
     - ``VDD``
     - 18
     - ``fe_q_mag[3]``

South edge, from the west
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_samp`` is at the west end, near the sample inputs. Each 16 mA output stands beside a
pad-ring supply pad, because these outputs switch 10 pF every sample period.

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - position
     - pad
   * - 1
     - ``clk_samp``
     - 10
     - ``IOVDD``
   * - 2
     - ``IOVDD``
     - 11
     - ``epoch``
   * - 3
     - ``fe_agc[0]``
     - 12
     - ``IOVSS``
   * - 4
     - ``fe_agc[1]``
     - 13
     - ``VDD``
   * - 5
     - ``IOVSS``
     - 14
     - ``VSS``
   * - 6
     - ``IOVDD``
     - 15
     - ``rst_n``
   * - 7
     - ``fe_agc[2]``
     - 16
     - ``clk_core``
   * - 8
     - ``fe_agc[3]``
     - 17
     - ``VDD``
   * - 9
     - ``IOVSS``
     - 18
     - ``VSS``

East edge, from the south
~~~~~~~~~~~~~~~~~~~~~~~~~

Both core pairs are in the south half. The north end of the edge faces the area reserved in the
core for the next revision's monitor, and only pad-ring supplies stand there.

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - position
     - pad
   * - 1
     - ``VDD``
     - 10
     - ``IOVSS``
   * - 2
     - ``VSS``
     - 11
     - ``irq``
   * - 3
     - ``clk_spi``
     - 12
     - ``fault``
   * - 4
     - ``spi_cs_n``
     - 13
     - ``IOVDD``
   * - 5
     - ``spi_mosi``
     - 14
     - ``IOVSS``
   * - 6
     - ``VDD``
     - 15
     - ``IOVDD``
   * - 7
     - ``VSS``
     - 16
     - ``IOVSS``
   * - 8
     - ``spi_miso``
     - 17
     - ``IOVDD``
   * - 9
     - ``IOVDD``
     - 18
     - ``IOVSS``

North edge, from the west
~~~~~~~~~~~~~~~~~~~~~~~~~

The core pair is in the west half, away from the reserved area.

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - position
     - pad
   * - 1
     - ``test_mode``
     - 10
     - ``scan_in[5]``
   * - 2
     - ``scan_en``
     - 11
     - ``IOVDD``
   * - 3
     - ``VDD``
     - 12
     - ``IOVSS``
   * - 4
     - ``VSS``
     - 13
     - ``scan_out[0]``
   * - 5
     - ``scan_in[0]``
     - 14
     - ``scan_out[1]``
   * - 6
     - ``scan_in[1]``
     - 15
     - ``scan_out[2]``
   * - 7
     - ``scan_in[2]``
     - 16
     - ``scan_out[3]``
   * - 8
     - ``scan_in[3]``
     - 17
     - ``scan_out[4]``
   * - 9
     - ``scan_in[4]``
     - 18
     - ``scan_out[5]``

In use, ``test_mode`` and ``scan_en`` must be tied low. ``scan_in`` may be tied low.
``scan_out`` follows the last flop of its chain in use as well and should be left open.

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
     - no lower limit. Idle low between frames, as in SPI mode 0

The constraints assume a 50% duty cycle on every clock. The three clocks need no phase relation.
A slower core clock can be used with a longer integration. The engine keeps up while
``INT_LENGTH`` is at least 192 (24 cycles for each of the eight channels) divided by the ratio of
``clk_core`` to ``clk_samp``.

Interface timing
----------------

All figures are at the chip's pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signals
     - requirement
   * - ``fe_i_*``, ``fe_q_*``
     - launched by a rising edge of ``clk_samp``, valid at most 27 ns after it and held at least
       2 ns after the next rising edge, which captures them
   * - ``fe_agc[3:0]``, ``epoch``
     - change after a rising edge of ``clk_samp`` and are valid within 12 ns of it into 10 pF
       (4.2 to 4.4 ns at the slow corner, an estimate from the pad's tables)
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

``irq`` and ``fault`` come from flops on ``clk_core`` and change with no relation to any host
clock. They are levels: ``irq`` stays high while any enabled bit of ``IRQ_STATUS`` is set, and
``fault`` while any bit of ``FAULT_STATUS`` is set. The host must synchronize them, with two flops
or through an interrupt input that does, and clears them by writing 1 to the status bits.

Reset and start-up
------------------

1. Apply the supplies and start ``clk_core`` and ``clk_samp``, with ``test_mode`` and ``scan_en``
   low. Hold ``rst_n`` low for at least 250 ns, with both clocks running when it is released.
   ``spi_cs_n`` stays high.
2. Release ``rst_n`` and wait at least 100 ns before the first frame. A frame that is under way
   at the release is ignored, and the first frame that starts after it is accepted.
3. Wait for the memory fill: ``STATUS`` bit 0 is set about 2 us after the release, and
   ``IRQ_STATUS`` bit 3 records it. ``ID`` reads 0x50A7_0008, the eight channels of this build.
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

Measurement epochs are every ``MEAS_PERIOD``-th epoch counted from the release of the core
datapath (``rst_n`` or ``CORE_RESET``), not from the write. A new ``MEAS_PERIOD`` takes effect
within 40 ``clk_core`` cycles (0.3 us) of the end of its frame, and an epoch in that time is not
measured. A period written during step 4 is
therefore in effect long before the first channel runs.

In operation the host reads each measurement record through the memory window after
``IRQ_STATUS`` bit 0, from the bank that ``MEAS_STATUS`` names, before the record after next
overwrites it. It reads ``MAG_COUNT_01`` and ``MAG_COUNT_23`` each epoch to close the gain loops
through ``AGC_LEVEL``, and pops events through ``EVENT_POP``.

``CORE_RESET`` and ``SAMPLE_RESET`` are held by the host through ``CONTROL``. After
``CORE_RESET`` is cleared the host waits for ``STATUS`` bit 0 again and starts its channels
anew, because the channel enables are cleared. After ``SAMPLE_RESET`` the running channels have
missed samples and the epoch count restarts, so they must be restarted too.

MBIST
-----

A write to ``MBIST_CONTROL`` stops all tracking, because MBIST sets ``CORE_RESET`` first. It
takes about 60 us. When ``IRQ_STATUS`` bit 2 is set, ``MBIST_STATUS`` gives done and fail per
macro and ``FAULT_STATUS`` bit 1 shows a failure. ``CORE_RESET`` stays set. The host then clears
it, waits for ``STATUS`` bit 0 and starts its channels again.

In test mode ``CORE_RESET`` and ``SAMPLE_RESET`` have no effect, because their ``CONTROL`` bits
are scan flops. After a scan test the chip holds no valid state and its memories are undefined.
Apply ``rst_n`` with ``test_mode`` low before use.

What the host must not do
-------------------------

- Change a running channel's settings (``CH_CONTROL`` other than clearing enable,
  ``INT_LENGTH``, ``CARRIER_CENTER``, ``CODE_CENTER`` or ``CODE_INIT``). An update that meets
  such a write may use either value. Stop the channel by clearing enable, or write the new
  settings and start it again.
- Start a frame within 100 ns of the previous one or of the release of ``rst_n``.
- Expect a measurement at an epoch that comes within 0.3 us of a ``MEAS_PERIOD`` write.
- Drive ``test_mode`` or ``scan_en`` high in use.
- Rely on the order of events from different sources in the event log.
- Count on the memory window during the fill or MBIST. It reads 0 then.

Gains, shifts and bounds are shared by all channels, and each update uses the values it reads, so
a change applies from the next update of each channel. A gain changed without the matching
reference shift makes the updates fail the divergence check and leads to reloads, as intended.
