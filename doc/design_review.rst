Paprika-TRK design review
=========================

The plan was reviewed against the requirements by working concrete cases through it and
recomputing its budgets, and each fault below was shown with its failing case and fixed in the
design. Rows R21 to R25 come from a second reading of the plan after the interface was written.
Rows R26 to R32 come from the review of the SRAM command stage (commits 1be9f5a and fc07c88),
checked against the bench at fc07c88. Rows R33 to R40 come from the review of the clock gates on
the register banks (commit bf991f0), checked at that commit and on a trial layout of it. Rows
R41 to R54 come from the review of the release 1.3 function change against release 1.2 (fa765d2),
that is, commits 1b0ff76, 84388e5, 1dd990c, 2b6b981 and 64c346b of the RTL and cc4616a and
85e2d17 of the specification and interface, all read at commit 40402fd. The RTL was then changed
for R41, R43, R44 and R45 (commits e6be3b2 to 6dd3b2d), and those rows give the change and the
review case that now passes, with what stays open. The faults of R42, R46 to R48 and R54 are
open, and each of those rows gives the proposed fix. R51's fault was met in the released layout
by the full layout run, and stays open for a layout ECO. Rows R32 and R35 describe the scheme of
release 1.3. Rows without a fault record what was worked through.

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
     - Release 1.3 carries a check bit with every command. Each client registers the even parity
       of its next enable, write flag and address beside its request flops, and a field held
       across commands (the engine's ``channel``, the gather's ``write_channel``, the writer's
       bank and address, the fill address) keeps its parity in a flop of its own. The
       arbitration passes the granted client's bit, corrected for what the grant fixes, to the
       wrapper's ``command_check``. The wrapper keeps ``A_MEN`` low when ``command_men``,
       ``command_wen`` and ``command_ren`` have an odd count or when ``command_check`` differs
       from the parity of ``command_wen`` and ``command_addr``. A blocked command writes nothing,
       loads DOUT with ``dout_poison`` set, sets ``FAULT_STATUS`` bit 3 and counts in
       ``COMMAND_ERRORS``, and the engine and the scrubber take a poisoned word as a double
       error. The engine drives its state and reference ports, its golden ports and its dump
       port from separate write flag and address flops. R41 to R48 list what the check leaves
       open.
     - the upset runs in ``tests/paprika_upset_tb.sv`` (``make upset``). Each forces one flip
       during a replay (a command enable, an address bit, a request flop, the fix gate latch),
       and each fails on release 1.2's RTL and passes on release 1.3's in both simulators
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
     - Release 1.3 keeps ``u_fix_gate`` and binds the write-back to its read. The five scrubbed
       wrappers keep the address of each DOUT word (``dout_address``), ``state_store`` keeps it
       with each result word (``state_raddress``, ``ref_raddress``), and the error hold takes it
       into ``fix_tag``. The scrub slot travels with its parity into ``fix_slot_parity``. A
       write-back is made only when ``fix_tag`` equals ``fix_address`` and ``fix_slot`` matches
       its parity. Otherwise it is cancelled and counted as a blocked command, and the word is
       read again on a later pass. ``scrub_fix`` is held in two flops, and a disagreement drops
       the hold and is counted. A latch flip during a wait loads ``fix_address`` with the same
       word's address again, since the scrub pipeline holds it while no read issues, and
       ``fix_tag`` with the address of the macro's last read. That read is either the scrub read
       of the same word, which reloads the same hold, or an engine read of another channel, which
       fails the compare. An engine read of the same channel cancels the hold through
       ``busy_hit`` first. R46 lists the hold flags that the binding does not cover.
     - the upset run of the fix gate latch in ``tests/paprika_upset_tb.sv`` (``make upset``),
       which fails on release 1.2's RTL and passes on release 1.3's in both simulators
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
   * - R41
     - Engine request enable dropped before the grant. In the cycle in which ``lsa_en`` carries
       the write of word 0 at step 16, a flip to 0 makes no command. The arbitration never sees
       it, so no check runs and nothing is counted. Word 0 of the channel then keeps the state
       of the previous update beside a new word 1, both valid code words. A dropped ``gda_en`` or
       ``gdb_en`` leaves the golden copy mixed in the same way, and a later reload takes it. The
       same holds for every client request flop (``dm_req``, ``mw_req``, ``ev_req``). A dropped
       event log write leaves an old event in a slot that the write pointer has passed, and the
       host pops it as new. The specification accepts the case ("nothing is reported"), against
       the release 1.3 requirement that every upset on the command path is corrected or
       detected.
     - moderate
     - Release 1.3 holds each client request enable in two flops (the engine's six port
       enables, ``dm_req``, ``mw_req`` and ``ev_req``). Either flop claims the macro, and the
       read or write goes through only when both are set, so a disagreement reaches the wrapper
       as ``men`` alone, which is blocked, poisoned and counted. The gather marks a dump written
       only while both agree. A grant clears both flops of the event logger, and a writer grant
       with disagreeing flops ends the burst, so a lone copy cannot hold a macro. For the
       engine's reads see R42.
     - ``tests/review_upset.sh engine_enable`` passes at 4e290ca: one blocked command is reported
       and word 0x50 of ``loop_state_a`` keeps 0x1efcff8865 (at 40402fd it kept that word with
       nothing counted). No case forces the writer's or the logger's request copies
   * - R42
     - Engine reads whose word never arrives. A dropped read enable (R41) or a flip of
       ``engine_read_data`` from 1 to 0 leaves the result register unloaded and sets no error
       flag, so the capture at step 5 or 6 takes the macro's previous word, often word 1 of the
       previous channel or a scrub read. A stale ``lsa`` word normally makes the update fail,
       and its rates are still loaded, so the channel runs on wrong rates until its third failed
       update reloads. A stale
       golden word is written back by a failed update that does not reload (``gda_wdata`` is
       ``golden_rate``), and used as the state by a reload. Either way the golden copy takes a
       valid word of another channel. Worked from the RTL, not simulated. A flip of one
       ``engine_access_*`` flop alone does not lose a poison, because a blocked read is tagged by
       both pipelines.
     - moderate
     - ``state_store`` compares the DOUT address that the wrappers already keep
       (``state_raddress``, ``ref_raddress``) with the address of the engine's read, and takes a
       mismatch or a missing word as a double error. The dump port needs the same address.
     - none. No bench or review case forces the tag pipeline
   * - R43
     - Engine sequencer. ``update_step``, ``update_active``, ``start_step`` and ``start_active``
       choose the command and the word, and none of them has a check. A flip of bit 4 of
       ``update_step`` while it is 1 gives step 17, so the next command writes word 1 of the
       channel in ``loop_state_a``, ``golden_a`` and ``ref_state`` with the data of the previous
       update's step 17, and the update ends without a rate load. Its address carries the right
       parity, so nothing is blocked. A flip of ``update_active`` while the engine is idle
       counts on from step 19 through 0 to 18, a phantom update of the last channel without the
       reads of the take, whose capture at step 5 takes the last word in the result register as
       the rate (worked from the RTL). The specification places the point where a command is
       formed at the request flops, which leaves the sequencer outside the check, yet each case
       writes a valid wrong word into the golden copy, the outcome of R32. The datapath gate latch
       is harmless: every datapath register loads only under a step or start term, and each is
       low while the gate's enable is low.
     - moderate
     - Release 1.3 keeps ``update_parity`` and ``start_parity``, stepped with the bits that
       change, compared in every cycle and set again while idle. On a mismatch every engine
       command goes out with its enable copy clear, so it is blocked and counted, and no rate
       load or start arm follows. Still open: a flip of ``update_active`` to 0 after step 16 is
       counted but not corrected, and word 0 stays one update newer than word 1.
     - ``tests/review_upset.sh sequencer_step`` passes at 4e290ca: four blocked commands are
       reported and word 1 of channel 5 keeps 0x11ee in ``golden_a`` and ``loop_state_a``. No
       case forces ``update_active`` or ``start_step``
   * - R44
     - Channel number handed to the engine. ``upd_channel`` is registered in the gather and taken
       at ``take_go`` with a parity formed from itself. A flip in the cycle of a take makes the
       engine update another channel from the dump words it used last time, while the gather
       removes the dump of the right channel, which gets no update. In the gather,
       ``write_channel`` flipped between the two words is blocked at the second word and
       reported, but ``write_done`` still marks the flipped channel as written, and the engine
       then takes that channel from its old dump when it has a dump waiting (worked from the
       RTL). After the second word
       ``write_channel`` acts only with ``dm_req``. A spurious ``dm_req`` is blocked and counted,
       and the grant then loads the second word of ``write_channel``, which is written with a
       valid check. That rewrites the same word unless the channel has dumped since.
     - moderate
     - Release 1.3 registers ``upd_channel_parity`` from ``head_channel`` in the gather, and
       the engine loads its channel parity flops and the checks of its take from it, so every
       command of a wrong update is blocked. ``written`` is set only while ``write_channel``
       matches its parity.
     - ``tests/review_upset.sh update_channel`` passes at 4e290ca: 18 blocked commands are
       reported and word 0 of channel 3 in ``loop_state_a`` keeps 0x1ed3347c8a. No case forces
       ``write_channel``
   * - R45
     - BIST select of a macro. ``mbist_ctrl`` keeps ``bist_en`` while it is idle and is reset by
       ``rst_n`` alone. A flip of one bit puts that macro on its BIST port through the wrapper's
       ``local_en`` until ``rst_n`` or the next MBIST. Every functional write to it is lost, every
       read leaves DOUT unloaded without poison, and nothing is counted. ``CORE_RESET`` does not
       clear it. The change of ``A_BIST_EN`` next to a functional access also breaks the macro's
       rule of one quiet cycle on each side, so the word at the address may be disturbed in
       silicon. A flip of ``local_en`` alone lasts one cycle with the same effect on that cycle.
     - serious
     - Release 1.3: ``mbist_ctrl`` drives ``bist_en`` low in every idle cycle, so an upset of
       it lasts one cycle, and a wrapper blocks, poisons and counts a functional command that
       meets ``local_en``. Still open: ``A_BIST_EN`` then changes one cycle from that access,
       against the macro's rule of one quiet cycle, so the word at that address may be disturbed
       in silicon. The macro model reports this and the run goes on.
     - ``tests/review_upset.sh bist_enable`` passes at 4e290ca: the write reaches ``golden_a``
       (word 0x50 holds 0x1efcffc97e) with ``A_BIST_EN`` at 0
   * - R46
     - Scrub hold flags outside the binding of R35. ``fix_double`` flipped to 0 while a double
       error waits for its event makes the write-back store the re-encoded output of the decoder,
       a valid code word of wrong data, and log event 2 instead of event 3. ``check_touched`` or
       ``fix_touched`` flipped to 0 in the cycle after an update of that channel ended lets the
       write-back restore the word that the update replaced (the case of R25). Each window is a
       few cycles per error found. Worked from the RTL, not simulated.
     - minor
     - Hold ``fix_double`` and the touched flags in two flops each, as ``scrub_fix`` is held, and
       cancel and count the write-back on a disagreement.
     - none. The scrub phase cannot be aimed from the pins (Paprika-TRK testbench, Limits)
   * - R47
     - What the host learns from a blocked command. ``FAULT_STATUS`` bit 3 and ``COMMAND_ERRORS``
       carry no macro or address, and the specification names an action only for the fill flags.
       A blocked engine write of golden word 0 leaves a word one update older beside word 1 until
       a reload takes both. A changed ``fill_address_parity`` blocks every later fill write in
       all nine macros (up to 2,295 counted), yet ``fill_done`` still sets, and the unwritten
       words read as uncorrectable (R7). A flip of ``fill_stopped`` in the cycle before the fill
       starts leaves the chip unfilled with no fault, no interrupt and ``STATUS`` bit 0 clear.
     - minor
     - Log an event with the macro and address of each blocked command, or state in the
       specification that the host restarts the core with ``CORE_RESET`` on ``FAULT_STATUS``
       bit 3 and treats a ``STATUS`` bit 0 that is still clear 4 us after a reset ends as a
       fault (the fill takes 256 cycles, 1.9 us).
     - none
   * - R48
     - Other request and held flags worked through. A flip of ``host_pending`` to 0 or of
       ``host_busy`` to 1 leaves the window waiting for an acknowledge that never comes, until
       ``CORE_RESET`` clears it. Nothing is written and nothing is counted. ``host_half_held``
       returns the other half of the word. In ``meas_writer``, ``newest_bank`` flipped makes
       ``MEAS_STATUS`` name the older bank, and the next burst overwrites the bank that held the
       newest record. ``hit_second`` flipped to 1 writes a second record from the held snapshot
       with a new count, and to 0 drops a record. Each record keeps its count in word 255, so the
       host can see the older bank but not the repeated snapshot.
     - minor
     - No change to the command path. The specification should say that a window read can stall
       after an upset and that ``CORE_RESET`` clears it.
     - none
   * - R49
     - Wrapper check, cycle by cycle. A flip of ``command_men``, ``command_wen`` or
       ``command_ren`` gives an odd count in every legal command and is blocked, including the
       read that a write flag turns into a write, which the macro model would otherwise perform
       with ``A_REN`` high. A flip of an address bit or of ``command_check`` fails the parity. A
       flip of the address bank's gate latch loads address, check and data while
       ``command_men`` is 0, and the next command loads them again. Write data is covered by
       SEC-DED and parity as before. The client bits were checked against the pin parity for
       every macro, including the host's macro number (macros 1, 2, 4, 7 and 8 odd) and the
       writer's bank. ``fill_done``, ``fill_active`` and ``scrub_fix`` need both copies, and a
       disagreement stops the fill or drops the hold and is counted.
     - none
     - No fix needed.
     - ``tests/review_upset.sh wrapper_address`` passes at 40402fd: the flipped write is blocked
       once and word 0x70 keeps 0x1ed8f5f953. The upset runs in ``tests/paprika_upset_tb.sv``
       (``make upset``)
   * - R50
     - Reporting, reset and test mode. ``FAULT_STATUS`` bit 3 is the OR of the ten sources one
       cycle late and drives ``fault`` with the other bits. ``COMMAND_ERRORS`` adds up to ten a
       cycle, saturates at 65,535 and is cleared by ``COUNTER_CLEAR`` and during ``CORE_RESET``.
       A block in the cycle of a clear sets the bit but is not counted. The wrappers' new flops
       follow ``rst_n`` through the local reset, and those of the store and the clients follow
       their own resets, so ``command_error`` and the check bits start at 0 after every reset. In
       test mode the local reset comes from ``rst_n`` as before (R14).
     - none
     - No fix needed.
     - every bench run reads ``COMMAND_ERRORS`` as 0 at its end, and the upset runs in
       ``tests/paprika_upset_tb.sv`` count blocked commands. No run reaches the saturation
   * - R51
     - Scan coverage of the new registers. Synthesis at 40402fd gives 11,784 registers against
       11,543 at fa765d2, with 246 new register names (five engine enables are only renamed).
       The netlist patch record counts 198 new registers and places them on no chain, and the six
       chains keep 1,923 and 1,924 flops. So 198 or more flops (1.7%) are outside scan, and they
       are the check bits, ``command_error``, ``dout_poison``, the address tags, the parity
       flops and ``COMMAND_ERRORS``. A stuck-at fault there (a wrapper's ``command_error`` stuck
       at 0, say) passes production test and every bench run and leaves the protection off.
     - moderate
     - Swap the new registers for scan flops in the layout ECO and stitch them into the six
       chains, which then hold about 1,964 each, or give them a functional test at production.
     - for the released layout: release 1.3 is a full layout run (the layout ECO did not route),
       whose scan swap takes every register. ``make scan_shift`` in the ``make signoff`` of
       d1667ed flushes six chains of 1,966 and 1,967 flops, 11,797 in all, as many as the
       registers of synthesis. A layout ECO with the netlist patch would still leave them off
       the chains
   * - R52
     - ID and metal revision. ``ID`` reads {0x50A7, revision, ``NUM_CHANNELS``}, which is
       0x50A7_1308 at eight channels with revision 0x13, as the interface gives it. The
       synthesized netlist at 40402fd holds all eight pairs (16 tie cells), with bits 0, 1 and 4
       wired to the high cell.
     - none
     - No fix needed.
     - every bench run reads ``ID`` after its first reset (``ID_VALUE`` in ``paprika_tb_pkg``),
       and ``make check_spares`` holds the pairs in the layout
   * - R53
     - Spare cell figures. 25 logic clusters of 20 cells, three mouth clusters of 24 and one host
       cluster of 48 give 620 cells in 29 clusters, 1.04% of 59,429. A logic cluster ties 34 pins
       low and one high (``RESET_B``), so five low ties and one high tie at eight loads each give
       the six stated. The spare flops are ``dfrbpq_1`` cells without scan, so a register that a
       metal-only change adds stays off the chains (see R51).
     - none
     - No fix needed.
     - ``make check_spares`` on the database of the layout ECO
   * - R54
     - Timing and power of the change are not measured. ``A_MEN`` now passes the nine-bit parity
       and compare after the command register, on the way to a macro whose clock runs ahead of
       the register tree (R31). The scrubber's write-back enable now includes the eight-bit
       compare of ``fix_tag``, which lengthens the ``men`` path to each ``u_command_gate``, whose
       gating check held by 1.69 ns on the trial layout of R34. The layout stage of the patched
       netlist stopped while hanging the new registers on their clock and reset trees (Netlist
       patch of release 1.3, Layout stage), so release 1.3 has no setup, hold, gating check or
       power figure. The only slack, +0.151 ns, comes from the
       layout ECO with its own test patch (commit ca36010). The specification states no cost for
       the check.
     - moderate
     - Time the patched layout in every mode and corner, with the gating checks of
       ``u_command_gate`` and the paths into ``A_MEN``, and take its power on the workload before
       release. No RTL change is proposed.
     - none yet
