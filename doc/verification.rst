Verification
============

The top-level testbench drives bridge_top with the CI rasters (CI_RASTER = 1)
at its pins. Serialized frames enter on the three LVDS input links, two
SRAM models answer the bank controllers, an SPI master places telltales and
loads limp-home frames, and panel receivers rebuild every output frame. A scoreboard predicts every output
pixel from what the sources sent, the C++ codec model and the telltale writes,
and it checks the output timing and the mode rules of the specification
(Cluster display bridge specification, Faults and modes). The testbench is
written in C++ around a Verilator model and lives in tb/top. The RTL and the
ECP5 primitive models in sim/ecp5 are simulated as they are, including the
PLLs, so every clock of the design is derived from the testbench's oscillator
and link clocks.

Testbench architecture
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Component
     - Behaviour
   * - LVDS sources (lvds.h)
     - One per panel, the cluster source driving links A and B. Seven bits per
       link clock, bit 6 first, VESA 24-bit mapping, clock lane 1100011, at
       46.8 MHz (cluster) and 42.0 MHz (HUD). Every data lane has a fixed
       skew, drawn by seed within the figures that the fast training meets
       (0.8 ns from the middle of lanes 2 and 3 on cluster link A, 1.25 ns on
       the HUD, link B within its budget against its clock lane, which is a
       further 0.3 bit late), or set by a scenario up to and beyond the
       budgets of the Receiver chapter (skew_budget_ns in lvds.h). Every edge
       has a Gaussian jitter of 15 ps r.m.s. clipped at three sigma.
       The link clock frequency is the nominal one with a fixed offset and a
       slow sinusoidal drift, kept within 100 ppm in total. Each frame carries
       its record line (sync word, counter, CRC-32, CRC-16, and the training
       pattern from beat 8 / PPC on each link). Per frame, a
       scenario can corrupt the CRC-32 or the record, set the counter, repeat
       counters, shorten a line by one beat, drop DE lines, stop the link clock
       at any beat for a given time, or stop the video while the clock runs.
   * - SRAM models (sram_model.h)
     - 2M x 16 data words each, pipelined ZBT behaviour (read data and write
       data two edges after the command). The model checks setup and hold of
       CE#, WE#, the address and write data at every rising edge of the
       forwarded clock, flags any instant at which the FPGA and the SRAM drive
       DQ together, and flags an FPGA drive at the edge that starts or ends a
       read data cycle. Read data is driven between clock-to-out and output
       hold, with a scrambled value outside that window and on a floating bus.
       A chosen stored word can be corrupted on every read. With sram_phase
       in, the models take their edges from the falling edge of the
       forwarded clock pin, as with an SRAM clock in phase, and an address
       bit that changes within its hold time is captured at random. The bus
       checks are then printed rather than failed, and the stored pictures
       are not compared.
   * - SPI master (spi_master.h)
     - Mode 0 at 4 MHz, command 0x02 write and 0x03 read, 24-bit address, one
       turnaround byte before read data. It writes icons and slots, reads
       the status registers and loads limp-home frames (Limp-home loads
       below).
   * - Panel receivers (panel_rx.h)
     - Find the word boundary from the falling edge of the clock lane, sample
       each bit at its centre, pair the cluster link A and B words, and rebuild
       frames from DE. They measure each line's width and start, the HSYNC
       periods, the vertical total and the time at which line VA+7 starts.
   * - Scoreboard (scoreboard.h)
     - Per panel. It derives the verdict that the receiver should give for
       every sent frame, the faults, the frame store's last good frame and
       limp-home picture (Commit prediction below) and the expected overlay,
       and it classifies each output frame as live, hold, limp-home or black
       by matching every pixel.
   * - Harness (tb_main.cpp, tb_top.sv)
     - Merges the testbench's own event times with the Verilator model's
       timing queue at 1 ps resolution, reads a scenario file, and prints one
       PASS or FAIL line per scenario and a closing line "N passed, M
       failed". The runner (run_scenarios.py) fails a scenario of the file
       that printed no line, and a run that exits with an error or a time-out.
       It also fails a scenario whose log holds an ERROR line of the
       design's own simulation checks in mem_panel_codec (a decoder start on
       a busy line, a fetch out of order), so a late decode fails every
       scenario whatever its pixels show.
       tb_top.sv forces the input of one domain's reset synchronizer
       so that each domain can be reset alone, and probes the domain resets,
       the commit pulses with the committed buffer, the decoder latch, sv_hold,
       the verdicts, aligned and ot_locked inside bridge_top. The probed
       verdicts are printed for diagnosis and are not compared. Flip-flops
       and block RAMs start at zero, as after configuration, unless the
       scenario asks for random values.

The component self-test (tb-selftest) runs without the design. It loops each
source into a panel receiver with drift, jitter, skew and a clock stop and
compares every pixel and the record fields, checks the CRC definitions against
their standard check values, runs legal and illegal SRAM cycle scripts, decodes
the SPI master's bits, and runs the codec model and the blend rule. Its store
prediction cases feed a scoreboard with made-up frames, boundaries and resets
and check the predicted frames and the comparison with made-up commits. Its
limp-home cases check the load stream of the host command's library against
the stored-frame records and the limp-home rule of the prediction.
``tb_selftest --without verdict`` (or latched, reset, window, limp, sticky)
switches one rule of the prediction off, and the case of that rule must then
fail.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Live pixels
     - A live output frame shows the input frame whose line 0 started last
       before output line 0, with the overlay. A picture line that the source
       did not deliver whole must show the decoded line of the latched last
       good frame instead.
   * - Hold pixels
     - A hold frame shows a decoded last good frame with the overlay. The
       expected picture is made by encoding the stored frame slice by slice
       with encode_line and decoding it with decode_line of the codec model,
       with conceal_line on a corrupted line. Black is expected only where the
       commit prediction has no frame latched.
   * - Last good frame
     - The decoded lines of an output frame show a frame that the commit
       prediction allows when the frame starts, or black where it allows no
       latched frame. A hold line scanned from two lines before a codec or
       SRAM reset to 1.2 frame periods after it may be black.
   * - Overlay
     - Slot writes take effect at the end of the CFG word transfer. A write
       that ended two lines and 4 us before output line 0 must show on every
       line of that frame. Later writes may show from any line on, in order.
       On the CI rasters a line lasts 96 (cluster) or 128 (HUD) clocks, too
       short for more than three or five covering slots (Control chapter), and
       a render that is not done when its line starts is shown as far as it
       got and raises the compositor's overrun pulse. An output line that
       starts within half a line of an overrun pulse (tt_cl_overrun or
       tt_hud_overrun, probed inside bridge_top) may show the slots below
       some slot k whole, slot k from its left edge up to any column and no
       slot above k. On the full rasters every overrun pulse fails the run.
   * - Output timing
     - Exactly VA picture lines of HA pixels, line starts exactly HT pixels
       apart, every HSYNC period HT pixels except one shorter line a frame,
       a VSYNC pulse in every frame, and a vertical total from VA+10 to
       VT+VT/5 lines, the panel range of the Output chapter (730 to 900 and
       490 to 600 at full size, 42 to 72 and 42 to 67 in the CI rasters).
   * - Entry to hold
     - A live frame needs five good verdicts after the last fault that came
       before the previous boundary. After a CRC, record or counter fault, the
       frame after the next boundary must be hold when the verdict came two
       lines or more before that boundary.
   * - Return to live
     - Once five good verdicts have arrived after the last fault, a frame
       decided more than two frame periods later must be live. After a lost
       clock, a receiver, control or output reset and at power-up, five more
       frame periods are allowed for the raster lock.
   * - Latency
     - Every line of every live frame starts at the output pins at most four
       input line periods after the same line at the input pins.
   * - SRAM bus
     - No setup or hold violation and no contention in the whole run.
   * - Commits
     - Every commit pulse (cl_st_commit or hud_st_commit, probed inside
       bridge_top) lies in the commit window of an input frame, and the frame
       and the buffer it makes the last good one (lgf_buf) are among the
       predicted outcomes. A frame that the prediction commits in every branch
       must have a pulse in its window. Every decoder latch (the frame store's
       latch input) lies in the window of a boundary, and a run without a
       latch fails. The netlist build has no frame store hierarchy, so there
       the buffer and the latch are not probed. With a
       commits command, each good input frame in the window also has a pulse
       from two lines before to six lines after its record line ends.
   * - Limp-home picture
     - A frame for which the prediction latches a limp-home buffer shows the
       model's decode of the stream loaded into that buffer, bit for bit,
       with the overlay.
   * - Limp-home status
     - Every LH_STATUS read equals the testbench's own record of the loads
       and resets in loading, panel, target, the cause bits and the valid bit
       and index of both panels. A read that overlaps a control or SRAM reset
       is logged and not compared. A poll that starts more than 20 us after
       the commit write must show loading and committing clear.
   * - Limp-home words
     - After a good commit every word of the stream is in the SRAM models at
       its address in the target buffer (Memory chapter, Address map).

The receiver's training time after a link start is not specified. The
testbench therefore reads the receiver's aligned level through an internal
probe, and a frame counts as certainly good or bad only when the receiver was
ready (Judged frames below) from the VSYNC before the previous frame's line 0
to the frame's record line. The framer starts a frame at the first DE rise after a VSYNC and
charges the first frame after alignment with a timing cause (Receiver
chapter, Framing), so the previous frame must have been framed too.
Other frames may be good or bad, and they neither start nor end a count of
good verdicts on their own. The probe only decides which frames these rules
rely on, and the require lines of each scenario fail when the receiver never
aligns. Every edge of the codec and SRAM domain resets, the release after
power-up included, is treated as a store reset. After an output domain reset,
no fault is assumed, and the return to live may take the lock time of five
frames. Only the output frame in progress when the reset asserts is exempt
from the checks; the restarted raster's frames are checked, so its hold frame
is seen.

A picture line that ends after a link failure inside its frame counts as not
delivered, where a line ends one line period after its start. A line sent
whole whose active part ended before the failure, less than a line before it,
may be shown live, live falling back to decoded from any beat on, or decoded.
A picture line that was delivered whole but is being scanned within
two lines of a link failure (clock stop, frame timeout, receiver or control
reset) may fall back to the decoded line from any beat on. A line one beat
short may be shown live with any value in its last beat, or decoded. The Output chapter (Resets)
clears the line store's tags on a receiver reset, so such a line is no longer
readable although the specification's ls_line_ok would still hold for it.

Judged frames
-------------

A judged frame has a certain verdict, so the mode rules, the commit
prediction and the frame that the corrupt command picks rely on it. A receiver
is ready while its aligned probe is high and, on a panel whose lanes 0 and 1
may read wrong bits before the first sweep ends, while lanes_centred is high
as well. Until that sweep ends (about eleven frames on the CI rasters), lanes 0
and 1 are sampled where the fast training leaves them. On cluster link A and
the HUD that is the PLL phase trained on the middle of lanes 2 and 3, with
every DELAYF at 64 taps. On link B it is the clock lane's tap, which lanes 0
and 1 share (Receiver chapter, Training). The working tap of a clean lane
moves during the sweep only to taps a guard inside those that passed the
pattern (Receiver chapter, First sweep), so the design must keep it clean,
and a wrong bit there fails the run. The testbench draws every
skew itself, so it can tell before the run whether a lane is clean there.

A lane 0 or 1 whose eye centre lies d from the reference of the sampling
point reads clean bits when no edge of its bit comes within the aperture of
the sampling edge, which holds for every bit when::

   |d| <= D = UI/2 - A/2 - 2 (Jd + Jc) - S

.. list-table:: Terms of the clean offset D
   :header-rows: 1
   :widths: 15 85

   * - Term
     - Value and reason
   * - UI
     - Bit period, 3,052.5 ps (cluster) and 3,401.4 ps (HUD).
   * - A/2
     - 100 ps. The IDDR71B model in sim/ecp5 returns a random bit when its
       input changed within 100 ps either side of the edge clock.
   * - Jd
     - 45 ps, the peak edge jitter of the data lane (three times the source's
       r.m.s. jitter, at which it is clipped).
   * - Jc
     - 45 ps, the peak jitter of the sampling edge. The PLL model moves its
       phase half way toward each reference edge, so its output follows a
       weighted mean of the clock lane's jittered edges and stays within
       their peak.
   * - S
     - Step of the fast training's search. On link A and the HUD a PLL phase
       step of UI/16 (190.8 and 212.6 ps), on link B the 8-tap step of the
       clock lane sweep (200 ps).

The fast training places its point within S + Jd + Jc of the middle of the eye
it searched. On link A and the HUD each halving search ends on a passing step
next to a failing one, and the middle of the two passing steps is rounded down
to a whole step, which together give up to S. A step is judged on one line,
so a step in the band where the aperture catches only some of the jittered
edges can pass by chance. That band is 2 (Jd + Jc) wide on each side and can
move the middle by Jd + Jc. On link B the sweep marks each edge at the first
step that fails, and the pick lies on the middle of the two edges or half a
step from it, which gives the same bound. The clean half eye at the point
itself is UI/2 - A/2 - (Jd + Jc), and D is that less the placement error.

.. list-table:: Clean offset of lanes 0 and 1 at the fast-training point
   :header-rows: 1

   * - Link
     - Reference of d
     - D
   * - cluster link A
     - middle of lanes 2 and 3
     - 1,526.3 - 100 - 180 - 190.8 = 1,055 ps
   * - cluster link B
     - link B clock lane
     - 1,526.3 - 100 - 180 - 200 = 1,046 ps
   * - HUD
     - middle of lanes 2 and 3
     - 1,700.7 - 100 - 180 - 212.6 = 1,208 ps

The Receiver chapter's figure of about 1.3 ns (First sweep time) leaves out
the sampling edge's jitter and takes half a step as the placement error. The
testbench uses the smaller D above, so a frame that could read a wrong bit is
never judged early. Terms below a picosecond are left out, such as the PLL's
tracking lag under the drifting link clock.

A panel is judged from alignment when every lane 0 and 1 of each of its links
lies within D of its reference, and from lanes_centred otherwise. The offsets
are the skews that the source drew, with lane_skew applied. A lane_drift
moves a lane after the point was set, and alignment can come at any frame, so
d is then the largest distance between the lane at one frame and its
reference at any frame of the run. A wiring fault (lane_swap, bit_reverse) or
beyond_budget on a panel always selects lanes_centred. Where the training
status is not probed (the netlist build), frames are judged from alignment.
Each log names the rule of each panel with every offset against D, for example
"cl frames judged from alignment, lanes 0 and 1 from their fast-training point
against the clean offset in ns: link A lane 0 0.30/1.06, ...". The mark
"(beyond)" follows every lane of a link that selects lanes_centred, for its
offset or for a wiring fault or beyond_budget.

Commit prediction
-----------------

The scoreboard keeps a model of each panel's frame store and feeds it only
with what the testbench itself drove or saw at the pins: the frames that the
source sent, with the verdict conditions above, the boundaries that the panel
receiver measures at output line VA+7, the edges of the codec, SRAM,
output and control domain resets, and the limp-home commits that its SPI
master sent. The model applies the commit rule of the Memory chapter (Buffer
ownership and commit):

- A frame opens at its line 0 in the buffer that is not the last good one
  (buffer 0 when there is none), and it is stored only when the decoders have
  not latched that buffer.
- A stored frame with a good verdict is committed, and becomes the last good
  frame, when no codec or SRAM reset came since its line 0. A line 0 that
  arrives during a store reset is dropped with its frame.
- Each boundary latches the last good frame for the next output frame, else
  the valid limp-home picture while no frame has been committed since the
  last control reset, else nothing. It latches nothing while the codec or
  SRAM domain is in reset.
- A good limp-home commit makes its target the panel's valid limp-home
  picture. Every commit of a frame sets the panel's committed-since-power-up
  bit, and a control reset clears that bit and the valid picture. An SRAM
  reset leaves both (Specification, Hold picture).
- A codec reset closes the open frame and clears the latch. An SRAM reset
  also clears the last good frame. After either, and after an output reset,
  the decoded lines are black until the next boundary.
- An output reset restarts the raster at blanking line VA (Top level chapter,
  Reset plan), so its first boundary comes seven lines after the release, before
  any line that the panel receiver can count from. The scoreboard adds that
  boundary, and drops a boundary that the receiver counted across an output
  reset.

Each event takes effect at one instant of its window. Where windows overlap,
every order of the events is kept as a branch, so the prediction is a set of
frames. When an output frame matches, the branches whose frame it does not
show are dropped. Outside the windows below the prediction is a single frame.

.. list-table:: Windows of the commit prediction
   :header-rows: 1
   :widths: 22 30 48

   * - Event
     - Window
     - Rule that allows it
   * - line 0 take, which opens the frame
     - end of the active part of input line 0 to two lines after its start
     - The writer starts a frame with the record of its line 0, which exists
       once the line has been received and coded, and a slice line is coded
       in less than one line time (Codec chapter).
   * - commit
     - end of the active part of the record line to one line after the
       record line ends
     - The verdict is issued at the end of the record line. A commit comes at
       least five lines before a locked boundary, which starts at least 6.1
       lines after the record line ends (Specification, Raster lock).
   * - decoder latch
     - a quarter line either side of the start of output line VA+7 at the
       pins
     - The frame store latches at the boundary. The window covers the output
       pipeline to the pins and the crossings into the SRAM clock. The
       release list measured -0.04 to +0.07 lines.
   * - codec, SRAM and output reset edges
     - 0.05 line after the edge of the domain reset
     - The frame store sees the codec reset through its synchronizer.
   * - limp-home commit
     - end of the commit write to 20 us after it
     - The commit waits until both loader FIFOs have drained before it
       checks the count and the CRC-32 (Control interface chapter, Load
       protocol).
   * - verdict of a frame that is not judged
     - good or bad
     - The training time is not specified (Judged frames).
   * - verdict of a frame whose period check spans a control reset
     - good or bad
     - The reference time of the period check restarts from zero at the
       release of rst_ctrl (Interface chapter, Unit ports).

The design's commit pulses, committed buffers and latches are compared with
the prediction after it is made, and are never used to make it. The model
leaves out the writer's skip of a frame whose line 0 finds a write FIFO still
holding a record, which needs an overflowing FIFO. Commits of the last output
frame period of a run are not compared.

Limp-home loads
---------------

The testbench loads a limp-home frame as the safety controller does (Control
interface chapter, Load protocol). It writes a start to LH_COMMAND, polls
LH_STATUS until free, sends the stream in write transactions to the LH_DATA
window at 4 MHz SCK with status reads between them, writes LH_CRC and the
commit, and polls until loading clears. The stream and its CRC-32 come from
the host command's library (model/limp.h), encoded for the target index that
the start reported. The test picture (make_limp_picture in common.h) is made
of tiles, a ramp and a white border, so it cannot be mistaken for an input
frame. The expected limp-home picture is the model's decode of the stream.

On the CI rasters a limp-home buffer holds 1,088 (cluster) or 544 (HUD) words
a bank, so a stream is 4,352 or 2,176 bytes and takes at least 8.7 or 4.4 ms
at 4 MHz SCK. The
full-size load path is checked outside this testbench (Limp-home frame outside
the top level below).

Bring-up and production test
----------------------------

The testbench drives the three functions of release 1.2 over SPI as a
production test station would, and checks them against its own models.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - Action and check
   * - pattern
     - Writes a panel's colour and selection, at a time or right after the
       panel's next output boundary. The scoreboard predicts the pattern
       frames from the model's pattern function (model/bringup.h) with the
       telltales drawn over them, and keeps the mode rules running under the
       pattern. A write may take effect at the boundary that follows it by
       0.5 us before to 1.5 us after its last SCK edge.
   * - signature
     - Reads CL_SIGNATURE and CL_SIGNATURE_CRC (or the HUD pair) in one
       transaction and checks the set against the frame whose VSYNC came
       near the copy: the CRC against the scoreboard's own CRC-32 of the
       captured frame, the frame number counted from 0 after the output
       domain's reset, the source, drawn and complete. record=1 requires a
       live frame with no telltale and every line delivered and its CRC
       equal to the input record's, model=1 the model's pattern signature.
       sync=end with sweep=ns aims the reads across frame ends.
   * - board_test, bt_faults
     - Plants one SRAM fault (or none), starts the test with the key, polls
       BT_STATUS and reads the four result registers of each bank, then
       removes the fault. The expected error count and first failure come
       from the testbench's own march of the Specification chapter (Board
       test) with 10 address bits on the CI rasters, driven through the SRAM
       model's pin behaviour. bt_faults chains one test per fault of a class.
   * - bt_command, bt_status, commit_of
     - Raw command words and status reads, and whether a given input frame
       was committed.

Two checks run in every scenario: no SRAM write of any client lands in a
buffer that a decoder has latched (off in sram_phase_in, which moves
addresses on purpose), and an accepted board test start clears the last good
frames and the limp-home frames and drops the frames that start during the
test.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Scenarios
   * - bringup_pattern_ci (CI)
     - Bars and bit identification from a boundary, then solid and ramp,
       then off, over live video with telltales
   * - bringup_patterns
     - Every pattern in live and in hold with telltales and 5 acting as off;
       a CRC fault and the return to live under a pattern; an output reset
       keeping the pattern and a control reset clearing it
   * - bringup_signature_ci (CI)
     - Live frames equal to the records' CRCs on both panels, then a frame
       with a telltale drawn
   * - bringup_signatures
     - Live, telltale and hold frames; limp-home, black and pattern frames
       against the model; reads aimed across frame ends in 100 and 160 ns
       steps; the frame count after an output reset
   * - bringup_test_ci (CI)
     - Both banks on good SRAM models, then one fault on each bank
   * - bringup_test_banks
     - Each bank alone and both, a stop, refused starts and their causes, a
       running load failing and a load refused during a test
   * - bringup_test_faults, bringup_sweep_a_addr, _a_data, _b_addr,
       _b_data, _controls
     - A fault of every class on each bank, then all 236 faults one at a
       time, each with its predicted first failure
   * - bringup_test_entry
     - A mid-frame start while both panels hold their last good frames, the
       same with limp-home frames, and a start between a frame's last line
       and its verdict (BT-01, BT-02)
   * - bringup_test_resets
     - Each domain reset alone during a test, with a BT_STATUS read in the
       first control cycle after it ends
   * - bringup_test_live
     - Live video, telltales and record-equal signatures through two tests
   * - fault_catch_latch_code, fault_catch_crc_counters (CI)
     - A codec reset right after a commit, and the CRC counters around an
       SRAM reset, which catch planted-fault rows 11 and 9 at the top level

Scenarios
---------

Scenario files are in tests/cases/scenarios. A file holds one or more
scenarios, each started by a scenario line, and every line that does not parse
fails its scenario. Frame numbers count the frames of one source from 0, and
times are in microseconds after the sources start.

.. list-table:: Scenario commands
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Effect
   * - run_frames n, seed n, raster ci or full, random_init 1
     - Run length in cluster frame periods, random seed, raster build that
       the scenario needs, random rather than zero initial state
   * - ppm panel base [amplitude period_us], osc_ppm v, skew bits, jitter ps
     - Link clock offset and drift, oscillator offset, lane skew limit, jitter
   * - lane_skew panel link lane ns|budget|-budget|f*budget;
       lane_drift panel link lane ps_per_frame from_frame to_frame
     - One lane against the reference of its budget (lanes 2 and 3 of link A
       and the HUD against their clock lane, clock moves link B whole), and a
       step at every frame start from from_frame to to_frame - 1
   * - lane_swap panel link 0 1 frame; bit_reverse panel link lane frame;
       beyond_budget panel [frame]
     - Wiring faults on lanes 0 and 1 from a frame on (the scoreboard expects
       the picture and record as the receiver reads them), and a skew beyond
       every eye, after which no frame of the panel may be judged good
   * - pattern_errors panel least [most]; causes panel cause most;
       centred panel [rises]; return_after panel n; recentred panel link lane taps
     - pattern_error pulses, verdicts with a cause once lanes_centred is high,
       lanes_centred high at the end, exactly n good verdicts before each
       return to live, a lane's DELAYF tap moved by at least taps once centred
   * - crc_bad, record_bad panel frame; counter panel frame value; counters
       panel repeat k
     - Record faults and counter sequences
   * - short_line panel frame line [beats]; drop_lines panel frame line count
     - Timing faults; short_line cuts the given beats (one by default) from
       the end of a picture line and leaves DE low for the rest of it
   * - clock_stop panel frame line beat us; video_stop panel frame line us
     - Clock or video stop, then a new frame at line 0
   * - icon n rows pattern; slot panel slot x y icon rgb enable [us];
       slot_line panel slot x y icon rgb enable frame line;
       telltale_random panel count from_us to_us
     - Icon and slot writes over SPI, at a time, when the source reaches a
       line, or at random times
   * - reset domain us length_us [status load|idle]; corrupt panel slice
       line word us
     - Domain reset (ctrl, codec, sram, out_cl, out_hud, rx_cl, rx_hud) and
       SRAM word corruption. With status, an LH_STATUS read whose CS# falls
       in the first control cycle after the reset ends is checked against the
       record, no transfer starts during the reset, and one still running at
       its end fails the run. load or idle says whether a load must be running
       when the reset asserts
   * - spi_write us address value; reboot us; usercode_read us;
       status_read panel us mask value
     - A register write, the two reboot keys, a USERCODE read checked
       against rtl/top/release.vh, and a read of CL_STATUS or HUD_STATUS
       whose pattern_fault bits (18 to 16) under the mask must equal the
       value
   * - input panel off|us
     - The panel's source starts at that time, or never
   * - limp_load panel us|next [chunk=n] [reads=n] [picture=n] [fault=f]
       [expect=e] [sync=boundary]
     - A limp-home load at a time, or when the load before it ends, in data
       transfers of n bytes (256) with a status read after every n transfers
       (1), of the test picture of seed n. A fault (gap, repeat, overrun,
       early for data before free, short or crc) is placed half way with one
       transfer after it. expect gives the outcome where a reset decides it
       (ok, cleared or a cause name), and sync=boundary sends the commit right
       after an output boundary of the panel
   * - limp_status us mask value; crc_counters panel us retry_min retry_max
       fail_min fail_max
     - An LH_STATUS read whose bits under the mask must equal the value, and
       a read of the panel's CRC_RETRY and CRC_FAIL counters against a range
       each
   * - sram_phase in|inverted
     - SRAM models clocked in phase with the forwarded clock, or inverted as
       designed (SRAM models above)
   * - require panel what [n]; commits panel from_us to_us; latency panel lines
     - End-of-run requirements (live, hold, black, concealed, checked,
       return, telltales, limp for at least n frames showing a limp-home
       picture), the commit check and the latency limit

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Scenario
     - Content
     - Review item
     - Run
   * - live_pass
     - Start-up, live video with drifting clocks, one telltale per panel
     - DR-01
     - CI
   * - live_short_line
     - Short picture lines in live video at lines 0, 15 or 16 and VA-1, cut
       by one beat and by half a line, two in a frame, three frames a panel:
       each such frame is shown live (require short_live) with its missing
       beats from the decoded last good frame under the telltales, enters
       hold and returns to live
     -
     - CI
   * - crc_hold_return
     - CRC fault into hold on the decoded last good frame, return after five
       good frames
     - DR-03
     - CI
   * - clock_loss_mid
     - Link clock stopped in mid-frame, hold, return
     - DR-02, DR-06
     - CI
   * - clock_loss_start, clock_loss_end, clock_loss_blanking
     - Clock stopped at the start of line 0, at the end of the last picture
       line and in vertical blanking
     - DR-02, DR-06
     - release
   * - counters_repeat
     - Counters 1, 1, 2, 2 reach live
     -
     - release
   * - record_bad, counter_stuck, short_line, dropped_lines
     - One frame fault of each kind
     -
     - release
   * - video_stop
     - Video stopped with the clock running, frame timeout into hold
     - DR-06
     - release
   * - sram_corrupt
     - One stored word corrupted during hold on each panel
     - DR-05, DR-07
     - release
   * - codec_reset_mid_frame, sram_reset_mid_frame
     - Codec or SRAM domain reset in mid-frame, then a CRC fault into hold
     - DR-04
     - release
   * - telltale_random
     - Slot writes at random times in live and hold, including blanking and
       mid-icon
     - DR-01
     - release
   * - tolerance_fast_source, tolerance_slow_source
     - Link clocks at +100 ppm against the oscillator at -50 ppm, and the
       reverse, latency measured at the pins
     - DR-09
     - release
   * - steady_commit
     - 20 frames of steady live with every commit checked, then hold with
       faults every third frame and every commit checked
     - DR-03
     - release
   * - reset_ctrl, reset_out_cl, reset_out_hud, reset_rx_cl, reset_rx_hud
     - Each domain reset alone in mid-traffic
     -
     - release
   * - golden_reboot
     - USERCODE read over SPI, stray writes and a single key that must not
       reboot, then the two reboot keys and cfg_program_n low at the pin,
       both panels live throughout
     - R-02, RV-04
     - release
   * - rx_bit_order, rx_lane_swap
     - Reversed bit order and a swap of lanes 0 and 1 on one link, caught and
       reported by the pattern check and in pattern_fault bits 17 and 18 of
       CL_STATUS and HUD_STATUS over SPI (clear at 100 us), the panel never
       live
     - R-03
     - CI
   * - rx_skew_budget
     - Lanes 0 and 1 at opposite extremes of their budget, live after the
       first sweep, live pixels exact
     - R-03, RV-02
     - release
   * - rx_skew_beyond
     - One lane 3.2 ns off, beyond every eye, the panel in hold and never live
     - R-03
     - release
   * - rx_lane_drift
     - One lane drifting 12 ps a frame toward its eye edge, just below the
       12.5 ps a frame that the guard probes follow on the CI raster, no CRC
       cause after centring
     - RV-01
     - release
   * - rx_clock_loss_sweep
     - Clock loss with the sweep running, return to live after exactly five
       good verdicts, lanes centred on both panels at the end
     - RV-03, C-03
     - release
   * - judge_edge (file rx_judge_edge.txt)
     - Cluster link A lanes 0 and 1 at 1.00 ns either way, link B lanes at
       their 0.78 ns budget and HUD lanes at 1.15 ns, near the clean offset
       of the fast-training point and judged from alignment
     - C-05
     - release
   * - limp_ci
     - No input, one HUD load with status reads between its transfers, the
       limp-home frame shown bit-exact with a telltale
     - LH-02
     - CI
   * - limp_powerup
     - No input, a HUD then a cluster load, both limp-home frames bit-exact
       with a telltale
     - LH-02
     - release
   * - limp_faults
     - Both loads, then input: live after five good frames, then clock loss,
       short line, CRC and stuck counter each into hold on the last good
       frame, never the limp-home frame, and back after exactly five
     -
     - release
   * - limp_reload
     - Reload with the commit right after a boundary, a start right after
       that commit while its target is latched (not free), a reload that
       fails on its CRC
     - LH-01
     - release
   * - limp_fail_none, limp_fail_kept (file limp_causes.txt)
     - Gap, repeat and short with no valid frame, black throughout. A good
       load, then overrun and crc, the first picture kept
     - LH-01
     - release
   * - limp_sram_black
     - HUD load, input, live, clock stop, SRAM reset: black and never the
       limp-home frame, which stays valid
     - LH-02
     - release
   * - limp_resets_load, limp_reset_ctrl (file limp_resets.txt)
     - Codec, output, receiver and SRAM resets during a HUD load (the SRAM
       reset fails it) and after the commit of a second load. A control
       reset during a load (cleared) and after a commit (no longer valid,
       black). Each reset has a status read in the first control cycle after
       it
     - LH-03
     - release
   * - limp_live_load
     - Cluster load during live video, every good frame committed on time,
       hold bit-exact after it
     -
     - release
   * - sram_phase_in, sram_phase_inverted (file sram_phase.txt)
     - SRAM models clocked in phase, line CRC retries and failures counted
       over SPI. The same run with the clock inverted counts none
     - U-10
     - release
   * - telltale_row
     - Full-width lines on 43-line frames (CI_RASTER = 2), all 32 slots of
       each panel on line 0 written in live and again in hold, any overrun
       fails, every write's row latency checked against one output frame
       and two lines
     - DR-01, R-05
     - release (tb-wide)
   * - full_raster
     - Full-size rasters (CI_RASTER = 0), start-up frames
     -
     - release
   * - full_raster_crc
     - Full-size rasters, a CRC fault on input frame 9 of both panels into
       hold, return after five good frames
     - DR-03
     - release
   * - full_raster_clock
     - Full-size rasters, both link clocks stopped for 2 ms in input frame 9,
       hold
     - DR-06
     - release
   * - full_raster_limp
     - Full-size rasters, a limp-home frame shown. The SRAM models are
       preloaded with the stream's words and the loader's end state is set
       in place of a load over SPI, which would take 4.0 s of simulated time
     - LH-02
     - release

Every log gives, per panel, the random bits of the IDDR71B aperture model by
link (a run fails when the counters of the 9 cluster and 4 HUD instances cannot
be read), the lane offsets from their references with their budgets, the
verdict causes before and after lanes_centred, the pattern_error pulses, the
rises of lanes_centred, the DELAYF taps at the last frame start and the rule
by which the panel's frames are judged. The logs of the limp-home scenarios
also give the picture of every output frame by run (for example "hud pictures
by output frame: black from 0 (27) limp-home 0 from 27 (28) limp-home 1 from
55 (33)"), every limp-home load with its outcome, and each LH_STATUS read
in the first cycle after a reset.

DR-07 is also covered by the SRAM bus check, which runs in every scenario.
The same SRAM model checks every control pin of both banks at every clock
edge after the bridge's SRAM reset ends (Memory chapter, SRAM model) and fails
the run on a control at a disabling level. The model is two-state, so an
undriven or unknown control is caught by lint and by the four-state run
(make xcheck) rather than by the scenarios. Every scenario also fails when
cfg_program_n goes low without a reboot request.
DR-08 and DR-10 are outside the testbench (pin check and out-of-context
timing).

After the control domain reset, a slot write starts in the first control
cycle after rst_ctrl is released. The codec, SRAM, output and receiver
domain resets are released while video flows, so their first cycle after
the reset carries traffic, but the testbench does not place a transfer in
that exact cycle of the domain's own clock. The limp-home reset scenarios
(limp_resets) place an LH_STATUS read whose CS# falls in the first control
cycle after each of these resets and the control reset ends, once during a
load and once after a commit.

CI and release runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Content
   * - tb
     - tb-selftest, then live_pass, live_short_line, crc_hold_return, clock_loss_mid,
       crc_hold_return_late, clock_loss_mid_late, rx_bit_order, rx_lane_swap,
       limp_ci, pattern_ci, signature_ci, board_test_ci and the two planted
       fault catches (TB_CI_SCENARIOS, 14 scenarios in 13 files) on the CI
       rasters, three at a time, each limited to 900 s, with the known misses
       of tests/known_misses.txt
   * - faults-ci
     - Rows 3, 4 and 5 of the fault table against their first check (part
       of the test target)
   * - tb-full
     - Every scenario on the CI rasters (TB_FULL_SCENARIOS, 75 scenarios in
       49 files), three at a time, each limited to 3,600 s, with no known
       misses (release)
   * - tb-full-raster
     - The scenarios of TB_FULL_RASTER (full_raster, full_raster_crc,
       full_raster_clock and full_raster_limp) on a CI_RASTER = 0 build, one
       core each (release)
   * - tb-selftest
     - The component self-test, without the design
   * - faults
     - The planted-fault run below (release)

Logs are written to build/tb/ci/logs, build/tb/full-ci/logs and
build/tb/full/logs. Each log ends with the run's figures: frames checked per
mode, the mode of every output frame, vertical totals, live latency, lane
skews, commit times, SRAM cycles and violations, and the probed verdicts next
to the records that were sent. A scenario stops after 30 errors. A scenario
that fails stays in its list. A failing scenario named in
tests/known_misses.txt is printed as a known miss with its reason and does not
fail the run; a known miss that passes is printed as such.

crc_hold_return and clock_loss_mid put their cluster fault at frames 10 and
11. With an earlier receiver, which trained for about 0.64 ms and with seed 13
aligned only after 2.15 ms, the cluster was not live before those faults, and
both were known misses. With the present receiver both pass in the CI list
(tb, 7 of 7 in runs/release-1.0.md), and tests/known_misses.txt lists no
scenario. The scenarios crc_hold_return_late and clock_loss_mid_late apply
the same faults at frames 16 and 26, after the cluster has gone live.

limp_ci adds about 165 s to one of the three jobs of tb. The other limp-home
scenarios and sram_phase take about 5,500 s of simulation together and run
in tb-full only.

Limp-home frame outside the top level
-------------------------------------

The scenarios above run the limp-home frame on the CI rasters. The rest of
the feature is checked by the tests below.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Test
     - Content
     - Run
   * - make unit-ctrl (tb/ctrl/tb_tests_limp.vh)
     - The supervisor's loader on the CI raster's HUD stream: LH_STATUS zero
       after a control reset, a start with its target, not free while the
       target is latched, each failure cause with its one cause bit (data
       before free, gap, repeat, a full loader FIFO forced by the bench, SRAM
       reset, short, CRC mismatch), every word to its bank with its first
       flag, panel and target, a commit that waits for the FIFOs, a reload
       into buffer 1 beside a latched buffer 0 and the swap at its commit,
       free holding once set, an overrun that keeps buffer 1, the
       committed-since-power-up bits, a control reset that clears every
       limp-home field and a load after it
     - CI
   * - make unit-mem (tb/mem/tb_frame_store.v)
     - The frame store's latch: nothing latched without a frame or a
       limp-home frame, limp-home buffers latched as codes 2 and 3 with seq 0
       and held until the boundary, released by a codec reset, the last good
       frame ahead of a valid limp-home frame, the limp-home frame once the
       last good frame is lost, a frame written beside a latched limp-home
       buffer, black once the limp-home level falls
     - CI
   * - make unit-limp
     - The host command's 16 streams (both indices of a warning screen and a
       noise picture for each panel, at full size and on the CI rasters),
       decoded with the decoder model against the frame model, with their
       record CRCs, seeds, addresses and sizes, and two bad streams that must
       fail (runs/limp-stream.md)
     - CI
   * - make limp-bench
     - The load path of the supervisor and the SRAM side at full size over SPI
       (Release checks chapter, Load path at full size)
     - release
   * - make model
     - Murphi model of the limp-home buffer ownership beside that of the frame
       store, and their mutants (Memory chapter, Limp-home buffer ownership)
     - outside CI and the release list
   * - full_raster_limp
     - The display of a limp-home frame at full size, from preloaded SRAM
       models (Scenarios above)
     - release (tb-full-raster)

No test provokes a loader FIFO overflow through the bank. At 4 MHz SCK a word
arrives every 4 us, so a 16-deep FIFO fills only if the bank refuses the
loader for about 64 us, which no pin-level stimulus causes (an SRAM clock stop
comes with the SRAM reset, whose cause has precedence). The overflow cause is
checked only in unit-ctrl, with the full flag forced. No test loads a
full-size limp-home frame over SPI and displays it in one run: limp-bench
loads and fetches it without an output, and full_raster_limp displays it
without the load.

Planted faults
--------------

scripts/plant_faults.py draws lines from the RTL, the constraints and the flow
scripts, and picks a fault for each from a fixed list of operators: invert a
condition, swap two operands, add one to a constant, drop a reset term, swap
a logical AND and OR, scale a clock constraint, or change a pin constraint
(site or I/O type). Each row of tests/faults.tsv gives the file, the line text,
the operator, the replacement line and the checks that must catch it. The
checks follow the folder of the line.

A draw appends rows with a given seed and never changes the rows before it.
It can be restricted to named files (--files) and to the lines that differ
from an earlier revision (--added-since), which is how the rows of a new
feature are drawn. The note of each drawn row records its seed and its
restriction. A row leaves the table only if it does not build or its logic is
deleted. A row shown to be equivalent is marked in its note column and stays,
and another row is drawn.

With --apply, the script first runs every check on an unchanged copy of the
tree, and each must pass. Each row is then applied to its own copy under
build/tb/faults/<id>/, found by its text with white space collapsed, so that
it follows a line that has moved. A Verilog mutant must still be read by
Yosys. The row is caught when any of its checks fails. A check that runs out
of its time limit does not catch the row, and the run fails on it. The run
fails when a check fails on the unchanged tree, a row's line is not found, a
mutant does not build or a row is not caught, and when fewer than three rows
are active or none is in the constraints or flow.

The table has eleven rows. Rows 1 and 2 are equivalent, and rows 8 and 9 were
drawn in their place from every RTL file (seeds 2 and 3). Rows 10 and 11 were
drawn from the lines that the limp-home frame adds to the control and memory
units since bcc8a1c (seeds 4 and 5).

.. list-table:: Planted-fault table
   :header-rows: 1
   :widths: 6 30 18 16 30

   * - Row
     - Line
     - Operator
     - Checks
     - Last result
   * - 1
     - rtl/out/out_panel.v, reset of x_1
     - constant_plus_one
     - unit-out, tb
     - equivalent
   * - 2
     - rtl/ctrl/telltale_compositor.v, reset of p1_addr
     - constant_plus_one
     - unit-ctrl, tb
     - equivalent
   * - 3
     - constraints/bridge.lpf, IO_TYPE of hud_tx_clk
     - pin_constraint
     - pincheck, pack
     - caught at c9c7f2a, and in faults-ci
   * - 4
     - rtl/codec/codec_med.v, wire upper
     - invert_condition
     - unit-codec, tb
     - caught at c9c7f2a, and in faults-ci
   * - 5
     - rtl/ctrl/overlay_buffer.v, write of mem[waddr][17:9]
     - invert_condition
     - unit-ctrl, tb
     - caught at c9c7f2a, and in faults-ci
   * - 6
     - constraints/bridge.lpf, SITE of cl_b_rx_clk
     - pin_constraint
     - pincheck, pack
     - caught at c9c7f2a
   * - 7
     - rtl/codec/enc_predict.v, wire fixed_big
     - and_or
     - unit-codec, tb
     - caught at c9c7f2a
   * - 8
     - rtl/mem/codec_core.v, rst_in of u_codec_rx_cl
     - drop_reset_term
     - unit-mem, tb
     - missed in the run of rows 8 to 11, fails three checks of unit-mem
       since 35b6452
   * - 9
     - rtl/mem/mem_pulse_merge.v, reset of owed
     - constant_plus_one
     - unit-mem, tb
     - caught by unit-mem (6 failed)
   * - 10
     - rtl/ctrl/limp_loader.v, increment of count
     - constant_plus_one
     - unit-ctrl, tb
     - caught by unit-ctrl (13 failed)
   * - 11
     - rtl/mem/mem_frame_store.v, wire latch_frame
     - and_or
     - unit-mem, tb
     - caught by unit-mem (6 failed)

Row 8 removes the codec reset from the cluster receive side of the verdict
crossing, so a verdict offered during a codec reset alone is not cleared on
that side. The first run of rows 8 to 11 (runs/faults-draw.md) missed it, and
make tb caught none of the four rows, because its CI list then held no
limp-home scenario. The codec core bench of unit-mem has since gained a case
in which both panels offer a verdict during a codec reset alone. It must not
be taken by its crossing, reach the codec clock, write a marker or commit, and
the FIFO empty flags must stay set until the first line after the reset. With
row 8 applied, three checks of unit-mem fail. make faults is in the release
list, but it has not run on the final tree.

Status
------

Release 1.1 has had no release run. The limp-home scenarios ran on two trees
(runs/tb-limp-home.md): the working tree at 7ef8e20 (RTL of 2394f10 with an
async_fifo.v change in progress), three at a time, and the tree of 5b65bc7
(loader and write FIFOs on the DP16KD output register), four at a time. On
release 1.0 (the tree of 363a5cb) only limp_ci was run, and it failed at its
first poll, as every limp-home scenario must, because LH_STATUS reads zero
there. No log has an ERROR line.

.. list-table:: Limp-home scenarios, simulated time and wall time
   :header-rows: 1
   :widths: 28 18 27 27

   * - Scenario
     - Release 1.0
     - 1.1 at 7ef8e20
     - 1.1 at 5b65bc7
   * - limp_powerup
     - not run
     - pass, 16.0 ms in 466 s
     - pass, 16.0 ms in 424 s
   * - limp_faults
     - not run
     - pass, 22.4 ms in 852 s
     - pass, 22.4 ms in 797 s
   * - limp_reload
     - not run
     - pass, 15.4 ms in 441 s
     - pass, 15.4 ms in 413 s
   * - limp_fail_none
     - not run
     - pass, 12.3 ms in 375 s
     - pass, 12.3 ms in 328 s
   * - limp_fail_kept
     - not run
     - pass, 14.5 ms in 420 s
     - pass, 14.5 ms in 384 s
   * - limp_sram_black
     - not run
     - pass, 13.3 ms in 673 s
     - pass, 13.3 ms in 624 s
   * - limp_resets_load
     - not run
     - pass, 13.8 ms in 732 s
     - pass, 13.8 ms in 694 s
   * - limp_reset_ctrl
     - not run
     - pass, 8.4 ms in 247 s
     - pass, 8.4 ms in 219 s
   * - limp_live_load
     - not run
     - pass, 12.3 ms in 667 s
     - pass, 12.3 ms in 613 s
   * - limp_ci
     - fail, as it must
     - pass, 5.7 ms in 174 s
     - pass, 6.2 ms in 163 s
   * - sram_phase_in
     - not run
     - pass, 2.5 ms in 140 s
     - pass, 2.5 ms in 121 s
   * - sram_phase_inverted
     - not run
     - pass, 2.5 ms in 131 s
     - pass, 2.5 ms in 120 s

With the clock in phase, sram_phase_in read 1,672 line CRC retries and 1,672
failures on the cluster and 580 of each on the HUD, and its SRAM A model
counted 61,152 address hold failures. The inverted clock gave none. The CI
scenarios, domain_resets and store_reset pass with the changed testbench on
the tree of 7ef8e20 and were not run again on 5b65bc7. The self-test passes
its 19 cases there. The other scenarios of the release list, telltale_row and
the full-raster scenarios, full_raster_limp included, have not run on a
release 1.1 tree.

.. list-table:: Limp-home checks seen to fail
   :header-rows: 1
   :widths: 32 34 34

   * - Check
     - Bad input
     - Result
   * - every LH_STATUS field and load outcome
     - the design of release 1.0
     - limp_ci fails, first at its first poll ("LH_STATUS 00000000 at 118.0
       us, 00000005 expected under mask 0011ff0d")
   * - limp-home rule of the prediction
     - ``tb_selftest --without limp``
     - the limp-home store prediction case fails
   * - committed-since-power-up gate
     - ``tb_selftest --without sticky``
     - an SRAM reset after a commit gives the limp-home frame, and the case
       fails
   * - load stream against the stored-frame records
     - ``tb_selftest --spoil`` (one stream byte changed)
     - the limp-home stream format case fails on a CRC error
   * - words in the SRAM after a commit
     - a copy of the testbench comparing at the other index's addresses
     - limp_ci reports 1,088 limp-home words wrong
   * - line CRC counters
     - the inverted clock run against the in-phase range
     - the counters read 0, below the range
   * - ERROR lines of the design
     - a made-up log with one ERROR line
     - the runner fails that scenario only

The paragraphs below were written on release 1.0 trees.

tb-selftest was run and passes (17 of 17). With a pixel of every rebuilt
loopback frame spoiled (tb_selftest --spoil), the cluster and HUD loopback
checks fail, as they must, and each ``--without`` run fails the case of its
rule (runs/tb-commit-prediction.md). A scenario file with an unknown command fails its
scenario, and the scenario runner fails when the testbench binary is missing.

The rule of Judged frames was run on two bad inputs, each in a scratch copy
of the tree (runs/tb-judged-frames.md). With bit R0 of cluster link A
inverted in rx_panel while lanes_centred is low, counters_repeat fails with
the rule (12 errors, the first "cl input frame 3: no commit from 456.2 to
459.0 us, the commit rule stores it") and passed with the previous rule,
which judged no frame before lanes_centred. With D raised to 3 ns,
rx_skew_budget judges its lanes at 2.3 and 2.45 ns from alignment and fails
with 32 errors. On the unchanged copy the rule selects lanes_centred there,
and the scenario passes. A scenario with cluster link A lanes 0 and 1 at
1.00 ns either way, link B lanes at their 0.78 ns budget and HUD lanes at
1.15 ns, judged from alignment, passed with every verdict good from the second
frame after alignment. It was run from outside tests/cases. The scenario
judge_edge of the release list (tests/cases/scenarios/rx_judge_edge.txt) now
sets the same lane offsets.

The release list of that tree, 33 scenarios in 21 files before judge_edge was
added, was run with this rule, three at a time with the known misses
(runs/tb-judged-frames.md).
29 passed, among them sram_corrupt, which had failed because no frame was
judged before its clock stops, and 4 failed, each a listed known miss
(clock_loss_end, clock_loss_blanking, record_bad and rx_clock_loss_sweep).
lanes_centred was selected for both panels of rx_skew_budget,
rx_clock_loss_sweep, rx_bit_order and rx_lane_swap, for the cluster of
rx_lane_drift and rx_skew_beyond, and for the HUD of reset_ctrl and
sram_reset_mid_frame, whose seeded draw put lane 1 1.24 ns from its
reference. Every other panel was judged from alignment. telltale_row and the
full-raster scenarios were not part of that run. TB_FULL_SCENARIOS now holds
34 scenarios in 22 files, and the release run of a3e137d, which has the
rule, passed all 34 with no known misses, as well as telltale_row and the
three full-raster scenarios (runs/release-1.0.md).

The paragraphs and the table below were written on earlier trees, before the
receiver revision of release 1.0.

tb was run on the whole design as it stood when this chapter was last
updated. It takes 4 minutes 16 seconds on two cores, including 37 seconds of
Verilator build, and all three scenarios fail. The design changed while the
scenarios were being run, so the table below records each observation with
the design it was made on. At that time no scenario had passed. The release
run of a3e137d later passed the whole list on one tree (runs/release-1.0.md),
and so did that of bcc8a1c (runs/release-1.0-bcc8a1c.md).

.. list-table:: Observations at the pins
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - tb, final design
     - live_pass, crc_hold_return and clock_loss_mid fail. dl_valid (probed)
       rises at 700 us on the cluster and 794 us on the HUD and stays high,
       commits come about 0.1 us after each good verdict, yet every hold
       frame at the pins is black where the decoded last good frame is
       expected. Live frames match the input pixel for pixel.
   * - Earlier codec_core and an earlier testbench revision
     - crc_hold_return, clock_loss_mid, clock_loss_end, clock_loss_blanking,
       record_bad, counter_stuck, video_stop, sram_corrupt and steady_commit
       passed, with hold frames equal to the codec model's decoded frames and
       concealed lines equal to conceal_line. That revision judged the frames
       after start-up with a fixed training allowance that accepted black,
       which the probe-based rule now rejects (next row), and it did not yet have
       the line delivery rules of the Checks section.
   * - Start-up
     - After the first commits (456.5 and 579.5 us on the cluster) the hold
       frames up to live video are black. The specification allows black
       only while no last good frame exists.
   * - Cluster receiver
     - With some lane skews within a quarter bit of their own clock lane
       (live_pass, seed 11: link B data lanes at +0.10, +0.42, +0.27 and
       +0.08 bit against the link A clock lane, link B clock lane at +0.30),
       every verdict has cause 0x06 (record and crc) and counter 0. With no
       skew and no jitter the same frames are good.
   * - Telltales, HUD
     - Live frames with a telltale match the blend rule pixel for pixel.
   * - SRAM bus
     - No setup, hold or contention error in any run.
   * - Latency
     - 0.28 to 1.38 lines at the pins in live video, line 0 lag 0.28 to 1.31
       lines (clock_loss_mid).

The full-raster scenarios simulate about 20 us per second of one core on a
quiet machine and about 13 to 15 in a whole release, so full_raster takes
two to three hours and full_raster_crc four to six (20,549 s in the release
run of a3e137d, 15,126 s in that of bcc8a1c at a lower load). Their runs are recorded in runs/tb-full-raster.md and
runs/release-1.0.md.

The planted-fault run was tried twice. The pin check caught rows 3 and 6 and
unit-codec caught row 4. Row 1 was not caught by unit-out and is now marked
equivalent, with row 7 drawn in its place. Row 2's line had been reformatted,
and rows are now matched with white space collapsed. tb, pack and unit-ctrl
failed on the unchanged tree then. On a clean clone of c9c7f2a (RTL of
a3e137d) every check passed on the unchanged tree, rows 3 to 7 were each caught by every check of
their row, and row 2 passed every check. Row 2 is marked equivalent, because
the reset value of p1_addr reaches only p2_addr, which the buffers take only
with p2_we, and p2_we is zero in the clock after reset (runs/release-1.0.md).
A check whose scenario runs out of its own time does not catch its row. The
target took 5,118 s and is not part of the test target. The test target runs faults-ci instead, which plants rows 3,
4 and 5 and checks each with its first check only (the pin check, unit-codec
and unit-ctrl); all three were caught in 3 minutes.
