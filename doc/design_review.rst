Paprika-TRK design review
=========================

The plan was reviewed against the requirements by working concrete cases through it and
recomputing its budgets, and each fault below was shown with its failing case and fixed in the
design. Rows R21 to R25 come from a second reading of the plan after the interface was written.
Rows R26 to R32 come from the review of the SRAM command stage (commits 1be9f5a and fc07c88),
checked against the bench at fc07c88. Rows R33 to R40 come from the review of the clock gates on
the register banks (commit bf991f0), checked at that commit and on a trial layout of it. Rows
without a fault record what was worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - The reference loop was seeded once and then ran on its own. With an engine gain of
       1.5 x 2^-s against a shift of 2^-s, the integrators part by 33 Hz after a 100 Hz Doppler
       change, the check fails at every update, the channel reloads every third update, the
       golden copy is never refreshed and lock is lost.
     - serious
     - The reference starts every update from the state that the last update left. A pass writes
       the new state to loop state, golden copy and reference, and a reload writes the golden copy
       to the other two.
     - bench run test=track (Doppler ramp, no reload), bench run test=wronggain (reload at
       exactly every third update)
   * - R2
     - With N of at least 32, twelve channels need 288 engine cycles in a 260.7-cycle dump
       period and 9.4% of dumps are overwritten. Sixteen channels lose 24% even at N = 36, and
       eight channels never load the engine fully, so the peak load is never reached.
     - serious
     - N_min = ceil(24 ``NUM_CHANNELS`` / 8.146), which is 24, 36 and 48 at 8, 12 and 16
       channels, is enforced by ``INT_LENGTH``. The workload runs at N_min, the engine has
       priority on every port it uses and waiting dumps are served oldest first.
     - bench run test=workload (``bench_update_cycles`` 17 against at most 24,
       ``bench_lost_samples`` 0, no overrun), bench run test=spi (``INT_LENGTH`` below N_min reads
       back N_min)
   * - R3
     - The SPI request toggle sat in the shifter that ``spi_cs_n`` resets. After a write frame the
       toggle is 1, the rise of ``spi_cs_n`` clears it, and the core sees a second request with
       address 0 and data 0. The acknowledge synchronizer fails the same way.
     - serious
     - ``spi_cs_n`` resets only the bit counter and the shift register. The request toggle, the
       held words and the acknowledge synchronizer are reset by ``rst_n`` alone.
     - bench run test=spi (back-to-back frames, read-back of every writable register, a
       clear-on-read register read twice)
   * - R4
     - The carrier state needs 32 + 25 + 4 + 2 bits in a 57-bit payload, a (32,26) word cannot
       hold a 32-bit rate, and the schedule read one word per macro and never wrote
       ``ref_state``.
     - serious
     - Loop state and golden copy keep the carrier loop in two words. ``ref_state`` keeps only
       the two reference integrators, because the reference rates are recomputed from the centre
       rates. Every update reads and writes all eight words, and dump to rate load is 20 cycles.
     - bench run test=track (bit-exact rates over a Doppler ramp to 45 kHz), bench run
       test=workload (``bench_dump_to_rate_cycles`` 20 against at most 32), bench run
       test=wronggain (reloads)
   * - R5
     - The epoch flag and the sample word crossed on separate synchronizers. They change on one
       ``clk_samp`` edge but reach their first stages 0.3 ns apart, so about one epoch in 25 the
       snapshot is taken one sample early or late, an 18.3 m jump in the time tag.
     - serious
     - The epoch flag is bit 16 of the held sample word and crosses with it.
     - bench run test=track (every measurement record bit-exact, with ``clk_samp`` free-running
       against ``clk_core``)
   * - R6
     - The engine reads a state word of channel c at the start of its update, the scrubber reads
       the same word during the update, the engine writes the new state, and one cycle later the
       scrubber writes back its corrected old word. The update is lost, and with it the
       divergence count.
     - serious
     - The scrubber skips the channel whose update is in flight, from its first read to its last
       write-back (refined in R25). An error that the engine corrected is logged once.
     - bench run test=scrub, bench run test=workload (fastest scrub), assertion
       ``scrub_write_after_update``
   * - R7
     - The macros start undefined. In simulation the first scrub read drives X onto ``fault``.
       In silicon about 120 of the unused words of each 256x64 macro read as uncorrectable,
       flooding the event log and holding ``fault``.
     - serious
     - After ``rst_n`` and at every release of ``CORE_RESET`` all nine macros are filled with
       zero words in 256 cycles before any port accepts a request. A start writes all three
       state copies.
     - bench run test=resets, four-state reset check (``make reset_x``) on the RTL and the
       synthesized and placed netlists
   * - R8
     - ``SAMPLE_RESET`` cleared the receiving side of the AGC toggle. After an even number of
       writes the toggle is back at 0, no change is seen, and ``fe_agc`` keeps the reset level
       while the register shows the written one. Resetting the epoch toggle alone starts a false
       measurement epoch.
     - serious
     - Sending toggles are reset by ``rst_n`` alone. A receiving side reset alone takes the
       synchronized toggle as seen, and the core sends ``AGC_LEVEL`` again when the sample domain
       leaves reset.
     - bench run test=resets (each reset alone in mid-traffic after odd and even numbers of AGC
       writes, checking ``fe_agc`` and the measurement epoch count)
   * - R9
     - About 290 nets leave each SRAM corridor through its west end on Metal3 and Metal5. An 80 um
       corridor offers 227 to 319 tracks after via stacks and router adjustments, 91% to 128% of
       the demand.
     - serious
     - Corridors are 140 um wide (column about 1,150 um tall), no TopMetal1 via stack stands in the
       last 20 um of a corridor, and demand is held to 75% of the tracks across the mouth.
     - floorplan check (``make check_floorplan``, corridor demand) on the placed and the final
       layout; the golden corridor still carries 90% of the tracks at its mouth, which stays open
   * - R10
     - The macro allows no access one cycle before and after ``A_BIST_EN`` changes, but the
       scrubber reads nearly all the time. During MBIST the engine would read March patterns as
       state.
     - moderate
     - MBIST sets ``CORE_RESET``, keeps every functional memory enable low for two cycles around
       each change of ``A_BIST_EN``, and leaves the datapath in reset until the host releases
       it, which starts the zero fill.
     - bench run test=mbist (started in mid-traffic with the scrubber on, all nine macros pass,
       tracking restarts after release)
   * - R11
     - March C- on all nine macros at once draws about 52 mW in the SRAMs, against about 4 mW in
       the workload, and the drop and current checks see only the workload.
     - moderate
     - MBIST runs three groups of three macros. Our drop and current-density scripts also take
       the MBIST run at 1.25 times its power.
     - drop and current-density scripts on the MBIST activity of each group, run by
       ``make signoff`` on the final routed database
   * - R12
     - ``rst_n`` released between rising edges 3 and 4 of a frame makes the bit counter reach 8
       at edge 11, and bits 4 to 11 are taken as an address.
     - moderate
     - The shifter stays in reset after ``rst_n`` until ``spi_cs_n`` has been seen high, so a
       frame under way at the release is ignored (first fix replaced by R22).
     - bench run test=spi (``rst_n`` released mid-frame, the next frame works)
   * - R13
     - ``func`` treats the clocks as asynchronous and ``shift`` held ``scan_en`` at 1, so capture
       paths from the small ``clk_samp`` tree into core flops, about 1.5 ns short of hold, were
       timed in no mode.
     - moderate
     - ``shift`` holds only ``test_mode`` at 1 and leaves ``scan_en`` free, so shift and capture
       are both timed.
     - sign-off timing in shift mode; the flow repairs hold at global route with ``test_mode``
       held at 1 as well
   * - R14
     - With ``spi_cs_n`` idle high the SPI shifter flops stay in reset during shift and pass
       zeros, which breaks their chain.
     - moderate
     - With ``test_mode`` high every asynchronous reset comes from ``rst_n``, the chip-select reset
       included.
     - scan shift simulation (``make scan_shift``) through every chain with ``spi_cs_n`` high,
       four-state reset check in test mode, bench run test=testmode
   * - R15
     - sg13g2_IOPadOut16mA allows 2.1 pF and 1.2 ns in its Liberty, but at the 10 pF board load
       its tables give 3.6 to 3.8 ns transitions.
     - moderate
     - The five pad pins are held to the pad's own tables, which reach 15 pF, instead of the
       Liberty limits.
     - sign-off electrical check
   * - R16
     - The plan took the SRAM input hold as 0.85 ns. It is 0.67 to 1.15 ns at the slow corner,
       and the early macro clock eases it rather than adding to it.
     - minor
     - Corrected. About 1,400 delay cells are counted in the corridors.
     - sign-off hold timing at both corners, delay-cell count from the placed database
   * - R17
     - The listed registers alone come to about 5,900 flops before the engine, host logic, MBIST
       and scrubber, so the flop estimate was low.
     - minor
     - 7,000 flops, a cell area of 0.70 mm2 and a core of about 1,630 um.
     - first synthesis: 13,695 registers at twelve channels, so ``NUM_CHANNELS`` is 8 (10,223
       registers) and the core about 1,900 um
   * - R18
     - Read as per square micron, the technology LEF's cut figures give 14.4 uA per Via1 cut,
       where the process specification gives 0.4 mA per via.
     - minor
     - The current-density script takes the SG13G2 Process Specification table, per via and per
       um of width, at 60%.
     - current-density script, which writes the per-cut limits it applies, not yet run on a
       routed database
   * - R19
     - The sign-off figure divides by the whole core and the plan's by the core less the reserved
       square, so one floorplan reads as two utilizations.
     - minor
     - The floorplan check reports both and compares ours with 52%.
     - floorplan check (``make check_floorplan``), in CI
   * - R20
     - 18-bit accumulators hold 16,368 x 6 only with a ±1 carrier replica. A ±2 replica, or N
       above 21,845, overflows.
     - minor
     - ±1 replica, and N at most 16,368.
     - bench run test=track (code-epoch integration), a full-scale input run (planned)
   * - R21
     - After one failed update the next update passes, because the reference restarted from the
       engine's failed state, and it writes the damaged state into the golden copy.
     - serious
     - After a failed update the reference writes its own prediction to ``ref_state`` and the
       golden copy stays unchanged, so the damage keeps failing until the third update reloads.
     - bench run test=upset
   * - R22
     - The SPI shifter waited for a rising edge of ``spi_cs_n`` after ``rst_n``, so the first frame
       after every ordinary reset was ignored.
     - serious
     - The shifter is released by the level of ``spi_cs_n``: once ``rst_n`` is released and
       ``spi_cs_n`` has been seen high, the next fall of ``spi_cs_n`` starts a frame.
     - bench run test=spi
   * - R23
     - Starting a channel left the reference state of its previous signal in place, so the first
       updates of the new signal failed the check against a stale prediction.
     - serious
     - A start writes the same initial state to loop state, golden copy and reference state.
     - bench run test=restart
   * - R24
     - An update in flight when the host restarted the channel wrote its result over the start
       state.
     - serious
     - A start drops the channel's waiting dump, waits for the write-back of an update in flight,
       and then writes the start state.
     - bench run test=restart, assertion ``start_during_update``
   * - R25
     - A scrub read just before an update of the same channel, written back after it, puts the
       old word back.
     - serious
     - Scrub read and write-back are one operation. If an update or start of that channel begins
       in between, the write-back is cancelled and the word is read again later.
     - assertion ``scrub_write_after_update`` and bench run test=scrub. No bench run places a
       scrub read in that window, so the assertion is not exercised on this case
   * - R26
     - Command stage, read after write. The engine writes word 0 of channel c in step 17 and a
       scrub or host read of that word is granted in the next cycle. Every client of a macro
       (fill, engine, start, gather, measurement writer, event log, host, scrubber) passes the
       same wrapper register, so the macro performs the grants in grant order one cycle late,
       and the read returns the new word. The read tags, the engine's capture steps (5 and 6)
       and the scrub pipeline each moved by exactly one stage.
     - none
     - No fix needed.
     - bench runs test=track, test=workload, test=restart and test=scrubrace (bit-exact records
       and stored words at fc07c88)
   * - R27
     - Scrub exclusion behind the command stage. A scrub read granted in the cycle the engine
       takes the same channel is marked touched from its command stage on, and its write-back is
       cancelled. The window in which a read is cancelled grew from four to five cycles before
       the take. Counters in a copy of the RTL gave 14 to 20 cancelled write-backs per seed in
       test=scrubrace (seeds 1 to 4, was 6 to 11) and none in test=workload, test=mbist and
       test=scrub. The covering note of R25 that no run reaches this window no longer holds.
     - none
     - No fix needed.
     - bench run test=scrubrace, assertion ``scrub_write_after_update`` (never fired)
   * - R28
     - Update schedule and deadline with the extra read cycle. Every capture step was checked
       against the three stages of ``mult18`` and the two of ``ref_loop``. An update takes 18
       cycles (limit 24, six cycles of margin left) and dump to rate load is 21 cycles (limit 32),
       with or without a reload. With eight channels dumping together the last is taken after
       126 cycles and gets its rates at cycle 147, before its next dump at 194, and an overrun
       would need 69 more cycles (was 76). The figures 17 and 20 in R2 and R4 are now 18 and 21.
     - none
     - No fix needed.
     - bench run test=workload (``bench_update_cycles`` 18, ``bench_dump_to_rate_cycles`` 21,
       ``bench_lost_samples`` 0), bench run test=mbist (``DUMP_TO_RATE`` equal to
       ``UPDATE_CYCLES`` + 3 for every channel)
   * - R29
     - MBIST entry with a functional read granted in the last cycle before ``CORE_RESET`` takes
       the datapath. The command register carries that read to the macro one cycle later, so
       ``A_MEN`` is low at three edges before ``A_BIST_EN`` rises, against four before the
       change and two required. In a copy of the RTL the settle count lowered by one still passed
       with exactly two quiet edges, and lowered by two it failed the macro model's check. The BIST command,
       compare and ``mbist_ctrl`` are unchanged. Only the functional term of ``read_issued`` now
       takes the registered enables.
     - minor
     - No fix needed. One spare edge is left, so a further register in front of ``A_MEN``
       needs a longer settle in ``mbist_ctrl``.
     - bench run test=mbist with ``+fault_macro`` (reaches this worst case on ``loop_state_a``).
       All nine macro names pass at fc07c88 and an unknown name fails
   * - R30
     - Reset of the command registers. They are cleared by the wrapper's local reset, which
       follows ``rst_n`` alone, so a write granted in the cycle before ``CORE_RESET`` still
       reaches its macro during the reset, where the zero fill rewrites it, as the
       specification states. After ``rst_n`` the local reset ends one cycle after the store's,
       in time for the first fill word. The kit mux cell of fc07c88 selects the same signal
       as the old expression.
     - none
     - No fix needed.
     - bench runs test=resets and test=spi (zero fill). The four-state reset check
       (``make reset_x``), the netlist runs and equivalence were not run on this RTL
   * - R31
     - Timing of the change is not measured. The 531 command flops join the wrappers' local
       reset nets (75 per 64-bit wrapper, next to about 86 before), whose recovery already
       misses by 1.57 ns, and no layout has been built from this RTL. The setup miss of
       1.73 ns that the change is meant to clear and the hold repair on the macro inputs are
       still open. Only ``men``, ``wen`` and ``ren`` need a reset, which would keep the
       address and data bits off these nets.
     - moderate
     - Referred to the RTL owner: drop the reset from the address and write data registers if
       the four-state check allows it, then measure setup, recovery and hold on a new layout.
     - release run (``runs/2026-12-23-release-1.0.rst``): recovery and removal pass at every
       corner with the planned reset trees, hold passes on every macro input, and setup misses
       by 0.674 ns, partly on the SECDED write data into the new command registers and none on
       their reset. The resets were kept, and the four-state check passes with them
   * - R32
     - Radiation tolerance of the command registers. The write data is registered already
       encoded, so SEC-DED covers an upset in it, and the scrubber is unchanged. The enables
       and address (11 bits per macro) are not coded. An upset of ``command_wen`` during an
       engine read can write the engine's last write word, a valid code word, into the word being
       read, which no check detects. The store's and engine's request flops carry the same
       risk, so the change adds exposure of this kind and no new kind.
     - minor
     - No fix in this change. Parity on the command registers would be the remedy if the
       exposure is judged too high.
     - none. A flop upset cannot be made from the pins, and error injection acts only on
       written data
   * - R33
     - Gated banks against the old enable flops, cycle by cycle. Each gate latches its enable
       while the clock is low, so its bank loads at the edges at which the old select loaded it.
       Registers that change on anything else stay on the free clock (``command_men``,
       ``command_wen``, ``command_ren``, ``local_clear``, ``inject_armed``, ``agc_send``, the
       counter maxima, the channel control word, ``dm_req``, ``write_second``, ``stage_valid`` and
       ``out_valid``). The counter banks also open on ``counter_clear_q``, which ``CORE_RESET``
       holds high through ``rst_dp_n``. The gather's held length opens on ``dump_valid`` or
       ``lost_pending`` of its channel, which covers ``enter`` and ``emit``. Non-zero reset values
       (bounds, ``SCRUB_INTERVAL``, ``INT_LENGTH``) still come from the asynchronous clear. The
       only change seen at a pin is intended: the command address and data, and the BIST command
       while ``A_BIST_EN`` is low, now hold where they followed their inputs, and the macro
       ignores them then.
     - none
     - No fix needed.
     - bench at bf991f0 (17 of 17 items), and on the synthesized netlist from three random starts
       and all ones (12 of 12 tests). Equivalence of the placed netlist with the old RTL (92c6e4c) fails
       at ``A_ADDR`` of a macro, which now holds while ``A_MEN`` is low, as intended. With the old
       wrapper changed to hold those pins in the same way, eqcheck found no difference at any port in 1,200 s but gave no proof
       (exit 2)
   * - R34
     - Gate enable timing. The specification says an enable is a register or a short decode, and
       that its path is shorter than a flop-to-flop path because the gate sits ahead of its flops.
       Both are wrong. A gate ahead of its flops gets its clock earlier, so its enable has less
       time. On a trial layout of bf991f0 with the clock scripts in progress (slow corner,
       placement parasitics) the gate clock pins arrive at 1.31 to 2.26 ns and the flops at 2.40
       to 2.81 ns, and the timer gives 1.64 ns of setup skew from ``dump_valid`` of channel 5 to
       ``u_gather.u_write_gate``. That enable passes the write abort and the age pick (12 cells),
       and ``men`` reaches each ``u_command_gate`` from the scrubber's interval counter through
       the grant (24 cells, 4.7 ns). Every gating check still passes, the worst by 1.69 ns at
       ``u_golden_a.u_command_gate``, and the DOUT read stage passes by 1.01 ns.
     - minor
     - Correct the specification: name the deep enables (``men`` and the gather's
       ``write_load``) and state that they are checked against the gate's own early clock. The
       RTL stays as it is.
     - sign-off setup and hold timing, in which the timer takes each gate's ``GATE`` pin as a
       clock gating check of ``clk_core`` (seen on the trial layout). No routed layout of bf991f0
       has been timed yet
   * - R35
     - Upset of a gate's latch. A latch that holds 0 and flips while the clock is high gives its
       bank an edge, and the bank loads its inputs. For most banks this is harmless: the macro
       ignores command address and data without ``command_men``, the macro output still holds the
       word that the DOUT register took, and the reference loop's inputs hold until the next
       update. The scrubber's error hold is not. An error found in macro ``m`` waits for its
       write-back while an update runs, and the engine's reads of ``m`` reload ``state_rdata[m]``
       with a word of the channel in flight. A flip in ``u_fix_gate`` then loads ``fix_code`` with
       that word, encoded again, and the scrubber writes a valid code word of another channel at
       ``fix_address``, which SEC-DED cannot detect. In a golden copy it stays until a reload
       uses it. A host setting bank takes the last request word (``bound_carrier`` from
       ``req_wdata``) where a flop upset changes one bit.
     - minor
     - No fix in this change. An upset of ``fix_address`` already writes a valid word to the wrong
       place (as in R32), and the latch adds one node of this kind. If the exposure is judged too
       high, ``u_fix_gate`` can be removed, which leaves 77 flops on the free clock at about
       0.3 mW.
     - none. A latch upset cannot be made from the pins. A simulation that forces the latch open
       while a write-back waits would show the case
   * - R36
     - MBIST with the gated BIST command and DOUT registers. ``u_bist_gate`` opens with
       ``bist_en`` and stays open for one cycle after its fall through ``local_en``, so the macro
       sees ``A_BIST_EN`` fall, and ``local_clear`` stays on the free clock. During a march the
       DOUT gate opens on ``read_issued`` of the BIST command, so the compare sees every read. The
       case analysis of ``mbist.sdc`` on ``A_BIST_EN`` does not reach the gate enables, which stay
       timed.
     - none
     - No fix needed.
     - bench run test=mbist with ``+fault_macro`` at bf991f0. The release 1.2 run
       (``runs/2026-12-24-release-1.2.rst``) ran test=mbist with the fault on ``golden_b`` on the
       synthesized and on the final netlist, from three random starts and all ones, and it passed
   * - R37
     - Scan through the gates. With ``scan_en`` high every gate is open and the chains shift
       through all gated flops. In capture ``scan_en`` is low and each gate follows its functional
       enable, as the old hold multiplexers did. The gates add no flops, so the six chains stay
       balanced at 1,923 and 1,924. In test mode ``in_reset`` follows the ``rst_n`` pin, which is
       high through shift, so it cannot hide a gate whose test enable is lost.
     - none
     - No fix needed.
     - scan shift simulation (``make scan_shift``) through all six chains and the four-state reset
       check (``make reset_x``, six runs), both on a placed netlist of bf991f0. The bench cannot see
       a test enable, so the surviving mutant with one ``SCE`` stuck at 0 is left to the scan
       shift simulation, which was not run on that mutant. No check simulates capture
   * - R38
     - Clock budget with gates on many banks. The gates per channel and on the loop engine that the
       requirements name are kept, and each new gate adds one gate delay to its bank, as the
       channel gates do, so the plan's budget of 0.45 ns for a gate still applies. The small banks
       need fewer buffer levels behind their gate, so the tree must pad them to the mean. On the
       trial layout of bf991f0 the flops lie 2.40 to 2.81 ns from the pad (0.42 ns apart), against
       3.5 ns and 0.6 ns.
     - none
     - No fix needed.
     - the release 1.2 run's clock check on the routed layout: 11,552 clock pins on built trees,
       skew 0.313 ns in func and 0.344 ns in shift, insertion at most 2.985 ns (slow corner,
       ``make clock_report``), and port skew within its limits in every mode and corner
   * - R39
     - Power of the gated banks in the workload. The workload runs the scrubber at
       ``SCRUB_INTERVAL`` 1, so the command, DOUT and result gates of the state macros open at
       almost every scrub read, where the reset value of 256 opens them about once in 256 cycles.
       Host register gates open once per SPI frame in both. The bench's figure therefore stays an
       upper bound for the mission, and it is the peak that the requirements name.
     - none
     - No fix needed.
     - the release 1.2 run's power check: 41.45 mW on test=workload in func at the typical
       corner, with 100% of pins annotated from the workload's activity on the final netlist, and
       the drop and current check on the same activity (``doc/power_integrity.rst``)
   * - R40
     - Figures in the specification. A wrapper's BIST bank has 15 flops (enable, three strobes,
       eight address bits, data, check and expect), not 16, so the wrappers gate 1,071 flops and
       all new gates 3,371, against 1,080 and 3,380 in the clock gates section. The scan section
       still gives chains of 1,802 flops, where the placed netlist has 1,923 and 1,924.
     - minor
     - Correct the figures.
     - scan shift simulation (chain lengths). The flop counts come from the RTL
