Control interface
=================

The safety controller reaches the bridge through an SPI slave on the 25 MHz
control clock. Through it, the controller reads the state of each panel, clears
fault causes, forces a panel into hold, places up to 32 telltales per panel,
loads the shared icon store and loads a limp-home frame per panel. For
bring-up and production test it selects a test pattern per panel, reads a
signature of every output frame and runs an at-speed test of each SRAM bank.
Two outputs
(fault_n and irq_n) report the state without polling. The controller also
reads the USERCODE of the running image and starts a field update with a reboot request, which drives PROGRAMN through
cfg_program_n. This chapter gives everything that is seen at
these pins and at the ports between the control units and the rest of the design.
The supervisor and compositor internals are described in the Control chapter.

Pins
----

The control pins are listed below with their behaviour. Their package pins and
I/O standards are in the pin list at the end of this chapter.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - spi_sck
     - in
     - SPI clock, mode 0, at most 4 MHz
   * - spi_cs_n
     - in
     - chip select, active low
   * - spi_mosi
     - in
     - data from the controller
   * - spi_miso
     - out
     - data to the controller, driven low outside read data
   * - fault_n
     - out
     - low while either panel is in hold or the upper-right or lower-right
       PLL is out of lock
   * - irq_n
     - out
     - low while any bit of IRQ_STATUS is set and enabled in IRQ_ENABLE
   * - cfg_program_n
     - out, open drain
     - low from a reboot request until the device reconfigures, otherwise
       released (high impedance)

spi_miso is always driven, so the bridge must be the only slave on its MISO
line. fault_n is low from power-up until both panels have reached live mode.
cfg_program_n (pin E10) is assumed to be wired to the device's PROGRAMN pin
with the board's pull-up on that net. This board connection is assumed and
must be confirmed with the customer. The image never drives the pin high.

SPI protocol
------------

A transaction starts when CS# falls and ends when it rises. The first byte is
the command, followed by a 24-bit byte address, most significant byte first.
Every byte is sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Bytes after the address
   * - write
     - 0x02
     - data bytes for the address and the following addresses
   * - read
     - 0x03
     - one turnaround byte (MISO low, MOSI ignored), then data bytes for the
       address and the following addresses

The address increments after every data byte, in writes and in reads, and a
transaction may run across register boundaries. Other command codes are ignored
until CS# rises. A byte that is cut short by CS# rising is discarded.

Registers are 32 bits wide and big-endian, so the byte at the register address
holds bits 31 to 24. A register is written when the byte at its address plus 3
arrives. The bytes of the register that arrived earlier in the same transaction
supply the other bits, and a byte that was not sent in this transaction is
taken as zero. A write that starts in the middle of a register therefore writes
zero to the bytes before its start. A transaction that ends before the last
byte of a register leaves that register unchanged.

A read takes a snapshot of the whole register when its first byte is fetched,
which is one byte time before that byte is shifted out. The first byte is the
byte at the register address, or the first byte of the transaction when it
starts in the middle of a register. Every later byte of the same register comes
from the snapshot, so a counter is never read with bytes from two values.

The slave samples SCK, CS# and MOSI with two-flop synchronizers on the control
clock and changes MISO on the detected rising edge of SCK, right after the
master has sampled the previous bit. The table gives the timing at the bridge
pins. The figures for MISO include the synchronizer, the 25 MHz sampling and the
output register, and the master sees MISO later by its pad and board delay
(5 ns assumed in the testbench).

.. list-table:: SPI timing at the bridge pins
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - SCK frequency
     -
     - 4 MHz
   * - SCK high time, SCK low time
     - 125 ns
     -
   * - CS# low to the first SCK rising edge
     - 125 ns
     -
   * - last SCK falling edge to CS# high
     - 125 ns
     -
   * - CS# high time between transactions
     - 250 ns
     -
   * - MOSI setup before the SCK rising edge
     - 40 ns
     -
   * - MOSI hold after the SCK rising edge
     - 80 ns
     -
   * - MISO change after the SCK rising edge
     - 80 ns
     - 120 ns plus the output delay

At 4 MHz the master therefore sees each MISO bit at least 125 ns before the
rising edge on which it samples it, less its own pad and board delay, and at
least 80 ns after the previous rising edge. The testbench master samples MISO
exactly at the rising edge, with 5 ns of delay and a sweep of the SCK phase
against the control clock, and measured 125.3 ns of setup and 85.0 ns of hold.

Register map
------------

Addresses are byte addresses. Every address that the table does not name reads
zero and ignores writes. The access types are RO (read-only), RW (read and
write), W1C (a write of 1 clears the bit, a write of 0 has no effect) and WO
(write-only, reads return zero). When a W1C bit is cleared in the same cycle as
its condition sets it, the bit stays set. Bits that a field table does not name
read zero.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000000
     - ID
     - RO
     - 0x43444231
     - [31:0] constant "CDB1"
   * - 0x000004
     - CONTROL
     - RW
     - 0x00000000
     - [0] force hold on the cluster, [1] force hold on the HUD
   * - 0x000008
     - PLL_STATUS
     - RO, W1C
     - 0x00000000
     - [3:0] lock, live (RO); [11:8] lock lost since the last clear (W1C)
   * - 0x00000C
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [9:0] event bits, see the table below
   * - 0x000010
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [9:0] one enable per IRQ_STATUS bit
   * - 0x000014
     - USERCODE
     - RO
     - 0x43440102
     - [31:0] USERCODE of the running image, see Configuration and field
       update
   * - 0x000018
     - REBOOT
     - WO
     - 0x00000000
     - [31:0] reboot key 0x52424F54, see Configuration and field update
   * - 0x000020
     - LH_COMMAND
     - WO
     - 0x00000000
     - [1:0] 1 start, 2 commit, 0 and 3 ignored; [4] panel of a start
       (0 cluster, 1 HUD), see Limp-home frame
   * - 0x000024
     - LH_CRC
     - WO
     - 0x00000000
     - [31:0] expected CRC-32 of the load stream, compared at the commit
   * - 0x000028
     - LH_STATUS
     - RO
     - 0x00000000
     - loader and limp-home frame state, see Limp-home frame
   * - 0x000030
     - BT_COMMAND
     - WO
     - 0x00000000
     - [31:16] key 0x4254; [1:0] 1 start, 2 stop, 0 and 3 ignored; [8] bank
       A, [9] bank B, see Board test registers
   * - 0x000034
     - BT_STATUS
     - RO
     - 0x00000000
     - [7:0] bank A, [15:8] bank B, [23:16] causes of the last refused
       command, see Board test registers
   * - 0x000040
     - BT_A_ERRORS
     - RO
     - 0x00000000
     - [15:0] errors, held at 65,535; [27:24] element of the first failure
   * - 0x000044
     - BT_A_ADDR
     - RO
     - 0x00000000
     - [20:0] word address of the first failure
   * - 0x000048
     - BT_A_EXPECT
     - RO
     - 0x00000000
     - [17:0] expected word of the first failure
   * - 0x00004C
     - BT_A_READ
     - RO
     - 0x00000000
     - [17:0] word read at the first failure
   * - 0x000050 to 0x00005C
     - BT_B_ERRORS to BT_B_READ
     - RO
     - 0x00000000
     - as bank A, with bits 17:16 of the words zero
   * - 0x000100
     - CL_STATUS
     - RO
     - 0x00000000
     - panel state, see the table below
   * - 0x000104
     - CL_FAULT
     - W1C
     - 0x00000000
     - [7:0] fault causes, see the table below
   * - 0x000108
     - CL_GOOD_FRAMES
     - RO
     - 0x00000000
     - [31:0] good verdicts
   * - 0x00010C
     - CL_FAULT_COUNT
     - RO
     - 0x00000000
     - [31:0] fault events
   * - 0x000110
     - CL_CRC_RETRY
     - RO
     - 0x00000000
     - [31:0] stored lines read again after a line CRC failure
   * - 0x000114
     - CL_CRC_FAIL
     - RO
     - 0x00000000
     - [31:0] stored lines that failed their line CRC twice
   * - 0x000118
     - CL_LGF_COUNTER
     - RO
     - 0x00000000
     - [31:0] frame counter of the last good frame
   * - 0x00011C
     - CL_PATTERN_ERRORS
     - RO, WC
     - 0x00000000
     - [15:0] record lines with a training pattern error, held at 65,535.
       Any write clears the count.
   * - 0x000120
     - CL_PATTERN
     - RW
     - 0x00000000
     - [2:0] test pattern selection, see Test pattern registers
   * - 0x000124
     - CL_PATTERN_COLOUR
     - RW
     - 0x00000000
     - [23:0] colour {R, G, B} of the solid pattern
   * - 0x000128
     - CL_SIGNATURE
     - RO
     - 0x00000000
     - [15:0] frame, [18:16] source, [20] drawn, [21] complete, [24] valid,
       see Signature registers
   * - 0x00012C
     - CL_SIGNATURE_CRC
     - RO
     - 0x00000000
     - [31:0] crc of the signature in the read shadow
   * - 0x000200 to 0x00022C
     - HUD_STATUS to HUD_SIGNATURE_CRC
     - as above
     - as above
     - the HUD copies of 0x000100 to 0x00012C
   * - 0x001000 + 8s
     - CL_SLOT_POS[s], s = 0 to 31
     - RW
     - 0x00000000
     - [26:16] x, [9:0] y of the icon's top-left pixel
   * - 0x001004 + 8s
     - CL_SLOT_CFG[s]
     - RW
     - 0x00000000
     - [31] enable, [28:24] icon, [23:0] colour {R, G, B}
   * - 0x001100 + 8s
     - HUD_SLOT_POS[s]
     - RW
     - 0x00000000
     - as CL_SLOT_POS
   * - 0x001104 + 8s
     - HUD_SLOT_CFG[s]
     - RW
     - 0x00000000
     - as CL_SLOT_CFG
   * - 0x010000 + 0x800i
     - ICON[i], i = 0 to 31
     - WO
     - keeps its content
     - 2,048 bytes of coverage, see Icon memory
   * - 0x200000 + n
     - LH_DATA[n], n = 0 to 0x1FFFFF
     - WO
     -
     - byte n of the limp-home load stream, see Limp-home frame

The counters are 32 bits wide and wrap. They and the last good frame counter
return to zero only at a reset of the control clock domain. The pattern error
counts are the exception: they stop at 65,535, and a write of any value clears
them (access WC).

.. list-table:: PLL_STATUS bits (lock in [3:0], lock lost in [11:8])
   :header-rows: 1

   * - Bit
     - PLL
     - Clocks
   * - 0, 8
     - upper left
     - cluster receiver
   * - 1, 9
     - lower left
     - HUD receiver
   * - 2, 10
     - upper right
     - codec, SRAM, cluster output
   * - 3, 11
     - lower right
     - HUD output

A lock lost bit is set when its lock falls, so a PLL that has never locked
since the last reset does not set it. A loss of the upper-right PLL stops the
codec, SRAM and cluster output clocks. The cluster then has no output, and the
HUD shows black in place of decoded lines, with its telltales. It is reported
by bit 10 of PLL_STATUS, bit 4 of IRQ_STATUS and fault_n.

.. list-table:: Panel STATUS fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - mode: 1 live, 0 hold (the sv_hold level given to the output)
   * - 1
     - raster locked (ot_locked)
   * - 2
     - last good frame valid (st_lgf_valid)
   * - 3
     - receiver aligned
   * - 4
     - link clock present, from the clock monitor
   * - 5
     - lanes centred (lanes_centred of the receiver's training)
   * - 10:8
     - consecutive good verdicts since the last fault, held at 5
   * - 16
     - pattern mismatch at a working tap (pattern_fault bit 0 of the receiver)
   * - 17
     - reversed bit order on lane 0 or 1 (pattern_fault bit 1)
   * - 18
     - lanes 0 and 1 swapped (pattern_fault bit 2)

The receiver reports a pattern error once for every record line in which the
training pattern did not match, and lanes_centred while every swept lane sits
at its centred tap. Neither is part of the verdict or of the mode.

Bits 18 to 16 tell apart the faults that the pattern error count lumps
together. The receiver sets each of its pattern_fault bits on the record line
that shows the fault and holds it until its own reset (rst_rx_cl or
rst_rx_hud, which a link clock loss also asserts), so the bits cannot be
cleared over SPI. Bit 16 is also set when a lane starts off its eye during a
first sweep, so it can be set after a normal link-up, while bit 17 or 18
points to a wiring or SoC fault. The three bits are independent levels,
each synchronized on its own. A bit reaches the register two to three control
clocks after the receiver sets it, so a read may see one bit set before another
that the receiver set in the same cycle, and the next read shows both.

.. list-table:: Panel FAULT causes
   :header-rows: 1

   * - Bit
     - Cause
     - Set by
   * - 0
     - timing
     - verdict cause bit 0
   * - 1
     - record
     - verdict cause bit 1
   * - 2
     - crc
     - verdict cause bit 2
   * - 3
     - stuck
     - verdict cause bit 3
   * - 4
     - incomplete
     - verdict cause bit 4
   * - 5
     - clock lost
     - every cycle in which the clock monitor reports the link clock missing
   * - 6
     - frame timeout
     - no frame start for 1.25 nominal frame periods while the clock is present
   * - 7
     - alignment lost
     - every cycle in which the receiver is not aligned

Bits 5 and 7 follow their condition for as long as it lasts, so they cannot be
cleared while the link is down, and both are set shortly after power-up until
the link is up. CL_FAULT_COUNT counts fault events: each bad verdict, each
frame timeout, and each fall of the clock-present and aligned levels.

.. list-table:: IRQ_STATUS and IRQ_ENABLE bits
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - cluster fault event
   * - 1
     - HUD fault event
   * - 2
     - cluster mode change (live to hold or hold to live)
   * - 3
     - HUD mode change
   * - 4
     - a PLL lock fell
   * - 5
     - an icon write was refused
   * - 6
     - cluster compositor overrun (a line was shown before its overlay was
       complete)
   * - 7
     - HUD compositor overrun
   * - 8
     - cluster training pattern error
   * - 9
     - HUD training pattern error

Telltale slots
--------------

Each panel has 32 slots. A slot places one icon with its top-left pixel at
(x, y) of the panel's active area, in a single colour, and the icon is clipped
at the right and bottom edges. A higher slot is drawn over a lower one, and the
blend is the rule of the specification (Cluster display bridge specification,
Telltales). Writing SLOT_POS only updates the shadow table and never reaches
the panel on its own. Writing SLOT_CFG completes the slot, and the SLOT_CFG
and the SLOT_POS written before it are copied together to the panel's active
table, so a move and a colour change appear together, whether they are
written in one transaction or two. Reads of the slot
registers return the shadow table with the unused bits zero.

Every row that a slot write touches shows the change in the first output frame
that starts at least two output lines after the last SCK rising edge of the
SLOT_CFG write, in live and hold mode alike. The worst case from that edge to
the first frame that shows the change is one frame period plus two lines. The
testbench measured at most 2,445 us on its 80-line rasters, whose frames last
1,782 us (cluster) and 2,677 us (HUD). The output frame starts with the first
active pixel of line 0. A change that arrives while a frame is being shown can
appear in it from a later line on, and every line is either wholly before or
wholly after the change.

Icon memory
-----------

ICON[i] holds icon i, 64 rows of 64 pixels at 4-bit coverage (0 transparent,
15 opaque). Row r occupies the 32 bytes at offset 32r, and the byte at offset
32r + k holds pixel 2k in bits 7 to 4 and pixel 2k+1 in bits 3 to 0. Pixels are
stored in pairs of bytes, so a coverage word is written when its odd byte
arrives, from the even byte before it in the same transaction (zero if the
transaction started at the odd byte). The icon memory cannot be read back over
SPI.

An icon rewritten while it is displayed may show mixed pixels, some old and
some new, for one frame. The first frame that starts at least two output lines
after the last byte of the rewrite shows the new icon wholly, and a frame that
starts earlier may show the old icon or mixed pixels.

An icon word is refused, and bit 5 of IRQ_STATUS is set, when the HUD output
clock domain is in reset or the 16-word write queue is full. The queue only
fills when the HUD output clock has stopped (lower-right PLL out of lock),
because it drains one word every few HUD clocks while SPI delivers one word
every 4 us. A word that completes within four control clocks after the release
of rst_out_hud may also be refused, and is then flagged in the same way.

Limp-home frame
---------------

Each panel has two limp-home buffers in the SRAM, and the safety controller
can load a stored picture into one of them over SPI. While the panel has no
last good frame and no frame of it has been committed since power-up, its
hold picture is the valid limp-home frame, with the telltales drawn over it (Cluster display bridge
specification, Hold picture). The controller produces the load stream
offline with the project's host command, which codes the picture for one
panel and one target index and reports the stream's CRC-32 (Cluster display
bridge specification, Limp-home load stream). One loader serves both panels,
so one load runs at a time.

A load writes the buffer that is not valid (index 0 when neither is), and its
commit makes that buffer the valid one. The buffer on show therefore stays
whole during a reload, and a failed reload leaves it valid. The panel keeps
showing the previous limp-home frame until the first output frame boundary
after the commit.

.. list-table:: LH_COMMAND values
   :header-rows: 1

   * - Value written
     - Action
   * - 0x00000001
     - start a cluster load
   * - 0x00000011
     - start a HUD load
   * - 0x00000002
     - commit the running load
   * - bits [1:0] 0 or 3
     - ignored

Only bits 1 to 0 and, for a start, bit 4 are decoded. A commit is ignored
when no load runs or a commit is already pending. LH_CRC holds the value
last written, is read as zero and is cleared by a control reset, so it must
be written in every load.

.. list-table:: LH_STATUS fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - loading: a load runs, from its start until its commit completes or it
       fails
   * - 1
     - free: the target buffer is not latched by the panel's decoders, and
       data bytes are accepted
   * - 2
     - panel of the current or last load (0 cluster, 1 HUD)
   * - 3
     - target index of the current or last load (0 for buffer code 2, 1 for
       code 3)
   * - 4
     - committing: a commit was accepted and waits for the loader FIFOs to
       drain
   * - 8
     - gap: a data byte at an offset above the expected one
   * - 9
     - repeat: a data byte at an offset below the expected one
   * - 10
     - overrun: a data byte after the whole stream had arrived
   * - 11
     - not free: a data byte before the target was free
   * - 12
     - short: a commit with fewer bytes than the stream
   * - 13
     - crc: a commit with a CRC-32 different from LH_CRC
   * - 14
     - overflow: a loader FIFO was full when a word was due
   * - 15
     - sram reset: the SRAM domain was in reset during the load
   * - 16
     - cluster limp-home frame valid
   * - 17
     - cluster valid index (0 until the first successful cluster load)
   * - 18
     - cluster committed since power-up: a good frame has been committed
       since the last control reset, so the limp-home frame is not shown
   * - 19
     - the cluster decoders have a limp-home buffer latched
   * - 20
     - HUD limp-home frame valid
   * - 21
     - HUD valid index
   * - 22
     - HUD committed since power-up
   * - 23
     - the HUD decoders have a limp-home buffer latched
   * - 24
     - board test started: a board test was accepted while the load ran
   * - 25
     - board test running: a start while a board test was entering or
       running

Bits 15 to 8, 24 and 25 are the cause of the last failed
or refused load. A failure or a refused start sets exactly one of them, and
the next accepted start clears them. Bits 18, 19, 22 and 23 come
from the SRAM clock, where the committed bits are kept beside the latch, and
change a few control clocks after the commit or the boundary that sets
them. A panel shows its limp-home frame in hold when its valid bit
is set, its committed bit is clear and it has no last good frame (STATUS
bit 2).

Load protocol
~~~~~~~~~~~~~

1. Read USERCODE and go on only if it is 0x43440101 or a later release. The
   golden image ignores every limp-home access (see Golden image below).
2. Write LH_COMMAND with 0x00000001 (cluster) or 0x00000011 (HUD). The start
   sets loading, clears the cause bits, the byte count and the CRC-32, and
   picks the target: the index that is not valid, or index 0 when the panel
   has no valid limp-home frame. A load that was running is abandoned
   without a cause, and its target stays invalid. A start while a board
   test is entering or running is refused. It sets only the cause board test
   running and leaves loading clear, and the load must be started again
   after the test.
3. Read LH_STATUS. Bits 2 and 3 give the panel and the target index, and the
   stream made for that index must be sent. Poll until free (bit 1) is set.
   Free is reported no earlier than nine control clocks after the start, at
   once when the target is not latched, and otherwise after the boundary
   that releases it, which comes at most one output frame later. Once set,
   free stays set until the load ends.
4. Write the stream bytes to 0x200000 + n, in order from offset 0, in any
   number of write transactions of any length. Other register accesses may
   come between the transactions.
5. Write LH_CRC with the stream's CRC-32, in a transaction before the
   commit.
6. Write LH_COMMAND with 0x00000002. The commit waits until both loader FIFOs
   have been emptied by their bank controllers, so that every word has been
   issued to the SRAM, and then checks the byte count and the CRC-32. When
   both match, the target becomes the valid buffer of the panel and the other
   buffer is invalid. loading and committing then clear.
7. Poll LH_STATUS until loading is clear. A good load shows the panel's valid
   bit set, the valid index equal to the target and no cause bit. A failed
   load shows its cause, and the previous valid buffer, if any, stays valid.

The bytes of a failed load, bytes while no load runs and bytes after a commit
was accepted are ignored without a cause. A commit written before the last
byte therefore fails as short.

Failure causes
~~~~~~~~~~~~~~

Each failure ends the load at once, sets its cause bit and clears loading,
free and committing. The failing byte is not stored, and the valid buffer is
not touched. When several conditions hold in one control clock, the first of
the table is reported.

.. list-table::
   :header-rows: 1

   * - Precedence
     - Cause
     - Checked
   * - 1
     - sram reset (15)
     - in every control clock while loading, the commit included, as soon as
       the SRAM reset asserts
   * - 2
     - board test started (24)
     - in the control clock in which a board test start is accepted, the
       commit included
   * - 3
     - overrun (10)
     - at a data byte, when the whole stream has arrived, whatever its offset
   * - 4
     - not free (11)
     - at a data byte, when free is clear
   * - 5
     - repeat (9)
     - at a data byte, when its offset is below the byte count
   * - 6
     - gap (8)
     - at a data byte, when its offset is above the byte count
   * - 7
     - overflow (14)
     - at the second byte of a word, when the loader FIFO of the word's bank
       is full
   * - 8
     - short (12)
     - at the commit, after the drain, when the byte count is below the
       stream size
   * - 9
     - crc (13)
     - at the commit, after the drain, when the CRC-32 of the received bytes
       differs from LH_CRC

A start while the SRAM domain is still in reset, or within three control
clocks after its release, fails at once with the sram reset cause, so the
controller should start a load only when the bridge is running. Overflow
cannot occur at the 4 MHz SCK limit (Memory chapter, Limp-home loader).

Load time
~~~~~~~~~

Each byte takes eight SCK periods, 2 us at 4 MHz. A write transaction adds the
command byte and three address bytes, and CS# must stay high for at least
250 ns between transactions, with 125 ns before the first and after the last
SCK edge (SPI protocol). A stream of B bytes sent in transactions of N data
bytes therefore takes

  T = (B + 4 x ceil(B / N)) x 8 / f_SCK + ceil(B / N) x 0.5 us.

.. list-table:: Load time at 4 MHz, transactions of 4,096 data bytes
   :header-rows: 1

   * - Panel
     - Stream bytes
     - Transactions
     - Command and address bytes
     - Data only
     - Total
   * - cluster
     - 1,388,160
     - 339
     - 1,356
     - 2.776 s
     - 2.779 s
   * - HUD
     - 616,320
     - 151
     - 604
     - 1.233 s
     - 1.234 s
   * - both
     - 2,004,480
     - 490
     - 1,960
     - 4.009 s
     - 4.013 s

The start, the LH_CRC and commit writes and the status polls add a few
transactions of 8 or 9 bytes each, and the wait for free adds at most one
output frame. The commit's drain takes at most a few tens of microseconds.
A load of both
panels thus takes about 4.0 s, and the telltales stay live throughout.

Resets and the limp-home frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect on a load and on a valid limp-home frame
   * - rst_ctrl
     - Every limp-home field returns to its reset value: no load runs, no
       frame is valid, both committed bits and all cause bits are clear, so
       LH_STATUS reads zero apart from bits 19 and 23, which show the latch
       again two control clocks after the release. The loader is idle and
       both loader FIFOs are emptied, so words in them are not written. The
       frame store sees no limp-home frame from the start of the reset, and
       the next boundary latches the last good frame or nothing. A limp-home
       frame must be loaded again.
   * - rst_sram
     - A running load fails with the sram reset cause and the loader FIFOs
       are emptied. A valid limp-home frame stays valid, because its words
       are written only during a load and the decoders check the CRC of every
       line they read. The committed bits are kept. The last good frame is
       lost, so the next boundary latches the limp-home frame when no good
       frame has been committed since power-up, and black after the first
       commit.
   * - rst_codec
     - The load goes on, and the limp-home state is unchanged. The frame
       store releases its latch until the next boundary, so the panel shows
       black until then and bits 19 and 23 read zero.
   * - rst_rx_cl, rst_rx_hud, rst_out_cl, rst_out_hud
     - No effect on a load or on a valid limp-home frame. After an output
       reset the panel shows black until the next boundary, as for any hold
       picture.

The committed bits are cleared through a copy of the control reset in the
SRAM clock, which is released a few SRAM clocks after rst_ctrl. A good frame
committed in those clocks does not set the bit (Memory chapter, Limp-home
buffer ownership).

Golden image
~~~~~~~~~~~~

Release 1.0 has none of these registers. There an unnamed address reads zero
and ignores writes, so LH_COMMAND, LH_CRC and the data window ignore every
byte and LH_STATUS reads zero, which looks like an idle loader with no valid
frame and no cause. A load sent to the golden image is thus lost without a
sign of failure. The controller must read USERCODE 0x43440101 (or a later
release) before a load and again after every reconfiguration, because the
golden image runs after a power cycle or a failed update. A window write also
clears a first reboot key in both releases, like every other write.

Bring-up and production test registers
---------------------------------------

The test pattern, the output frame signature and the board test are
specified in the Cluster display bridge specification (Bring-up and
production test), with the board test protocol, its refusals and the
effect of each reset. This section gives their register fields. Every field
reads zero after a control reset.

Test pattern registers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: CL_PATTERN and HUD_PATTERN, bits 2 to 0
   :header-rows: 1

   * - Value
     - Pattern
   * - 0
     - off
   * - 1
     - solid colour from CL_PATTERN_COLOUR (HUD_PATTERN_COLOUR)
   * - 2
     - eight colour bars
   * - 3
     - horizontal grey ramp
   * - 4
     - bit identification
   * - 5, 6, 7
     - off, read back as written

The output takes the selection and the colour together at its next frame
boundary. Both registers read back the value last written.

Signature registers
~~~~~~~~~~~~~~~~~~~

CL_SIGNATURE and CL_SIGNATURE_CRC return the read shadow, which a read's
snapshot of CL_SIGNATURE (SPI protocol) fills with the newest set
(Cluster display bridge specification, Output frame signature).

.. list-table:: CL_SIGNATURE and HUD_SIGNATURE fields
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - frame number of the set
   * - 18:16
     - source: 0 black, 1 live, 2 hold, 3 limp-home, 4 pattern
   * - 20
     - drawn: a telltale pixel was drawn in the frame
   * - 21
     - complete: every line of a live frame came from the line store (1 in
       the other sources)
   * - 24
     - valid: a set has arrived since the control reset

CL_SIGNATURE_CRC holds the crc of the same set in bits 31 to 0. While valid
is clear, both read zero.

Board test registers
~~~~~~~~~~~~~~~~~~~~

A write of BT_COMMAND is decoded as a whole when its last byte arrives.

.. list-table:: BT_STATUS fields
   :header-rows: 1

   * - Bank A
     - Bank B
     - Field
   * - 0
     - 8
     - entering: the frame store is releasing the bank to the test
   * - 1
     - 9
     - running: the test owns the bank
   * - 2
     - 10
     - done: the march has ended
   * - 3
     - 11
     - pass: done with no error
   * - 4
     - 12
     - aborted: ended by a stop or an SRAM reset

.. list-table:: BT_STATUS causes of the last refused command
   :header-rows: 1

   * - Bit
     - Cause
   * - 16
     - wrong key
   * - 17
     - a test of either bank is entering or running
   * - 18
     - the SRAM domain is in reset
   * - 19
     - a start with no bank selected

Entering, running, done and aborted exclude each other, and a bank with none
of them set is idle. A start of one bank leaves the status and results of
the other as they were. The result registers are valid when the error count
is above zero, and the element field holds 0 to 8 for E0 to E8.

Earlier images
~~~~~~~~~~~~~~

Releases 1.0 and 1.1 have none of these registers. There an unnamed address
reads zero and ignores writes, so BT_COMMAND, CL_PATTERN and the colour
registers ignore every write, and BT_STATUS, the result registers and the
signature registers read zero. The image then looks like one with no test run,
no pattern selected and no signature yet (valid clear), and a start or a
selection sent to it is lost without a sign. USERCODE tells the images apart
(0x43440100, 0x43440101 and 0x43440102), and the controller must read it
after every reconfiguration before it uses these registers. A write to any of
them also clears a first reboot key, as every other write does.

Configuration and field update
------------------------------

The configuration flash holds the golden image, release 1.0, at address 0 and
a field update at 0x200000 (flash map in the Top level chapter, Configuration
and field update). Release 1.2, which this manual describes, ships as that
field update in place of release 1.1. The device loads the golden image at every power-up. The
golden image is packed with the boot address 0x200000, which the device uses
only at the next PROGRAMN pulse or REFRESH command, and it never requests a
reboot by itself. An update therefore runs only after the safety controller
has requested it.

.. list-table:: USERCODE fields
   :header-rows: 1

   * - Bits
     - Field
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - 31:16
     - product, "CD"
     - 0x4344
     - 0x4344
     - 0x4344
   * - 15:8
     - major release
     - 0x01
     - 0x01
     - 0x01
   * - 7:0
     - minor release
     - 0x00
     - 0x01
     - 0x02

The register returns the value synthesized into the running image. The pack
step writes the same value, from the same source file, as the bitstream's
USERCODE, where JTAG can read it. Every later release raises the minor or the
major number, so an update image never carries the golden image's
0x43440100.

A reboot is requested when the key 0x52424F54 is written to REBOOT twice, in
two transactions, with no write byte to any other address between them. Any
other value written to REBOOT, a write byte to any other address and a control
reset clear the first key. A single stray write, a burst (whose address moves
on past REBOOT) and a runaway transaction therefore never request a reboot.
cfg_program_n goes low at most 400 ns after the last SCK rising edge of the
second key and stays low until the device reconfigures. Only a control reset
releases a pending request.

An update is started as follows.

1. The controller writes the update image into the flash from 0x200000 on,
   through its own path to the flash. The bridge offers no flash access, and
   this board path is assumed.
2. It reads the image back and checks it against the checksum delivered with
   the update.
3. It notes in its own non-volatile memory that the update has been tried, and
   then writes both reboot keys.
4. The panels go dark while the device reconfigures from 0x200000. When the
   bridge answers again (ID reads 0x43444231), the controller reads USERCODE.
   The update's own value shows that the update runs.

A failed update falls back to the golden image without a loop. If the device
loads the golden image from address 0 after a failed load at the boot address,
USERCODE reads 0x43440100. If the device instead stays unconfigured, the ID
does not read back within the controller's time-out, and the controller cycles
the bridge's power (an assumed board control), after which the golden image
loads from address 0. In both cases the controller sees the golden USERCODE,
marks the update as failed and does not request the reboot again, and the
golden image itself never requests one. Which of the two the device does is
left open in the vendor documents that were read (Top level chapter).

After every power cycle the golden image runs again, because the device
always loads from address 0. The controller must check USERCODE and request
the update boot again, once, if the update was marked good.

The update image must be packed with the same configuration clock and SPI
mode, its own USERCODE and no boot address. Release 1.2 is packed for the
update slot as release 1.1 was, with USERCODE 0x43440102, the golden image's
configuration clock (38.8 MHz) and SPI read mode (dual SPI), compressed, and
with no boot address. Its multi-boot flag is then clear,
so a PROGRAMN pulse or REFRESH while it runs loads the golden image from
address 0 and never jumps onwards. It must keep the USERCODE register and must
not request a reboot by itself either.

Unit ports
----------

The supervisor and telltale_unit are connected by the ports below, all in
clk_ctrl. A slot is sent to one panel with its valid signal and held until the
matching ready is high in the same cycle. Ready is low while the previous copy
is in flight. The icon port has no hold: a word presented with tt_icon_ready low
is refused, counted in IRQ_STATUS bit 5 and lost.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - tt_cl_slot_valid, tt_hud_slot_valid
     - 1 each
     - supervisor
     - a slot for the cluster or the HUD is offered
   * - tt_cl_slot_ready, tt_hud_slot_ready
     - 1 each
     - telltale_unit
     - the panel's copy is free
   * - tt_slot_index
     - 5
     - supervisor
     - slot number
   * - tt_slot_data
     - 51
     - supervisor
     - {enable, icon[4:0], x[10:0], y[9:0], rgb[23:0]}
   * - tt_icon_valid
     - 1
     - supervisor
     - pulse, an icon word is complete
   * - tt_icon_ready
     - 1
     - telltale_unit
     - the word is accepted in this cycle
   * - tt_icon_addr
     - 15
     - supervisor
     - {icon[4:0], row[5:0], word[3:0]}, four pixels a word
   * - tt_icon_data
     - 16
     - supervisor
     - coverage, pixel 4w in bits 15 to 12 and pixel 4w+3 in bits 3 to 0
   * - tt_cl_overrun, tt_hud_overrun
     - 1 each
     - telltale_unit
     - pulse, a line was shown before its overlay was complete

The supervisor's other ports are the signals of the specification's tables
(Cluster display bridge specification, Unit boundaries) with the panel prefix
cl\_ or hud\_, and the four PLL locks (cl_rx_pll_lock, hud_rx_pll_lock,
pll_ur_lock, pll_lr_lock, unsynchronized levels). The receiver training
status comes on cl_pattern_error and hud_pattern_error (a one-cycle pulse a
record line, in clk_rx_cl and clk_rx_hud) and cl_lanes_centred and
hud_lanes_centred (levels in the same clocks). The supervisor drives
reboot_request, a clk_ctrl level that bridge_top turns into the open-drain
cfg_program_n, and its parameter USERCODE sets the USERCODE register. It takes the receiver clocks
clk_rx_cl and clk_rx_hud, the output clocks, clk_sram and their resets for its
crossings, and drives ref_time_gray[23:0], a Gray-coded count of clk_ctrl that
advances every cycle from zero at the release of rst_ctrl.

telltale_unit takes each panel's vid_* stream and returns ovl_de, ovl_hs,
ovl_vs and ovl_data exactly OV_LATENCY clocks later (4, the default and the
minimum). Its parameter CI_RASTER selects the active sizes of the CI rasters,
as for codec_core. vid_y must hold the output line during every active pixel,
and vid_x the column of the beat's first pixel. The compositor takes its line
events from the edges of vid_de, so it needs no other timing input.

The supervisor's register block for bring-up and production test
(``bringup_regs``) is connected by the ports below. The levels that it drives
are held in clk_ctrl, and each receiving unit takes them into its own clock.
telltale_unit also gains cl_ovl_drawn and hud_ovl_drawn, aligned with
ovl_data and set in a clock in which a telltale pixel of that beat has
coverage above zero.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - pattern_select, per panel
     - 3
     - supervisor, out_panel
     - level, the selection of CL_PATTERN or HUD_PATTERN
   * - pattern_colour, per panel
     - 24
     - supervisor, out_panel
     - level, the colour {R, G, B} of the solid pattern
   * - sig_valid, per panel
     - 1
     - out_signature, supervisor
     - pulse in clk_ctrl, a new signature set
   * - sig_data, per panel
     - 53
     - out_signature, supervisor
     - {complete, drawn, source[2:0], frame[15:0], crc[31:0]}, held until
       the next set
   * - bt_run
     - 2
     - supervisor, codec_core
     - level per bank (bit 0 bank A), a rise starts a test and a fall before
       its end stops it
   * - bt_status_valid
     - 2
     - codec_core, supervisor
     - pulse per bank in clk_ctrl, a new bank state
   * - bt_status
     - 160
     - codec_core, supervisor
     - per bank 80 bits (bank A in 79:0) of {element[3:0], read[17:0],
       expect[17:0], addr[20:0], errors[15:0], state[2:0]}, state 0 idle,
       1 entering, 2 running, 3 done, 4 stopped

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Seen at the pins and ports
   * - rst_ctrl
     - Every register returns to its reset value and both panels go to hold.
       The shadow slot tables read zero, and every slot of both panels is
       copied again as disabled, so all telltales disappear within about
       40 us. The icon store keeps its content. rst_ctrl is released at
       the third rising edge of the control clock after reset_n rises, or
       at the fourth when reset_n rises within the recovery time before an
       edge. A transaction whose CS# is low at the edge before the release
       is ignored up to CS# rising, and one whose CS# falls after that edge
       (in the first cycle after the release, for example) is served. The
       pattern fault bits of STATUS read 0 during the reset and show the
       receivers' bits again two control clocks after the release. Events from
       the other domains that reach the control clock within ten cycles
       after the release are not counted. A pending reboot request is
       released at once, so cfg_program_n returns to high impedance, and a
       first reboot key is forgotten. The controller must write both keys
       again to reboot. Every limp-home field returns to its reset value
       (Limp-home frame). The pattern selections return to off, the
       signature registers read zero, and a board test stops without a
       status (Cluster display bridge specification, Resets and the bring-up
       functions).
   * - rst_out_cl, rst_out_hud
     - The panel's compositor drives ovl_* low during the reset, and its slot
       copy port is not ready. After the release it passes video without
       overlay until its first rendered line. After the release the supervisor copies
       all 32 slots of that panel again, and its line buffers are cleared
       within two lines, so the first frame after the release shows the
       current slots. A line that starts within about 1,500 clocks after the
       release can show an incomplete overlay and set the overrun bit,
       because the line buffers are still being cleared. rst_out_hud also
       refuses icon writes (IRQ_STATUS bit 5) until four control clocks
       after its release. The panel takes its pattern again at its first
       boundary, and its signature frame count restarts.
   * - rst_rx_cl, rst_rx_hud
     - The clock monitor of that panel stops counting, so the link clock
       reads as missing and the panel goes to hold at its next boundary.
       The pattern fault bits of the panel's STATUS read 0 from three
       control clocks after the reset asserts.
       A verdict in the first receiver cycle after the release is counted.
   * - rst_sram
     - No event is added by the reset. An event still owed by the memory
       unit (at most 0.86 us old) or sent within three control clocks before
       the reset asserts may be lost. An event in the first cycle after the
       release is counted. A running limp-home load fails with the sram
       reset cause (Limp-home frame). A board test that is entering or
       running aborts, and BT_STATUS shows aborted for its bank.

Concurrent requests
-------------------

Wherever two requests can meet on one register, table entry, memory word or
buffer, the outcome below holds, or the order is free. A clock named in the
table is the clock of the module that resolves the meeting.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Requests that meet
     - Outcome
     - Module
   * - two SPI transactions
     - cannot meet, since the slave serves one transaction at a time
     - spi_slave
   * - an SPI transaction and rst_ctrl
     - as stated under Resets at the ports: the transaction is ignored up to
       CS# rising, and one whose CS# falls in the first clock after the
       release is served
     - spi_slave
   * - a register read and an update of its value
     - The whole register is captured in the clock in which its first byte
       is fetched, and an update in that clock is not seen. The other bytes
       come from the capture.
     - supervisor
   * - a W1C write and a set of the same bit
     - the set wins, as stated under Register map
     - supervisor, panel_monitor
   * - a slot register read and the slot copy
     - Both use the one read port of the shadow table. The read goes first,
       and the copy waits one control clock. Neither result changes.
     - supervisor
   * - a slot write and the copy of the same slot
     - A copy carries the slot's SLOT_CFG with the SLOT_POS that the slot
       held when that SLOT_CFG was written. A SLOT_POS written after the
       latest SLOT_CFG is read back but never copied, by any copy, including
       the copies after a reset of the panel's output domain, until the next
       SLOT_CFG of that slot. A SLOT_CFG written while a copy of its slot is
       in flight is copied again afterwards, so the active table always ends
       with the last completed slot.
     - supervisor
   * - copies of different slots and of the two panels
     - made one at a time in a free order (the present design takes the lowest
       pending slot, cluster slots first)
     - supervisor
   * - a slot copy and the render of a line
     - The copy writes the whole entry in one output clock, and the render
       reads each entry once, in its slot search. The line shows the slot
       wholly old or wholly new. A copy that arrives while line 0 is rendered
       or waits to be shown makes the compositor render line 0 again.
     - telltale_compositor
   * - an icon word and a HUD read on port B
     - the read goes first, and the queued word is written in the next HUD
       output clock without a read
     - telltale_unit
   * - an icon word and a cluster read of the same word on port A
     - the read returns undefined coverage for that word, which is the
       mixed-pixel case under Icon memory
     - telltale_unit
   * - two icon words for the same address
     - written in the order in which they arrived, so the last one stays
     - telltale_unit
   * - a CONTROL write and a panel's frame boundary
     - The mode for the next frame is decided in the control clock in which
       the boundary arrives there, a few control clocks after ot_boundary. A
       CONTROL write whose last byte is taken in that clock or later acts at
       the following boundary.
     - panel_monitor
   * - a verdict or fault and a panel's frame boundary
     - A fault in the decision clock (bad verdict, link clock missing,
       receiver not aligned, frame timeout) puts the panel in hold at that
       boundary. A good verdict in the decision clock is counted after the
       decision, so a fifth good verdict then returns the panel to live one
       boundary later.
     - panel_monitor
   * - the mode decision and the output frame start
     - cannot meet. sv_hold settles within 0.4 us after ot_boundary, and the
       output samples it at the next frame start, at least two lines later.
     - panel_monitor, out_panel
   * - a commit and a good verdict in one control clock
     - LGF_COUNTER takes the counter of the good verdict before that clock
     - panel_monitor
   * - CRC retry or failure events of both banks of one panel
     - Every event is counted once in CRC_RETRY or CRC_FAIL. The merge sends
       pulses at least 16 SRAM clocks apart, so a counter can show an event
       up to about 1.1 us after it.
     - mem_pulse_merge, pulse_cross
   * - a commit and a decoder latch in one SRAM clock
     - The latch takes the last good frame from before the commit, and the
       committed frame is latched at the next boundary. When there was an
       earlier last good frame, the next frame then finds its buffer latched
       and is not stored. In a locked raster the commit comes at least five
       lines before the boundary, so the two meet only while the raster
       slews.
     - mem_frame_store
   * - the opening of a frame and a decoder latch in one SRAM clock
     - The decision sees the latch as it was before that clock. The new frame
       takes the buffer that is not the last good one, which the latch cannot
       take, and it is stored only if that buffer was not latched before.
     - mem_frame_store
   * - a codec reset and a decoder latch
     - the reset wins, and the latch stays clear until the next boundary
     - mem_frame_store
   * - take requests of both banks in one SRAM clock
     - bank A is answered first, and bank B waits up to four clocks
     - mem_frame_store
   * - a take decision and a due commit
     - the decision waits, so the commit always comes first
     - mem_frame_store
   * - a line retirement and the opening of a new frame in one clock
     - the retirement is dropped and counts for neither frame
     - mem_frame_store
   * - write and fetch bursts of one bank
     - served in round-robin order, whole lines at a time. The order is
       free, and every fetch ends within its line time (Memory chapter,
       Arbitration and bank load).
     - mem_bank
   * - the live read of a line and the receiver writing it
     - A beat that the receiver has not yet written is not shown live. That
       beat and the rest of the line come from the decoded line (Output
       chapter).
     - line_store, out_panel
   * - reboot request against a register read
     - Cannot meet in one transaction, because a transaction either reads or
       writes. A read that follows the request is served normally until the
       device starts to reconfigure, and a transaction cut by the
       reconfiguration is lost.
     - supervisor
   * - reboot key against any other write
     - A write byte to any other address between the two keys clears the
       first key, so the second key only arms the request again.
     - supervisor
   * - reboot key against a control reset
     - The reset clears the first key and releases a pending request. The
       first key written in the first cycle after the release is taken.
     - supervisor
   * - pattern error count read against a new error
     - The count is captured with the first byte of the read. An error in
       the same cycle is counted and shows in the next read.
     - supervisor
   * - pattern error count cleared against a new error
     - The error wins, and the count reads 1 after the clear.
     - supervisor
   * - STATUS read against a pattern fault being set
     - The capture takes each bit as synchronized in that clock. A bit set
       less than three control clocks before the capture may be seen only
       by the next read, so two bits set together may be seen one read
       apart.
     - supervisor
   * - a limp-home commit and an output frame boundary
     - The commit changes one of the two levels that cross into the SRAM
       clock (valid, index), and the latch takes the
       buffer that the levels give in the SRAM clock of the boundary. The
       boundary therefore latches the old or the new limp-home buffer, never
       a mix, and a boundary that takes the old one is followed by one that
       takes the new one.
     - limp_loader, mem_frame_store
   * - a start and a latched target
     - Free stays clear until a boundary has released the target and its
       latch report has reached the control clock, at most one output frame
       later. A start at once after a commit or a control reset waits the
       same way for a boundary that still latches the old buffer.
     - limp_loader
   * - a good-frame commit and a running load
     - The load goes on and can complete. The committed bit is set in the
       SRAM clock with the commit, so the limp-home frame is no longer shown
       from the next boundary on, and the last good frame is shown instead.
     - limp_loader, mem_sram
   * - a start and a running load
     - The running load is abandoned without a cause, its target stays
       invalid, and the new load starts with a new target. Words of the old
       load still in a loader FIFO are written to the old target, which is
       neither valid nor latched, and the first word of the new load in each
       bank loads that bank's address again. A start in the clock in which a
       commit would complete also abandons that load.
     - limp_loader, mem_bank
   * - data bytes and register writes in one transaction
     - Every byte acts by its own address, as if it came alone. The data
       window and the registers are 2 MB apart, so a transaction reaches
       both only by writing every address between them, the icon store
       included, which the controller must not do.
     - supervisor
   * - an LH_CRC write and a commit
     - The count and the CRC-32 are checked when the loader FIFOs have
       drained, which can be within a few control clocks after the commit.
       An LH_CRC write after the commit can therefore come too late, and a
       transaction that starts at LH_COMMAND writes the commit before
       LH_CRC.
     - limp_loader
   * - data bytes and a commit
     - Bytes after the commit's last byte are ignored and not counted.
     - limp_loader
   * - an SRAM reset and a commit check in one control clock
     - the reset wins, and the load fails with the sram reset cause
     - limp_loader
   * - a pattern write and a panel's frame boundary
     - The output takes the pair of selection and colour that has reached
       the output clock by the boundary, so a frame shows the old or the
       new pattern wholly. A write that has not crossed by then, a few
       output clocks after its last byte, acts at the following boundary.
     - bringup_regs, out_pattern
   * - a selection and a colour written in separate transactions
     - The pair is sent again at each change, so a boundary between the two
       writes takes the new value of one with the old value of the other
       for one frame. Writing the colour before the solid pattern is
       selected avoids that frame.
     - bringup_regs
   * - a signature read and the end of a frame
     - The copy into the read shadow takes the newest set in the clock in
       which the first byte of CL_SIGNATURE is fetched, including a set that
       arrives in that clock. A set that arrives later is copied by the next
       read.
     - bringup_regs
   * - two frame ends and no read between them
     - The newer set replaces the older one, and the frame numbers of two
       reads show the frames that were not read.
     - bringup_regs
   * - a frame end and a set still crossing
     - The new set is dropped, so the control side holds a whole set. At
       one set a frame this does not occur in steady operation.
     - out_signature
   * - a board test start and a running limp-home load
     - The start is accepted, and the load fails with the cause board test
       started, also when its commit is waiting for the drain or is
       checked in the same control clock. No limp-home buffer becomes valid.
     - bringup_regs, limp_loader
   * - a limp-home start and a board test that is entering or running
     - The limp-home start is refused with the cause board test running, and
       the test goes on.
     - limp_loader
   * - a board test start and a frame being written or waiting for its
       verdict
     - The open frame is closed without a commit, and a verdict that
       arrives later commits nothing. A commit in the SRAM clock in which the
       start arrives is undone by the clearing of the last good frames.
     - mem_frame_store
   * - a board test start and a latched buffer
     - The test waits for the next boundary of both panels, which latches
       nothing, and for every write and fetch of the bank to retire. A fetch
       that arrives while the test owns the bank is answered as a failed
       line without using the bus.
     - mem_frame_store, mem_sram
   * - two board test starts
     - The second is refused with cause 17 while the first test is entering
       or running, or stopped and not yet confirmed by the SRAM side, and
       accepted after it has ended. A start in the control clock in which
       the report of the end arrives is still refused.
     - bringup_regs
   * - a stop during entry
     - The test ends before the engine has written the bank, and the bank
       shows aborted. The last good frames and the limp-home frames were
       already cleared by the start, so hold stays black until a new good
       frame. When the stop reaches the SRAM clock in the clock in which the
       engine would get the bank, the stop wins and nothing is written.
     - mem_sram, mem_board_test
   * - a stop and the end of the march
     - The control side decides. A stop in the control clock in which the
       report of the end arrives, or later, finds the test over, and the
       bank shows done. An earlier stop shows aborted at once. In both cases
       the results are those of the engine's last report, which can arrive
       a few control clocks after aborted.
     - bringup_regs
   * - a board test start and an SRAM reset
     - A start while the SRAM domain is in reset is refused with cause 18. A
       reset that asserts after the start has been accepted aborts the test.
     - bringup_regs
   * - a result read and a status update
     - Each register is captured whole with its first byte. While a test
       runs, the registers of a bank can come from different reports. Once
       done is read they no longer change, and after a stop they change
       only once more, with the engine's last report.
     - bringup_regs

.. include:: pins.rst
