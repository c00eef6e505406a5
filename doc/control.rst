Control
=======

The control units are the supervisor, which runs on the 25 MHz control clock,
and telltale_unit, which draws the telltales on both output clocks. The
supervisor holds the SPI slave and register file, one panel monitor per panel
(clock monitor, frame timeout, fault causes, counters and mode machine), the
shadow slot table, the limp-home loader and the generator of ref_time_gray.
telltale_unit holds the
active slot tables, the shared icon store and one compositor per panel. What is
seen at their pins, registers and ports is given in the Control interface
chapter.

.. list-table:: Source files
   :header-rows: 1

   * - File
     - Content
   * - rtl/ctrl/supervisor.v
     - register file, shadow slot table and slot sender, PLL and interrupt
       logic, ref_time_gray, USERCODE and reboot request, training status
   * - rtl/ctrl/limp_loader.v
     - limp-home state, load checks, word packing, CRC-32, free and commit
   * - rtl/ctrl/spi_slave.v
     - SPI framing, byte-level read and write strobes
   * - rtl/ctrl/panel_monitor.v
     - crossings from one panel's receiver, output and frame store, fault
       causes, counters, mode machine
   * - rtl/ctrl/clock_monitor.v
     - link clock presence
   * - rtl/ctrl/pulse_cross.v
     - event crossing with reset filtering
   * - rtl/ctrl/telltale_unit.v
     - slot copies, icon store and its write queue, the two compositors
   * - rtl/ctrl/telltale_compositor.v
     - slot table, line renderer, overlay line buffers, blend
   * - rtl/ctrl/overlay_buffer.v
     - one 512 x 36 overlay line buffer with 9-bit write enables

Faults and modes
----------------

Each panel monitor applies the rules of the specification (Cluster display
bridge specification, Faults and modes) on its own, so the panels never affect
each other's mode. A fault is any of these conditions, seen in the control
clock:

- a verdict that is not good,
- the link clock missing (clock monitor),
- a frame timeout,
- the receiver not aligned.

A count of consecutive good verdicts is cleared in every cycle with a fault and
held at five. A fault flag is set by every fault and cleared at each output
frame boundary. At the boundary (ot_boundary, crossed from the output clock) the
monitor sets sv_hold, which the output applies from its next line 0:

.. list-table::
   :header-rows: 1

   * - Condition at the boundary
     - sv_hold
   * - CONTROL forces hold for the panel
     - 1
   * - a fault since the previous boundary, or in the boundary cycle
     - 1
   * - fewer than five good verdicts since the last fault
     - 1
   * - ot_locked low
     - 1
   * - otherwise
     - 0

sv_hold is 1 from reset. A raster that is not locked selects hold for that
boundary but is not a fault, so it neither sets a fault cause nor restarts the
count of good verdicts, and the panel returns to live at the next boundary at
which the raster is locked again. A receiver verdict comes at the end of the
record line, before the boundary of the same frame, so a bad verdict holds the
panel from the next line 0, and the fifth good verdict after it returns the
panel to live at the boundary of the fifth good frame. A source that sends every
frame twice (counters 1, 1, 2, 2) gives only good verdicts (Cluster display
bridge specification, Verdict) and reaches live like any other source.

The last good frame counter takes the counter of the latest good verdict when
the frame store commits. The commit follows the verdict of its frame through two
crossings (receiver to frame store, then frame store to control), while the
verdict reaches the control clock through one, so the order is fixed.

Clock monitors
--------------

Each link clock drives a 4-bit counter in its own domain, reset by the
receiver's rst_rx. Its top bit toggles every eight link clocks and is
synchronized to the control clock, where the toggles are counted over a window
of 512 control clocks (20.48 us).

.. list-table::
   :header-rows: 1

   * - Panel
     - Link clock
     - Toggles per window
     - Present when
   * - cluster
     - 46.8 MHz
     - 119.8 (integer 119)
     - 105 to 134 toggles
   * - HUD
     - 42.0 MHz
     - 107.5 (integer 107)
     - 94 to 121 toggles

The band is the integer expectation plus and minus one eighth, which tolerates
any clock within about 12% of nominal and rejects a receiver PLL running far
from it. The top bit has a period of 16 link clocks (342 ns at 46.8 MHz), far
above the 80 ns that the synchronizer needs. A clock that stops is reported
missing at the end of the first or second window after it stops, within
41 us, and a clock that returns is reported present within the same time.
Because the counter is held in reset by rst_rx, a receiver PLL that has lost
lock reads as a missing clock.

Frame timeout
-------------

A timer counts control clocks while the link clock is present. It restarts at
every frame start (frame_start, crossed from the receiver), when the clock is
missing, and when it fires. It fires at 1.25 times FRAME_REF_CYCLES, the
nominal frame period in control clocks. A stream with the clock running and no
frames therefore gives one timeout every 1.25 periods.

.. list-table::
   :header-rows: 1

   * - Raster
     - Cluster period
     - HUD period
     - Timeout
   * - full size
     - 416,667 cycles (16.67 ms)
     - 416,667 cycles
     - 520,833 cycles
   * - CI (CI_RASTER = 1)
     - 96 x 60 link clocks = 3,077 cycles
     - 128 x 56 link clocks = 4,267 cycles
     - 3,846 and 5,333 cycles

Upper-right PLL loss
--------------------

A loss of the upper-right PLL stops clk_codec, clk_sram and clk_out_cl. The
cluster has no output and its boundaries stop, so its mode is frozen in the
supervisor. The HUD keeps its own output clock and mode, and with no decoded
lines it shows black in their place with its telltales drawn over. The
supervisor reports the loss in PLL_STATUS (lock bit 2 and lost bit 10),
IRQ_STATUS bit 4 and fault_n. The cluster compositor reads icons on its own
port of the icon store, so the HUD telltales are unaffected.

Crossings
---------

Every signal that enters the control clock, and every crossing inside
telltale_unit, uses the cells of rtl/common:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Cell
   * - SCK, CS#, MOSI
     - pins
     - ctrl
     - sync_bit (CS# twice, see below)
   * - verdict (good, cause, counter)
     - rx
     - ctrl
     - sync_word, 38 bits
   * - frame_start
     - rx
     - ctrl
     - sync_pulse in pulse_cross
   * - aligned
     - rx
     - ctrl
     - sync_bit
   * - cl_pattern_error, hud_pattern_error
     - rx
     - ctrl
     - sync_pulse in pulse_cross
   * - cl_lanes_centred, hud_lanes_centred
     - rx
     - ctrl
     - sync_bit
   * - cl_pattern_fault, hud_pattern_fault
     - rx
     - ctrl
     - sync_bit, one per bit
   * - clock monitor toggle
     - rx
     - ctrl
     - sync_bit
   * - ot_boundary
     - out
     - ctrl
     - sync_pulse in pulse_cross
   * - ot_locked
     - out
     - ctrl
     - sync_bit
   * - st_commit, st_crc_retry, st_crc_fail
     - sram
     - ctrl
     - sync_pulse in pulse_cross
   * - st_lgf_valid
     - sram
     - ctrl
     - sync_bit
   * - PLL locks
     - PLLs
     - ctrl
     - sync_bit
   * - rst_out_cl, rst_out_hud, rst_sram, rst_rx (as levels)
     - their domains
     - ctrl
     - reset_sync, asserting at once and releasing after three cycles
   * - slot copy
     - ctrl
     - out_cl, out_hud
     - sync_word, 56 bits, one per panel
   * - icon words
     - ctrl
     - out_hud
     - async_fifo, 16 x 31 bits
   * - icon changed
     - out_hud
     - out_cl
     - sync_pulse in pulse_cross
   * - compositor overrun
     - out_cl, out_hud
     - ctrl
     - sync_pulse in pulse_cross
   * - sv_hold
     - ctrl
     - out
     - synchronized by out_panel
   * - ref_time_gray
     - ctrl
     - rx
     - Gray code, registered, synchronized by the receiver
   * - reboot_request
     - ctrl
     - pin (PROGRAMN)
     - registered, open drain in bridge_top
   * - limp-home words
     - ctrl
     - sram
     - async_fifo per bank, 16 x 19 bits, in the memory unit
   * - limp-home show and show index
     - ctrl
     - sram
     - sync_bit each, in the memory unit
   * - limp-home latch reports
     - sram
     - ctrl
     - sync_bit each, in limp_loader
   * - limp-home committed since power-up
     - sram
     - ctrl
     - sync_bit each, in limp_loader

pulse_cross wraps sync_pulse because a reset of one side alone clears one
toggle flop and not the other, which reads as one event. The toggle is seen
only if each of its levels lasts longer than one control period, so a source
must not pulse twice within 40 ns plus the routed skew. The frame store pulses
meet this through the merge of the memory unit (Memory chapter, Line record
and CRC). The receiving side of the toggle is reset through a reset_sync by
the source reset as well as by its own, so a source reset of any width clears
both sides together and adds no event. That reset ends three destination
cycles after the source reset, so an event in the first source cycle after a
source reset is still counted. An event whose toggle has not passed the
synchronizer when a source reset asserts, up to three destination cycles
before it, is lost. Each pulse is delayed three cycles, and for fifteen cycles
after the cell's own reset pulses are dropped, because a source toggle left
set then reaches the output at most nine cycles after that reset ends.

The SPI slave keeps a second synchronizer of CS# that has no reset and keeps
sampling through a control reset. A transaction is served only after CS# has
been seen high through it, so a control reset in the middle of a transaction
does not turn the remaining bits into a command, while a transaction whose
CS# falls in the first cycle after the reset finds CS# seen high during the
reset and is served. unit-ctrl starts such a read 2 ns after the first clock
edge out of reset.

The icon queue resets both of its sides whenever rst_ctrl or rst_out_hud is
asserted, through one reset_sync per side, because a reset of one side alone
would leave the Gray pointers disagreeing and replay stale words.

A pattern error comes at most once a record line, one frame apart, far above
the few control cycles that pulse_cross needs between two pulses.

The three pattern_fault bits of a receiver are registered in clk_rx and only
ever rise until rst_rx, so each is taken as a level by its own sync_bit. No
Gray code or handshake is needed, because STATUS presents them as independent
bits and not as one value.

No multicycle or false path is used inside any control clock domain.

Resets
------

Every control unit has one reset per clock domain (rst_ctrl, rst_out_cl,
rst_out_hud), and the crossings above also watch rst_rx_cl, rst_rx_hud and
rst_sram.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - rst_ctrl
     - The SPI slave, registers, counters, panel monitors and slot sender
       return to their reset state, so both panels are in hold. The reboot
       request and its first key are cleared at once, which releases
       cfg_program_n. The shadow
       table is marked unwritten (it lives in block RAM, which is not
       cleared), every slot of both panels is marked for copying, and the
       sender copies 64 disabled slots, one every few clocks. The icon
       queue is emptied. The icon store and the compositors keep running.
       The limp-home loader returns to idle with every field at its reset
       value, and the loader FIFOs are emptied from both sides.
   * - rst_out_cl, rst_out_hud
     - The compositor of that panel resets. Its active slots are marked
       unwritten, all three line buffers are queued for clearing, and no
       copy is accepted. The supervisor sees the reset and keeps all 32
       slots of the panel marked for copying until the reset ends, so the
       whole table is copied again, each slot as completed by its latest
       SLOT_CFG write. rst_out_hud also empties the icon queue.
   * - rst_rx_cl, rst_rx_hud
     - The clock monitor counter stops, the panel shows a missing clock and
       goes to hold. A verdict handshake in flight is lost.
   * - rst_sram
     - Pulses from the frame store are filtered as described under
       Crossings, and st_lgf_valid follows the frame store. CRC events that
       the memory unit's merge still owes are lost. A running limp-home load
       fails with the sram reset cause, and the loader FIFOs are emptied. The
       limp-home state is kept.

The testbench applies each reset alone in mid-traffic and checks the access in
the first cycle after it (see Verification).

Configuration and field update
------------------------------

The supervisor takes its USERCODE register from its parameter USERCODE, which
bridge_top sets from the define BRIDGE_USERCODE of rtl/top/release.vh. The pack
step reads the same define (see the Top level chapter), so the register and
the bitstream's USERCODE cannot differ. The device's own USERCODE is not
readable from the fabric, so the register is the copy that the controller
reads.

The reboot guard is two flops. reboot_armed is set by the key written to
REBOOT while it is clear, and cleared by any other value written there or by
a write strobe to any other address. reboot_request is set by the key while
reboot_armed is set, and then holds until rst_ctrl. A register is written with
its last byte (see the Control interface chapter), so a key written from the
middle of REBOOT has zero bytes in front and clears the arm. bridge_top drives
cfg_program_n low while reboot_request is set and leaves it at high impedance
otherwise, so the golden image never drives PROGRAMN high against the
board's pull-up or another driver.

The pattern error counts are 16-bit counters that stop at 65,535. A write to
the count register loads the error of the same cycle, so an error is never
lost to a clear.

Limp-home loader
----------------

The limp-home loader (``limp_loader``) sits in the supervisor and runs on the
control clock. It holds the limp-home state of each panel (valid, valid index)
and the one loader that both panels share (loading, committing, panel,
target, free, causes, byte count and CRC-32). It passes the stream words to
one loader FIFO per bank in the memory unit and drives the levels that tell
each frame store which limp-home buffer is valid. The committed-since-power-up
bit of each panel is kept in the memory unit, beside the latch. What
the controller sees is given in the Control interface chapter (Limp-home
frame).

Window decode. LH_COMMAND (register word 0x008) and LH_CRC (word 0x009) are
ordinary registers, written with their last byte from the register assembly
of the supervisor. Every write byte whose address bits 23 to 21 are 001 is a
window byte, and its address bits 20 to 0 are its offset. Window bytes also
pass the register assembly, which is harmless because no register lies in
the window, and they count as writes elsewhere for the reboot guard. LH_STATUS
is register word 0x00A of the read path, {8'd0, status}.

Offset check. A window byte is a data byte while a load runs and no commit is
pending. One 22-bit subtraction of the byte count from the offset gives its
order: a borrow is a repeat, any other nonzero result a gap. A data byte after
the whole stream is an overrun, and one before free is a not-free failure.
The stream size is 8 x LINES x LEN bytes for the cluster and 4 x LINES x LEN
for the HUD (1,388,160 and 616,320, or 4,352 and 2,176 on the CI rasters). The
checks and their order are those of the failure table in the Control
interface chapter, and a failure loads the cause register with exactly one
bit.

Word packing. An accepted byte at an even count is kept as the high byte. The
byte at the next, odd count completes the word, which is written to a loader
FIFO in the same clock as {first, panel, target, high byte, low byte}, 19
bits. Count bit 1 selects the bank, so stream word 2n goes to bank A and
stream word 2n+1 to bank B, and each bank receives the words of its own buffer
in address order. The overflow check looks at the full flag of that bank's
FIFO when the word's second byte arrives. The first flag of each bank is set
by a start and cleared when the first word for that bank is written, so it
marks the first word of a load in each FIFO, from which the bank controller
takes the buffer base.

CRC-32. The stream CRC is computed one bit a clock. An accepted byte is loaded
into an 8-bit shift register with a bit count of eight, and each of the
following eight control clocks shifts one bit, most significant first, into
the CRC register with the polynomial 0x04C11DB7. Bytes arrive at least 50
control clocks apart at the 4 MHz SCK limit, so the shift has ended long
before the next byte. The serial form is used because the supervisor may
grow by no more than a tenth in LUT4s at release 1.1, and it needs only the
shift register, its count and one row of XOR gates. The byte count and the CRC register have no reset: a start
sets the count to zero and the CRC to 0xFFFFFFFF, and they are read only
while a load runs, so the flip-flops' own synchronous set and reset take the
start and no LUT is spent on it. The expected value (LH_CRC) is cleared by the
control reset. The commit is checked when both FIFOs are
idle and the last byte has been shifted in.

Settle and free. A start clears free and a 3-bit settle count, which then
counts up to seven and stays there. Free is a register, set in each clock in
which a load runs, the settle count is seven and the panel's latch report
does not show the target latched (limp-home buffer latched, with an index
equal to the target). It is thus first set nine control clocks after the
clock of the start. Once set, free holds until the load ends. The target is
not valid, so no boundary can latch it again, and the two report bits are
synchronized one by one, so a boundary that changes both (a good commit that
takes the latch from a limp-home buffer to a stored frame) can show the pair
torn for one clock, which would otherwise drop free for that clock and fail
a data byte as not free. The settle is needed because the report can trail the
start. A start at once after a commit, or after a control reset, finds the
frame store still holding the previous level, and a boundary in the next few
clocks can latch the buffer that is now the target. The eight clocks cover
the level's synchronizer into the SRAM clock (up to three SRAM clocks), the
latch and its report register (two SRAM clocks) and the report's synchronizer
back into the control clock (up to three control clocks), about 160 ns in
all against the 320 ns of the settle. They are counted from the start rather
than waited for as a change of the report (Memory chapter, Limp-home buffer
ownership).

Commit. A commit that is accepted sets committing. When both FIFOs read
empty on their write side (every word popped by its bank controller) and the
CRC shift has ended, the loader checks the count and then the CRC-32 against
LH_CRC. On a match the panel's valid bit is set and its valid index takes the
target, and loading and committing clear. A word popped by a bank is at the
SRAM pins three SRAM clocks later, well before the pop has crossed back
through the FIFO's pointer synchronizer.

Committed since power-up. The bit of each panel (``cl_limp_committed``,
``hud_limp_committed``) is a register of ``mem_sram`` in the SRAM clock. The
frame store's commit sets it, and only rst_ctrl clears it, through a
reset_sync copy in the SRAM clock, so an SRAM reset leaves it set. It is not
kept in the control clock because the commit pulse on its way there is
dropped by an SRAM reset in its first clocks, which would leave the bit clear
after a good frame and bring the limp-home frame back (Memory chapter,
Limp-home buffer ownership). The loader synchronizes the bit with sync_bit
for LH_STATUS bits 18 and 22 only.

Levels and reports. The loader drives two levels per panel into the memory
unit: show (the valid bit, not gated) and show index (the valid index). A
commit of a load changes only one of them at a time. The memory unit
synchronizes each with a sync_bit in the SRAM clock, reset by rst_sram, gates
show with the committed bit, and masks it with the reset_sync copy of
rst_ctrl, so no limp-home buffer is latched during a control reset or in the
three SRAM clocks after it. Back in the other direction, the memory unit
registers per panel whether its latch holds a limp-home buffer and the index
of the latched code, and the loader synchronizes both with sync_bit. They are
LH_STATUS bits 19 and 23 and the input of free. The SRAM reset reaches the loader through a reset_sync,
which asserts at once, so a load fails in the clock in which its loader FIFOs
are reset.

.. list-table:: limp_loader ports, clk_ctrl unless stated
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - wr_command, wr_crc
     - 1 each
     - in
     - LH_COMMAND or LH_CRC written, with wr_word
   * - wr_word
     - 32
     - in
     - the register value being written
   * - wr_window, wr_offset, wr_data
     - 1, 21, 8
     - in
     - a window byte, its offset and its value
   * - sram_rst
     - 1
     - in
     - rst_sram through reset_sync
   * - cl_committed, hud_committed
     - 1 each
     - in
     - committed since power-up, clk_sram levels, synchronized here
   * - cl_latched, cl_latched_index, hud_latched, hud_latched_index
     - 1 each
     - in
     - latch reports, clk_sram levels, synchronized here
   * - fifo_wen
     - 2
     - out
     - write of a loader FIFO, bank A in bit 0
   * - fifo_wdata
     - 19
     - out
     - {first, panel, target, word[15:0]}
   * - fifo_full, fifo_idle
     - 2 each
     - in
     - write-side flags of the loader FIFOs (idle when the level is zero)
   * - cl_show, cl_show_index, hud_show, hud_show_index
     - 1 each
     - out
     - levels to the frame stores
   * - status
     - 24
     - out
     - LH_STATUS bits 23 to 0

Slot copies
-----------

The shadow slot table of the supervisor holds three words for each of the 64
slots in one block RAM:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Written
   * - SLOT_POS
     - the position as written, read back over SPI
     - by a SLOT_POS write
   * - SLOT_CFG
     - the configuration as written, read back and copied
     - by a SLOT_CFG write
   * - copy position
     - the position that is copied with the SLOT_CFG word
     - in the cycle after a SLOT_CFG write, from the SLOT_POS word (zero if
       SLOT_POS was not written since rst_ctrl)

A slot is complete when its SLOT_CFG is written. The SLOT_POS word is read in
the cycle of that write and saved as the copy position in the next one. Every
copy to the active table, whatever its cause, carries the copy position with
the SLOT_CFG word, so a panel only receives a slot as it stood at one of its
SLOT_CFG writes. A SLOT_POS written after the latest SLOT_CFG is read back
but is not copied, not even by the copies of all 32 slots after a reset of
the panel's output domain, until the next SLOT_CFG write of the slot. The
controller therefore moves a telltale by writing SLOT_POS and then SLOT_CFG,
in one transaction or in two.

A copy reads its two words in consecutive cycles. The sender starts no copy
in a cycle with a slot write or a copy position save, and a copy whose second
read falls in such a cycle is dropped and the slot is marked for copying
again. A copy therefore never pairs words of two different writes, and no read
of the block RAM meets a write of the same word.

Telltale compositor
-------------------

Each compositor renders the overlay of the next line while the current line is
scanned. It has no mode input, because the overlay is blended after the mode
selection, so its timing is the same in live and hold. The render scans the 32 slots in ascending order, one a clock. A slot
that is enabled and covers the line writes the palette entry of its slot and
then 17 words into the line buffer, one a clock, from the 16 words of its icon
row. A line buffer word holds four pixels of {coverage[3:0], slot[4:0]}, and
the 9-bit write enables skip pixels of zero coverage, so a later (higher) slot
overwrites a lower one only where it covers. The 17th word carries the tail of
an icon whose x is not a multiple of four. Words beyond the active width are
not written.

.. list-table:: Render time, worst case with all 32 slots on one line
   :header-rows: 1

   * - Step
     - Clocks
   * - slot scan, one per slot
     - 32
   * - 17 words per slot
     - 544
   * - icon read and write pipeline
     - 4
   * - total
     - 580
   * - line time, cluster (2,080 pixels at two a clock)
     - 1,040
   * - line time, HUD (1,400 pixels at one a clock)
     - 1,400

A render is started by the rising edge of vid_de of line y for line y + 1. Line
0 is rendered at the end of line V_ACTIVE - 1, in blanking, and is rendered
again after every slot copy or icon write that arrives before line 0 starts.
The repeat waits for a render in progress, so it ends at most 2 x 580 = 1,160
clocks after the change (1.1 cluster lines). With the 0.5 us of SPI detection
and slot copy, a write that ends two lines before line 0 is therefore shown in
that frame, and the worst case from any write is one frame period plus two
lines.

Three line buffers rotate between render, scan and clear. A buffer is cleared
after its line has been scanned, in 480 (cluster) or 320 (HUD) clocks, and is
free again before the next render needs it, at least 1,120 clocks later. The
palette keeps the colour of each slot per buffer, so the colour used in the
blend is the one read with the slot's position.

At the CI rasters a line lasts 96 (cluster) or 128 (HUD) clocks, which is
enough for the slot scan and three or five covering slots. A render that is
not finished when its line starts is shown as far as it got, and sets the
overrun bit of IRQ_STATUS. The all-slots case is checked on full-width lines in
unit-ctrl and in the top-level scenario telltale_row.

The blend pipeline has four stages: input register, line buffer read, coverage
and palette look-up, and the blend
video + ((colour - video) x alpha + 8) >> 4, which equals the specification's
rule. ovl_* leave OV_LATENCY = 4 clocks after vid_*. The line buffers are
addressed from vid_x, one clock ahead of the input register, and the word read
is registered before the lane select and the palette, which takes the buffer's
read time out of the palette path. A render write to the same word in the
clock of that early read is merged into the registered word, so the pixel is
the one that a read in the old clock would have given. make formal-compositor
proves this compositor equivalent, at every output and in every clock, to the
one that read the buffer a clock later, by k-induction on a 32 x 4 raster
with eight-word buffers for PPC 1 and 2, and a copy without the merge fails
it (runs/formal-compositor.md).

Icon store
----------

The 32 icons take one DP16KD each in 1024 x 18 mode, 16 data bits used (four
pixels a word, address {row, word}). Port A is read by the cluster compositor
in clk_out_cl. Port B runs in clk_out_hud and serves the HUD compositor first,
and the icon queue writes in the clocks in which the HUD compositor does not
read. A written word also restarts the render of line 0 on both panels, as
described above.

Every word of the store is zero (transparent) after configuration, and no
reset clears it, so the rows of an icon that were never written draw nothing.
The RTL relies on the configuration for this and has no initial block, because
a 32,768-step initial loop adds about nine minutes to each Yosys elaboration
of telltale_unit.

Resources
---------

Yosys 0.69 synth_ecp5 of each unit on its own (make synth-ctrl):

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DPR16X4
     - DP16KD
     - MULT18X18D
   * - supervisor
     - 1,917
     - 224
     - 1,509
     - 0
     - 1
     - 0
   * - telltale_unit
     - 2,169
     - 223
     - 1,674
     - 204
     - 38
     - 9

These figures are those of release 1.0 and do not include the limp-home
loader. The supervisor's block RAM is the shadow slot table. telltale_unit uses 32 block
RAMs for icons and six, in 512 x 36 pseudo dual-port mode, for overlay line
buffers. The distributed RAM holds the palettes, the active slot tables and the
icon queue. The nine multipliers are the blends (six for the cluster's two
pixels, three for the HUD).

make pnr-ctrl places and routes each unit on its own with nextpnr-ecp5
(--out-of-context, seed 1), with every clock constrained at the specification's
figure. This run has no I/O timing and no floorplan, so it only shows that the
logic of the units is far from its clock limits.

.. list-table:: Out-of-context maximum frequency, seed 1
   :header-rows: 1

   * - Unit
     - Clock
     - Constraint
     - Reached
   * - supervisor
     - clk_ctrl
     - 25.0 MHz
     - 76.18 MHz
   * - supervisor
     - clk_rx_cl, clk_rx_hud
     - 46.8, 42.0 MHz
     - 437.45, 426.62 MHz
   * - supervisor
     - clk_sram
     - 131.0 MHz
     - 968.99 MHz
   * - telltale_unit
     - clk_out_cl
     - 46.8 MHz
     - 84.05 MHz
   * - telltale_unit
     - clk_out_hud
     - 42.0 MHz
     - 83.97 MHz
   * - telltale_unit
     - clk_ctrl
     - 25.0 MHz
     - 182.85 MHz

Hold time was not reported by this run, and the routed delays of the crossings
(at most 1.13 ns into a first synchronizer stage) are those of the unit alone,
not of the placed design.

Verification
------------

make unit-ctrl builds tb/ctrl with Verilator and runs it (about 20 s to build
and 50 s to run). The testbench connects the supervisor and telltale_unit as
in bridge_top, with models of both receivers, both output rasters, the frame
store status and an SPI master. Every output pixel of both panels is compared
with a reference of the specification's blend rule whenever the overlay check
is on. It ends with "N passed, M failed" and exits non-zero on any failure or
time-out. The last run gave 316 passed, 0 failed.

make unit-pulse-cross runs pulse_cross alone in Icarus (tb/ctrl/tb_pulse_cross.v)
for the six clock pairs of its uses, from clk_sram at 130.7 MHz into the
control clock to clk_out_hud into clk_out_cl, each at three phases. It counts
every output pulse against the expected events: single events and bursts at
the least spacing, source resets alone of one to four destination cycles and
of 30 to 200 ns with the source toggle at 1 and at 0, an event in the first
source cycle after a source reset, destination resets alone and both resets
together. The run gives 1,512 passed, 0 failed. The cell as it was before the
source reset reached its receiving side fails 252 source reset cases, each
with one added event, and one with a seven-cycle settling time fails 108
destination reset cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Checked
   * - registers
     - every register class (RO, RW, W1C, counters, slots, icon memory,
       unmapped), a write from mid-register, bursts across registers, a
       counter snapshot while it counts at one event a microsecond
   * - SPI timing
     - 4 MHz with a 5 ns MISO delay, sampled exactly at the SCK rising edge,
       14 phases of SCK against the control clock, with a slot, RW, W1C,
       counter and ID access at each: setup at least 125.3 ns and hold at
       least 85.0 ns (limits 120 and 80 ns)
   * - modes, each panel
     - five good verdicts to live from power-up with counters 1, 1, 2, 2;
       each verdict cause to hold and back after exactly five good verdicts;
       clock loss; a cluster link clock at 31 MHz read as missing; frame
       timeout with the clock running; alignment loss;
       raster unlock; forced hold; the other panel stays live throughout
   * - status
     - last good frame counter, good frame and fault counters, CRC retry and
       failure counters, 200 retry and 200 fail pulses 16 SRAM clocks apart
       (the closest spacing of the memory unit's merge) all counted, PLL loss
       on fault_n, irq_n and PLL_STATUS
   * - telltales
     - 12 slot writes at random times, writes in mid-icon, in blanking after
       line 0 was rendered and just before line 0, each checked in the
       first frame that starts two lines after the write; 32 slots on one
       line on both panels with no overrun; an icon rewritten while shown;
       no line ever matches neither the old nor the new slot state; on each
       panel a SLOT_POS written alone while the copies wait for an output
       reset, not shown after the release and shown with its SLOT_CFG;
       48 slot writes against the copies after an output reset, stepped by
       41 ns, with at least two copies restarted; every copy at the
       supervisor port a completed slot (SLOT_CFG with the SLOT_POS written
       before it)
   * - configuration
     - USERCODE read and read-only, REBOOT read as zero, one key, a wrong
       key, another register write, the key at the next address and an
       8-byte burst between or instead of the two keys, a control reset
       between the keys, both keys with the first in the first cycle after a
       control reset (request 120 ns after the last SCK rising edge), the
       request held over later writes and reads, a control reset releasing
       it, and a USERCODE read in the first cycle after that reset
   * - training status
     - pattern errors counted per panel, their IRQ_STATUS bits 8 and 9 and
       irq_n, a clear by write on one panel only, saturation at 65,535 (the
       count is preset to 65,533 through the hierarchy), STATUS bit 5 of
       each panel following its lanes_centred input, and STATUS bits 18 to
       16 of each panel following its pattern_fault input (each bit alone,
       a different pattern on the other panel, read-only, falling with the
       input, reserved bits 31 to 19, 15 to 11 and 7 to 6 zero, the bits shown again
       after a control reset)
   * - resets
     - rst_ctrl in mid-transaction and with telltales shown, then a read in
       the first cycle after and the reset values of the registers; rst_rx_cl and rst_rx_hud, each with a verdict
       in its first cycle after and the other panel staying live; rst_sram with CRC retries in flight and one in its first cycle
       after; rst_out_cl and rst_out_hud with slot writes during the reset,
       an icon write refused during it and one accepted right after

The checks were shown to fail on bad input with scratch copies under
build/ctrl: a wrong expected ID value gave "222 passed, 1 failed" and exit 1,
a blend without the rounding constant gave "46 passed, 32 failed" and exit 1,
and make pnr-ctrl stops when a clock misses its constraint (clk_ctrl set to
200 MHz failed at 76.18 MHz). A supervisor that takes a single key as the
request (the arm term removed from the second key) gave "281 passed, 8
failed" and exit 1. The supervisor before the copy position, which
copied the SLOT_POS word as it stood, gave "272 passed, 4 failed": the
position written alone was shown after the output reset on both panels with
the old colour, and two copies were not completed slots. A copy of the
supervisor that does not restart a copy on a slot write gave three copies
that were not completed slots, and the counting check fails with pulses two
SRAM clocks apart.
A supervisor with the cluster's pattern_fault bits 0 and 2 swapped in STATUS
gave "313 passed, 3 failed" and exit 1, and one with the pattern_fault inputs
of the two panels swapped gave "310 passed, 6 failed" and exit 1.

Not run: a pattern error in the same cycle as the clear of its count, a
pattern error during a receiver reset, a check of the pattern_fault
connections in bridge_top (the testbench drives the supervisor's inputs, and
the top-level testbench does not read STATUS bits 18 to 16), the all-slots case at the CI rasters (it cannot fit, see above), the
frame store reset against the HUD status inputs (they use the same crossing
cell and reset as the cluster's, which are tested), and any gate-level or
four-state simulation of the supervisor.

Netlist against RTL
~~~~~~~~~~~~~~~~~~~

make netlist-ctrl synthesizes telltale_unit on its own with
tb/release/netlist.tcl, the script of the bridge_top netlist run (CI rasters,
synth_ecp5 -nowidelut -nobram -nodsp, every memory in fabric cells). The
testbench tb/ctrl/tb_netlist.v runs the netlist, with the Yosys ECP5 cell
models, next to the RTL in Icarus. Both get the same rasters and the same slot
and icon writes, and every output of the two is compared at each falling clock
edge. A difference, or an unknown bit on either side, is an error. The
stimulus contains the two slots of the live pass-through scenario over an icon
written for 8 of its 64 rows, a full icon with slots clipped at the edges and
random moves, an icon rewritten while shown, rst_out_cl alone in mid-frame with
a slot write in the first cycle after it, rst_out_hud alone with an icon write
right after it, and rst_ctrl alone. The run ends with NETLIST PASS or NETLIST
FAIL, and the target fails unless the log ends in NETLIST PASS with exit code
0. Synthesis takes about 4 minutes, the Icarus compile about 13 minutes, and
the simulation is slow (see below).

The netlist run of bridge_top showed telltale pixels below the written rows of
an icon. The icon store had never been written there. The RTL simulation in
Verilator starts the memory at zero, as configuration does on the device, but
Yosys maps the uninitialized memory to TRELLIS_DPR16X4 cells with INITVAL all
x, and the netlist testbench (--x-assign unique) turns those into arbitrary
constants. tb/release/netlist.tcl now runs setundef -zero -params after
synthesis, so every undefined cell parameter and constant of the netlist is
zero, which is the state after configuration that the RTL simulation assumes.
The RTL is unchanged.

Not yet run to completion: the netlist-ctrl simulation. The Icarus run of the
netlist before the fix printed nothing in 9 minutes and was stopped, so the
comparison has no verdict yet on either netlist, and make netlist-ctrl was not
run to its end.
