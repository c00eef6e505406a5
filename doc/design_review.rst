Design review
=============

The plan was checked against the requirements alone before design work, with
concrete cases worked through it, and each fault is given as such a case. The
faults of the plan
(DR-01 to DR-10) were fixed in the plan before the units were designed. Each
later section says when its cases were found and fixed, and no requirement was
eased. The last column names the test or run that covers the case. The README
says which of these runs were made on the final tree and which on an earlier
one.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Slots were copied to the active table once a frame. A write just after
       the copy point waited a full frame, and an icon at y = 656 reached the
       panel 31.9 ms after the write (1.9 output frames).
     - Each slot is copied whole from the shadow to the active table before the
       next line the compositor renders. Every touched row shows the change in
       the first output frame that starts after the write.
     - Control unit test (slot writes at random times, in blanking and mid-icon, first frame after each write; worst 2,445 us on its rasters). Top-level scenario telltale_random (release list). The CI scenario live_pass writes one telltale per panel.
   * - DR-02
     - high
     - Re-acquisition stretched one vertical blanking by up to one input frame,
       so an output frame lasted about 33.4 ms and the panel missed a refresh at
       every link-up.
     - The lock slews by at most 150 (cluster) or 100 (HUD) blanking lines a
       frame, or trims to a 10-line minimum, whichever is sooner. The panel's
       vertical-total range is an assumed figure.
     - Output unit test (loss and return at four phases, every vertical total in the panel ranges, lock within five frames; out-full at full size). Top-level scenarios clock_loss_mid (CI) and clock_loss_start, clock_loss_end, clock_loss_blanking (release).
   * - DR-03
     - high
     - The verdict waited for the vertical total and period, known only at the
       next frame start, so the commit came after the decoders had latched the
       old buffer and every second good frame was not stored.
     - The verdict is issued at the end of the record line, period and
       vertical-total errors are charged to the frame that is starting, and the
       output boundary is the eighth blanking line.
     - Frame store Murphi model (make model). Top-level scenarios crc_hold_return (CI), steady_commit (release) and full_raster_crc (full size, release list, passed on the release trees a3e137d and bcc8a1c in runs/release-1.0.md and runs/release-1.0-bcc8a1c.md). The slewing case, in which a commit after a boundary makes the writer skip one frame, is specified in the Memory chapter.
   * - DR-04
     - high
     - A PLL drop at input line 400 reset the codec and SRAM domains. The lost
       lines still held an older frame with valid CRCs, and the buffer was
       committed.
     - A commit needs every slice line of the frame retired with no codec or SRAM
       reset since the frame started. The line CRC is seeded with buffer, line
       and store sequence number.
     - Murphi model with codec, SRAM and receiver resets, and its five broken-rule mutants. Memory unit test (codec and SRAM resets in mid-traffic). Top-level scenarios codec_reset_mid_frame and sram_reset_mid_frame (release).
   * - DR-05
     - medium
     - One corrupt word in cluster slice 2, line 100 broke vertical prediction
       for the rest of the slice in every hold frame.
     - Vertical prediction restarts every 16 lines. A failed line CRC is read
       again once, then the line above is repeated until the next restart.
     - Codec model and RTL tests of concealment. Memory unit test with a corrupted SRAM word (retry, then concealment checked against the model). Top-level scenario sram_corrupt (release).
   * - DR-06
     - medium
     - The input died just after the old boundary, and the next output frame was
       live with no input, 720 copies of the last line.
     - The decoders decode the last good frame in every mode, and lines that the
       receiver never delivers are replaced by decoded lines.
     - Output unit test (undelivered lines replaced by decoded ones). Top-level clock-loss scenarios at four phases, and full_raster_clock at full size (release).
   * - DR-07
     - high
     - With the tristate register on the SRAM clock, write-to-read and
       read-to-write turns needed incompatible offsets, and the non-inverted
       forwarded clock left 0.28 ns of address hold against 0.5 ns.
     - The clock is forwarded at the phase the I/O budget selects, one deselect
       cycle is inserted at every change of direction, and whole slice lines
       are moved.
     - SRAM I/O timing budget in the Memory chapter (clock forwarded inverted, one deselect cycle per turn). Both SRAM models check turns and hold at every cycle of every top-level and memory test.
   * - DR-08
     - high
     - The bottom edge has only bank 8 (13 pins, all shared with
       configuration). Bank 6 and bank 8 less the flash pins give 42 pins, 41
       registrable, against 50 for a fully wired SRAM.
     - Superseded by the revised pin plan of R-01 and RV-05 (bank A on all 51
       pins of banks 0 and 1, bank B on the 42 usable pins of banks 6 and 8
       with OE# on T3). The first fix took 40 signals per SRAM and strapped
       the other controls on the board.
     - Pin check in unit-flow (every port has a pin and I/O standard, one VCCIO per bank, only a constant output on T3, the configuration pins unused), and the I/O-logic packing check in unit-mem.
   * - DR-09
     - medium
     - With whole-line trims, line 0 started 1 to 2 lines behind and the lag
       reached 3.94 lines.
     - Superseded by case S-03 below: whole-line trims with a 0.1 to 1.3 line
       window.
     - Output unit test at both tolerance extremes, live latency at most 1.28 lines on the CI rasters and 3.03 lines at full size. Top-level scenarios tolerance_fast_source and tolerance_slow_source (release).
   * - DR-10
     - medium
     - One pixel per codec clock forced single-cycle unpacking and prediction
       loops.
     - One pixel every two codec clocks, with loops that may span two cycles,
       closed at 93.6 MHz.
     - Out-of-context timing of the decoder inside a registered harness (make ooc-codec), which failed in the release run of a3e137d with dec_slice.640 seed 2 at 139.16 MHz against 140 and seven LUT levels against six (runs/release-1.0.md). With the decoder change of bcc8a1c it passes in the release run of that tree on every seed, dec_slice 147.82 to 163.99 MHz with at most six levels (runs/release-1.0-bcc8a1c.md; causes and fixes in runs/ooc-codec-closure.md, Candidate change after the release). The complete place and route (runs/pnr-release-bcc8a1c.md) and the model's deadline report (runs/quality-tuned.md, an earlier tree; the change of bcc8a1c keeps the decoder's latency of 54 + 2k clocks for pixel k, runs/ooc-codec-closure.md) also cover it.

Cases found later
-----------------

A second reading of the plan against the requirements gave S-01 to S-05, each
settled in the specification and the model before the unit was built. S-06 to
S-08 were found later in the built units and fixed in their RTL, and each of
their tests failed on the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-01
     - high
     - A source that renders at 30 frames/s sends counters 1, 1, 2, 2. With a
       counter that must differ from the previous good frame, every second
       verdict was bad and five consecutive good verdicts never came.
     - A counter is stuck only from the third consecutive equal value. The
       first repeat is a good frame.
     - Model test of the verdict rules, receiver unit test (1, 1, 2, 2 all good,
       7, 7, 7 stuck from the third), control unit test (1, 1, 2, 2 reaches
       live), top-level scenario counters_repeat (release).
   * - S-02
     - high
     - The SoC hangs in blanking with the link clock running. No frame start,
       record or verdict arrives, so no fault was raised and the mode stayed
       live on a frozen picture.
     - A frame timeout of 1.25 nominal frame periods on the control clock is a
       framing fault.
     - Control unit test (timeout with the clock running), output unit test
       (video stop), top-level scenario video_stop (release).
   * - S-03
     - medium
     - Trimming the last blanking line at pixel granularity sent a runt line of
       about 78 pixels (HUD) before line 0 in every locked frame.
     - Whole blanking lines only, with line 0 placed 0.1 to 1.3 lines behind
       the input. The lag stays below 3.25 lines.
     - Output unit test (every line exactly HT pixels, window 0.11 to 1.23
       lines measured), out-full at full size.
   * - S-04
     - high
     - The line CRC was seeded with the frame counter, which arrives only in
       the record after the picture. A predicted counter fails when the SoC
       skips a value, and every stored line of that frame then fails.
     - The seed uses a local store sequence number fixed when the frame's first
       line is written and saved with the buffer at commit. The record counter
       is not an input of the memory unit.
     - Memory unit test (seeded CRC, retry and concealment), Murphi model.
   * - S-05
     - medium
     - With SCK sampled at 25 MHz, MISO changed up to 120 ns after the falling
       edge and left about 5 ns before the master samples at 4 MHz.
     - MISO changes on the detected rising edge, just after the master has
       sampled.
     - Control unit test: a master sampling at the SCK edge with 5 ns of board
       delay (assumed) over 14 phases saw at least 125.3 ns of setup and
       85.0 ns of hold.
   * - S-06
     - high
     - A SLOT_POS written while a copy of its slot waited (after an output
       reset, or with the copy port busy) went out with the old SLOT_CFG, so
       slot 3 was shown at its new x = 100 in its old colour until the
       SLOT_CFG arrived.
     - A SLOT_CFG write saves the SLOT_POS written before it as the copy
       position, and every copy sends that pair. A copy that meets a slot
       write between its two reads is restarted.
     - Control unit test: a position written alone across rst_out_cl and
       rst_out_hud, 48 writes against copies in flight, every copy checked
       at the supervisor port (279 passed; the earlier supervisor gave 4
       failures).
   * - S-07
     - medium
     - CRC retry or failure events of the two banks a few SRAM clocks apart
       left the merge in consecutive SRAM clocks, and the toggle crossing into
       the 25 MHz control clock lost both whenever they fell within one
       control period (132 of 400 counted).
     - The merge sends pulses at least 16 SRAM clocks apart and counts the
       events it owes, saturating at 15, which the stated rates never reach.
     - Memory unit test (400 of 400 counted, 132 with the earlier merge),
       control unit test at the 16-clock spacing.
   * - S-08
     - medium
     - A reset of one output domain alone cleared the source toggle of the
       frame boundary crossing into the codec clock, and the codec side, left
       running, took the change as a boundary. The decoder latch then came
       7.32 lines early, inside the output reset.
     - The codec side of each boundary crossing is reset with the output
       domain as well as with the codec domain.
     - Top-level scenario reset_out_hud (release list) with the scoreboard's
       latch check, which failed before the fix.

Findings on the landed design, release 1.0
------------------------------------------

Reading the landed design gave the findings R-01 to R-07. The revised plan for
the first three was then checked in the same way, and its five faults (RV-01
to RV-05) were fixed in the plan before the work. No requirement
was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-01
     - high
     - A board that routes SRAM A's CEN# and OE# to the FPGA, as the
       customer's count of about 168 pins implies. The image left them
       undriven, CEN# floated or was pulled high, and the SRAM ignored every
       cycle, so no frame was ever stored. The SRAM models had no such pins.
     - Bank A on all 51 pins of banks 0 and 1, bank B on every usable pin of
       banks 6 and 8 with OE# held low on T3, the remaining bank B controls
       strapped and named, parity written as 0, unused pins and the count
       against 168 in the pin plan.
     - SRAM models that fail on a control at a disabling level (unit-mem,
       tb-selftest and every scenario), lint and make xcheck for undriven or
       unknown controls, the pin check against the plan's signal list.
   * - R-02
     - high
     - The image was packed with USERCODE 0, no boot address, the default
       configuration clock and standard read, so a PROGRAMN pulse reloaded
       the same image and no field update could start.
     - Packed with a boot address, dual SPI, 38.8 MHz, a release USERCODE
       from one committed define, and compression. The flash map is in the
       Top level chapter.
     - The pack check on every pack, and its failure on the same
       configuration packed without the settings (runs/pack-multiboot.md).
   * - R-03
     - medium
     - Lanes 0 and 1 were never trained. Their 0.8 ns budget was what one
       simulation met, 8 of 26 seeds drew link A lanes beyond it and passed
       only because the IDDR71B aperture model was inactive, and the clock
       pattern 1100011 reads the same reversed, so a wrong bit order went
       unseen.
     - A PRBS-15 pattern on the colour bits of the record line. Lanes 0 and 1
       of every link get their own DELAYF taps, centred on their own eyes by
       a first sweep, and the pattern check reports reversed bit order and a
       swap of lanes 0 and 1. The skew budget is derived in the Receiver
       chapter.
     - Random bits of the aperture model counted in every top-level run.
       rx_skew_budget (lanes 0 and 1 at opposite extremes, release) and
       rx_skew_beyond (hold, never wrong pixels live, release), rx_bit_order
       and rx_lane_swap (CI), unit benches skew_budget, budget_hud and
       pattern_faults (runs/rx-sweep.md). train_budget and train_hud align
       at the exact ends of the lanes 2 and 3 budget and keep the alignment
       (C-01, C-07).
   * - R-04
     - medium
     - The scoreboard took the hold picture from the design's last commit, so
       a frame store that stopped committing after its first commit passed
       the picture check of live_pass.
     - The scoreboard predicts the last good frame from the frames it sent and
       the commit rule, within the windows of the Verification chapter
       (Commit prediction), and only cross-checks the design's commits,
       committed buffer and latch.
     - tb-selftest store prediction cases, each failing with its rule off.
       Planted faults that stop committing or commit the wrong buffer fail
       live_pass (runs/tb-commit-prediction.md).
   * - R-05
     - medium
     - No top-level scenario put 32 slots on one full-width line, and on the
       CI rasters the scoreboard accepted renders cut short, so an overrun on
       a row of 32 telltales would pass.
     - A raster with full-width lines on 43-line frames (CI_RASTER = 2) and
       the scenario telltale_row, in which any overrun fails.
     - telltale_row (release, runs/tb-telltale-row.md): no overrun, rows shown
       within 986.8 of 1,002.5 us (cluster) and 1,475.2 of 1,505.9 us (HUD).
       It fails on a slowed compositor.
   * - R-06
     - medium
     - Seed 2 of c5ee626 missed clk_sram on the rst_sram fan-out, seed 4
       missed clk_codec on a decoder read address routed across the die and
       back, and clk_out_cl had 4% margin on seed 4.
     - Local reset copies for every bank controller, frame store and
       codec-SRAM reset synchronizer, a registered decoder staging address,
       an early overlay line-buffer read with a registered word.
     - runs/pnr-closure4.md (seeds 1 to 3 pass), unit tests, domain_resets
       and store_reset, and the release place and route (clk_sram met on all
       four seeds, runs/pnr-release-a3e137d.md and
       runs/pnr-release-bcc8a1c.md). make formal-compositor
       proves the early line-buffer read equivalent to the previous
       compositor (k-induction, PPC 2 and 1, runs/formal-compositor.md), and
       a copy without the merge fails it at step 19. make ooc-mem failed in the
       release run of a3e137d, clk_sram at 169.26 MHz against its 175 MHz
       (runs/release-1.0.md). With the registered CRC event merge and FIFO
       flags of bcc8a1c it passes in the release run of that tree at 176.12
       MHz on seed 1, the only seed of the target; a side run of seed 2
       before the commit missed at 170.62 MHz on a write FIFO's output stage
       (runs/release-1.0-bcc8a1c.md, runs/ooc-mem.md).
   * - R-07
     - medium
     - The primitive models chose the IDDRX71B and ODDRX71B bit order,
       ALIGNWD, the PLL phase step, the DELAYF tap and CLKDIVF behaviour, and
       none was checked against the vendor's documents.
     - Each choice compared with the vendor's documents and the toolchain's
       files (Primitive models chapter). What they leave open is found at run
       time by training or listed for bring-up.
     - Primitive models chapter and its toolchain runs.
   * - RV-01
     - high
     - A lane drifting to a bit error rate of 1e-7 fails the CRC of 38% of
       frames, while the pattern at the working tap sees its first error only
       after about 1,500 frames.
     - Each swept lane is probed at its working tap plus and minus a guard of
       10 taps, both sides on every record line at full size and one side,
       alternating, on the CI raster, and the working tap moves a step away
       from a failing probe. The CI raster then follows at most 12.5 ps of
       drift a frame.
     - rx_lane_drift (release): a lane drifted to +1.56 ns, followed by its
       tap, no CRC cause after centring. Unit bench skew_budget: 320 ps of
       drift over 40 frames, every verdict good.
   * - RV-02
     - high
     - Lane 2 carries DE, VSYNC and HSYNC, so a sweep step on it cut the
       record line's DE and faulted the frame, and the frame CRC does not
       cover the pattern.
     - The pattern is on colour bits only, lanes 2 and 3 keep their fast
       training taps, and pattern errors go to status registers, never to the
       verdict.
     - Unit benches with the sweep and probes running check every frame.
       rx_skew_budget and rx_lane_drift: every verdict good once the lanes
       are centred, live pixels exact.
   * - RV-03
     - high
     - The cheapest sweep needs about 1,664 cycles against 957 in one record
       line (61 on the CI raster), so gating live on it would delay the
       return to 16 CI frames.
     - Taps move only after the record fields and return before the next
       picture line, the sweep is no part of aligned or the verdict, and the
       picked offsets are kept through a loss of lock.
     - rx_clock_loss_sweep (release): both panels live again after exactly
       five good verdicts with the sweep running. Its HUD lanes_centred
       check failed until an end of the tap range counted only on a compared
       beat (C-03), and it passes in the release with no known misses. In
       rx_lane_drift live came before the lanes were centred.
   * - RV-04
     - high
     - BOOTADDR acts only at the next PROGRAMN or REFRESH, and the device boots
       the golden image at address 0, so after a power cycle nothing starts
       the update, and an image that rebooted itself would loop on a
       half-written update.
     - A guarded reboot request (the key written twice with nothing between)
       drives PROGRAMN through cfg_program_n (an assumed board connection).
       The USERCODE is readable, the golden image never reboots itself, and
       the Interface chapter gives the start, the fallback and the power
       cycle rule.
     - Control unit test (27 checks), top-level scenario golden_reboot
       (release). A scratch copy of the supervisor that takes a single key as
       the request failed the control unit test (281 passed, 8 failed,
       Control chapter), and the pack check fails on the configuration packed
       with USERCODE 0 (runs/pack-multiboot.md). Neither is a row of the
       planted-fault table.
   * - RV-05
     - medium
     - Bank B's 42 pins include T3, which has no I/O register, so only 41 can
       be registered, and bank A's list added to 49, not 51.
     - T3 carries only OE#, held low from the fabric, as the one unregistered
       SRAM pin. Both banks recounted (51 and 42) with CE1#, CE2 and CE3#
       named.
     - The pin check's T3 rule and bank-capacity rule, and the count table
       of the pin plan.

Cases found at the closure of release 1.0
-----------------------------------------

The release scenario list and the receiver benches of the release 1.0 tree
showed the cases below. Each was fixed before the release run of aa0f275,
except C-07 and the status reads of C-06, which were added after the release
run of a3e137d and change checks only.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C-01
     - high
     - Lanes 2 and 3 of link A or the HUD drawn in opposite directions (HUD
       1.15 ns either side of their middle) have a common eye narrower than
       half a bit. The training tried only two PLL phases half a bit apart,
       so the HUD of record_bad aligned at 604.3 us and went live only after
       the fault, and lanes at 1.29 ns never aligned.
     - After seven failed slips the PLL phase moves to the next of all 16
       phases of a bit in bit-reversed order, whose first two are the old
       ones.
     - record_bad and clock_loss_blanking (release list), train_budget and
       train_hud (make unit-rx-budget), which align at the exact ends of the
       derived budget and keep the alignment (runs/rx-training-closure.md;
       all four pass in the release run of bcc8a1c,
       runs/release-1.0-bcc8a1c.md).
   * - C-02
     - high
     - A blanking line tests lane 2 alone, because lane 3 bit 6 fails only
       next to changing picture bits. Edge-search steps made in vertical
       blanking centred link A outside the common eye of lanes 2 and 3, and
       the HUD of clock_loss_blanking dropped alignment 8 to 21 us after each
       training with no fault on the link.
     - A training check counts a passing line only when DE was high on it.
       Training can take one vertical blanking longer per link.
     - clock_loss_blanking and clock_loss_end (release list), the receiver
       unit benches with the limit of 120 line times plus one vertical
       blanking per link (runs/rx-training-closure.md).
   * - C-03
     - high
     - HUD lanes 0 and 1 at 1.23 ns either side of the PLL phase. The ramp of
       lane 1 reached tap 127 in the last cycles of a record line, before a
       beat there was compared, and the first sweep restarted and threw away
       its lower edge every time, so lanes_centred never rose.
     - An end of the tap range counts only on a compared beat there.
     - rx_clock_loss_sweep (release list), tb_rx +budget_hud +half_budget
       (make unit-rx-budget), which failed before the fix
       (runs/rx-sweep-restart.md).
   * - C-04
     - medium
     - The upward ramp of the first sweep crossed again every tap already
       seen to pass, and the first sweep took eleven record lines on the CI
       rasters.
     - When the downward ramp ends the lane moves to a guard below the
       highest passing tap and the upward ramp resumes there.
     - Cluster unit bench, 482.1 line times (8.0 frames) from aligned to
       centred against 662.1 (runs/rx-sweep-restart.md).
   * - C-05
     - medium
     - The testbench judged frames only after lanes_centred, so no frame of
       the first eleven CI frames was judged. sram_corrupt failed with no
       last good frame to corrupt, and a design fault that corrupts a lane 0
       bit before centring passed.
     - A panel is judged from alignment when every lane 0 and 1 lies within
       the derived clean offset of its fast-training point (Verification
       chapter, Judged frames), and from lanes_centred otherwise.
     - sram_corrupt (release list), the planted lane 0 fault caught by
       counters_repeat, a clean offset raised to 3 ns failing rx_skew_budget
       (runs/tb-judged-frames.md).
   * - C-06
     - low
     - A reversed bit order or a swap of lanes 0 and 1 on a board showed over
       SPI only as a rising pattern error count, which does not tell the two
       apart or from a lane off its eye.
     - The receivers' sticky pattern_fault bits are read in CL_STATUS and
       HUD_STATUS bits 16 to 18, each bit synchronized on its own.
     - Control unit test, nine checks, seen to fail with the bits or the
       panels swapped. rx_bit_order and rx_lane_swap (CI) read both status
       registers over SPI, clear before the first record line and with bit
       17 or bit 18 set at the end, and fail with the two expected values
       exchanged.
   * - C-07
     - medium
     - The alignment check of train_budget and train_hud compared the count
       of alignment losses with a variable that the good-frame task also
       used for the verdict count, so both benches failed with no loss of
       alignment, and lanes 2 and 3 were reported to miss the exact ends of
       their budget.
     - The check keeps the count of losses in a variable of its own and
       prints the number of losses in the 14 frames after training.
     - train_budget and train_hud (make unit-rx-budget) pass with no loss.
       A scratch copy that moves lane 2 of the HUD 0.7 ns further after
       training lost alignment and failed the check
       (runs/rx-training-closure.md).

Findings on the release 1.1 revision
------------------------------------

The limp-home revision of the plan was checked in the same way before its
RTL, and its three faults (LH-01 to LH-03) were fixed in the plan. LH-04 and
LH-05 were found while the limp-home RTL was built, LH-04 by the Murphi model
of the limp-home ownership and LH-05 by reading the RTL against its chapters,
and both were fixed in the RTL before the top-level scenarios ran. U-08 to
U-10 were found by reading release 1.0 (bcc8a1c). No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LH-01
     - medium
     - With one limp-home buffer, a reload while the frame is shown cleared
       its valid flag, so the panel was black for the whole load (2.78 s
       cluster, 1.23 s HUD), and a reload that then failed left the old
       picture partly overwritten and the panel black.
     - Two limp-home buffers per panel, with buffer codes 2 and 3 in a
       two-bit code of the line CRC seed. A load writes the buffer that is
       not valid, and the commit swaps them.
     - Control unit test (reload into buffer 1 beside a latched buffer 0, the
       swap at the commit, an overrun that keeps buffer 1). Murphi model
       mutant start-targets-valid. Top-level scenarios limp_reload and
       limp_causes (release list).
   * - LH-02
     - low
     - A short loss of lock of the upper-right PLL during good live video
       reset the SRAM domain, discarded the last good frame and left the
       limp-home valid flag set, so the next boundary showed the limp-home
       frame for a frame or two although good frames had arrived since
       power-up.
     - A sticky committed-since-power-up bit per panel, set by the first
       commit and cleared only by a control reset, gates the limp-home level
       at the latch, so after a commit an SRAM reset gives black.
     - Top-level scenarios limp_sram_black and limp_powerup (release list).
       Murphi model mutants latch-ignores-committed and
       sram-reset-clears-committed.
   * - LH-03
     - low
     - A control reset was listed as a load failure with a cause bit, but the
       control reset clears every control register, the cause bit included,
       so that cause could never be read.
     - A control reset returns the loader to idle with every limp-home field
       at its reset value, which the controller reads as no frame valid and
       no load running.
     - Control unit test (a control reset in a load, LH_STATUS read in the
       first cycle after it reads zero). Top-level scenario limp_resets
       (release list).
   * - LH-04
     - medium
     - The first RTL set the committed-since-power-up bit in the control
       clock from the commit pulse of the frame store. The pulse crossing
       drops a pulse while it sees the source reset, so an SRAM reset in the
       first control clocks after the first commit since power-up lost the
       bit, and the limp-home frame came back after a good frame until the
       next commit (Murphi trace: load and commit, good commit, SRAM reset,
       boundary latches the limp-home buffer).
     - The bit is kept in the SRAM clock beside the latch, set by the frame
       store's commit, cleared only by the control reset synchronized into
       the SRAM clock, and it gates the limp-home level there. LH_STATUS
       shows a synchronized copy.
     - Murphi model of the limp-home ownership (make model), its mutants
       sram-reset-clears-committed and latch-gate-from-status.
   * - LH-05
     - low
     - The latch report crosses to the control clock as two bits, each
       synchronized alone. A boundary that changes both (a good commit that
       takes the latch from a limp-home buffer to a stored frame) could show
       the pair torn for one control clock, drop free for that clock and fail
       a data byte of a running load as not free.
     - Free holds from its first setting until the load ends, because the
       target is not valid and no boundary can latch it again.
     - Control unit test (a torn report pair after free leaves free set).
   * - U-08
     - medium
     - Rows 1 and 2 of the planted-fault table were marked equivalent and no
       row was drawn in place of either, so five rows were active, and the
       whole table was in no release target and last ran on the RTL of
       a3e137d.
     - Two rows drawn in their place from every RTL file and two from the
       limp-home lines (rows 8 to 11, a draw restricted to the lines added
       since bcc8a1c), and make faults is a release target.
     - make faults (release list); the first run of rows 8 to 11
       (runs/faults-draw.md).
   * - U-09
     - medium
     - make ooc-mem ran one seed and passed with 0.6% to spare, a run of seed
       2 missed at 170.62 MHz on a write FIFO output stage, and clk_sram kept
       6.1% on the device, where the loader adds a client to the arbiter.
     - The write FIFO output stage takes the DP16KD output register, and its
       fetch pointer is loaded from a precomputed increment. make ooc-mem runs
       four seeds and reports all four.
     - make ooc-mem, four seeds pass at 186.92 to 202.96 MHz against 175
       (runs/ooc-mem-outreg.md). make pnr-seeds (release list).
   * - U-10
     - low
     - Nothing in the design was known to detect an in-phase forwarded SRAM
       clock, which fails address hold by 0.60 ns.
     - A hold failure on the address corrupts stored lines, which the
       readback line CRCs count in the retry and fail counters.
     - Top-level scenario sram_phase (release list), with the SRAM model's
       clock phase reversed and the counters read over SPI.

Findings on the release 1.2 revision
------------------------------------

The bring-up and production test revision of the plan was checked in the
same way before its RTL, against the requirements, the whole plan and the
reference manual of release 1.1, and its five faults (BT-01 to BT-05) were
fixed in the plan. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BT-01
     - high
     - The cluster showed buffer 1 or a limp-home buffer in hold when a
       test of bank A started at output line 200. No fetch was in flight
       between two line fetches, so the test took the bank while the latch
       still held that buffer until the next boundary. The first march
       element overwrote it, and lines 202 to 719 waited or failed their CRC
       twice and were concealed.
     - Entry clears the last good frames and the limp-home show levels,
       then waits for the next boundary of both panels and for every write
       and fetch of the bank to retire before the engine gets the bank. A
       fetch that still arrives is answered as a failed line without using
       the bus.
     - Scenarios board_test_entry_hold and board_test_entry_limp (test
       started mid-frame while the panels show held frames, then limp-home
       frames, no test write to a latched buffer, hold black from a
       boundary). Murphi model board_test (make model) of the test's
       ownership, whose mutant of a hand-over before the boundaries fails.
   * - BT-02
     - high
     - Line 719 of frame n had been written and its verdict was about a line
       away when a test started. The verdict was taken after the test and
       committed frame n, whose buffer then held test data. Every line
       failed twice with the least decode margin, hold showed concealment,
       and the committed-since-power-up bit kept a reloaded limp-home frame
       off the panel.
     - Entry closes the open frame without a commit, as a codec reset does.
       The encoders drop lines until the first line 0 after the test, and a
       commit needs a frame that started after the test ended.
     - Scenario board_test_entry_verdict (test started between the last
       line and the verdict, that frame not committed, the next whole frame
       committed).
   * - BT-03
     - medium
     - On bank B the parity pins are pulled down, the byte write enables
       tied low and 16 data pins face 21 address bits, so walking ones over
       18 bits, the byte write check and address-unique data could not run
       there. Bank A's parity pins had no input register and its BW# were
       fixed levels.
     - A fault list per bank. Both banks cover the address lines, the wired
       data lines, CE1#, WE# and write data hold. Bank A adds parity, with
       input registers on its parity pins, and BWa# and BWb# driven by the
       controller. Bank B's strapped pins are listed as beyond reach.
       Address-unique data is written in two passes, L(a) with the low and
       H(a) with the high five address bits.
     - Scenarios board_test_faults_a, board_test_faults_b and the five
       board_test_sweep scenarios, with each fault class of each bank
       planted in the SRAM model. Full-bank runs of make mem-bt-full.
   * - BT-04
     - medium
     - With links A and B of the cluster exchanged, or lane i of A with lane
       i of B, the 40-pixel bands of the bit-identification pattern held
       equal even and odd pixels, so the picture did not change. The
       signature, taken before the serializer, could not see it either.
     - In that pattern link B (the odd columns) carries the complement of
       link A, so a link or lane pair exchange inverts bits on the panel.
     - make unit-bringup (the pattern with each of 25 lane reversals, lane
       exchanges, lane pair exchanges and link exchanges differs from the
       correct picture, and without the complement the 5 link and lane pair
       exchanges do not).
   * - BT-05
     - medium
     - The plan capped the device at 90% while its budget table still held
       the first estimate of 50,900 LUT4 (61%). Release 1.0 routed at 71,245
       (85%) and release 1.1 added about 450, so about 3,600 remained, and
       the plan asked for four seeds with clk_codec at 2.2% on seed 4.
     - The budget is restated from the routed count, about 3,000 LUT4 for
       the three functions, split per function and counted as each is
       written. Closure is on the committed seed and at least one of three
       others, all four reported. The codec reset is replicated per region
       before the new logic is placed.
     - make unit-size with the per-function allowances. make pnr-seeds
       (release list).
