Paprika-TRK interface
=====================

Paprika-TRK tracks up to ``NUM_CHANNELS`` GPS L1 C/A signals (8 in this build) from four
2-bit front ends. The host starts a channel with a PRN, a front end, code generator states and
centre rates, and the chip then closes the carrier and code loops by itself. The host reads
measurements, events and counters over SPI. This note gives everything that can be seen at the
pins and through the registers, to the level of detail that a testbench needs.

All multi-bit quantities are two's complement where signed. ``>>>`` is an arithmetic right
shift, ``<<<`` a left shift, ``satW(x)`` clamps ``x`` to the range of a ``W``-bit signed number,
and ``mod 2^32`` wraps.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - own
     - core clock, 7.5 ns
   * - ``clk_samp``
     - in
     - own
     - sample clock, 61.09 ns (16.368 MHz)
   * - ``clk_spi``
     - in
     - own
     - SPI clock, 100 ns or slower and at least 13.3 ``clk_core`` periods, runs only while
       ``spi_cs_n`` is low
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asserted asynchronously
   * - ``fe_i_sign[3:0]``, ``fe_i_mag[3:0]``, ``fe_q_sign[3:0]``, ``fe_q_mag[3:0]``
     - in
     - ``clk_samp`` rising
     - one I/Q sample from each front end every sample period
   * - ``fe_agc[3:0]``
     - out
     - ``clk_samp`` rising
     - gain control stream for each front end
   * - ``epoch``
     - out
     - ``clk_samp`` rising
     - high for one sample period every 16,368 samples (1 ms)
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``clk_spi`` rising
     - SPI mode 0 target
   * - ``spi_miso``
     - out
     - ``clk_spi`` falling
     - SPI read data, low while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, level, registered
   * - ``fault``
     - out
     - ``clk_core``
     - fault summary, level, registered
   * - ``test_mode``
     - in
     - static
     - 0 in use; 1 for scan
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     - ``clk_core``
     - scan shift; ``scan_out`` carries the last flop of each chain and has a meaning only
       while ``test_mode`` is 1

Samples
~~~~~~~

Each front end ``k`` gives an in-phase and a quadrature sample in sign and magnitude form. The
value of a pair (sign, mag) is +1 for (0, 0), +3 for (0, 1), -1 for (1, 0) and -3 for (1, 1).
The chip captures all 16 bits at every rising edge of ``clk_samp``. The sample clock has no phase
relation to ``clk_core``.

The epoch counter counts captured samples from 0 to 16,367 and wraps. The sample captured when
it reads 0 carries the epoch flag, and ``epoch`` is high during the sample period that follows
the edge which captured that sample. After ``rst_n`` or ``SAMPLE_RESET`` the first captured
sample carries the flag. Channel starts and measurement snapshots happen on flagged samples, so
the flag fixes their sample exactly.

Automatic gain control
~~~~~~~~~~~~~~~~~~~~~~

``fe_agc[k]`` is a first-order sigma-delta stream of the 8-bit level ``AGC_LEVEL`` byte ``k``.
At each rising edge of ``clk_samp`` an 8-bit accumulator adds the level, and ``fe_agc[k]`` is the
carry of that addition. The density of ones is therefore level / 256. A new level reaches the
sample domain within 10 sample periods of the SPI write. The core counts, for each front end, the magnitude bits that are set in the I
and Q samples of each 1 ms epoch, and holds the last complete count in ``MAG_COUNT``. The count
keeps running across ``SAMPLE_RESET``, so the first flagged sample after its release loads only
the part of the epoch before the reset, and the count after that is complete again. The host
closes the gain loop from those counts.

SPI
---

The target uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``clk_spi`` and
``spi_miso`` changes on the falling edge. Every frame is framed by ``spi_cs_n`` low and is sent
most significant bit first.

.. list-table::
   :header-rows: 1

   * - frame
     - bits on ``spi_mosi``
     - bits on ``spi_miso``
   * - write
     - 1'b0, address[14:0], data[31:0] (48 bits)
     - 0
   * - read
     - 1'b1, address[14:0], 8 dummy bits, 32 further bits (56 bits)
     - 0 for 24 bits, then data[31:0]

- A write takes effect after its 48th rising edge. A frame that ends before its 48th edge makes
  no request.
- A read request is made after the 16th rising edge. The read word is loaded at the 24th rising
  edge and shifted out from the falling edge after it. If the core has not answered by then, the
  word is 0. The limits of ``clk_spi`` under Ports leave the core the time to answer.
- Bits after the 48th (write) or 56th (read) edge are ignored.
- ``spi_cs_n`` must stay high for at least 100 ns between frames, and for 100 ns after ``rst_n``
  is released before the first frame. A frame that is under way when ``rst_n`` is released is
  ignored completely. The first frame that starts after that is accepted.
- Frames may follow each other back to back with that gap. Every write is applied in order,
  and a read returns the value after all earlier writes.

Registers
---------

Addresses are word addresses of 32-bit registers. Unused bits read 0 and ignore writes.
Addresses that are not listed read 0. RO registers ignore writes. W1C bits clear where a 1 is
written. Registers in ``host_regs`` are reset by ``rst_n`` only. ``CORE_RESET`` clears the
channel enables, ``CH_STATUS``, ``CARRIER_RATE``, ``CODE_RATE``, ``MEAS_STATUS``, ``MAG_COUNT``,
``EVENT_COUNT``, ``EPOCH_COUNT`` and 0x0020 to 0x0025 and 0x0027. Every other register keeps its
value.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50A7_0000 + 256 x revision + NUM_CHANNELS
     - [7:0] NUM_CHANNELS, [15:8] metal revision (0x13 in release 1.3), [31:16] 0x50A7
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``CORE_RESET``, [1] ``SAMPLE_RESET``, [2] ``SCRUB_EN``
   * - 0x0002
     - ``STATUS``
     - RO
     -
     - [0] fill done, [1] MBIST busy, [2] core datapath in reset, [3] sample domain in reset
   * - 0x0003
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] measurement ready, [1] event logged (set when an event is written to the log, not
       by a dropped one), [2] MBIST done, [3] fill done
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0005
     - ``FAULT_STATUS``
     - W1C
     - 0
     - [0] uncorrectable memory error, [1] MBIST failure, [2] late rate, [3] blocked memory command
   * - 0x0006
     - ``MBIST_CONTROL``
     - W
     -
     - writing [0] = 1 starts MBIST (ignored while it runs)
   * - 0x0007
     - ``MBIST_STATUS``
     - RO
     - 0
     - [8:0] done per macro, [24:16] fail per macro, [31] busy
   * - 0x0008
     - ``GAIN_CARRIER_1``
     - RW
     - 0
     - [17:0] K1 of the carrier loop, signed
   * - 0x0009
     - ``GAIN_CARRIER_2``
     - RW
     - 0
     - [17:0] K2 of the carrier loop, signed
   * - 0x000A
     - ``GAIN_CODE_1``
     - RW
     - 0
     - [17:0] K1 of the code loop, signed
   * - 0x000B
     - ``GAIN_CODE_2``
     - RW
     - 0
     - [17:0] K2 of the code loop, signed
   * - 0x000C
     - ``DISC_SHIFT``
     - RW
     - 0
     - [4:0] carrier discriminator shift SC, [12:8] code discriminator shift SD
   * - 0x000D
     - ``REF_SHIFT``
     - RW
     - 0
     - [4:0] S1C, [12:8] S2C, [20:16] S1D, [28:24] S2D
   * - 0x000E
     - ``BOUND_CARRIER``
     - RW
     - 0x7FFF_FFFF
     - [30:0] divergence bound of the carrier rate
   * - 0x000F
     - ``BOUND_CODE``
     - RW
     - 0x7FFF_FFFF
     - [30:0] divergence bound of the code rate
   * - 0x0010
     - ``SCRUB_INTERVAL``
     - RW
     - 0x0000_0100
     - [15:0] cycles from one scrub read to the next (0 counts as 1)
   * - 0x0011
     - ``ERROR_INJECT``
     - RW
     - 0
     - [5:0] bit A, [13:8] bit B, [14] flip bit B too, [19:16] macro, [27:20] address,
       [31] armed (cleared when applied). Bit B equal to bit A leaves the word unchanged, and a
       bit beyond the macro's width is not flipped
   * - 0x0012
     - ``MEAS_PERIOD``
     - RW
     - 0
     - [7:0] epochs between measurement epochs, 0 stops measurements. A write of the value
       that it already holds changes nothing
   * - 0x0013
     - ``MEAS_STATUS``
     - RO
     - 0
     - [0] bank holding the newest complete record, [31:8] measurement epochs written
   * - 0x0014
     - ``AGC_LEVEL``
     - RW
     - 0
     - byte ``k`` is the level of front end ``k``
   * - 0x0015, 0x0016
     - ``MAG_COUNT_01``, ``MAG_COUNT_23``
     - RO
     - 0
     - [15:0] front end 0 (2), [31:16] front end 1 (3)
   * - 0x0017
     - ``EVENT_COUNT``
     - RO
     - 0
     - [8:0] events waiting, [31:16] events dropped because the log was full, saturating at
       65,535
   * - 0x0018
     - ``EVENT_POP``
     - RO
     - 0
     - reading removes the oldest event: [15:0] the event, [16] valid. Reads 0 when the log is
       empty
   * - 0x0019
     - ``EPOCH_COUNT``
     - RO
     - 0
     - flagged samples taken by the core since the datapath left reset
   * - 0x0020
     - ``UPDATE_COUNT``
     - RO
     - 0
     - loop updates completed
   * - 0x0021
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - longest engine occupancy of one update, in ``clk_core`` cycles
   * - 0x0022
     - ``DUMP_TO_RATE``
     - RO
     - 0
     - longest uncontended dump to rate load, in ``clk_core`` cycles. A ``CH_START`` of
       another channel that reaches the engine before the take adds up to 4 cycles
   * - 0x0023
     - ``LOST_SAMPLES``
     - RO
     - 0
     - samples of dumps lost to overruns
   * - 0x0024
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - dumps lost because the channel dumped again first
   * - 0x0025
     - ``RELOAD_COUNT``
     - RO
     - 0
     - golden reloads
   * - 0x0026
     - ``COUNTER_CLEAR``
     - W
     -
     - writing any value clears 0x0020 to 0x0025 and 0x0027
   * - 0x0027
     - ``COMMAND_ERRORS``
     - RO
     - 0
     - [15:0] memory commands blocked by their check, saturating at 65,535

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` has 16 registers at 0x0100 + 16 c. They reset to 0, except ``INT_LENGTH``, which
resets to N_min.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x0
     - ``CH_CONTROL``
     - RW
     - [0] enable, [2:1] front end, [7:3] PRN - 1, [8] integrate over code epochs (else
       ``INT_LENGTH`` samples)
   * - 0x1
     - ``CH_START``
     - W
     - writing [0] = 1 starts the channel with the settings below. A write while
       ``CORE_RESET`` is set (MBIST included) is ignored, and one during the fill waits for
       the fill to end
   * - 0x2
     - ``INT_LENGTH``
     - RW
     - [13:0] N, samples per integration; written values are clamped to N_min and 16,368
   * - 0x3
     - ``CARRIER_CENTER``
     - RW
     - [31:0] C, carrier centre rate
   * - 0x4
     - ``CODE_CENTER``
     - RW
     - [31:0] Cc, code centre rate
   * - 0x5
     - ``CODE_INIT``
     - RW
     - [10:0] half-chip index, [20:11] G1 state, [30:21] G2 state
   * - 0x6
     - ``CARRIER_RATE``
     - RO
     - the newest carrier rate that the engine gave the channel
   * - 0x7
     - ``CODE_RATE``
     - RO
     - the newest code rate that the engine gave the channel
   * - 0x8
     - ``CH_STATUS``
     - RO
     - [0] running, [1] start pending

N_min is ceil(24 NUM_CHANNELS / 8.146): 24 at 8 channels, 36 at 12 and 48 at 16. The whole
written word is clamped: a write of a smaller value stores N_min and reads back as N_min, and a
larger value than 16,368 stores 16,368, so 0x0001_0010 stores 16,368.

Memory window
~~~~~~~~~~~~~

Reads at 0x1000 + 512 m + 2 a + h return half ``h`` of word ``a`` of macro ``m`` as stored,
check bits included (``h`` = 0 gives bits 31:0, ``h`` = 1 bits 63:32, which read 0 on narrow
macros). Writes to the window are ignored. While the fill or MBIST runs, a window read returns
0.

.. list-table::
   :header-rows: 1

   * - m
     - macro
   * - 0, 1
     - ``loop_state_a``, ``loop_state_b``
   * - 2, 3
     - ``golden_a``, ``golden_b``
   * - 4
     - ``dump_mem``
   * - 5
     - ``ref_state``
   * - 6, 7
     - ``meas_bank0``, ``meas_bank1``
   * - 8
     - ``event_log``

Tracking channel
----------------

Start
~~~~~

The host writes the channel's settings and then ``CH_START``. The chip then:

1. drops the channel's waiting dump, if any, and waits until an update of that channel that is in
   flight has written back;
2. writes the start state to the loop state, the golden copy and the reference state: rates
   ``C`` and ``Cc``, integrators 0 and divergence count 0;
3. stops the channel and loads ``C`` and ``Cc`` as its rates;
4. starts the channel at the next flagged sample. That sample is the first one it correlates.

At the start the carrier phase, the code phase fraction, the accumulators and the counts are 0.
The half-chip index and the code generator take ``CODE_INIT``, and the early, prompt and late
chips are all set to the generator's output. Setting ``enable`` does not start a channel, since
only ``CH_START`` does. Clearing ``enable`` stops the channel at once and also cancels a pending
start. A start with ``enable`` clear leaves the channel stopped, with the state written.

Correlation
~~~~~~~~~~~

For each sample the channel takes the I and Q values ``i`` and ``q`` of its front end and
forms the replica signs from the carrier phase ``p`` (32 bits):

- ``cos`` is +1 when ``p[31:30]`` is 0 or 3, else -1;
- ``sin`` is +1 when ``p[31:30]`` is 0 or 1, else -1;
- mixed ``mi = i cos + q sin`` and ``mq = q cos - i sin``.

Each of the early, prompt and late chips ``x`` maps to +1 for 0 and -1 for 1, and the six
18-bit accumulators add ``mi x`` and ``mq x``. Then the NCOs advance: ``p`` adds the carrier
rate mod 2^32 and the carrier cycle count adds the carry; the code phase adds the code rate mod
2^32, and on its carry the taps shift (late takes prompt, prompt takes early), the half-chip
index steps mod 2,046, the generator shifts once when the new index is even, and early takes the
generator's output. When the index wraps to 0 the code epoch count adds 1.

The generator follows IS-GPS-200. ``g1`` and ``g2`` are 10-bit registers whose bit ``j - 1``
holds stage ``j``. A shift moves every bit up by one and puts ``g1[2] ^ g1[9]`` into ``g1[0]``
and ``g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]`` into ``g2[0]``. The output is ``g1[9]``
XOR the two ``g2`` stages of the PRN's tap pair (IS-GPS-200, Table 3-Ia). The host gives the
states that belong to the chip ``index >> 1``. From all-ones states the output is chip 0.

Integration and dump
~~~~~~~~~~~~~~~~~~~~

An integration ends after ``N`` samples, or on the sample whose code advance wraps the index to
0 when code-epoch integration is selected. At its last sample the accumulators, that sample
included, go to the dump register and restart at 0, and the rates that the engine gave since the
previous dump become the channel's rates from the next sample on. A dump goes to ``dump_mem``
within 4 cycles and waits for the engine. Waiting dumps are served oldest first, and dumps of
one cycle in order of channel number. If a channel dumps again while its previous dump waits,
the older dump is lost, an overrun event is logged, ``OVERRUN_COUNT`` adds 1 and
``LOST_SAMPLES`` adds the lost dump's sample count.

Loop update
~~~~~~~~~~~

An update occupies the engine for at most 24 cycles. From the dump (``IE``, ``IP``,
``IL``, ``QE``, ``QP``, ``QL``), the loop state (rate ``R``, integrator ``F``, code rate
``Rc``, code integrator ``Fc``, divergence count ``n``), the golden copy (``Rg``, ``Fg``,
``Rcg``, ``Fcg``) and the reference integrators ``Fr`` and ``Frc`` it computes:

.. code-block:: text

   ec  = sat18((IP * QP) >>> SC)
   ed  = sat18((((IE - IL) >>> 1) * IP + ((QE - QL) >>> 1) * QP) >>> SD)

   F'  = sat25(F  + ((K2C * ec) >>> 12))
   R'  = (C  + (F'  >>> 4) + ((K1C * ec) >>> 16)) mod 2^32
   Fc' = sat25(Fc + ((K2D * ed) >>> 12))
   Rc' = (Cc + (Fc' >>> 4) + ((K1D * ed) >>> 16)) mod 2^32

   Fr' = sat25(Fr  + ((ec <<< S2C) >>> 12))
   Rr  = (C  + (Fr'  >>> 4) + ((ec <<< S1C) >>> 16)) mod 2^32
   Frc'= sat25(Frc + ((ed <<< S2D) >>> 12))
   Rrc = (Cc + (Frc' >>> 4) + ((ed <<< S1D) >>> 16)) mod 2^32

``F`` and ``Fc`` carry 4 fraction bits. The update passes when both
``|R' - Rr|`` and ``|Rc' - Rrc|``, taken as signed 32-bit differences, are at most
``BOUND_CARRIER`` and ``BOUND_CODE``.

.. list-table::
   :header-rows: 1

   * - outcome
     - loop state
     - golden copy
     - reference
     - rates to the channel
   * - pass
     - ``R'``, ``F'``, ``Rc'``, ``Fc'``, n = 0
     - same as loop state
     - ``F'``, ``Fc'``
     - ``R'``, ``Rc'``
   * - fail, n + 1 < 3
     - ``R'``, ``F'``, ``Rc'``, ``Fc'``, n + 1
     - unchanged
     - ``Fr'``, ``Frc'``
     - ``R'``, ``Rc'``
   * - fail, n + 1 = 3
     - golden, n = 0
     - unchanged
     - ``Fg``, ``Fcg``
     - ``Rg``, ``Rcg``

A reload logs an event and adds 1 to ``RELOAD_COUNT``. Because the reference continues from its
own prediction after a failed update, an upset in the engine keeps failing the check until the
third update reloads the last good state. With correct arithmetic ``|R' - Rr|`` is at most
``(|K2C - 2^S2C| |ec| / 2^16) + (|K1C - 2^S1C| |ec| / 2^16)`` plus 2 for rounding after a pass,
so the bound is set above that figure for the largest ``|ec|`` expected.

A rate becomes the channel's rate at its next dump. The engine finishes an update within 32
cycles of the dump when it is idle, and with N at or above N_min it keeps up with every channel.
A dump that finds no rate since the channel's previous dump sets ``FAULT_STATUS`` bit 2, whether
the rate is late or never comes, and a late rate is used from the dump after.

Measurements
~~~~~~~~~~~~

A new ``MEAS_PERIOD`` takes effect within 40 ``clk_core`` cycles of the 48th rising ``clk_spi`` edge
of its write. A flagged sample captured less than two ``clk_core`` cycles after that edge can still
be measured under the old period; one captured later in that time makes no measurement. With
``MEAS_PERIOD`` = P above 0, every P-th flagged sample (counting from the datapath's release, the
P-th, 2P-th and so on) is a measurement epoch. Every channel takes a snapshot of the state with
which it correlates that sample (a channel that starts at that sample shows its start state, and a
channel that is not running shows the state at which it stopped, or 0 if it has not run since the
datapath's release), and the chip writes the snapshots to the bank that does not hold the newest
record, then makes it the newest, sets ``IRQ_STATUS`` bit 0 and adds 1 to the count in
``MEAS_STATUS``. The record of channel ``c`` is at words 4c to 4c + 3, and word 255 holds the
measurement epoch number (the count after this record, [23:0]). Each word holds 31 bits of data and
an even parity bit in bit 31.

.. list-table::
   :header-rows: 1

   * - word
     - bits 30:0
   * - 4c
     - carrier phase [31:1]
   * - 4c + 1
     - code phase fraction [31:1]
   * - 4c + 2
     - [30:11] code epoch count [19:0], [10:0] half-chip index
   * - 4c + 3
     - carrier cycle count [30:0]

Events
~~~~~~

The event log holds 256 events of 15 bits with even parity in bit 15. It is a ring in
``event_log`` that starts at address 0 at each release of the datapath. A full log drops new
events and counts them in ``EVENT_COUNT``.

.. list-table::
   :header-rows: 1

   * - [14:12]
     - event
     - [11:8]
     - [7:0]
   * - 1
     - golden reload
     - channel
     - 0
   * - 2
     - corrected memory error
     - macro
     - address
   * - 3
     - uncorrectable memory error
     - macro
     - address
   * - 4
     - dump overrun
     - channel
     - 0

Memories and their protection
-----------------------------

The address of a state word is 16 c + w for channel c and word w.

.. list-table::
   :header-rows: 1

   * - macro
     - word
     - data bits
   * - ``loop_state_a``, ``golden_a``
     - 0
     - [31:0] R, [33:32] n (0 in the golden copy)
   * - ``loop_state_a``, ``golden_a``
     - 1
     - [24:0] F
   * - ``loop_state_b``, ``golden_b``
     - 0
     - [31:0] Rc, [56:32] Fc
   * - ``ref_state``
     - 0, 1
     - [24:0] Fr, [24:0] Frc
   * - ``dump_mem``
     - 0, 1
     - [53:36] IE, [35:18] IP, [17:0] IL (word 1: QE, QP, QL), [59:54] dump sequence number
       (dumps of the channel since the datapath left reset, mod 64, the first being 1; a start
       does not reset it)

The 64-bit state words use a SEC-DED (64,57) code and ``ref_state`` a (32,26) code. Bit 0 of
the stored word is the even parity of the whole word. Bits 1 to 63 (or 31) are the Hamming
positions. The check bits sit at the powers of two, and the data bits fill the other positions
in order, data bit 0 at position 3. ``dump_mem``, the measurement banks and the event log keep
even parity in their top bit.

After ``rst_n`` and whenever ``CORE_RESET`` is released (MBIST leaves it set), the chip writes
zero data with valid check bits to every word of all nine macros (256 cycles). Until ``STATUS`` bit 0 is set no
channel starts and no memory window read is served.

Protection
~~~~~~~~~~

- When ``SCRUB_EN`` is set, the scrubber reads one word every ``SCRUB_INTERVAL`` cycles, going
  through every address of ``loop_state_a``, ``loop_state_b``, ``golden_a``, ``golden_b`` and
  ``ref_state`` in turn. It skips the channel whose update or start is in flight. A single-bit
  error is written back corrected and logged as event 2. If an update or a start of that channel
  begins between the scrub read and its write-back, the write-back is cancelled and the word is
  read again later. A double error is logged as event 3 and sets ``FAULT_STATUS`` bit 0. The
  scrubber logs a double error again only after it has logged one at another address, so its
  repeated passes over one bad word log it once. Two uncorrectable words that no update rewrites,
  such as words of unused addresses, are logged in turn on every pass, about two events per
  1,280 x ``SCRUB_INTERVAL`` cycles, and can fill the event log. ``CORE_RESET`` ends this, since
  the zero fill at its release rewrites every word.
- Every update reads the eight state words of its channel and writes all of them back, the golden
  words with their corrected value where the golden copy is unchanged. A single-bit error that
  the update finds is logged once as event 2, and so is each error, whichever of the update and
  the scrubber finds it first. A double error in the loop state or reference makes the update a
  reload. A double error in the golden copy makes the update write the golden copy from the
  update's own result. Each double error is logged as event 3 and sets ``FAULT_STATUS`` bit 0.
  A parity error in a dump word makes the update load no rate and write the state back
  unchanged, and is logged as event 3 with macro 4. Where the two rules meet, the dump's parity
  error wins over a double error in the loop state or reference: the update writes the state
  back as decoded and loads no rate. A reload whose golden words are uncorrectable loads them as
  decoded. Both cases log event 3 and set ``FAULT_STATUS`` bit 0, and the channel's state is not
  valid until the host starts it again.
  The events of one update come in read order (``loop_state_a`` words 0 and 1,
  ``loop_state_b``, ``golden_a`` words 0 and 1, ``golden_b``, ``ref_state`` words 0 and 1,
  ``dump_mem`` words 0 and 1) and the reload event last. Events from different sources are logged
  in the order they occur, which the host must not rely on.
- Every memory command carries a check from the client that forms it to the macro. A command
  that fails it is blocked before the macro acts, sets ``FAULT_STATUS`` bit 3 and counts in
  ``COMMAND_ERRORS``. A blocked write writes nothing. A blocked read returns to the loop engine and
  the scrubber as an uncorrectable word, which they handle as a double error above. A blocked
  read of the memory window returns the previous word of that macro. A scrub write-back whose
  held word did not come from its own address and macro is cancelled and counted in the same way.
  So is an upset of the loop engine's sequencer, after which the update in flight writes nothing
  more and loads no rate.
  An upset of the zero fill's own flags is counted in the same way and also clears ``STATUS`` bit
  0. Channels then run on their last rates, no update or window read is served, and the host must
  restart with ``CORE_RESET``.
- ``ERROR_INJECT`` flips bit A (and bit B if bit 14 is set) of the next stored word that any
  source writes to that macro and address, then clears bit 31.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - ports meanwhile
   * - ``rst_n``
     - everything
     - 250 ns (four ``clk_samp`` periods)
     - SPI ignores frames, ``epoch``, ``fe_agc``, ``irq``, ``fault``, ``spi_miso`` low
   * - ``CORE_RESET``
     - channels, loop engine, dump gather, state ports and scrubber, measurement writer, event
       log, counters, channel enables, magnitude counts
     - one SPI write
     - SPI registers and ``AGC_LEVEL`` work; ``irq`` and ``fault`` keep their status; window
       reads return 0; samples are not taken
   * - ``SAMPLE_RESET``
     - sample capture, epoch counter, AGC accumulators and the AGC receive side
     - one SPI write
     - ``epoch`` and ``fe_agc`` low at once. Capture and the epoch counter stop at the second
       rising edge of ``clk_samp`` after ``SAMPLE_RESET`` asserts, and the samples of those two
       edges still reach the core; after them the core receives no samples, and its channels
       wait

- ``rst_n`` asserts asynchronously in every domain and is released through two flops of each
  free-running clock. Registers that send a toggle across clocks are reset by ``rst_n`` alone.
  The receiving side of a crossing that is reset alone takes the current synchronized toggle as
  seen, so its release makes no phantom request.
- After ``SAMPLE_RESET`` is released the core sends ``AGC_LEVEL`` again, which reaches the sample
  domain within 10 sample periods of the write that clears ``SAMPLE_RESET``, and the first
  captured sample carries the epoch flag.
- When ``CORE_RESET`` is released the zero fill runs again, and ``STATUS`` bit 0 is set when it
  ends.
- ``spi_cs_n`` resets only the SPI bit counter and shift register. The SPI request toggle, its
  held address and data, and the acknowledge synchronizer are reset by ``rst_n`` alone.

MBIST
-----

Writing ``MBIST_CONTROL`` starts March C- on all nine macros through their BIST ports, three at a
time (``loop_state_a``, ``loop_state_b``, ``golden_a``; then ``golden_b``, ``dump_mem``,
``ref_state``; then ``meas_bank0``, ``meas_bank1``, ``event_log``). MBIST sets ``CORE_RESET``
first, keeps every functional memory enable low for two cycles before and after each change of
the BIST select, reports done and fail per macro in ``MBIST_STATUS``, and sets ``IRQ_STATUS``
bit 2 and, on a failure, ``FAULT_STATUS`` bit 1. ``CORE_RESET`` stays set until the host clears
it (a write that clears it while MBIST runs is ignored), and its release starts the zero fill of all nine macros, so no March pattern is ever read as
state. A full run takes about 8,000 cycles (60 us).

Test mode
---------

With ``test_mode`` high, ``clk_core`` clocks every register, those of the sample and SPI domains
through their test clock muxes, and every asynchronous reset comes from ``rst_n`` alone. The
``epoch`` pin then pulses once every 16,368 ``clk_core`` cycles, ``spi_miso`` stays low, and
``scan_en`` turns the six chains from ``scan_in`` to ``scan_out`` into shift registers.

Interrupt and fault
-------------------

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set, and ``fault``
while any bit of ``FAULT_STATUS`` is set. Both come from flops on ``clk_core``.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - engine, start, gather, measurement writer, event log, host and scrubber on one macro
     - fill and MBIST exclude all others; then the engine and a start, the gather (``dump_mem``),
       the measurement writer (banks) and the event log, the host window, and last the scrubber.
       A lower request waits and is never lost. The macro performs the granted requests in grant
       order, so a read granted after a write of the same word returns the written word.
   * - SPI write of a channel's settings during its update
     - the update uses the settings of the cycle in which it read them; the order is free, and the
       host must not change a running channel's settings
   * - SPI write of ``CH_START`` during an update of that channel
     - the update finishes its write-back first, then the start state is written (see Start)
   * - two channels dumping in one cycle
     - both are kept; the lower channel number is served first
   * - an error found by the engine and the scrubber at once
     - the engine's write-back wins, the scrub write-back is cancelled and the error is logged once
   * - reading ``EVENT_POP`` as an event is logged
     - the read returns the oldest event; the new one is counted after it
   * - writing ``COUNTER_CLEAR`` as a counter changes
     - the counter reads 0 afterwards and the change is lost
