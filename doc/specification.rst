Paprika-TRK specification
=========================

Paprika-TRK is a GPS L1 C/A tracking baseband in IHP SG13G2. Four external front ends deliver
2-bit sign and magnitude I/Q samples at 16.368 Msps. Each of ``NUM_CHANNELS`` tracking channels
(8 in this build, 8 to 16 by parameter) mixes the samples of one front end with its own carrier
and code replicas and accumulates early, prompt and late correlations. At the end of each
integration a shared loop engine turns the channel's dump into new carrier and code NCO rates. A
shift-only reference loop predicts the same rates from the same state, and a channel whose engine
result strays from that prediction for three updates in a row is reloaded from a golden copy.
The host configures the chip and reads measurements over SPI.

The chip top ``paprika_trk`` holds the core ``trk_core`` inside a ring of 72 pads. The core is
flat, with nine single-port SRAM macros, and runs at 133 MHz from ``clk_core``. Everything that
can be seen at the pins and registers is specified in the Paprika-TRK interface note, and this
note gives the design behind that behaviour.

The chip is laid out to a filled GDS and signed off. The README's table of targets and results
gives the current release's figures (cells, registers, timing, power, drop and current), each
with the run that made it, and the releases table of the run records names each release by its
commit. Figures that come only from the plan are marked as the plan's estimates.

Data flow
---------

- ``sample_frontend`` captures all 16 sample bits at each rising edge of ``clk_samp`` into a held
  word with the epoch flag as bit 16, and hands the word to ``clk_core`` through a toggle
  synchronizer. The core sees one ``sample_valid`` pulse per sample period, 7 to 10 cycles apart
  (8.146 on average).
- Every channel takes each sample word through four one-cycle stages: strobe, settle and
  snapshot, correlate, and dump. At the end of an integration the six accumulators go to the dump
  register in the fourth stage, 3 cycles after the strobe of the last sample, and ``dump_valid``
  follows.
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

The rate registers (8 x 64 bits) sit inside the channels' NCOs. The engine drives one shared
rate bus with a one-hot ``rate_load`` and ``start_arm`` per channel, so 80 wires leave the
engine rather than 512.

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
       accumulators, dump register, measurement snapshot, clock gate
   * - ``dump_gather``
     - catches dumps, writes them to ``dump_mem``, keeps the update queue, detects overruns and
       measures dump-to-rate latency
   * - ``loop_engine``
     - sequencer, two three-stage signed 18x18 multipliers (``mult18``), discriminators, carrier
       and code filters, divergence check, golden select, channel starts, clock gate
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
     - ``sram_wrapper`` (one macro each, of 64, 32 or 16 bits by ``WIDTH``, with a register
       for the functional command and write data, the DOUT register, a register for the BIST
       command and a two-stage BIST comparator),
       ``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_2), ``sync_2ff``,
       ``reset_sync``, and the pad cells in ``paprika_trk``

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
- The measurement snapshot is taken in the second stage of the flagged sample, after a start at
  that sample has loaded the start state, so a channel that starts there reports its start state.
- A new ``MEAS_PERIOD`` restarts a serial division of the epoch count in ``meas_writer``, which
  keeps the measurement epochs on multiples of the period counted from the datapath's release.
  The division ends within 40 cycles of the write's 48th rising ``clk_spi`` edge, and a flagged
  sample before that makes no measurement, except one captured less than two cycles after that
  edge, which can still be measured under the old period.
- The dump sequence number (bits 59:54 of a ``dump_mem`` word) counts every dump of the channel
  since the datapath left reset, modulo 64. The first dump carries 1, and a start does not reset
  the count.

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
cycle.

The macro clock pins are clocked about 0.3 ns ahead of the register tree (0.3 to 0.5 ns in the
layout). That gives the read stage as much more time and eases the input hold, which is 0.67 to
1.15 ns at the slow corner, but takes the same time from the write stage. Driven across the die
from the arbitration multiplexers of ``state_store``, the command and write data missed setup at
the macro inputs by up to 1.73 ns at the slow corner (67 endpoints). Every wrapper therefore
registers the functional command (``men``, ``wen``, ``ren``, address) and the write data beside its
macro, as it already did for the BIST command, so the macro inputs come straight from the wrapper's
own flops. The registers are reset from the wrapper's local reset and add 531 flops (75 per 64-bit
wrapper, 43 per 32-bit wrapper and 27 for ``event_log``).

A request that ``state_store`` grants in cycle t reaches the macro pins in cycle t + 1. A read
granted in cycle t is in the wrapper's DOUT register in cycle t + 3 and reaches the engine,
corrected, in cycle t + 4. Every client passes the same register, so each macro performs the
granted requests in grant order, one cycle late, and a read granted after a write of the same word
returns the new word.

The plan's estimate for the remaining hold was about 1,400 delay cells (24,000 um2) on the macro
inputs, placed in the corridors. It was made for inputs driven across the die. From the command
registers the wires are short, so the hold repair on these inputs must be measured again on the
next layout. ``A_DLY`` is tied high, and ``A_BM`` is tied high because every write is a whole word.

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
a word older than an update. The assertion ``scrub_write_after_update`` in ``state_store`` holds
this rule.

The scrubber remembers only the last double error it logged and does not log that word again
while no other double error comes between. One uncorrectable word is therefore logged once
however often the scrubber passes it, but two that no update rewrites, such as words of unused
addresses, are logged in turn on every pass, about two events per 1,280 x ``SCRUB_INTERVAL``
cycles, and can fill the event log. The remedy is ``CORE_RESET``: the zero fill at its release
rewrites every word. An update that reads an uncorrectable word logs it once more and rewrites it
with its own result.

Error handling
--------------

Stored words are protected by their codes (see Memories), the scrubber and the golden copy. An
upset on the way from a client to a macro is a different case. It can write a valid code word to
the wrong address, or the wrong valid word to the right one, and no code sees that afterwards.
Every SRAM command therefore carries a check from the point where it is formed to the macro pins,
and the wrapper blocks a command that fails it before the macro acts. One upset in any flop or
latch on that way is either harmless or blocked and reported.

Command check
~~~~~~~~~~~~~

- A command is formed where a client turns its own state into an enable, a write flag and an
  address, that is, at the inputs of its request flops. Each client registers a check bit beside
  them, the even parity of the next enable, write flag and address, so the bit and the request
  flops load from the same values. The loop engine keeps one check bit a macro port
  (``lsa_check`` to ``dump_check``), the gather ``dm_check``, the measurement writer
  ``mw_check`` (which also covers the bank bit), and the event logger ``ev_check``. ``state_store``
  keeps ``host_check`` with the held host request (which also covers the macro number) and forms
  the bit of the fill and of the scrubber from their own state.
- A field that a client holds across several commands keeps its parity in a flop of its own,
  loaded with the field, and every later command takes its check from that flop, never from the
  held field. These are the engine's ``channel`` (one parity flop for each port group), the
  gather's ``write_channel`` between its two words, the writer's bank and address through a burst
  (``bank_parity``, ``address_parity``) and the fill address. A counter steps its parity flop by
  the parity of the bits that the step changes, so an upset of the field or of its parity flop
  fails the check of every later command. The engine forms its enables and write flags afresh for
  every command and holds none of them.
- Every client request enable is held in two flops loaded from the same value: the engine's six
  port enables and ``port_enable_copy``, ``dm_req`` and ``dm_req_copy``, ``mw_req`` and
  ``mw_req_copy``, ``ev_req`` and ``ev_req_copy``. Either flop claims the macro in the
  arbitration, and the write or read flag reaches the wrapper only while both are set. A
  disagreement therefore arrives as ``men`` alone, which the wrapper blocks, poisons and counts.
  The gather marks a dump as written only while both of its flops are set, so a blocked dump word
  is written again. A grant releases both of the event logger's flops, and a grant of the
  measurement writer while its flops disagree ends the burst, so a lone copy never holds a macro
  and is counted once.
- The arbitration passes the granted client's bit to the macro with the command, corrected for
  the fields that the grant itself fixes, so that every granted command reaches the wrapper with
  ``check = ^{wen, addr}``. An idle macro gets 0.
- The wrapper registers the bit with the address (``command_check``). Every legal command has
  an even number of ``men``, ``wen`` and ``ren`` set (idle, read, write), and ``A_MEN`` is driven
  only while that holds and, with ``command_men`` high, ``command_check`` equals the parity of
  ``command_wen`` and ``command_addr``. Otherwise the command is blocked: ``A_MEN`` stays low for
  that cycle.
- A blocked command writes nothing. The wrapper still loads its DOUT register as for a read,
  with the word that the macro output holds, and sets ``dout_poison`` with it. ``state_store``
  takes a poisoned word as uncorrectable: the engine and the scrubber then act as for a double
  error (reload, golden rewrite, or event 3 with ``FAULT_STATUS`` bit 0), and a poisoned dump word
  counts as a parity error. An engine word is tagged as poisoned by its port enable alone, so a
  read that an upset of the write flag turned into a blocked write still reaches the engine as
  uncorrectable. The host window and the event logger take the word as it stands.
- A functional command that meets a high ``local_en`` (the wrapper's BIST select) is blocked in
  the same way. MBIST keeps every client silent around its selects, so this happens only after an
  upset.
- Every blocked command sets ``FAULT_STATUS`` bit 3 and counts in ``COMMAND_ERRORS``, which
  saturates at 65,535.

This covers an upset in a client's request flops and held fields, in the held host request, in
the wrappers' command flops and check bit, and in the address bank's clock gate latch, which only
loads an address and check while ``command_men`` is low. A single upset that turns a read into a write,
a write into a read, an idle cycle into an access or one address into another is blocked, and
so is an upset that drops or raises one flop of a client's request enable. A blocked engine
write leaves the macro with its last valid word, and a blocked engine read reaches the engine
as uncorrectable. The check bit carries no information about the write data, which SEC-DED or
parity already covers.

The engine drives the state and reference ports, the golden ports and the dump port from three
separate sets of write flag and address flops. An upset in one set poisons the reads of that
group only, so the update reloads from the golden copy, rewrites the golden copy or holds the
state as for a double error there, and the channel keeps its state. An upset of ``channel``
itself is blocked at every later command of the update and reported, but not corrected. The
channel then keeps the state of its previous update and loads no rate, because ``channel`` no
longer matches its parity.

The engine's sequencer is checked in the same way. ``update_parity`` holds the parity of
``update_active`` and ``update_step``, and ``start_parity`` that of ``start_active`` and
``start_step``. A step adds the parity of the bits that it changes, a take or start loads the
parity of step 1, and an idle sequencer takes the parity of its own flops again. Both are compared
in every cycle. While either differs, every engine command leaves with its enable copy clear, so
it is blocked, poisoned and counted, and no rate is loaded and no channel is armed. The first
cycle of a mismatch is counted once more through the store's report, because a flip of
``update_active`` to 0 ends the update with no command left to block. An update cut short in this
way can leave word 0 of the channel one update newer than word 1, as a blocked write of word 1
does, and the channel runs on its last rates until its next update.

The gather registers ``upd_channel_parity`` from ``head_channel`` beside ``upd_channel``, and the
engine loads its three channel parity flops from that bit at a take. The checks of the take's own
reads use it too, so a flip of ``upd_channel`` before the take is blocked at every command of the
update, and the channel loads no rate. The gather still removes the dump of the channel it
offered, which then waits for its next dump. In the gather a dump is marked written only while
``write_channel`` matches ``write_channel_parity``, so a flip between the two words leaves no
channel marked, and the dump is written again.

Scrubber write-back
~~~~~~~~~~~~~~~~~~~

The scrubber holds a corrected word for many cycles before its write-back, and its error hold
(``fix_code``, ``fix_slot``, ``fix_address``) is loaded through ``u_fix_gate``. A flip of that
gate's latch, or of any flop that enables it, would load a word that the engine has just read for
another channel. The write-back is therefore bound to the read that produced it:

- Each of the five scrubbed wrappers keeps the address of the read in its DOUT bank
  (``dout_address``), ``state_store`` keeps it with each result word (``state_raddress``,
  ``ref_raddress``), and the error hold takes it into ``fix_tag``.
- The slot of a scrub read travels through the scrub pipeline with its parity, and the error hold
  keeps that parity as ``fix_slot_parity``.
- The write-back is made only if ``fix_tag`` equals ``fix_address`` and ``fix_slot`` matches
  ``fix_slot_parity``. Otherwise it is cancelled as if its channel had been updated, the word is
  read again on a later pass, and the cancel is reported as a blocked command.
- ``scrub_fix``, ``fill_active`` and ``fill_done`` are each held in two flops. A write-back or a
  fill write needs both copies set, a fill starts only with both copies of ``fill_done`` clear, and
  a disagreement clears both copies and is reported as a blocked command. A disagreement of either
  fill flag stops the fill and clears ``fill_done``, so no client command reaches a macro and the
  engine takes no dump until ``CORE_RESET`` restarts the fill. ``STATUS`` bit 0 stays clear until
  then, and a running chip keeps its channels on their last rates instead of filling over them.

The scrub write-back thus never writes a word that was not read from its own address and macro.
A hold loaded at the wrong time is found at the write-back and costs one more scrub pass.

Metal revision
~~~~~~~~~~~~~~

``ID`` bits [15:8] give the metal revision. Each bit comes from its own pair of tie cells (one
high, one low) placed beside ``host_regs``, with the bit wired to one of them, so a metal-only
change can rewire any bit. Release 1.3 reads 0x13 there, and a later metal-only release writes
its own number.

Loop update schedule
--------------------

The requirement allows at most 32 cycles from a dump to the new rates without contention,
golden reload included, and one update per 24 cycles. Golden and reference state are read with
the loop state at every update, so a reload changes only a select and costs no cycle.

A dump reaches the engine four cycles after ``dump_valid``. The gather picks the channel in the
next cycle (a channel that dumps in a cycle is left for the next one), writes the I and Q words to
``dump_mem`` in the two cycles after, and the engine sees the request in cycle 4. In the table k
counts the cycles after the engine first sees the request with the engine free. A read or write
in the table is the cycle in which ``state_store`` grants it, and the macros act one cycle
later, behind the wrappers' command registers.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - step
   * - 1
     - take. Word 0 of all six macros read (``loop_state_a``, ``loop_state_b``, ``golden_a``,
       ``golden_b``, ``ref_state``, ``dump_mem``)
   * - 2
     - word 1 of ``loop_state_a``, ``golden_a``, ``ref_state`` and ``dump_mem`` read
   * - 5
     - first words arrive corrected. Multiplier A takes ``((IE - IL) >>> 1) IP``
   * - 6
     - second words arrive. Multiplier A takes ``IP QP`` and multiplier B
       ``((QE - QL) >>> 1) QP``. The error flags of all ten words are registered
   * - 7
     - ``uncorrectable`` pulses if a word had a double error
   * - 9
     - ``ec`` formed. The multipliers take ``K2C ec`` and ``K1C ec``
   * - 10
     - ``ed`` formed. The multipliers take ``K2D ed`` and ``K1D ed``
   * - 11
     - ``ref_loop`` takes ``ec``, ``ed``, ``Fr`` and ``Frc``
   * - 12 to 15
     - ``F'``, ``Fc'``, ``R'`` and ``Rc'`` formed. The predictions arrive at 13, and the carrier
       and code differences are compared with their bounds
   * - 16
     - outcome decided (pass, fail or reload). Rate bus and first write data registered
   * - 17
     - ``rate_load`` and the reload pulse. Word 0 of the five state macros written
   * - 18
     - word 1 of ``loop_state_a``, ``golden_a`` and ``ref_state`` written, ``update_done``. The
       next request can be taken in this cycle

``mult18`` has three register stages. The middle one forms six partial products from 3-bit
slices of the second operand, the top slice signed, and the last stage adds them.

Dump to rate load is therefore 21 cycles (4 + 17) with or without a reload, 11 below the limit of
32. The gather measures it from ``dump_valid`` to ``rate_load`` whenever a dump finds the engine
idle and the queue empty, and ``DUMP_TO_RATE`` keeps the longest. A ``CH_START`` of another
channel that reaches the engine before the take goes first and holds the engine for 4 cycles, so
such a start adds up to 4 cycles and the register can read 22 to 25, within the limit of 32.

The engine works on one update at a time and never overlaps two, so at most one channel is busy.
The scrubber exclusion and the start rule rely on that. An update occupies the engine for 18
cycles, and ``UPDATE_CYCLES`` reads 18. A take also waits until the events of the previous update
have gone to the event logger, because the next update loads its error flags over them. The
wrappers' command registers took one of the seven cycles below the 24 that N_min is derived from.
The six left are margin for further pipeline stages, should timing closure need them, without
changing N_min.

A start has priority over waiting updates and waits only for an update in flight to write back.
It takes the engine for 4 cycles. If the engine starts it in cycle S, ``discard`` is high for the
channel from S + 1 for four cycles, which drops its waiting dump and any dump it makes before it
stops. The start state is written at S + 1 (word 0) and S + 2 (word 1), which reach the macros
at S + 2 and S + 3, and ``rate_load`` and ``start_arm`` pulse at S + 2 with the centre rates on
the rate bus. The assertion ``start_during_update`` in ``loop_engine`` holds that a start and an
update are never active together.

Occupancy and N_min
~~~~~~~~~~~~~~~~~~~

A channel dumps every N samples, which is 8.146 N core cycles on average (133.33 MHz over
16.368 MHz). With the requirement's 24 cycles per update, the engine keeps up with all channels
when 24 ``NUM_CHANNELS`` is at most 8.146 N, so

   N_min = ceil(24 NUM_CHANNELS / 8.146) = ceil(23.57) = 24 at eight channels.

``host_regs`` clamps ``INT_LENGTH`` to N_min. At N_min a channel dumps every 195 or 196 cycles,
and the eight channels keep the engine busy for 8 x 18 = 144 of every 195 cycles (74%).

The sustained workload runs every channel at N_min, all dumping in the same cycle, which is the
engine's worst queue. The first channel gets its rates 21 cycles after the dumps. The last one is
taken 7 x 18 = 126 cycles after the first and gets its rates at cycle 147, 47 cycles before its
next dump at cycle 194 or later (one cycle of synchronizer jitter). An overrun therefore cannot
happen with legal settings (see the Paprika-TRK testbench, section Limits).

The ratio of the two clocks may fall to 8.0 (1.8% below nominal), the figure that the integration
notes give. The last rate then still loads 44 cycles before the next dump. A dump that finds no
rate since the channel's previous dump sets ``FAULT_STATUS`` bit 2, and a late rate is used from
the dump after.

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
       The ``clk_spi`` flops are cleared directly, and ``rst_n`` may be released during a frame
       with ``clk_spi`` running. ``armed`` is 0 at that release and holds the shifter in reset,
       so the bit counter stays 0, and the held request, its toggle and the acknowledge
       synchronizer have their reset value at their D inputs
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

The SPI response has a fixed budget, set in SPI time and spent in core cycles. A read request
is made at the 16th rising edge of ``clk_spi``, and the acknowledge must reach the first
synchronizer stage before the 22nd edge so that it is seen at the 24th. That is six ``clk_spi``
periods: at 10 MHz and 7.5 ns, 600 ns or 80 core cycles, less about four for the request
synchronizer. The longest wait is a window read of the measurement bank that ``meas_writer`` is
filling: it waits for the record, 4 ``NUM_CHANNELS`` + 1 cycles (33 at eight channels, 65 at
sixteen), then for the three registered steps of the register read and the handshake. At the
rated clocks that fits at eight channels with about 40 cycles to spare, and at sixteen with about
eight, as long as the measurement writer never holds a bank for longer than one record. A slower
``clk_core`` against ``clk_spi`` shrinks the budget in cycles, so the interface requires
``clk_spi`` to be at least 13.3 ``clk_core`` periods as well as 100 ns or slower. A read that is
not answered in time returns 0.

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
     - ``epoch`` and ``fe_agc`` low at once. Capture and the epoch counter stop at the second
       rising edge of ``clk_samp`` after ``SAMPLE_RESET`` asserts, and the samples of those two
       edges still reach the core. After them the core gets no samples, and its channels wait
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - 100 ns between frames
     - ``spi_miso`` low

The core has four reset nets. ``rst_core_n`` (``rst_n`` only) resets ``host_regs``, ``mbist_ctrl``,
the flops of the SRAM wrappers and the core side of the crossings. ``rst_dp_n`` (``rst_n`` or
``CORE_RESET``) resets the datapath. ``rst_samp_hard_n`` (``rst_n`` only) resets the sample side of
the toggles and the capture path: the epoch counter, the held sample word and its toggle.
``rst_samp_n`` (``rst_n`` or ``SAMPLE_RESET``) resets the rest of the sample domain (AGC
accumulators and receive registers, ``epoch`` and ``fe_agc``). All four nets are asserted
asynchronously and released through ``reset_sync`` on their own clock. The capture path sees
``SAMPLE_RESET`` only through ``capture_live``, a two-flop synchronizer of ``rst_samp_n`` on
``clk_samp``, because an asynchronous clear of the held word could hand the core a torn word.
Capture and the epoch counter therefore stop at the second rising edge of ``clk_samp`` after
``SAMPLE_RESET`` asserts, the samples of those two edges still reach the core, and ``epoch`` and
``fe_agc`` go low at once. Each SRAM
wrapper releases its flops one cycle after ``rst_core_n``, from a single reset flop beside the
macro, the only flop in the wrapper that ``rst_core_n`` reaches. In test mode every synchronizer
and SRAM wrapper passes ``rst_n`` straight through, and ``CORE_RESET`` and ``SAMPLE_RESET`` are
masked from the synchronizer inputs. Their ``CONTROL`` bits are scan flops, and shifting through
them must not reset the datapath.

Every reset clears its flops asynchronously and needs no clock edge while it is asserted. The
minimum lengths follow from the release and from the reach of the reset net:

- ``rst_n`` passes the input pad and a buffer tree to about 10,200 flops, and each flop must see it
  for longer than its minimum reset pulse width. We specify 250 ns, far above that, so that every
  free-running clock also has at least four rising edges inside any valid reset. A reset then
  behaves the same whatever the phase of the clocks, which is what the reset tests at minimum
  length rely on. Release takes two edges of each free-running clock.
- ``CORE_RESET`` must last at least three ``clk_core`` cycles, so that the status synchronizers
  see it. No pipeline or handshake needs more, because a cut update leaves only memory contents,
  and the zero fill at release rewrites them. A request that a wrapper holds in its command
  register when ``CORE_RESET`` is asserted still reaches its macro in the next cycle, and the
  fill rewrites that word as well. Any ``CORE_RESET`` made over SPI lasts at least one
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
     - ``clk_core`` 7.5 ns, ``clk_samp`` 61.09 ns, ``clk_spi`` 100 ns (``spi_mosi`` and
       ``spi_cs_n`` timed from the falling edge, on which the host launches them, and
       ``spi_miso`` launched on the falling edge)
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
macros in turn. All nine at once would draw about 52 mW in the SRAMs alone (the plan's estimate).
It reports done and fail per macro and leaves ``CORE_RESET`` set. The host's release of
``CORE_RESET`` starts the zero fill, so no March pattern is ever read as state.

While it is idle ``mbist_ctrl`` drives every ``bist_en`` low in every cycle, so an upset of a
select flop, or of the wrapper's registered ``local_en``, lasts one cycle. A wrapper that sees a
functional ``command_men`` in a cycle in which ``local_en`` is high blocks the command as in the
command check below, because MBIST silences every client before it selects a macro. The macro
still sees ``A_BIST_EN`` change next to a functional access in that case, which the datasheet's
quiet cycles do not allow, so the word at that address can still be disturbed in silicon. That
case is left open.

Scan
----

With ``test_mode`` high the two test clock muxes feed ``clk_core`` to the ``clk_samp`` and
``clk_spi`` domains, every reset synchronizer passes ``rst_n`` straight through, and the SPI
shifter is reset by ``rst_n`` alone rather than by ``spi_cs_n``. Each clock gate takes ``scan_en``
as its test enable.

- After the floorplan every flop is swapped for its scan equivalent. After global placement the
  flops are stitched into six chains by location, each chain taking a region of the core. The
  chains are balanced to one flop, 1,966 or 1,967 flops each at eight channels in release 1.3
  (1,923 or 1,924 in release 1.2), so a load takes about 79 us at 25 MHz.
- ``scan_in[5:0]`` and ``scan_out[5:0]`` sit on the north edge, so every chain starts and ends at
  the north side of its region.
- No chain ends on the first stage of a synchronizer. The last flop of a chain drives the long
  route to its ``scan_out`` pad, and a first stage must drive only its second stage to keep its
  resolution time.
- The RTL ties ``scan_out`` low, and the stitching connects each ``scan_out`` pad straight to the
  last flop of its chain. In use the pin therefore follows that flop and carries no meaning.
- The macros are not in the chains and are not held during shift, so their contents are lost in a
  scan test. A ``rst_n`` after the test restores them through the zero fill.

Clock tree
----------

``clk_core`` enters at its south pad, below the loop state macros. A buffer beside the pad, two
repeaters and a root buffer carry it about 2.1 mm to the centre of its sinks, and the pad's net
and the first two trunk nets use a double-width, double-spacing rule. The root's net reaches three kinds of branch:

- the gates of the eight channels and of the loop engine, which hold 657 and 1,439 registers;
- one root for the free registers of each guide region and corridor, and one for each part of at
  most 160 free registers outside them, which also takes the gates of 256 registers or fewer in
  that region (the banks of the host registers, the store, the gather, the reference loop and the
  wrappers);
- the test clock muxes of ``clk_samp`` and ``clk_spi``, which carry ``clk_core`` only in shift.

The tree builder builds each gate's and each mux's branch on its own, and then each region's
branch through the finished branches of the gates in it, which it balances against the region's
free registers. The top of the tree is our own: every branch gets a buffer of its own beside the
root, fed by splitters there, which drives the wire out to the branch. The latest branch at full
drive sets the aim, every other branch takes the drive, and where that is not enough up to six
buffer stages beside the branch, that bring its registers nearest that aim. Once routed, the ECO
sizes the last stage of each branch again on the extracted wires. A falling-edge register whose
inverter already hangs at the top of its clock's tree (``u_spi.miso_bit``) still comes late,
since the pads pass the falling edge 0.7 to 0.8 ns after the rising one, so the rest of that
tree moves behind up to three buffers. A single tree for all registers, built by the tree
builder from the pad, took 15 levels and put its root 2 mm from the pad, with 1.2 ns between its
earliest and latest registers.

.. list-table::
   :header-rows: 1

   * - part
     - insertion delay (ns), plan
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

This is the plan's budget, which leaves 0.4 ns against the 3.5 ns limit from the pad, and skew
is held to 0.6 ns. Each macro clock pin gets its own buffer, tapped from the tree net whose
arrival puts the pin about 0.3 ns ahead of the registers' mean. The figures of the release
layout are in its run record.

``clk_samp`` and ``clk_spi`` have small trees of their own behind the test clock muxes, in
``sample_frontend`` and ``spi_target``. In ``shift`` they hang off ``clk_core`` through the muxes
and are balanced against the core tree in that mode. The slow and fast corners are repaired
together.

Clock gates
~~~~~~~~~~~

Most ``clk_core`` flops hold their value in almost every cycle, and a flop on the free clock costs
about 5.5 uW in the sustained workload against 1.55 uW behind a gate. Register banks are therefore
gated by the enable that already selected them, through ``clock_gate``. A gated bank has no hold
multiplexer, so the gate's enable is the only thing that decides a load.

- Every gate takes ``scan_en`` as its test enable, so the gates are transparent during shift and
  the chains pass through every gated flop.
- The gate latches its enable while the clock is low, and its clock pin sits ahead of its flops
  in the tree by the latency of its own branch, so an enable has that much less time than a path
  between flops. Most enables are a register or a short decode, but ``men`` into a wrapper's
  command gate is formed from the client requests in about 24 cells (4.7 ns at the slow corner),
  and the gather's write gate takes 12. The gating checks are timed with every other setup check
  in every mode.
- A bank keeps the asynchronous reset of its unit, which clears it with the clock stopped. Every
  new gate is also held open while that reset is asserted (the enables in the table below leave
  this term out). A simulation that starts with the reset already low sees no edge on it, and a
  closed bank would then keep its initial value.
- A register that must also change on another condition (a clear, a sticky bit, a counter or
  ``CORE_RESET``) is placed in a bank whose enable covers that condition, or stays on the free
  clock. A bank smaller than about 16 flops, and a register that changes in most cycles, stays on
  the free clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - gate
     - enable
     - flops
     - bank
   * - ``channel`` ``u_clock_gate``
     - sample strobe, pipeline stages, dump, start, rate load
     - per channel
     - the whole channel (unchanged)
   * - ``loop_engine`` ``u_clock_gate``
     - an update or start in progress, or one waiting
     - datapath
     - the engine datapath (unchanged)
   * - ``u_regs`` ``gen_channel[c].u_int_length_gate``
     - write of channel ``c`` at offset 0x2
     - 14 x 8
     - ``INT_LENGTH``
   * - ``u_regs`` ``gen_channel[c].u_carrier_center_gate``
     - write of channel ``c`` at offset 0x3
     - 32 x 8
     - ``CARRIER_CENTER``
   * - ``u_regs`` ``gen_channel[c].u_code_center_gate``
     - write of channel ``c`` at offset 0x4
     - 32 x 8
     - ``CODE_CENTER``
   * - ``u_regs`` ``gen_channel[c].u_code_init_gate``
     - write of channel ``c`` at offset 0x5
     - 31 x 8
     - ``CODE_INIT``
   * - ``u_regs`` ``u_gain_carrier_1_gate``, ``u_gain_carrier_2_gate``, ``u_gain_code_1_gate``,
       ``u_gain_code_2_gate``
     - write of its address
     - 18 x 4
     - loop gains
   * - ``u_regs`` ``u_ref_shift_gate``
     - write of ``REF_SHIFT``
     - 20
     - reference loop shifts
   * - ``u_regs`` ``u_bound_carrier_gate``, ``u_bound_code_gate``
     - write of its address
     - 31 x 2
     - divergence bounds
   * - ``u_regs`` ``u_scrub_interval_gate``
     - write of ``SCRUB_INTERVAL``
     - 16
     - scrub interval
   * - ``u_regs`` ``u_inject_gate``
     - write of ``ERROR_INJECT``
     - 24
     - injection macro, address and bits (the armed bit stays free, since ``inject_done`` clears it)
   * - ``u_regs`` ``u_agc_gate``
     - write of ``AGC_LEVEL``
     - 32
     - ``agc_level``
   * - ``u_regs`` ``u_update_count_gate``
     - ``counter_clear_q`` or ``update_done_q``
     - 32
     - ``UPDATE_COUNT``
   * - ``u_regs`` ``u_overrun_count_gate``
     - ``counter_clear_q`` or ``overrun_pulse_q``
     - 64
     - ``LOST_SAMPLES`` and ``OVERRUN_COUNT``
   * - ``u_regs`` ``u_reload_count_gate``
     - ``counter_clear_q`` or ``reload_pulse_q``
     - 32
     - ``RELOAD_COUNT``
   * - ``u_regs`` ``u_read_address_gate``
     - ``read_plain``
     - 16
     - read address stage
   * - ``u_regs`` ``u_read_group_gate``
     - ``read_address_valid``
     - 99
     - read group stage (group words and global word)
   * - ``u_regs`` ``u_response_gate``
     - any answer (the next ``rsp_valid``)
     - 32
     - ``rsp_rdata``
   * - each wrapper ``u_command_gate``
     - ``men``
     - 8 + ``WIDTH``
     - command address and write data
   * - each wrapper ``u_bist_gate``
     - ``bist_en`` or its registered copy
     - 15
     - BIST command register except the clear
   * - each wrapper ``u_dout_gate``
     - ``read_issued``
     - ``WIDTH``
     - DOUT register
   * - ``u_store`` ``gen_state_result[m].u_result_gate``
     - engine read data or scrub data of macro ``m``
     - 57 x 4
     - decoded loop state and golden words
   * - ``u_store`` ``u_ref_result_gate``
     - engine read data or scrub data of ``ref_state``
     - 26
     - decoded reference word
   * - ``u_store`` ``u_dump_result_gate``
     - engine read data of ``dump_mem``
     - 60
     - dump word
   * - ``u_store`` ``u_host_result_gate``, ``u_event_result_gate``
     - ``host_read_data``, ``event_read_data``
     - 32, 16
     - window and event read words
   * - ``u_store`` ``u_fix_gate``
     - ``check_error``
     - 77
     - the scrubber's failing word, place and flags
   * - ``u_gather`` ``u_older_gate``
     - any ``dump_valid``
     - 28
     - age order
   * - ``u_gather`` ``gen_bank[c].u_bank_gate``
     - ``dump_valid`` or ``lost_pending`` of channel ``c``
     - 20 x 8
     - sequence number and held length
   * - ``u_gather`` ``u_write_gate``
     - first word on a free writer, second word on a grant
     - 72
     - ``dm_addr``, ``dm_wdata`` and the writer's channel
   * - ``u_ref`` ``u_stage_gate``
     - ``in_valid``
     - 114
     - first stage
   * - ``u_ref`` ``u_rate_gate``
     - ``stage_valid``
     - 114
     - rates and next integrators

At eight channels this gives 96 new gates over 3,371 flops. The nine wrappers take 1,071 of
them (504 command, 432 DOUT and 135 BIST flops).

Notes on particular gates:

- The command gate of a wrapper uses ``men``, which ``state_store`` forms in one or two gates from
  the client enables. The address and data are not used by the macro without ``men``, so their
  held values are harmless. ``command_men``, ``command_wen`` and ``command_ren`` stay on the free
  clock because they must fall when ``men`` does.
- The BIST gate is held open by the registered ``local_en`` for one cycle after ``bist_en`` falls,
  so the wrapper sees the fall. ``local_clear`` comes while ``bist_en`` is low and stays free.
- The counter gates open on ``counter_clear_q``, which is high out of reset and on every
  ``CORE_RESET``, so every clear reaches its bank.
- The channel control word (enable, front end, PRN and epoch mode, 9 flops) stays free, because
  ``CORE_RESET`` clears the enable bit outside a write.

Floorplan
---------

The core is square, and its size was set at RTL freeze by the synthesized area at 52%
utilization. We define utilization as cell and macro area over the core less the reserved square,
on the scan netlist at the floorplan. The sign-off tool's figure divides by the whole core, and
the floorplan check reports both.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells of the scan netlist at eight channels
     - 1.199 mm2
   * - five 256x64 macros at 784.48 x 118.78 um
     - 0.466 mm2
   * - three 256x32 macros at 416.64 x 118.78 um
     - 0.148 mm2
   * - one 256x16 macro at 236.8 x 118.78 um
     - 0.028 mm2
   * - total
     - 1.841 mm2

At 52% the core less the reserved square is 3.54 mm2, and with the 0.09 mm2 square the core is
3.63 mm2, or about 1,905 um square. On the site and row grid this is 3,971 sites by 505 rows
(1,906.08 x 1,908.90 um), which the freeze netlist fills to 52.10% (50.82% by the sign-off
figure). Each side of the die adds 180 um of pad cell and 180 um for the core ring and the pad
connections, which gives a 2,635 um square die (6.94 mm2). The die is set by the core and not by
the pads, since 18 pads of 80 um and two 180 um corners need only 1,800 um.

The outline is frozen at these figures. A later RTL change moves utilization, and the floorplan
check fails above 55%, but the core and die stay as they are.

The cells come to about twice the plan's 0.70 mm2, because the registers that the interface needs
cost about 645 per channel (Channel count after the first synthesis).

::

   north   [meas_bank0][meas_bank1]                              +----------+
           meas_writer   host_regs  spi_target  mbist_ctrl       | reserved |
                                                                 | 300x300  |
   west    channels in                  loop_engine    +---------+----------+
   pads    four rows of two             ref_loop       | P3 dump_mem | ref_state, event_log |  east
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
  140) = 1,133 um tall, about 1,150 um with the gaps between pairs. That leaves about 450 um
  between the column and the reserved square.
- The corridor nets leave only through the west end, on the horizontal layers Metal3 and Metal5.
  The flow puts every signal layer on the cells' 0.42 um grid, which gives 676 tracks across a
  142 um mouth, and no TopMetal1 via stack stands in the last 20 um of a corridor, so the exit
  keeps its tracks. We hold the nets that have a pin inside a corridor and one outside it to 75%
  of those tracks.
- The plan counted about 290 nets per corridor. Left as a plain placement guide, a corridor also
  took other logic, and the buffers that timing-driven placement and repair add belong to no
  group. The golden corridor then counted 631 nets (93%). Each corridor is therefore a fence for
  its wrappers' cells.
- Repair legalizes the cells that it adds at once, and a cell outside a fence's group is pushed
  out of the fence to the nearest free site, which beside the column can be 400 um west. Before
  each legalization of the flow, every cluster of connected new cells whose grouped neighbours
  all stand in one corridor joins it, and its cells are put back beside those neighbours. A
  hold chain between a command register and its macro pin then stays in the corridor, and a
  repair tree of a wide net that also reaches other logic stays out.
- The kit's well rule NW.b1 asks for 1.8 um of p-well between the n-wells of different nets. The
  rows therefore stop 2.4 um short of each macro on every side. At the north and south edges a
  row whose boundary lies 2.18 um from the macro left its n-well 1.79 um from the macro's.
- The measurement banks stand along the north core edge, west of the reserved square, in R0 with
  their pins facing south toward ``meas_writer`` and the host logic.

SRAM read and write stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro clock pins are tapped from the tree about 0.3 ns ahead of the registers' mean (the
advance a). At the slow corner, with the 7.5 ns period and 0.22 ns of uncertainty, the stages
around a macro have these budgets:

.. list-table::
   :header-rows: 1

   * - stage
     - figures (ns)
     - slack (ns)
   * - read: clock to DOUT, DOUT wire and enable logic, DOUT register setup
     - 5.15 to 5.29 at 0 to 64 fF, 0.4 of logic, 0.35 to 0.53 setup of the scan flop
     - 7.5 + a - 0.22 - 5.29 - 0.4 - 0.53 = 1.36 with a = 0.3, for the wire
   * - write: command register clock to output, wire, macro setup
     - 0.45, 0.2, 0 or less
     - 7.5 - a - 0.22 - 0.65, about 6.3
   * - hold at the macro inputs, fast corner
     - register clock to output about 0.15, plus wire
     - grows with a

The read stage leaves about 1.4 ns for the wire from the DOUT pin, which is plenty for any place
in the corridor. The pin's limit of 64 fF binds first. The enable logic takes about 5 fF, and
routed wire about 0.17 fF per um, so the wire may be about 340 um long. Each DOUT register and the
cells ahead of it therefore stand within 200 um of the pin, which leaves room for detours, and
the placer chooses the place inside that reach. The command register beside each macro gives the
write stage almost the whole cycle, so the advance only helps, both the read stage and hold at the
macro inputs.

Placement
~~~~~~~~~

- The engine sits west of the column and the channels west of the engine, with
  ``sample_frontend`` by the west pads. No macro lies between the channels and the engine, so the
  rate bus and the dump gather cross none.
- Metal5 is horizontal in this kit, so only east-west signals can cross a macro. The SPI,
  ``irq`` and ``fault`` wires from the east pads are the only ones that do.
- The region boundaries are placement guides derived from this data flow. The channel array
  takes four rows and as many columns as the channel count needs, two columns of 294 by 350 um
  slots at eight channels.
- The reserved 300 um square at the northeast core corner gets a hard placement blockage and
  routing blockages on Metal1 to Metal5. Standard-cell rows are cut there, and only TopMetal1 and
  TopMetal2 straps cross it.
- Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only.
- The floorplan check (``make check_floorplan``) holds every placed database to utilization by
  both definitions, the reserved square, pin sides, macro orientation, corridor widths and demand,
  routing layers and the scan chains.

Pads sit with the samples on the west edge, clocks, reset, AGC and epoch on the south, SPI,
``irq`` and ``fault`` on the east, and test on the north. Each edge has at least one core supply
pair and no core pad faces the reserved square. The pad order is given in the integration notes.

Spare cells
~~~~~~~~~~~

Release 1.3 adds 620 spare cells in 29 clusters, about 1% of release 1.2's 59,429 cells after
synthesis, so that a later metal-only change finds free gates near any part of the logic. The
layout flow places them once the clock tree and its repair stand, and the detailed placer
legalizes them with the other cells; from then on they are FIRM, so that later repair and
legalization leave the clusters where they are. A register with no clock in the database made
the tree builder keep its buffers out of the placement guides, which is why they come after the
tree. They were planned for the layout ECO on release 1.2's placement, which did not route. The
run record Layout ECO of release 1.3 gives both.

.. list-table::
   :header-rows: 1

   * - cluster
     - where
     - inv_2, buf_2, nand2_1, nor2_1, xor2_1, mux2_1, dfrbpq_1
     - reason
   * - logic (25)
     - an even grid over the core
     - 4, 4, 4, 3, 2, 2, 1
     - a missing gate or inversion in the channels, the engine or the front end
   * - mouth (3)
     - west of each corridor mouth
     - 6, 6, 4, 4, 1, 2, 1
     - buffers and inverters for a long or slow corridor net, and enables for a command
   * - host (1)
     - the mean place of the ``host_regs`` cells
     - 6, 6, 8, 8, 4, 8, 8
     - a missing register bit or a read multiplexer term

The clusters are found from the database, not from coordinates:

- The keep-outs are the macros with their 2.4 um halo, the hard placement blockages (the reserved
  square and the gaps between SRAM pairs), the reserved square once more from its own setting,
  and the exclusive corridor fences.
- Logic clusters sit on an even grid. Its pitch starts from the free area divided by the wanted
  number of clusters, and shrinks by 5% until enough grid points clear every keep-out by half a
  cluster.
- A mouth cluster stands 5 um west of its corridor fence at mid-height. It stays outside the
  fence, so that the corridor's cells and the tracks of its mouth are as they were.
- A cluster moves wholly into the placement guide that holds its centre, or wholly out of the
  guides that it overlaps, unless that would put it on a keep-out. So a mouth cluster stands
  inside the engine guide, west of the gap between that guide and the corridor.
- Each cell joins the placement guide that it stands in, because the legalizer keeps a cell of no
  group out of every guide, and the guides cover nearly the whole core.

Every input is tied through tie cells of its own cluster: ``RESET_B`` high, and ``D``, ``CLK`` and
every gate input low. A tie drives at most eight pins, the Liberty fanout limit, so a logic
cluster has six ties. Outputs are left unconnected. Gates and ties are dont_touch, and the flops
are left free, since the tree builder stops at a dont_touch flop. A cell is named
``spare_<cluster>_<cell>_<n>`` and a tie ``spare_<cluster>_tie_low_<n>`` or
``spare_<cluster>_tie_high_<n>``.

A metal-only change takes a spare as follows:

- The input is cut from its tie net on Metal1 or Metal2, at the pin's via or stub, and the tie
  keeps its other loads.
- The needed nets are wired to the inputs and the output on Metal1 to Metal5. Cells, Activ and
  poly stay as they are, which the frozen check confirms with ``base_layers`` kept.
- A spare flop's ``CLK`` goes to the nearest leaf of its clock tree that drives fewer than eight
  pins, and ``RESET_B`` to the nearest leaf of its reset tree.

Both cells of every ID revision pair (Metal revision) are dont_touch from the floorplan on, so that
the tie repair keeps the unread one. After global placement the unread tie is set beside the wired
one, at its load in the band of the ``host_regs`` cells, and again with the spares, when the wired
tie is FIRM while the unread one is legalized beside it. Both then stay FIRM.

``make check_spares`` holds a database to these rules: no spare on a keep-out, every input on a
tie of the right level in its own cluster, no output connected, at most eight loads a tie, no cell
more than 100 um from its cluster's mean, a cluster within 60 um west of every corridor mouth, the
host cluster inside the ``host_regs`` band, and eight revision pairs, each within 10 um of its
partner, inside that band and driving its bit from one cell.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and is fed by six pads per rail. TopMetal2 straps run
east-west and TopMetal1 straps north-south. Metal1 follow-pin rails are tied to TopMetal1 by via
stacks. Over each SRAM, Metal5 straps cross every Metal4 supply stripe of the macro (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on ``VDD``) and are tied up to TopMetal1. The straps
keep running over the reserved square, so that no current has to turn through the ring beside it.
The ring's two rails are 10 um wide and stand 5 um apart, because TopMetal2 needs 5 um beside a
line over 5 um wide on a parallel run of more than 50 um (TM2.bR).

The limit is 24 mV (2%) per rail at 1.25 times the sustained-workload power. The plan's estimate is
80 mW at the typical corner, which at 1.25 times is 83 mA per rail, or 13.9 mA per pad if the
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
dominates. Over the SRAM strips the macros block Metal1 to Metal4 and bring no follow-pins, so the
fine wires there are the Metal5 straps and the feeds are the TopMetal1 straps above them. We take
a macro's current I as drawn evenly over its width W and height H. The current rises through its
Metal4 supply stripes to the nearest Metal5 strap and runs along it to the nearest TopMetal1 feed
of its rail. A strap section between two feeds is fed from both ends, and the TopVia1 array at
each crossing takes the current of one section, so the strip grid drops

.. math::

   \Delta V = \frac{I \, p \, P^2 R}{8 \, W H w} + \frac{I \, p \, P \, R_v}{W H n}

where p is the strap pitch per rail, P the feed pitch per rail, w the strap width, R the Metal5
sheet resistance (0.103 ohm per square), R_v the resistance of one TopVia1 cut (4 ohm) and n the
cuts of an array (4). The feed pitch and the strap pitch set both terms, while the width of a
feed does not enter at all. We therefore choose the pitches first and the widths after:

- The TopMetal1 feeds keep the mesh pitch of 75.6 um per rail right across the strips, ten per
  rail over a 256x64 macro, rather than fewer and wider feeds at the macro edges.
- The Metal5 straps are 2 um wide at a pitch of 12 um per rail, so that ten straps per rail cross
  every Metal4 supply stripe of a macro over its 118.78 um height.
- A 256x64 macro under MBIST draws 6.4 mA per rail at 1.25 times (W = 784.48 um, H = 118.78 um),
  which gives 0.03 mV in the straps and 0.06 mV in the vias. Over the strips this grid takes the
  place of the via stacks and Metal1 rails, whose budget is 3 mV, so even a macro that draws its
  current far from evenly stays well inside it. Twice the feed pitch would give 0.25 mV by the
  same estimate and twice the strap pitch 0.19 mV. The drop at the SRAM pins is therefore mostly
  that of the TopMetal mesh and the ring, and a coarser strap pitch can be taken if the signals
  that cross the strips on Metal5 need the tracks.
- Widths are then sized for current density, each strap, ring segment and pad connection to the
  current that the drop solution gives it at 1.25 times.

The drop and current-density scripts also report the MBIST run at 1.25 times its power, because
one group of three macros draws far more than the SRAMs do in the workload. At about 5.8 mW per
macro (52 mW over nine, the plan's estimate) a macro takes 6.0 mA per rail at 1.25 times.

Current-density limits
~~~~~~~~~~~~~~~~~~~~~~

Supply current at 1.25 times peak must stay within 60% of the DC limits of the SG13G2 Process
Specification (section Maximum Current Densities), pad connections and macro pins included. That
table is rated for 11 years at 105 C, and the 60% stands for our 15 years at up to 125 C junction.
The via limits are per cut, and lines have a limit per um of width with a fixed current for narrow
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
It takes the switching activity of the workload and of the MBIST run from the testbench on the
netlist of the checked database.

Verification
------------

A bit-exact Python model (``model/``) generates sample streams and the expected measurement
records, registers and events for each case into ``tests/cases/``. The self-checking SystemVerilog
testbench drives the chip through its pins and checks it against those files. Both follow the
interface note. The sign-off command runs the bench on the RTL and on the netlists. Every run
below passes on the RTL at the nominal clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bench run
     - what it shows
   * - ``track``
     - eight channels, two per front end, over a Doppler ramp with code-epoch integration. Every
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
   * - ``overflow``
     - 485 reloads fill the event log, which keeps the first 256 in order and counts 229 dropped
   * - ``resets``
     - each reset alone and together, at minimum length, in mid-traffic and from a random start,
       and an access in the first cycle after each
   * - ``spi``
     - back-to-back frames, every writable register read back, ``rst_n`` released mid-frame
   * - ``mbist``
     - MBIST started in mid-traffic with the scrubber on, all nine macros pass, tracking restarts
       after release
   * - ``restart``
     - a channel restarted while its dump waits, as its update begins and during the write-back
   * - ``testmode``
     - with ``test_mode`` high and ``clk_samp`` stopped, ``epoch`` pulses every 16,368
       ``clk_core`` cycles and ``fe_agc`` stays low

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - limit
     - RTL
   * - ``bench_update_cycles``
     - at most 24
     - 18
   * - ``bench_dump_to_rate_cycles``
     - at most 32
     - 21
   * - ``bench_lost_samples``
     - 0
     - 0

Two assertions guard the rules that the design's ordering rests on. ``start_during_update`` in
``loop_engine`` holds that a start and an update are never active together, and
``scrub_write_after_update`` in ``state_store`` holds that no scrub write-back lands after an
update or start of its channel has begun.

Our own scripts cover what the sign-off command does not measure:

- ``make reset_x``, a four-state simulation of the RTL, the synthesized netlist and the netlist
  of a placed or routed database (the final one in ``make signoff``), each in use and in test
  mode, in which no control output is unknown after reset
- ``make scan_shift``, a shift simulation of that database's netlist through every chain with
  ``spi_cs_n`` high; the stitching puts the one falling-edge flop (``spi_miso``) at the head of
  its chain, where it takes the scan input pad half a cycle after the tester drives it
- ``make check_floorplan``, the floorplan check, which also runs in CI
- ``make ir_em``, the drop and current-density scripts at 1.25 times, for the workload and each
  MBIST group, on the final routed database and against the sign-off's power table

Each of the first two was seen to fail on a bad input. The sign-off command checks timing in every
mode at the slow and fast corners with extracted parasitics, and its crossings check holds every
crossing to the schemes above. The core is flat, so no timing script across a hierarchy is needed.