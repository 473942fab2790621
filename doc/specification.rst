Paprika-TRK specification
=========================

Paprika-TRK is a GPS L1 C/A tracking baseband in IHP SG13G2. Four external front ends deliver
2-bit sign and magnitude I/Q samples at 16.368 Msps. Each of ``NUM_CHANNELS`` tracking channels
(12 in this build, 8 to 16 by parameter) mixes the samples of one front end with its own carrier
and code replicas and accumulates early, prompt and late correlations. At the end of each
integration a shared loop engine turns the channel's dump into new carrier and code NCO rates. A
shift-only reference loop predicts the same rates from the same state, and a channel whose engine
result strays from that prediction for three updates in a row is reloaded from a golden copy.
The host configures the chip and reads measurements over SPI.

The chip top ``paprika_trk`` holds the core ``trk_core`` inside a ring of 72 pads. The core is
flat, about 31,000 cells and nine single-port SRAM macros, and runs at 133 MHz from
``clk_core``. Everything that can be seen at the pins and registers is specified in the
Paprika-TRK interface note, and this note gives the design behind that behaviour.

Figures that need a synthesis, layout or simulation run are the plan's estimates and are marked
as such. No run has been made at the time of writing.

Data flow
---------

- ``sample_frontend`` captures all 16 sample bits at each rising edge of ``clk_samp`` into a held
  word with the epoch flag as bit 16, and hands the word to ``clk_core`` through a toggle
  synchronizer. The core sees one ``sample_valid`` pulse per sample period, 7 to 10 cycles apart
  (8.146 on average).
- Every channel takes each sample word, selects its front end, correlates, and at the end of an
  integration copies its six accumulators into its dump register.
- ``dump_gather`` writes each dump as two words into ``dump_mem`` and queues the channel for an
  update, oldest first.
- ``loop_engine`` takes one waiting channel at a time. It reads the dump, the loop state, the
  golden copy and the reference state through ``state_store``, runs the discriminators and
  filters on two pipelined 18x18 multipliers, runs ``ref_loop`` beside them, checks the
  divergence, writes all state back and broadcasts the new rates on the 64-bit rate bus with a
  load strobe for the channel.
- At each measurement epoch every channel takes a snapshot, and ``meas_writer`` writes the
  snapshots into the measurement bank that does not hold the newest record.
- ``event_logger`` keeps a ring of events in ``event_log``. ``host_regs`` and ``spi_target``
  give the host the registers, the memory window and the two status outputs.

The rate registers (12 x 64 bits) sit inside the channels' NCOs. The engine drives one shared
rate bus with a one-hot ``rate_load`` and ``start_arm`` per channel, so 88 wires leave the
engine rather than 768.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``sample_frontend``
     - sample capture and epoch counter on ``clk_samp``, the crossing into ``clk_core``, AGC
       sigma-delta outputs and their settings crossing, magnitude counts per front end
   * - ``channel`` (x ``NUM_CHANNELS``)
     - front-end select, 32-bit carrier NCO with a ±1 replica, 32-bit code NCO, C/A generator
       (G1 and G2, PRN 1 to 32), half-chip early, prompt and late taps, six 18-bit
       accumulators, dump register, measurement snapshot, own clock gate
   * - ``dump_gather``
     - catches dumps, writes them to ``dump_mem``, keeps the update queue, detects overruns and
       measures dump-to-rate latency
   * - ``loop_engine``
     - sequencer, two three-stage signed 18x18 multipliers (``mult18``), discriminators, carrier
       and code filters, divergence check, golden select, channel starts, own clock gate
   * - ``ref_loop``
     - shift-only carrier and code filters, two cycles from input to prediction
   * - ``state_store``
     - SEC-DED and parity codecs, arbitration of every macro, scrubber, error injection, zero fill
   * - ``meas_writer``
     - measurement epoch count and bank writes
   * - ``event_logger``
     - event ring buffer with three sources, pop for the host
   * - ``spi_target``
     - SPI mode 0 shifter on ``clk_spi`` and the request and response crossings
   * - ``host_regs``
     - register file, channel settings, counters, ``irq`` and ``fault``
   * - ``mbist_ctrl``
     - March C- through the BIST ports, three macros at a time
   * - wrappers
     - ``sram_256x64``, ``sram_256x32``, ``sram_256x16`` (one macro each, DOUT register and BIST
       comparator slice), ``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_2),
       ``sync_2ff``, ``reset_sync``, and the pad cells in ``paprika_trk``

The loop arithmetic is bit-exact as given in the interface note (section Loop update). These
points of the design were settled with the interface and replace the first plan:

- The carrier discriminator is the product ``IP QP`` and the code discriminator is the dot
  product ``((IE - IL) >>> 1) IP + ((QE - QL) >>> 1) QP``. An update therefore needs three
  cross products and no squares, followed by four gain products.
- The reference state holds two words per channel, the reference integrators ``Fr`` and
  ``Frc``. The reference rates are recomputed from the centre rates at every update, so no rate
  is stored.
- After a failed update the reference keeps its own prediction (``Fr'`` and ``Frc'``) and the
  golden copy is left alone. After a pass all three copies take the engine's state, and a reload
  writes the golden copy to the other two.
- New rates are loaded into a channel's pending register and take effect at the channel's next
  dump, so every integration runs at one pair of rates whatever the engine's latency.
- A started channel begins at the next flagged sample, so its first correlated sample is fixed
  exactly.
- The zero fill after MBIST runs when the host releases ``CORE_RESET``, not at the end of the
  march.

Memories
--------

All nine macros are single-port IHP macros with a BIST port. A state word is addressed as
``{channel, word}`` (16 c + w), so the macros hold 16 channels. The word layouts and codes are
given in the interface note (section Memories and their protection).

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - instance
     - macro
     - words per channel
     - protection
   * - ``loop_state_a``, ``golden_a``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2: carrier rate with divergence count, carrier integrator
     - SEC-DED (64,57), scrubbed
   * - ``loop_state_b``, ``golden_b``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1: code rate and code integrator
     - SEC-DED (64,57), scrubbed
   * - ``dump_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2: I word and Q word with a 6-bit sequence number
     - parity
   * - ``ref_state``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2: ``Fr`` and ``Frc``
     - SEC-DED (32,26), scrubbed
   * - ``meas_bank0``, ``meas_bank1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4, plus word 255 for the record number
     - parity
   * - ``event_log``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - ring of 256 events
     - parity

The SRAM read sets the clock. At the slow corner clock to DOUT is 5.15 to 5.29 ns, so after
0.22 ns uncertainty and 5% derate about 1.6 ns is left for wire and skew. Every wrapper captures
DOUT in a register within about 150 um of the macro pins, and ``state_store`` decodes in the next
cycle. A read requested in cycle t is in the wrapper's DOUT register in cycle t + 2 and reaches
the engine, corrected, in cycle t + 3.

The macro clock pins are clocked about 0.3 ns ahead of the register tree. That gives the read
stage 0.3 ns more and eases the input hold, which is 0.67 to 1.15 ns at the slow corner, at the
cost of input setup, which has about 5 ns to spare. The remaining hold is met with about 1,400
delay cells (24,000 um2, an estimate) on the macro inputs, placed in the corridors. ``A_DLY`` is
tied high, and ``A_BM`` is tied high because every write is a whole word.

No macro content is trusted after power-up, after ``CORE_RESET`` or after MBIST. When the core
datapath leaves reset, ``state_store`` writes zero data with valid check bits (an all-zero word in
every code used) to all 256 words of all nine macros in parallel. The fill takes 256 cycles, and
no client is granted a macro until it ends and ``STATUS`` bit 0 is set.

Arbitration
~~~~~~~~~~~

``state_store`` grants each macro to one client per cycle in a fixed order: fill and MBIST
exclude everything, then the engine and starts, the gather (``dump_mem``), the measurement writer
(banks) and the event logger (``event_log``), the host window, and last the scrubber. A lower
request waits and is never lost. The engine never waits, so its schedule below holds under any
traffic.

The scrubber reads one word every ``SCRUB_INTERVAL`` cycles and skips the channel whose update or
start is in flight, from its first read to its last write-back. Its read and write-back of one
word form a single operation. If an update or start of that channel begins between them, the
write-back is cancelled and the word is read again on a later pass, so a scrub can never put back
a word older than an update.

Loop update schedule
--------------------

The requirement allows at most 32 cycles from a dump to the new rates without contention,
golden reload included, and one update per 24 cycles. Golden and reference state are read with
the loop state at every update, so a reload changes only a select and costs no cycle. Cycle 0 is
the cycle in which the channel's dump register loads.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - channel loads its dump register and pulses ``dump_valid``
   * - 1
     - gather registers the dump and requests ``dump_mem``
   * - 2
     - I word written to ``dump_mem``
   * - 3
     - Q word written, channel joins the update queue
   * - 4
     - engine takes the oldest request and registers its read requests
   * - 5
     - first reads: ``dump_mem`` word 0, ``loop_state_a`` word 0, ``loop_state_b``,
       ``golden_a`` word 0, ``golden_b``, ``ref_state`` word 0
   * - 6
     - second reads: word 1 of ``dump_mem``, ``loop_state_a``, ``golden_a`` and ``ref_state``.
       First words captured beside the macros
   * - 7
     - first words decoded and corrected in ``state_store``. Second words captured
   * - 8
     - first words in the engine. Multiplier 1 takes ``((IE - IL) >>> 1) IP``
   * - 9
     - second words in the engine. Multiplier 1 takes ``IP QP``, multiplier 2 takes
       ``((QE - QL) >>> 1) QP``
   * - 10
     - multipliers in their middle stage
   * - 11
     - first code product out
   * - 12
     - carrier product and second code product out. ``ec`` and ``ed`` are shifted, summed,
       saturated and registered
   * - 13
     - multipliers take ``K2C ec`` and ``K1C ec``. ``ref_loop`` takes ``ec``, ``ed``, ``Fr`` and
       ``Frc``
   * - 14
     - multipliers take ``K2D ed`` and ``K1D ed``
   * - 15
     - ``ref_loop`` gives ``Rr``, ``Rrc``, ``Fr'`` and ``Frc'``
   * - 16
     - carrier gain products out, ``F'`` formed
   * - 17
     - code gain products out, ``R'`` and ``Fc'`` formed
   * - 18
     - ``Rc'`` formed, carrier difference compared with ``BOUND_CARRIER``
   * - 19
     - code difference compared, pass or fail and the new divergence count decided
   * - 20
     - engine state or golden copy selected, rate bus and write data registered
   * - 21
     - ``rate_load``: the channel takes the rates into its pending register
   * - 20 to 23
     - eight state words written back (loop state, golden copy, reference state)
   * - 24 to 27
     - spare. The next take is in cycle 28 at the earliest

Dump to rate load is 21 cycles with or without a reload, 11 below the limit of 32. The gather
measures it from ``dump_valid`` to ``rate_load`` whenever a dump finds the engine idle and the
queue empty, and ``DUMP_TO_RATE`` keeps the longest.

The engine works on one update at a time and never overlaps two, so at most one channel is busy.
The scrubber exclusion and the start rule rely on that. Its slot is 24 cycles from take to the
next take, the requirement's figure. The accesses end in cycle 23, and the four spare cycles are
margin for a further pipeline stage in the decode or the multipliers, should timing closure need
one, without changing ``N_min`` or ``UPDATE_CYCLES``.

A start uses an engine slot of its own and is served before waiting updates. It drops the
channel's waiting dump, waits for a write-back of that channel that is in flight, writes the start
state to all eight words, and then pulses ``rate_load`` and ``start_arm`` with the centre rates on
the rate bus.

Occupancy and N_min
~~~~~~~~~~~~~~~~~~~

A channel dumps every N samples, which is 8.146 N core cycles on average (133.33 MHz over
16.368 MHz). The engine keeps up with all channels when 24 ``NUM_CHANNELS`` is at most 8.146 N,
so

   N_min = ceil(24 NUM_CHANNELS / 8.146).

``host_regs`` clamps ``INT_LENGTH`` to N_min. The sustained workload runs every channel at N_min,
all dumping in the same cycle, which is the engine's worst queue. The last channel in the queue
is taken 24 (``NUM_CHANNELS`` - 1) cycles after the first and must have its rates before its next
dump, which comes one dump period later, less one cycle of synchronizer jitter.

.. list-table::
   :header-rows: 1

   * - channels
     - N_min
     - dump period (cycles)
     - engine load
     - last rate load (cycle)
   * - 8
     - 24
     - 195.5
     - 192 (98.2%)
     - 189
   * - 12
     - 36
     - 293.3
     - 288 (98.2%)
     - 285
   * - 16
     - 48
     - 391.0
     - 384 (98.2%)
     - 381

The engine therefore runs nearly back to back in the workload and every rate arrives before the
next dump. The ratio of the two clocks must stay at or above 8.0 (1.8% below nominal) for this
to hold. A rate that still misses its dump sets ``FAULT_STATUS`` bit 2 and is used from the dump
after.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - domain
   * - ``clk_core``
     - south edge
     - 7.5 ns (133.3 MHz)
     - everything but sample capture, AGC, epoch and the SPI shifter
   * - ``clk_samp``
     - south edge, west end
     - 61.09 ns (16.368 MHz)
     - sample capture, epoch counter, AGC outputs
   * - ``clk_spi``
     - east edge
     - 100 ns or slower
     - SPI bit counter, shift register, request toggle and held words, response synchronizer

``clk_samp`` and ``clk_spi`` have no phase relation to ``clk_core``. ``clk_spi`` runs only while
``spi_cs_n`` is low. Every crossing below uses one of three schemes: a held word with a toggle
through a two-flop synchronizer (``sync_2ff``), a two-flop synchronizer on a level, or a reset
synchronizer (``reset_sync``) with asynchronous assertion and synchronous release. A toggle is
reset on its sending side by ``rst_n`` alone. A receiving side that is reset alone loads its
last-seen flop from the synchronized toggle, so its release makes no phantom transfer. Held data
must settle at the receiving flops within one receiving clock period, and every scheme samples it
at least two receiving periods after the toggle is launched. None of these paths has a hold
check.

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 20

   * - crossing
     - direction
     - scheme
     - resets (send, receive)
   * - sample word and epoch flag (17 bits)
     - ``clk_samp`` to ``clk_core``
     - held for one sample period with a toggle. The word is taken one cycle after the
       synchronized toggle changes, three to four cycles after capture
     - ``rst_n``, ``rst_n`` with the last-seen flop following while the datapath is in reset
   * - AGC levels (32 bits)
     - ``clk_core`` to ``clk_samp``
     - held with a request toggle, acknowledge toggle back. A send that comes while one is in
       flight follows the acknowledge with the newest levels
     - ``rst_n``, ``rst_n`` (the receive registers also by ``SAMPLE_RESET``)
   * - AGC acknowledge
     - ``clk_samp`` to ``clk_core``
     - toggle
     - ``rst_n``, ``rst_n``
   * - SPI request (read flag, address, data)
     - ``clk_spi`` to ``clk_core``
     - held with a toggle, ``req_valid`` one cycle after the synchronized change
     - ``rst_n``, ``rst_n``
   * - SPI response (read word)
     - ``clk_core`` to ``clk_spi``
     - held with an acknowledge toggle. At the 24th rising edge the word is loaded if the
       acknowledge changed since the request, else 0
     - ``rst_n``, ``rst_n``
   * - ``spi_cs_n``
     - pad to ``clk_core``
     - level, arms the shifter reset after ``rst_n``
     - none, ``rst_n``
   * - shifter reset (``armed`` and ``spi_cs_n``)
     - ``clk_core`` and pad to ``clk_spi``
     - asynchronous reset whose release happens on the fall of ``spi_cs_n``, while ``clk_spi``
       is stopped
     - not applicable
   * - ``rst_n``
     - pad to every domain
     - reset synchronizer per free-running clock (two on ``clk_core``, two on ``clk_samp``).
       The ``clk_spi`` flops are cleared directly and released only while ``clk_spi`` is stopped
     - not applicable
   * - ``SAMPLE_RESET``
     - ``clk_core`` to ``clk_samp``
     - reset synchronizer
     - not applicable
   * - sample domain in reset
     - ``clk_samp`` to ``clk_core``
     - level, drives ``STATUS`` bit 3 and the AGC resend on release
     - ``rst_n``
   * - ``irq``, ``fault``
     - ``clk_core`` to the host
     - registered levels, synchronized by the host
     - not applicable

``CORE_RESET`` drives the datapath's reset synchronizer from a ``clk_core`` flop and is not a
crossing.

The SPI response has a fixed budget. A read request is made at the 16th rising edge of
``clk_spi``, and the acknowledge must reach the first synchronizer stage before the 22nd edge so
that it is seen at the 24th. At 10 MHz that leaves 600 ns, or 80 core cycles, less about four for
the request synchronizer. The longest wait is a window read of a measurement bank while
``meas_writer`` writes a record, 4 ``NUM_CHANNELS`` + 1 cycles (49 at 12 channels, 65 at 16), plus
about eight cycles of read latency and handshake. That fits at 16 channels with a few cycles to
spare, so the measurement writer must never hold a bank for longer than one record.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - reset
     - clears
     - minimum length
     - ports meanwhile
   * - ``rst_n``
     - every flop in every domain
     - 250 ns (four ``clk_samp`` periods)
     - SPI ignores frames. ``epoch``, ``fe_agc``, ``irq``, ``fault`` and ``spi_miso`` are low
   * - ``CORE_RESET``
     - channels, loop engine, reference loop, dump gather, state store with the scrubber,
       measurement writer, event logger, counters, channel enables, magnitude counts
     - one SPI write (set by one write, cleared by a later one)
     - registers and ``AGC_LEVEL`` work, ``irq`` and ``fault`` keep their status, window reads
       return 0, samples are not taken
   * - ``SAMPLE_RESET``
     - sample capture, epoch counter, AGC accumulators and AGC receive registers
     - one SPI write
     - ``epoch`` and ``fe_agc`` low. The core gets no samples, and its channels wait
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - 100 ns between frames
     - ``spi_miso`` low

The core has four reset nets. ``rst_core_n`` (``rst_n`` only) resets ``host_regs``,
``mbist_ctrl`` and the core side of the crossings. ``rst_dp_n`` (``rst_n`` or ``CORE_RESET``)
resets the datapath. ``rst_samp_hard_n`` (``rst_n`` only) resets the sample side of the
toggles, and ``rst_samp_n`` (``rst_n`` or ``SAMPLE_RESET``) the rest of the sample domain. All are
asserted asynchronously and released through ``reset_sync`` on their own clock.

Every reset clears its flops asynchronously and needs no clock edge while it is asserted. The
minimum lengths follow from the release and from the reach of the reset net:

- ``rst_n`` passes the input pad and a buffer tree to about 7,000 flops, and each flop must see it
  for longer than its minimum reset pulse width. We specify 250 ns, far above that, so that every
  free-running clock also has at least four rising edges inside any valid reset. A reset then
  behaves the same whatever the phase of the clocks, which is what the reset tests at minimum
  length rely on. Release takes two edges of each free-running clock.
- ``CORE_RESET`` must last at least three ``clk_core`` cycles, so that the status synchronizers
  see it. No pipeline or handshake needs more, because a cut update leaves only memory contents,
  and the zero fill at release rewrites them. Any ``CORE_RESET`` made over SPI lasts at least one
  write frame (4.9 us at 10 MHz).
- ``SAMPLE_RESET`` must last long enough for the core to see the sample domain in reset, at least
  three ``clk_core`` cycles, because the rising edge of that synchronized level is what makes the
  core send ``AGC_LEVEL`` again. An SPI write satisfies this by three orders of magnitude.
- ``spi_cs_n`` high for 100 ns covers the shifter's reset pulse and recovery. After ``rst_n`` the
  same 100 ns lets the core arm the shifter (two cycles of reset release, two of synchronizer and
  one to set ``armed``, about 40 ns) before the first frame.

After ``rst_n``, and whenever ``CORE_RESET`` is released, the zero fill runs before any port
accepts a memory request. After ``SAMPLE_RESET`` the first captured sample carries the epoch flag.
A frame that is under way when ``rst_n`` is released is ignored, because the shifter stays in reset
until ``spi_cs_n`` has been seen high. The first frame that starts after that is accepted.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - case analysis
     - timed clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_core`` 7.5 ns, ``clk_samp`` 61.09 ns, ``clk_spi`` 100 ns (``spi_miso`` launched on
       the falling edge)
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free
     - ``clk_core`` 40 ns (25 MHz), which reaches every flop through the test clock muxes, so
       shift and capture are both timed
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select of the nine wrappers 1
     - ``clk_core`` 7.5 ns and ``clk_spi`` 100 ns. ``clk_samp`` takes no part

In ``shift`` the paths between the former clock domains become ordinary ``clk_core`` paths, and
their hold is repaired in that mode. In ``mbist`` the held select times the BIST address, data and
control from ``mbist_ctrl`` to all nine macros and the DOUT paths into the comparator slices,
instead of the functional inputs.

MBIST is started by a write to ``MBIST_CONTROL``. It sets ``CORE_RESET`` first, so no functional
client touches a macro. It keeps every functional memory enable low for two cycles before and after
each change of ``A_BIST_EN``, as the macro datasheet requires, and marches three groups of three
macros in turn. All nine at once would draw about 52 mW in the SRAMs alone (an estimate). It
reports done and fail per macro and leaves ``CORE_RESET`` set. The host's release of
``CORE_RESET`` starts the zero fill, so no March pattern is ever read as state.

Scan
----

With ``test_mode`` high the two test clock muxes feed ``clk_core`` to the ``clk_samp`` and
``clk_spi`` domains, every reset synchronizer passes ``rst_n`` straight through, and the SPI
shifter is reset by ``rst_n`` alone rather than by ``spi_cs_n``. Each clock gate takes ``scan_en``
as its test enable.

- After the floorplan every flop is swapped for its scan equivalent. After global placement the
  flops are stitched into six chains by location, each chain taking a region of the core. The
  chains are balanced to one flop, about 1,170 flops each on the 7,000-flop estimate, so a load
  takes about 47 us at 25 MHz.
- ``scan_in[5:0]`` and ``scan_out[5:0]`` sit on the north edge, so every chain starts and ends at
  the north side of its region.
- No chain ends on the first stage of a synchronizer. The last flop of a chain drives the long
  route to its ``scan_out`` pad, and a first stage must drive only its second stage to keep its
  resolution time.
- ``scan_out[k]`` is the last flop of chain k gated with ``test_mode``, so the ports stay low in
  use as the interface note states. Until the chains are stitched the RTL ties them low.
- The macros are not in the chains and are not held during shift, so their contents are lost in a
  scan test. A ``rst_n`` after the test restores them through the zero fill.

Clock tree
----------

``clk_core`` enters at its south pad, and a root buffer drives a trunk into the core. The clock
gates of the channels and the engine come next, with a matching delay for the ungated logic, and
then four buffer levels and the leaf wires. The first two buffer levels carry the clock out to the
regions (the channel array, the engine, the state store and gather, the SRAM corridors and the
host logic). The root, the trunk and these two levels use a double-width, double-spacing rule,
which keeps their RC and coupling down over the long distances.

.. list-table::
   :header-rows: 1

   * - part
     - insertion delay (ns)
   * - pad
     - 0.40
   * - root and trunk
     - 0.60
   * - clock gate
     - 0.45
   * - four buffer levels of 0.35
     - 1.40
   * - leaf wire
     - 0.25
   * - total
     - 3.10

The budget leaves 0.4 ns against the 3.5 ns limit from the pad. Skew is held to 0.6 ns. The
macro clock pins are balanced to arrive about 0.3 ns ahead of the registers, at about 2.8 ns.

``clk_samp`` and ``clk_spi`` have small trees of their own behind the test clock muxes, in
``sample_frontend`` and ``spi_target``. In ``shift`` they hang off ``clk_core`` through the muxes
and are balanced against the core tree in that mode. The slow and fast corners are repaired
together.

Floorplan
---------

The core is square and its size follows from the area at 52% utilization. We define utilization as
cell and macro area over the core less the reserved square, on the scan netlist at the floorplan.
The sign-off tool's figure divides by the whole core, and the floorplan check reports both.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - flops, 7,000 at 63.5 um2 (estimate)
     - 0.445 mm2
   * - other cells, 24,000 at 10.5 um2 (estimate)
     - 0.252 mm2
   * - five 256x64 macros at 784.48 x 118.78 um
     - 0.466 mm2
   * - three 256x32 macros at 416.64 x 118.78 um
     - 0.148 mm2
   * - one 256x16 macro at 236.8 x 118.78 um
     - 0.028 mm2
   * - total
     - 1.339 mm2

At 52% the core less the reserved square is 2.575 mm2, and with the 0.09 mm2 square the core is
2.665 mm2, or 1,632 um square. The sign-off figure at that size is about 50.3%. Each side of the
die adds 180 um of pad cell and 180 um for the core ring and the pad connections, so the die is
about 2,350 um square. The die is set by the core and not by the pads, since 18 pads of 80 um and
two 180 um corners need only 1,800 um. The pads stand at about 110 um pitch. The synthesized cell
count sets the final figures.

::

   north   [meas_bank0][meas_bank1]                              +----------+
           meas_writer   host_regs  spi_target  mbist_ctrl       | reserved |
                                                                 | 300x300  |
   west    channels in a                loop_engine    +---------+----------+
   pads    3 x 4 array                  ref_loop       | P3 dump_mem | ref_state, event_log |  east
           sample_frontend              state_store    | P2 golden_a | golden_b             |  pads
                                        dump_gather    | P1 loop_state_a | loop_state_b     |
   south pads

SRAM column
~~~~~~~~~~~

- The macros stand in R0 and MX only, because their supply pins run upright on Metal4. Each pair
  faces a shared 140 um corridor: the lower macro in MX and the upper in R0, with their pins on
  the corridor side. The corridor holds the DOUT registers, the hold-delay cells, the BIST
  comparator slices and the wiring.
- Three pairs form one column against the east core edge, from the south edge up: P1
  ``loop_state_a`` and ``loop_state_b``, P2 ``golden_a`` and ``golden_b``, P3 ``dump_mem`` facing
  ``ref_state`` and ``event_log`` side by side. The column is 784 um wide and 3 x (2 x 118.78 +
  140) = 1,133 um tall, about 1,150 um with the gaps between pairs. That leaves about 180 um
  between the column and the reserved square.
- About 290 nets leave each corridor, and only through its west end, on the horizontal layers
  Metal3 and Metal5. At 0.42 um pitch a 140 um end offers 2 x 333 = 666 tracks. Via stacks and the
  global router's layer adjustments leave 60% to 84% of them (this range was worked out for the
  first plan's 80 um corridor, 227 to 319 of 381 tracks). At the low end 397 tracks remain, and
  290 nets use 73% of them, under our limit of 75%. No TopMetal1 via stack stands in the last 20 um
  of a corridor, so the exit keeps its tracks.
- The measurement banks stand along the north core edge, west of the reserved square, in R0 with
  their pins facing south toward ``meas_writer`` and the host logic.

Placement
~~~~~~~~~

- The engine sits west of the column and the channels west of the engine, with
  ``sample_frontend`` by the west pads. No macro lies between the channels and the engine, so the
  rate bus and the dump gather cross none.
- Metal5 is horizontal in this kit, so only east-west signals can cross a macro. The SPI,
  ``irq`` and ``fault`` wires from the east pads are the only ones that do.
- The region boundaries are placement guides derived from this data flow.
- The reserved 300 um square at the northeast core corner gets a hard placement blockage and
  routing blockages on Metal1 to Metal5. Standard-cell rows are cut there, and only TopMetal1 and
  TopMetal2 straps cross it.
- Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only.
- The flow checks utilization by both definitions, the reserved square, pin sides, macro
  orientation, corridor widths and demand, routing layers and the scan chains on every placed
  database.

Pads sit with the samples on the west edge, clocks, reset, AGC and epoch on the south, SPI,
``irq`` and ``fault`` on the east, and test on the north. Each edge has at least one core supply
pair and no core pad faces the reserved square. The pad order is given in the integration notes.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and is fed by six pads per rail. TopMetal2 straps run
east-west and TopMetal1 straps north-south. Metal1 follow-pin rails are tied to TopMetal1 by via
stacks. Over each SRAM, Metal5 straps cross every Metal4 supply stripe of the macro (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on ``VDD``) and are tied up to TopMetal1. The straps
keep running over the reserved square, so that no current has to turn through the ring beside it.

The limit is 24 mV (2%) per rail at 1.25 times the sustained-workload power. We assume 80 mW at
the typical corner (an estimate), which at 1.25 times is 83 mA per rail, or 13.9 mA per pad if the
six pads share equally. The core is flat, so the whole budget belongs to one level.

.. list-table::
   :header-rows: 1

   * - part
     - drop budget per rail (mV)
   * - pad and pad connection
     - 4
   * - core ring
     - 6
   * - TopMetal mesh
     - 8
   * - via stacks and Metal1 rails
     - 3
   * - margin
     - 3
   * - total
     - 24

The sign-off tool measures drop at 1.0 times the workload power, so its limit is set to 1.6%.
Static drop is linear in current, so 1.6% at 1.0 times is 2% at 1.25 times.

The study "Co-design of Reliable Signal and Power Interconnects in 3D Stacked ICs" (Lee, Healy and
Lim, section V.C) found that a shorter pitch of the power feeds and a larger share of fine power
wires lowered the supply noise far more than a larger feed did, because the fine wires' resistance
dominates. We apply that finding to our grid, over the SRAM strips first:

- The pitch of the TopMetal1 feeds and the density of the fine straps are chosen first, against
  the drop budget. Over the SRAM strips, where no follow-pin rails exist and the macro current
  reaches TopMetal1 only through the Metal5 straps, each macro gets at least four Metal5 straps
  per rail across its 118.78 um height and TopMetal1 feeds over it at the mesh pitch or finer.
  Four straps crossing the 69 Metal4 stripes of a 256x64 macro's rail give far more Via4 cuts than
  the 25 that current density asks for (see below), so the strap count is set by drop alone.
- Widths are then sized for current density, each strap, ring segment and pad connection to the
  current that the drop solution gives it at 1.25 times.

The drop and current-density scripts also report the MBIST run at 1.25 times its power, because
one group of three macros draws far more than the SRAMs do in the workload. At about 5.8 mW per
macro (52 mW over nine, an estimate) a macro takes 6.0 mA per rail at 1.25 times.

Current-density limits
~~~~~~~~~~~~~~~~~~~~~~

Supply current at 1.25 times peak must stay within 60% of the DC limits of the SG13G2 Process
Specification (section Maximum Current Densities), pad connections and macro pins included. The
via limits are per cut, and lines have a limit per um of width with a fixed current for narrow
lines. Our script takes that table and prints it with its result.

.. list-table::
   :header-rows: 1

   * - cut
     - limit per cut (mA)
     - 60% (mA)
     - cuts for 13.9 mA (one pad's share)
     - cuts for 6.0 mA (one macro rail in MBIST)
   * - Via1 to Via4
     - 0.4
     - 0.24
     - 58
     - 25
   * - TopVia1
     - 1.4
     - 0.84
     - 17
     - 8
   * - TopVia2
     - 10
     - 6.0
     - 3
     - 1

The pad figures assume equal sharing. The script uses each pad's current from the drop solution.

Verification
------------

A bit-exact Python model (``model/``) generates sample streams and the expected measurement
records, registers and events for each case into ``tests/cases/``. The self-checking SystemVerilog
testbench drives the chip through its pins and checks it against those files. Both follow the
interface note. The sign-off command runs the bench on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bench run
     - what it shows
   * - ``track``
     - 12 channels on four front ends over a Doppler ramp, code-epoch integration. Every
       measurement record is bit-exact, no reload, no overrun, no event
   * - ``workload``
     - the sustained workload at N_min with the fastest scrub. Prints ``FIGURE update_cycles``,
       ``FIGURE dump_to_rate_cycles`` and ``FIGURE lost_samples`` and gives the activity for power
   * - ``wronggain``
     - every update fails, and each channel reloads at exactly its third, sixth and later updates
   * - ``upset``
     - a wrong gain for exactly one update, then reloads until the third update restores the last
       good state
   * - ``scrub``
     - injected single and double errors are corrected or reported and logged once
   * - ``resets``
     - each reset alone and together, at minimum length, in mid-traffic and from a random start,
       and an access in the first cycle after each
   * - ``spi``
     - back-to-back frames, every writable register read back, ``rst_n`` released mid-frame
   * - ``mbist``
     - MBIST started in mid-traffic with the scrubber on, all nine macros pass, tracking restarts
       after release
   * - ``restart``
     - a channel restarted while it tracks and while its update is in flight

The sign-off goals are ``bench_update_cycles`` at most 24, ``bench_dump_to_rate_cycles`` at most
32 and ``bench_lost_samples`` 0. Timing is signed off in every mode at the slow and fast corners
with extracted parasitics, and the crossings check holds every crossing to the schemes above.

Our own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain with ``spi_cs_n`` high (planned)
- a four-state simulation in which no control output is unknown after reset (planned)
- the drop and current-density scripts at 1.25 times, for the workload and the MBIST run
  (planned)
- the floorplan check in CI (planned)

The core is flat, so no timing script across a hierarchy is needed.
