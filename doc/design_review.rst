Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. Every fault below was fixed
in the plan before the units were designed, and no requirement was eased. The
last column names the test or run that covers the case. All 26 top-level
scenarios of the release list passed in their last run on the CI rasters, on
the tree of 45b3b8d (runs/tb-release-list.md), and the unit tests, the Murphi
model, the quality run and the CI scenarios named here pass.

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
     - Frame store Murphi model (make model). Top-level scenarios crc_hold_return (CI), steady_commit (release) and full_raster_crc (full size, release). The slewing case, in which a commit after a boundary makes the writer skip one frame, is specified in the Memory chapter.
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
     - 40 signals per SRAM, with the other controls strapped on the board as an
       assumed board requirement.
     - Pin check in unit-flow (every port has a pin and I/O standard, one VCCIO per bank, T3 and the configuration pins unused), and the I/O-logic packing check in unit-mem.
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
     - Out-of-context timing of the decoder inside a registered harness (runs/ooc-codec-closure.md: 142.17 to 155.64 MHz on four seeds at widths 480 and 640, against 140 MHz), the complete place and route (runs/pnr-closure2.md) and the model's deadline report (runs/quality-tuned.md).

Cases found later
-----------------

A second reading of the plan against the requirements gave the cases below.
Each was settled in the specification and the model before the unit was built.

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
