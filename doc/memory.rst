Memory
======

The memory unit (``codec_core``) stores every good input frame of both panels
in two external SRAM banks and decodes the last good frame one line ahead of
the output scan. It contains, per panel, the slice feeder, the encoders and
decoders of the codec chapter, the write FIFOs, the decode scheduler, the
decoded line memories and the frame store, and, per bank, the bank controller
with its arbiter, line CRC and PHY. The frame store of each panel decides which
buffer a frame is written to and when it becomes the last good frame. The
SRAM side (write FIFOs, frame stores, bank controllers, fetch answers and
staging memories) is the module ``mem_sram``, which ``codec_core`` connects to
the two PHYs.

Data flow
---------

The slice feeder reads each line that the line store announces
(``cs_line_ready``) and hands each encoder one pixel every two codec clocks.
Beat ``k`` of slice ``j`` is read in feeder cycle ``k x S + j`` (``S`` = 4
cluster or 2 HUD slices), so the feeder reads one beat per clock and a line
takes 960 (cluster) or 1,280 (HUD) codec clocks. A pixel FIFO of eight entries
sits in front of each encoder, and the feeder waits while any of them cannot
take two more beats. The beat read from the line store is registered once in
the feeder before it is written into a FIFO, three clocks after its read was
issued, because the line store's block RAM output would otherwise reach every
slice across the die in one clock. A slice's next beat is chosen at least two
clocks (HUD) or four clocks (cluster) later, so at most one beat of a slice is
in flight when the feeder tests for room. Each encoder and decoder is reset
from a copy of the codec reset of its own (``reset_copy``), one clock after
the feeder, so that no reset net spans every slice. The encoder takes at most one pixel every two clocks
(``pix_valid``, ``pix_ready``), and every word it offers is taken in the clock
in which it is offered. A line starts only when every encoder of the panel
shows ``line_idle``, because ``enc_slice`` ignores a ``line_start`` during a
line.

Both beat indices, ``cs_rd_x`` and ``dl_rd_x``, are 11 bits wide, enough for
the 1,280 beats of a full HUD line.

Each slice has its own write FIFO (``async_fifo``, 1,024 x 17, codec to SRAM
clock, with an output stage, ``OUTPUT_STAGE``). Bit 16
marks a header word. A line header carries the line number in bits 9 to 0. A verdict marker has bit 15 set and the verdict in bit 14. The
writer pushes a line only when the FIFO has room for the whole record, and
drops the line otherwise. It pushes the verdict marker of a frame behind the
last line of that frame.

The bank controller takes a line record only when it is whole in its FIFO. It
writes the 240 or 320 data words and appends the seeded CRC-16 word, in one
burst of 241 or 321 commands. For the decoders it reads whole slice lines of
the latched buffer into a staging memory per slice (dual-clock block RAM,
written in the SRAM clock, read in the codec clock), checks the CRC, and
reports each fetched panel line back to the codec clock with one bad bit per
slice.

.. list-table:: Crossings of the memory unit
   :header-rows: 1

   * - Signal
     - From, to
     - Cell
   * - write records
     - codec, SRAM
     - ``async_fifo`` per slice, reset from both sides
   * - verdict
     - receiver, codec
     - ``sync_word`` (1 bit)
   * - output line start and line number
     - output, codec
     - ``sync_word`` (10 bits)
   * - output frame boundary
     - output, codec
     - ``sync_pulse``
   * - fetch request {latch, slot, line}
     - codec, SRAM
     - ``sync_word`` (12 bits), one in flight
   * - fetch answer {line, bad[3:0]}
     - SRAM, codec
     - ``sync_word`` (14 bits)
   * - staged compressed lines
     - SRAM, codec
     - dual-clock RAM, line-granular (the answer is sent after the last write)
   * - decoded lines
     - codec, output
     - dual-clock RAM, line-granular (slot ``m mod 2``)
   * - ``dl_valid``
     - SRAM, output
     - ``sync_bit``
   * - limp-home loader words
     - control, SRAM
     - ``async_fifo`` per bank, 16 x 19 bits, reset from both sides
   * - limp-home show and show index, per panel
     - control, SRAM
     - ``sync_bit`` each
   * - control reset (masks the show levels)
     - control, SRAM
     - ``reset_sync``
   * - limp-home latch reports, per panel
     - SRAM, control
     - registered here, ``sync_bit`` in the supervisor
   * - other domains' resets
     - any
     - ``reset_sync``

Decode schedule
---------------

At the output frame boundary the scheduler requests lines 0 and 1, the first
request (line 0) carrying the latch flag, and decodes line 0 as soon as it has
arrived. At the start of output line ``m`` (``m`` below VA) it starts the decoders on
line ``m+1`` from staging slot ``(m+1) mod 2`` and requests line ``m+2`` into
slot ``m mod 2``, which held line ``m``, decoded during line ``m-1``. Decoded
line ``m+1`` is written into decoded slot ``(m+1) mod 2``, which held line
``m-1``. Line 0 has the VT - VA - 7 lines after the boundary (23 at full size)
to be decoded. A line whose answer has not arrived when its decode starts is
decoded as bad, and a slice whose line failed its CRC twice is decoded with
``line_bad`` set, so the decoder conceals it.

Each decoder start is held until the decoder shows ``line_idle``, because
``dec_slice`` ignores a ``line_start`` during a line, and is then given as a
one-clock pulse with the line number and the bad flag. A second decode
request for the same decoder before the first has started is an error, and
the simulation reports it. The staging memory is read one word ahead of the
decoder port, so a word is offered in every clock from the clock after the
start until the line's 240 or 320 words are taken. The decoder therefore runs
at its latency of 54 + 2k clocks for pixel k, which held on every directed
worst-case line of the unit test (Codec RTL chapter, Decoder latency), and a
line takes
2 x WIDTH + 53 codec clocks (1,013 at full cluster size, 1,333 HUD, 117 in the
CI rasters). A qp 0 group can need about 17 bits a clock (137 bits in eight
clocks), which a source of one word every two clocks cannot give. Decoded line ``m+1`` must be complete
before output line ``m+1`` starts. Its decode begins a few codec clocks after
output line ``m`` starts, once the line start has crossed into the codec
clock, so the decoder has one output line time less those clocks. That is
2,080 codec clocks for a cluster line and 3,120 for a HUD line at full size,
and 192 and 285 in the CI rasters.

The decoder latch is set a few cycles after ``ot_boundary``, when the line 0
fetch request with the latch flag reaches the frame store, so the latch and
the fetches of the new frame are in order. ``dl_valid`` is the latched flag,
forced low while the codec domain is in reset, and synchronized to the output
clock. A codec reset clears the decoder latch, so ``dl_valid`` stays low until
the next boundary sets it again. After an output reset ``dl_valid`` also stays
low until the next boundary, because the decoded lines of the current frame
are not in step with the restarted output timing.

Address map
-----------

The word address of line ``l`` of slice ``s`` of buffer ``k`` is
``base(panel, k) + (l x S + s') x L``, where ``S`` is the number of the panel's
slices in the bank (2 cluster, 1 HUD), ``s'`` the slice's index within the
bank and ``L`` the record length. Codes 0 and 1 are the buffers of stored
frames and codes 2 and 3 the limp-home buffers.

.. list-table:: Buffer bases per bank, words
   :header-rows: 1

   * - Buffer
     - Code
     - Base, full size
     - Base, CI rasters
   * - cluster 0
     - 0
     - 0
     - 0
   * - cluster 1
     - 1
     - 347,040
     - 1,088
   * - HUD 0
     - 0
     - 694,080
     - 2,176
   * - HUD 1
     - 1
     - 848,160
     - 2,720
   * - cluster limp-home 0
     - 2
     - 1,048,576
     - 1,048,576
   * - HUD limp-home 0
     - 2
     - 1,395,616
     - 1,395,616
   * - cluster limp-home 1
     - 3
     - 1,549,696
     - 1,549,696
   * - HUD limp-home 1
     - 3
     - 1,896,736
     - 1,896,736

The limp-home bases are constants of the bank controller and do not depend on
the raster, so on the CI rasters a limp-home buffer uses only its first 1,088
(cluster) or 544 (HUD) words. Index 1 lies 501,120 words above index 0. At
full size the limp-home buffers end at word 2,050,816, and 46,336 words stay
free below 1,048,576 and above 2,050,816.

Bank A holds cluster slices 0 and 1 and HUD slice 0, bank B cluster slices 2
and 3 and HUD slice 1. In the CI rasters every record is 16 data words and a
CRC word.

Line record and CRC
-------------------

A record is the slice line's data words followed by one CRC word. The CRC is CRC-16/CCITT (``crc16_word`` of ``crc.vh``) over the data words,
with the initial value ``{seq[3:0], k[0], k[1], l[9:0]}``. A slice write seeds
it with ``{seq, buffer, 1'b0, line}``, which is the same value for codes 0 and
1, and a fetch with the sequence number and the code of the latched buffer.
Limp-home records carry sequence number 0, and their CRC words come with the
load stream, so the bank computes no CRC on a loader write.
``seq`` is the frame store's 4-bit sequence number, advanced when a frame
opens and saved with the buffer at commit. Bit 11 of the seed holds bit 0 of
the code and bit 10 its bit 1, so the records of codes 0 and 1 are those of
release 1.0 bit for bit. A line
whose check fails is read once more (``st_crc_retry``); if it fails again the
slice is marked bad in the answer and ``st_crc_fail`` pulses.

The retry and fail pulses of the two banks are merged into one pulse of each
kind per panel (``mem_pulse_merge``), which the supervisor counts through a
toggle crossing into the 25 MHz control clock. That crossing misses a pulse
that follows the previous one within one control period, so the merge sends
its pulses at least 16 SRAM clocks (122 ns) apart and keeps a count of the
events still owed. Events of the two banks in the same or nearby cycles are
therefore all counted. The send is the AND of two registered flags (owed
count nonzero, spacing done), and the inputs are registered together with
the send as a step of the owed count, so the send never passes through the
count's adder in the same clock. The count takes each send one clock later,
which the spacing covers. An event that finds the merge idle leaves as a
pulse three SRAM clocks later. An event of one kind comes at most once per
stored slice line read on each bank, at least 17 SRAM clocks apart on the CI
rasters and 241 at full size, so the merge falls behind only while both
banks fail line after line. The fetches of lines 0 and 1 at a boundary give
at most eight events of one kind, and the last of them leaves at most
3 + 7 x 16 = 115 SRAM clocks (0.88 us) after the first arrives. The count
saturates at 15, which these rates do not reach. Owed events are lost when
``rst_sram`` asserts.

Arbitration and bank load
-------------------------

Each bank controller serves five jobs in round-robin order: the three write
FIFOs of its slices and the fetch requests of the two panels. A write job is
ready when a marker is at the head of its FIFO or a whole line record is in
it. A fetch of a cluster line reads both of the bank's cluster slices in turn.
A burst that starts at a pick follows two idle cycles, in which the pick is
registered and taken, and the second slice of a cluster fetch follows the
check cycle of the first, so every change of bus direction has the deselect
cycle that the I/O budget needs. A read burst
is followed by the drain of the read pipeline (six cycles) and a check cycle.

Every signal between a bank controller and a frame store is a register at
both ends, so the die is crossed there only by register-to-register routes.
A write FIFO's block RAM output ends at a register inside the FIFO. The
RAM is addressed by a fetch pointer that runs up to four words ahead of the
pops, and the fetched words wait in that register, a four-entry skid buffer
and the head register that drives the read data. The head and the empty flag
are registers, so the bank's read enable never reaches the RAM address, and
the level passes only the FIFO's subtractor before the bank registers it. The
level still counts the words written (as seen after the pointer crossing)
less the words popped, the words held in the output stage included. A newly
written word clears the empty flag two SRAM clocks later than a FIFO without
the stage, so a record joins the round robin two clocks later. Burst length,
deselect cycles and bank cycles per line are unchanged. Nothing in the bank
starts at a block RAM output.

A record is taken from the frame store by a request and answer handshake.

.. list-table:: Take of a write record, bank clocks
   :header-rows: 1

   * - Clock
     - Bank controller
     - Frame store
   * - 0, 1
     - registers the round-robin pick (0) and takes it (1, ``S_IDLE``)
     -
   * - 2
     - registers marker, verdict and line of the head and sends the one-clock
       ``take`` (``S_ASK``)
     -
   * - 3 to 10
     - holds the fields and waits (``S_TAKE``), forms the line offset and
       both buffer bases meanwhile, registers the answer at the end of 9
     - registers the request (3), marks it waiting (4), picks it (5),
       compares the line with every slice's next line (6), selects the
       slice's flags (7), decides and registers the answer (8), applies the
       decision to its state (9)
   * - 11
     - chooses the base and seeds the CRC (``S_TAKEN``)
     -
   * - 12
     - pops the header, then one word a clock
     -
   * - 15
     - first write command, then one a clock, the CRC word last
     -

The store decides one take at a time and answers port A first when both
banks wait, so a take can wait up to four more clocks behind the other bank's
take, and a decision also waits while a commit is due. A verdict marker pops
only its header after the answer, and a line that is not stored is popped and
dropped. The testbench measures 13 to 16 clocks from the request on the wire
to the first write command in the CI rasters.

The load is derived over one cluster input line time during active lines,
2,080 / 93.6 MHz = 22.22 us or 2,911 cycles at 131 MHz. In that time bank A
writes and reads two cluster slice lines and two thirds of a HUD slice line
(the HUD line time is 33.33 us).

.. list-table:: Bank cycles per cluster line time, full size
   :header-rows: 1

   * - Traffic
     - Bursts
     - Cycles
   * - cluster writes, 241 words plus 2 idle, 10 take and 3 pipeline cycles
     - 2
     - 512
   * - cluster reads, 241 words plus 1 idle, 6 drain, 1 check, and 1 idle
       and 1 base cycle per fetch
     - 2
     - 500
   * - HUD writes, 321 plus 15
     - 0.67
     - 224
   * - HUD reads, 321 plus 10
     - 0.67
     - 221
   * - total
     -
     - 1,457 of 2,911 (50.1%)

The data words alone are 1,392 cycles (47.8% of the bank's peak), against the
requirement's 70% efficiency. A take that waits behind the other bank's take
adds up to four cycles, about 11 per line time. A retry adds one burst for a
failing line. Over a whole frame the blanking lines carry no writes, so the
average traffic is the 962 Mb/s each way of the architecture. A fetch of a cluster line takes about 500 cycles in each bank
(3.8 us), and may wait behind up to two other bursts, well inside the line
time in which it must finish.

Limp-home loader
----------------

The supervisor packs the load stream into 16-bit words and writes them, in
the control clock, into one loader FIFO per bank (Control chapter, Limp-home
loader). Stream word 2n goes to bank A and stream word 2n+1 to bank B, so each
bank receives the words of its own copy of the target buffer in address
order. The bank controller writes them to the SRAM as a job of its own.

Loader FIFO
~~~~~~~~~~~

Each FIFO is an ``async_fifo`` of 16 words of 19 bits, written in the control
clock and read in the SRAM clock, with Gray-coded pointers and a registered
empty flag. It has no output stage, so its 16 words fit LUT RAM and no block
RAM is used.

.. list-table:: Loader FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - 18
     - first: the first word of a load in this bank
   * - 17
     - panel (0 cluster, 1 HUD)
   * - 16
     - target index (0 for code 2, 1 for code 3)
   * - 15:0
     - the word, as it stands in the stream

Both sides of both FIFOs are reset whenever ``rst_ctrl`` or ``rst_sram`` is
asserted, through one ``reset_sync`` per side, because a reset of one side
alone would leave the Gray pointers disagreeing and replay stale words. The
supervisor reads the write side's level as ``fifo_idle`` (level zero, so every
word written has been popped) and its full flag as ``fifo_full``.

Bank job
~~~~~~~~

The loader is the bank controller's lowest-priority job. It is picked only in
an idle clock in which none of the five other jobs (three write FIFOs, two
fetch requests) is ready and its FIFO is not empty, and its pick is
registered and taken like any other, so it also starts after two idle
clocks. The round-robin pointer does not move for it. In state ``S_LOAD`` the
controller pops one word and issues one write command in every clock in which
the FIFO is not empty, with the data and drive two clocks after the command
as for slice writes, and returns to ``S_IDLE`` in the first clock that finds
the FIFO empty. A grant therefore writes every word in the FIFO back to back,
and the burst is bounded by the FIFO's content at the grant, because the next
word of the same bank arrives only 8 us later. The two idle clocks of the
pick give the deselect cycle before the loader's writes after a read, and the
exit clock and the next pick give it before a read after them.

A word with the first flag writes at the base of its panel and target, and
every later word at the address counter, which advances by one per word. The
address counter has no valid value after an SRAM reset, when it is zero, which
lies inside cluster buffer 0. An armed flag is therefore cleared by the SRAM
reset and set by a word with the first flag, and a word without it that comes
while the flag is clear is popped and dropped without a write. The
supervisor fails a running load at an SRAM reset and the FIFOs are emptied by
it, so such a word does not occur in normal operation, but a normal buffer can
never be written by the loader.

FIFO depth
~~~~~~~~~~

At the 4 MHz SCK limit a 16-bit word leaves the SPI slave every 4 us, and the
words alternate between the banks, so each bank receives at most one word
every 8 us. The FIFO must hold every word that arrives while the bank is busy
with other jobs. That time is bounded from the bank cycles of the Arbitration
and bank load table, with each job released at most once per line time of its
source.

.. list-table:: Jobs of bank A at full size, SRAM clocks at 131 MHz
   :header-rows: 1

   * - Job
     - Clocks per burst
     - Period
   * - cluster writes, slices 0 and 1
     - 2 x 256
     - input line, 2,911
   * - cluster fetch, both slices
     - 500
     - output line, 2,919
   * - HUD write, slice 0
     - 336
     - input line, 4,367
   * - HUD fetch
     - 331
     - output line, 4,383

These jobs take 50.0% of the bank. As a conservative case, every job is taken
to have two bursts ready at once, one of them early by up to a line, and a
further burst at each period after it. The bank is then busy for the first
3,358 clocks, which pass the cluster period, so the cluster jobs add 1,012
clocks. The total of 4,370 passes the HUD period, so the HUD jobs add 667, and
the total of 5,037 clocks ends before the next cluster release at 5,822. The
bank is therefore never busy for more than 5,037 clocks (38.5 us) without an
idle pick, and at most 1 + 38.5 / 8, that is 5 words, are in a loader FIFO
at its grant. The FIFO of 16 words cannot overflow. Even if every word went to
one bank, one every 4 us, at most 10 words would wait.

With every fetched slice line read twice after a CRC failure, the cluster
fetch takes about 1,000 clocks and the HUD fetch 662, and the jobs take 74.6%
of the bank. The same construction then gives at most 11,552 clocks
(88.2 us), and at most 12 words are in the FIFO at a grant, which still fits.
With the jobs released exactly once per period, the two cases give 12.8 us
and 19.2 us, and at most 2 and 3 words.

Bank time and decode deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cluster line time (22.22 us) a bank receives at most three loader
words. A grant of a single word takes the two pick clocks, one write clock
and the exit clock, so the loader adds at most 12 clocks to the 2,911 of a
line time (0.4%), and the bank load of the table above becomes at most 1,469
of 2,911 (50.5%). Longer bursts cost less per word.

The loader cannot hold off a job for more than one burst, because it is
picked only when no job is ready, and no further loader grant comes while a
job waits. A write or fetch that becomes ready just after a loader pick waits
for the burst of n words, its exit clock and the pick, at most n + 3 SRAM
clocks. With the bounds above that is at most 8 SRAM clocks (5.7 codec
clocks at 93.37 MHz) in normal operation and 15 SRAM clocks (10.7 codec
clocks) with every line read twice. The smallest margins between a record's
arrival and the start of its decode in the Codec chapter (Decode schedule)
are 831 codec clocks at the generated clocks, and 12 with every record read
twice, so no fetch misses its decode start and the decode slack of 1,067
(cluster) and 1,791 (HUD) codec clocks is unchanged. The case of every record
read twice keeps about one codec clock under this bound. The schedule model
of the Codec chapter serves records first come, first served, and does not
contain the loader.

Fetch base
~~~~~~~~~~

Each bank forms one fetch base per panel from the latched buffer code: codes
0 and 1 give the bases of the stored frames, code 2 the limp-home base of the
panel and code 3 that base plus 501,120. The base and the line offset are
added in a register a cycle before the pick can take the fetch, and the pick
chooses between the panel bases, as it chose between the two buffers of each
panel at release 1.0. The read seed takes the latched sequence number and the
two code bits, so a fetch of a limp-home buffer reads and checks its lines
exactly as those of a last good frame, with the same retry and concealment.

Buffer ownership and commit
---------------------------

Each panel has two buffers. The frame store keeps the last good buffer
(``lgf_valid``, buffer, sequence number), the buffer latched for the decoders,
and the state of the open frame: buffer, stored flag, broken flag, and per
slice the next expected line, the count of retired lines and the verdict.
The rules below are applied in the decision clock of a take.

- A line 0 opens a new frame, unless the open frame is still waiting for this
  slice's first line, in which case the slice joins it. The new frame takes
  the buffer that is not the last good one (buffer 0 when there is none), and
  is stored only when that buffer is not latched. The sequence number
  advances.
- A later line is written when it is the slice's next line. A line out of
  order breaks the frame, which is then not committed.
- A line retires when its CRC word is at the SRAM pins. The retirement
  carries the sequence number of its take and counts only when that number
  is the open frame's, so a burst of an older frame never counts.
- A verdict marker sets the slice's verdict. A bad verdict closes the frame.
- The frame is committed when it is stored, not broken, and every slice has a
  good verdict and VA retired lines (1,440 cluster and 480 HUD line writes per
  bank at full size). The commit sets the last good frame and pulses
  ``st_commit``.
- A codec reset closes the open frame and clears the latch.
- At the latch, the store takes the last good frame when there is one
  (``latch_code`` = {0, buffer}, its sequence number). Otherwise it takes the
  limp-home buffer of the show index when the panel's gated show level is
  set (``latch_code`` = {1, index}, sequence number 0), and otherwise
  nothing, so ``dl_valid`` stays low and the panel is black. A codec reset clears the
  latch until the next boundary, whichever buffer it held.
- The writer's rule against the latch looks only at a latched normal buffer:
  the writer never opens a normal buffer that is latched, and a latched
  limp-home buffer does not hold it back. The writer never writes a limp-home
  buffer.
- The store reports, in a register in the SRAM clock, whether its latch holds
  a limp-home buffer (latch valid and code bit 1) and the index (code bit 0).
  The supervisor derives free from this report.

The show level (the supervisor's valid bit) and the show index come from the
supervisor through one ``sync_bit`` each. A commit of a load changes only one
of the two, so the latch of a boundary takes either the old or the new
limp-home buffer. ``mem_sram`` gates the show level with the panel's
committed-since-power-up bit (Limp-home buffer ownership), which the frame
store's commit sets in the same clock as the last good frame, so no boundary
after a good commit can take a limp-home buffer. A control reset changes both
levels, and ``mem_sram`` masks the show level with a ``reset_sync`` copy of
``rst_ctrl``, so no limp-home buffer is latched from the assertion of the
control reset until three SRAM clocks after its release. The ``sync_bit`` cells are reset
by ``rst_sram``, so after an SRAM reset the store first sees the show level
two SRAM clocks after the release.

The commit test reads per-slice flags that are registered one clock behind
the counts and verdicts. A decision waits while those flags are one clock
behind a change or a commit is due, so a frame that is ready is always
committed before a take can open the next one. The commit therefore comes two
to three clocks after its last retirement or verdict.

The writer never starts a frame while any write FIFO of the panel holds a
record: a frame that would start then is skipped as a whole. In normal
operation the FIFOs are empty long before the next line 0. When the decoders
hold the buffer that the writer would need, the frame is not stored, and its
verdict still reaches the supervisor directly from the receiver.

The skip is decided in the codec clock ``t`` in which the feeder starts line
0, from the panel's flag ``fifos_empty``. That flag is a register, set at the
end of ``t-1`` when every writer's registered flag ``fifo_idle`` is set and no
verdict arrives in ``t-1``. Each ``fifo_idle`` is formed next to its FIFO's
write side at the end of ``t-2``. It is set only when the FIFO level is zero,
the write register ``fifo_wen`` is clear, no line starts, the writer is not
in a line, no verdict marker is due after the last line and no verdict
arrives. No path therefore runs from a FIFO pointer to the feeder or the
encoders within one clock.

The feeder also takes the encoders' idle outputs through a register of its
own, because each of them follows its slice's reset copy, so a line starts
one codec clock after the last encoder of the panel has become idle and no
reset copy reaches the feeder's decision within one clock.

The decision still sees every word of the frame before. The level is the
write pointer less the read pointer after its synchronizer, so in ``t-2`` it
counts every word already written, and ``fifo_wen`` counts the word being
written. A later write of the frame before needs a line in progress, a line
start or a due marker in ``t-2``, each of which clears ``fifo_idle``, or a
verdict in ``t-2`` or ``t-1``, whose marker could otherwise follow the
decision and which clears ``fifo_idle`` or ``fifos_empty``. A verdict in
``t`` is dropped by the frame start. Line starts are at least one feeder line
apart (64 codec clocks on the CI rasters), so no other line starts in these
clocks. A read reaches the level only after the pointer crossing and two more
clocks of flags, which can only make the panel skip a frame whose FIFOs
drained just before line 0.

The writer's room checks are registered the same way. ``room_for_line``
(level at most 1,024 - WORDS - 1 before a line's header) and the marker's
check for one free word are formed from the level and ``fifo_wen`` one clock
ahead of their use. They count the same writes as the level in the clock of
use and see reads one clock later, so they can only drop a line or a marker
that would have fitted in that clock.

Murphi model
~~~~~~~~~~~~

The protocol was model-checked before the frame store was written
(``formal/murphi/frame_store.m``, ``make model``). The model has the
receiver and line store, the writer, two write FIFOs, two bank controllers
with one burst in flight each, the frame store, the output boundary and
resets of the codec, SRAM and receiver domains as processes. A record that a
state does not expect is an error. The invariants are that every line of the
last good buffer and of the latched buffer was written by a counting burst of
the frame that owns the buffer, that no burst writes the latched or the last
good buffer, and that lines and verdicts are taken only into the frame they
belong to. Deadlock is checked, and the liveness property is that a commit is
reachable from every state.

The model passes with 1.83 million states in 24 s. Five mutants (commit
without the second stream, no FIFO drain rule, writing the latched buffer,
a codec reset that keeps the frame open, a stale burst that counts) each
fail. The failures found while the model was written, and the design
decisions they forced, are listed in the run record
(``runs/murphi-frame_store.md``). Each has a directed test.

The model's ``bank pop`` takes a record, classifies it and updates the frame
store in one atomic step. The RTL spreads this over the handshake above and
refines it as follows.

- The store's state that classifies a take (next line and verdict per slice)
  is written only by a decision, and the store works on one take at a time,
  so the compare and select clocks read exactly the state of the decision
  clock. The decision clock is the model's atomic step. Frame closure by a
  codec reset, the latch and the commit are read in the decision clock itself.
  The decision is written one clock later. In that clock no commit can
  happen, and a codec reset that closes the frame is overridden by an open,
  as it would be in the decision clock. A line accepted into a frame that the
  reset closes in that clock never counts, because the frame is not active.
- The FIFO head cannot change between the request and its pop, because the
  bank pops only the record it asked about and only a codec reset empties a
  FIFO. The bank sees that reset as an empty flag while the record should be
  in the FIFO, and then gives the record up after the answer. A take decided
  after such a reset can only open or extend a frame that never commits,
  because its line is never retired.
- The model's ``counts`` flag of a burst becomes the sequence number of its
  take. The number differs from the open frame's exactly when a newer frame
  has opened, as long as fewer than 16 frames open during one burst. Each open
  needs a take of a line 0, and each bank makes at most one take per burst, so
  at most three frames can open during a burst.
- The model commits in the step that completes a frame. The RTL commits two to
  three clocks later, and decisions wait for it, so no take is decided
  between the completion and the commit.

The new invariant of the RTL, that each bank has at most one take in flight at
each store and a store answers one take at a time, is asserted in both
testbenches.

The model leaves out: more than three resets in a run, more than two slice
streams and two lines per stream, the mode decision (it reads verdicts from
the receiver and writes no frame store state), and the data path. It assumes
that the verdict of a frame reaches the writer before the next frame's
line 0 (the verdict crossing takes a few cycles, the blanking lines about
28 line times) and that the encoder finishes a line before the next one
starts.

Limp-home buffer ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader and the latch share the two limp-home buffers of a panel. A start
targets the buffer that is not valid (buffer 0 when none is), the loader
writes only while the target is free, and a commit makes the target valid
only after every word of the load has been retired to the SRAM pins. At a
boundary without a last good frame the latch takes a limp-home buffer only
when the valid level from the control domain is set and the panel's
committed-since-power-up bit is clear, and takes the buffer of the index that
comes with the level. The protocol is model-checked in
``formal/murphi/limp_home.m`` (``make model``).

The committed-since-power-up bit (``cl_limp_committed``,
``hud_limp_committed``) is kept in the SRAM clock beside the latch. The frame
store's commit sets it, and only the control reset clears it, through its
synchronized copy in the SRAM clock, which is asserted asynchronously. An
SRAM reset leaves the bit set, so after a good commit an SRAM reset that
discards the last good frame gives black and never the limp-home frame. The
supervisor sends valid and index ungated and reports a synchronized copy of
the bit in LH_STATUS bits 18 and 22. The bit is not kept in the control
domain because a commit pulse crossing to the control clock is dropped by an
SRAM reset in its first clocks, which would leave the bit clear after the
first good frame.

The model contains the supervisor's limp-home state and the shared loader in
the control clock, the level crossing to the frame store, the latch report
back, the committed bit and its status copy, one loader FIFO, one bank
controller with its address counter, the latch, and resets of the codec,
SRAM and control domains. The controller may send a start, a data word or a
commit at any time, including a start at once after a commit, a start while
the target is latched, a commit during a load and data before free. A
crossing may lag by any number of steps, and a message that a state does not
expect is an error. The model checks that:

- no loader word is written into a latched buffer;
- a commit finds every word of the target written by that load at its own
  offset, and the valid and the latched limp-home buffers hold the words of
  exactly one committed load;
- the latch takes a limp-home buffer only when it is valid, or while the
  level of a change is still crossing, and never after a good commit since
  the last control reset;
- without a last good frame, the latch gives black only while the valid
  level has not crossed yet or after a good commit since the last control
  reset;
- the status copy of the committed bit is set only after a good commit since
  the last control reset;
- a load whose controller waits for free, sends the whole stream and commits
  always completes when no domain reset comes (liveness).

.. list-table:: Limp-home model, one panel, two words per buffer, loader FIFO of three words, four resets
   :header-rows: 1

   * - Run
     - Result
   * - ``limp_home``
     - pass, 186,670 states, 1 s
   * - twelve mutants, one broken rule each
     - every one fails

The mutants and the counterexamples found while the model was written are
listed in the run record (``runs/murphi-limp-home.md``), and each
counterexample names the directed scenario of the limp-home bench that
covers it.

The RTL must keep the following rules, on which the model relies.

- Free is reported no earlier than one round trip after the start. The level
  present at the start must have crossed into the SRAM clock, and the report
  of every latch taken before it must have crossed back. A start at once
  after a commit or a control reset otherwise finds nothing latched while the
  frame store still holds the old level, which latches the new target at the
  next boundary. The 8 control clocks of the settle must therefore cover the
  level's synchronizer, one latch and the report's synchronizer, and they are
  counted from the start rather than waited for as a change of the report.
- The control domain sees an SRAM reset as soon as it is asserted, from an
  asynchronously asserted copy, so the load fails in the step in which the
  FIFO loses its words and a commit never finds the FIFO empty because of the
  reset.
- The bank's address counter holds no valid address after an SRAM reset and
  after the last word of a buffer. A loader word without the first flag never
  arrives while the counter is in that state, and a bench assertion should
  check it.
- A start abandons a running load without touching the FIFO. The words left
  in it are written to the same target, because the target depends only on
  the valid buffer, and the first word of the new load then reloads the
  address counter.
- A data word while a commit waits for the drain is taken as any other data
  word in the model, and the count is checked when the FIFO is empty. The
  controller may also not send it, so a supervisor that ignores such a word
  is covered as well.
- The level and the latch report cross as whole words, and an SRAM reset
  clears the frame store's copy of the level. Two bits synchronized one by
  one are equivalent when only one of them changes at a time, or when both
  have settled before free is believed.
- The committed bit is set in the clock of the frame store's commit and
  gates the level at the latch itself. A gate that waits for any crossing
  after the commit, or a bit that an SRAM reset clears, shows the limp-home
  frame after a good frame (mutants latch-gate-from-status and
  sram-reset-clears-committed).

The panel shows the new limp-home frame from the first boundary after the
level of the commit has crossed, a few SRAM clocks after the commit.

The model leaves out the second bank and its FIFO (they share no state with
the first), the second panel, more than two words per buffer and four resets
in a run, offset faults and the CRC-32, and the decoders' readback CRC. A
control reset is one step that clears the committed bit and the supervisor
together. The synchronized control reset is released in the SRAM clock a few
clocks after the control domain leaves reset, and a good frame committed in
those clocks does not set the bit. The model leaves the old level in the
frame store after a control reset, where the RTL masks it with the
synchronized reset, which allows more behaviour than the RTL has.

Board test
----------

Each bank has a board test engine (``mem_board_test``) inside ``mem_sram``,
which runs the march of the specification (Cluster display bridge
specification, Board test) as a client of the bank controller. The
controller picks it only while the test owns the bank and no other job is
ready, and runs each burst of up to K words in a state of its own
(``S_TEST_WRITE``, ``S_TEST_READ``), one command a clock. Every burst follows
the two pick clocks, and a read burst waits for its last word
(``S_TEST_WAIT``), so the deselect cycles and the I/O timing are those of
normal traffic. While a test owns the bank no other burst is made, because
the frame store has stopped writes and fetches and the loader is idle.

The frame store grants the bank in the order of the specification's entry
rules. At the synchronized rise of ``bt_run`` it clears both panels'
``lgf_valid``, closes the open frame as a codec reset does and ignores the
limp-home show levels. It then waits for the next boundary of both panels,
where the latch takes nothing, and for the bank's write and fetch jobs to
retire, and only then starts the engine. A fetch that arrives while the
engine owns the bank is answered at once with every slice bad, without a
burst. The test's ownership of the buffers is model-checked in Murphi with
both frame stores, the limp-home loader and the decoders
(``formal/murphi/board_test.m``).

.. list-table:: Entry, ownership and end, per bank (SRAM clock)
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule as built in ``mem_sram``
   * - start
     - A rise of the synchronized ``bt_run`` while the bank is idle enters
       (state 1). The synchronizer and its previous-value register reset to
       1, so a run level still high across an SRAM reset starts nothing.
   * - clear
     - ``bt_hold`` (some bank entering or running) holds ``lgf_valid`` low in
       both frame stores, closes the open frame, stores no line, opens no
       frame, commits nothing and latches nothing. A start also sets a
       per-panel block while that panel's show level is high; the block
       clears only when the level has been seen low, which the supervisor
       causes by clearing its limp-home valid flags at the start.
   * - writers
     - ``bt_hold`` reaches the codec clock through a synchronizer that
       resets to 1; the slice writers start no line and write no marker until
       the first line 0 after it falls, and a copy returns as
       ``bt_hold_seen``.
   * - hand-over
     - Each panel's latch strobe while ``bt_hold`` is set marks its boundary
       seen. When both are seen, ``bank_quiet`` is high, every write FIFO is
       empty and ``bt_hold_seen`` is high for 8 consecutive clocks,
       ``test_own`` rises (state 2). This is stricter than the model, which
       waits for a free bus only, so that no record taken before the start
       waits in a FIFO.
   * - end
     - ``test_done`` gives done (state 3), a low ``bt_run`` while entering or
       running gives stopped (state 4), and ``test_own`` falls. Done and
       stopped return to idle when ``bt_run`` is low and the state word has
       been sent, because a stop drops the run first. An SRAM reset returns
       everything to idle.
   * - status
     - The 80-bit word is compared with the last word sent in two registered
       stages and sent when it differs and the previous word has been taken.
       It is not sent during a control reset, whose control side clears its
       copy.

From release 1.2 the PHY of bank A has an ``IFS1P3DX`` input register on
each parity pin, as on the data pins, and drives BWa# and BWb# from the
controller through their ``OFS1P3DX`` registers, low for every normal write
and high for the byte that an E8 write leaves alone. Bank A is then 18 bits
wide for the test, with ``sra_dqp[1:0]`` as bits 17 and 16. The PHY of bank
B is unchanged, and its test is 16 bits wide.

.. list-table:: Crossings of the board test, per bank
   :header-rows: 1

   * - Signal
     - From, to
     - Cell
   * - ``bt_run``
     - control, SRAM
     - ``sync_bit``
   * - bank state and results, 80 bits
     - SRAM, control
     - ``sync_word``, loaded whenever the word changes and the previous
       word has been taken

An SRAM reset restarts the engine idle and returns the bank to the frame
store, and the control side records the abort. A codec reset does not touch
the engine. A control reset drops ``bt_run``, which stops the test as a stop
command does.

Reset behaviour
---------------

Every domain has its own reset. A crossing's source is held in reset while
the destination domain is in reset, so no crossing accepts a transfer that
the logic behind it cannot take.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_codec``
     - Feeders, encoders, writers, decoders and schedulers restart. The write
       FIFOs are emptied from both sides. The open frame is closed without
       commit and the latch is cleared, so ``dl_valid`` is low until the next
       boundary. The last good frame is kept. Lines of the frame in progress
       are dropped until the next line 0. A take in flight for a record of
       an emptied FIFO is answered and then given up.
   * - ``rst_sram``
     - Bank controllers, PHYs and frame stores restart, from local copies of
       the reset that release one clock after it. CE# and WE# go high
       at once, and the static controls keep their levels. The write data and
       drive registers of the banks and the data pins stop three clocks later
       (``data_rst``), so the last two write commands, which the SRAM has
       already sampled, get their data before DQ is released. The last good frame and the latch are lost (no last good
       frame until the next commit). The write FIFOs are emptied, and a fetch
       in flight is given up at the next boundary.
   * - ``rst_rx_cl``, ``rst_rx_hud``
     - Only the verdict crossing of that panel. A verdict in flight can be
       lost, and that frame is then not committed.
   * - ``rst_out_cl``, ``rst_out_hud``
     - Only the output timing crossings and ``dl_valid`` of that panel.
       ``dl_valid`` stays low and no fetches are requested until the next
       boundary.

.. list-table:: Reset behaviour, additions at release 1.1
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_codec``
     - The latch is cleared whether it holds a normal or a limp-home buffer.
       The loader FIFOs and loader writes are not affected.
   * - ``rst_sram``
     - The loader FIFOs are emptied from both sides, the bank's armed flag is
       cleared and the latch reports read zero. The committed-since-power-up
       bits are kept. The words already issued get
       their data as for slice writes. The limp-home buffers keep their
       content, and the next boundary latches a valid limp-home buffer when
       the supervisor's show level is set.
   * - ``rst_ctrl``
     - The loader FIFOs are emptied from both sides, the committed-since-power-up
       bits are cleared, and the show level is masked from the assertion until
       three SRAM clocks after the release.
       A latched limp-home buffer stays latched until the next boundary.

SRAM I/O timing budget
----------------------

Each pin has its own register in the I/O logic: ``OFS1P3DX`` for address and
write data, ``OFS1P3BX`` for CE#, WE# and the tristate control (so they reset
high), ``IFS1P3DX`` for read data, and an explicit ``BB`` buffer so that the
tristate register drives T without a LUT. The three registers of a data pin
share one reset, because the I/O logic of a pin has one reset input. Each
bank's PHY takes its own copies of the SRAM reset, made by synchronizers of
their own from the same sources as ``rst_sram``, one for each I/O bank that
its pins use, so that no reset net runs from the centre of the die to both
edges or along a whole edge. ``rst_sram_a`` and ``rst_sram_b`` reset the
pins of bank A in I/O bank 1 and of bank B in I/O bank 6, and
``rst_sram_a_upper`` and ``rst_sram_b_upper`` reset the address bits that
lie in the other I/O bank (A13 to A20 of bank A in I/O bank 0, A14 to A20 of
bank B in I/O bank 8, parameter ``UPPER_ADDR`` of ``mem_phy``). A delay line
of its own (``mem_data_reset``) delays ``rst_sram_a`` or ``rst_sram_b`` by
three clocks for the data pins of that bank, as the banks do with
``data_rst``, and a third one delays ``rst_sram_a_upper`` for the two parity
pins of bank A in I/O bank 0. All four copies assert with ``rst_sram``, and
their synchronizers have two stages against the three of ``rst_sram``. Each
bank controller and each frame store takes a one-stage copy of ``rst_sram``
(``reset_copy``) placed next to it, so they leave reset together, one clock
after ``rst_sram``, and the pins are released one to three clocks before the
bank controllers, never later. The clock is forwarded by ``ODDRX1F``.

The static controls (CEN#, OE#, ADV/LD#, ZZ, MODE, CE2 and CE3# of bank A,
and CEN# of bank B) are registers in the I/O logic with a constant
input and no reset (``OFS1P3DX``, or ``OFS1P3BX`` for CE2, which is high). The
global set and reset at the end of configuration loads their levels, and they
never change after it. CEN# in particular stays low through an SRAM reset, so
the deselect cycles of the reset are clocked and the part's read pipeline
drains. BWa# and BWb# of bank A are output registers (``OFS1P3DX``) driven by
the bank controller, low for every write of the traffic and one byte at a time
in the board test, and cleared to low by the bank's upper reset. The parity
pins of bank A (DQPa, DQPb) are data pins with an output register, a tristate
register and an input register (``IFS1P3DX``) like the data pins; the traffic
writes them as 0 and only the board test reads them. Parameter ``FULL_CONTROLS``
of ``mem_phy`` is 1 for bank A and 0 for bank B, whose PHY then builds only
CEN# of the static controls. OE# of bank B is pin T3, which has no I/O
register, and ``bridge_top`` drives it with a constant low from the fabric.

A place-and-route test (``make mem-iologic``) shows that nextpnr-ecp5 packs
all 51 pins of a full-control PHY into I/O logic, the data pins in
``IREG_OREG`` mode with the TSREG flip-flop, the parity pins in the same mode
(the check requires their input flip-flop since release 1.2), and each control
with its OREG flip-flop. The test
places the pins on its own sites, not on those of the pin plan.

The SRAM is a pipelined ZBT part: address and control are sampled on edge
``n``, write data on edge ``n+2``, and read data is driven after edge
``n+1`` for capture at edge ``n+2``.

.. list-table:: Figures, ns
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - clock period
     - 7.634
     - 131 MHz, the specification's figure
   * - OREG clock to output
     - 1.018
     - Trellis speed 8
   * - TSREG clock to output
     - 0.763
     - Trellis speed 8
   * - ODDRX1F clock to output
     - 0.739 to 0.743
     - Trellis speed 8
   * - LVCMOS33 output buffer
     - 1.819 to 2.193
     - Trellis speed 8
   * - LVCMOS33 output enable to pad
     - 2.113 to 2.542
     - Trellis speed 8
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
     - Trellis speed 8
   * - IREG setup, hold
     - 0.317, 0.258
     - Trellis speed 8
   * - SRAM tCO, tSU, tH
     - 3.0, 1.5, 0.5
     - assumed data sheet
   * - SRAM tKQX, tKQLZ, tKQHZ
     - 1.3, 1.3, 3.0
     - assumed data sheet
   * - board trace, each way
     - 0.5
     - assumed
   * - clock skew between I/O registers
     - 0
     - assumed, same global clock on one edge

Address, control and write data reach the SRAM 3.34 to 3.71 ns after the FPGA
clock edge. With the forwarded clock inverted, its rising edge reaches the
SRAM 3.817 + 0.739 + 1.819 + 0.5 = 6.88 to 7.25 ns after the same edge.

.. list-table:: Margins, ns
   :header-rows: 1

   * - Check
     - Inverted clock
     - Clock in phase
   * - address and write data setup at the SRAM (1.5)
     - 6.88 - 3.71 = 3.17, margin 1.67
     - 6.98, margin 5.48
   * - address and write data hold at the SRAM (0.5)
     - 10.97 - 7.25 = 3.72, margin 3.22
     - 3.34 - 3.44 = -0.10, fails by 0.60
   * - read data setup at the FPGA, capture edge ``n+3``
     - 22.90 - 19.36 - 0.317 = 3.22
     - not used
   * - read data hold at the FPGA
     - 24.86 - 23.16 = 1.70
     - not used
   * - write to read, one deselect cycle
     - FPGA released at 3.81, SRAM drives from 8.18: gap 4.37
     - not used
   * - read to write, one deselect cycle
     - SRAM released at 10.25, FPGA drives from 18.64: gap 8.39
     - not used

The inverted clock relies on the ODDRX1F order of the project's model (D0
while SCLK is high), which no available source states. A device with the
other order would forward the clock in phase, and address hold at the SRAM
would then fail by 0.60 ns. Nothing in the design can detect this, so it must
be checked at bring-up on the SRAM clock and address pins (Primitive models
chapter, What training finds).

The static controls need no budget. Their registers are loaded once at the
end of configuration, thousands of SRAM clocks before the first access, so
their setup and hold at the SRAM are met by any delay, and OE# of bank B on
T3 is a fabric constant whose path delay does not matter for the same reason.
The SRAM model still checks their setup and hold, which therefore only
confirms that they never move. The parity pins of bank A are data pins. Their
output and tristate registers are the same cells as those of the data pins,
so the write data, bus turn and read data figures above cover them. BWa# and
BWb# leave the same output register type as WE#, so the control figures cover
them.

The clock is therefore forwarded inverted (``CLK_INVERT`` = 1). Read data of
a command launched at edge ``n`` arrives at the input register at most
``n x T`` + 19.36 ns and is captured at edge ``n+3``. The bank controller
registers it once more in the fabric before the read CRC and the staging
write, because the pins are at the die edge, so it uses the word five cycles
after its command register (``READ_LATENCY``). Without the deselect cycle a
write followed by a read would overlap the two drivers by 3.27 ns.

The testbench simulates the PHY with the worst-case delays of this budget
(3.21 ns output, 2.94 ns forwarded clock, 1.29 ns input path and setup), and
the SRAM model (``sim/sram/sram_zbt.v``) checks setup and hold of address,
control and write data at its pins and bus contention at every turn. The
best-case delays were not simulated. A copy of the PHY with the clock in phase
fails that testbench.

SRAM simulation model
---------------------

``sram_zbt`` (``sim/sram/sram_zbt.v``) is a 2^ADDR_BITS x 18 pipelined ZBT
model with the timing figures above as parameters (``TCO``, ``TSU``, ``TH``,
``TKQX``, ``TKQLZ``, ``TKQHZ``, ``TRACE``) and every pin of the part (``addr``,
``dq``, ``dqp``, ``clk``, ``ce_n``, ``ce2``, ``ce3_n``, ``we_n``, ``bw_n``,
``adv_ld_n``, ``cen_n``, ``oe_n``, ``zz``, ``mode``). Every violation prints a
line that starts with ``SRAM ERROR`` and increments ``error_count``. The model
never stops the simulation. It needs a simulator with ``fork``/``join_none``
and real delays (Icarus with ``-g2012``, or Verilator with ``--timing``). The
I/O cell models in ``sim/ecp5`` delay their outputs and inputs by the
worst-case figures of the budget (macros ``ECP5_OUTPUT_DELAY`` = 3.21 ns,
``ECP5_ODDR_DELAY`` = 2.94 ns and ``ECP5_INPUT_DELAY`` = 1.29 ns, which a
simulation can override). A zero-delay simulation of the PHY would capture
read data one word late, because the capture edge is chosen for the board
delays.

While its ``check`` input is high (the testbench ties it to the inverse of
the bridge's SRAM reset), the model checks the controls at every clock edge.

.. list-table:: Control checks
   :header-rows: 1

   * - Condition
     - Reported as
   * - any control X or Z at an edge (BWa# and BWb# at write commands)
     - unknown or undriven
   * - CEN# high (the model also ignores the edge)
     - at its disabling level
   * - ZZ high, ADV/LD# high
     - at its disabling level
   * - CE2 low or CE3# high while CE1# is low
     - at its disabling level
   * - BWa# or BWb# high in a write command
     - at its disabling level
   * - OE# not low at any time in a read data cycle
     - OE# not low in a read data cycle
   * - MODE changes
     - MODE changed during operation
   * - DQPa or DQPb X or Z in a write data cycle (``PARITY_WIRED`` = 1)
     - parity bits not driven in a write

The model also acts on the controls, so a command needs CE1# low, CE2 high,
CE3# low, ADV/LD# low and ZZ low, a byte is written only with its BW# low, and
the outputs drive only while OE# is low. The bank B instances of the
testbenches tie the strapped pins to their strap levels and set
``PARITY_WIRED`` to 0, with a pull-down on ``dqp``.

The top-level testbench has a C++ model of the same part
(``tb/top/sram_model.h``) with the same checks, and it also requires MODE
low. Verilator has two states only, so that model cannot see an X or Z, and
an undriven output of the RTL reads 0 there. A pin that the harness does not
connect reads at its disabling level, as a board pull would leave it. An
undriven control output of the RTL is found by the lint targets (Verilator
UNDRIVEN) and the four-state start-up run (``make xcheck``), which watches
every SRAM control output.

Verification
------------

``make unit-mem`` runs, in about five minutes on three cores:

- ``tb/mem/codec_expect.cpp``, built with ``-O2`` against the codec model. It
  codes and decodes 32 frames of the testbench's source pattern for both
  panels, slice by slice, with ``encode_line`` and ``decode_line``, and writes
  the decoded pixels to ``build/mem``. For cluster slice 0 it also writes lines
  5 to 15 with line 5 concealed (``conceal_line``). It fails when a line is not
  legal or the pattern gives no reserve group.
- ``tb/mem/tb_frame_store.v`` (Icarus): commit rules, retirement counting by
  sequence number, latch against writer, every Murphi counterexample as a
  directed case, SRAM and codec resets with a take in the first cycle after
  each, takes of both ports in one cycle, and an assertion that a port never
  has two takes in flight and that the store never answers both ports at
  once.
- ``tb/mem/tb_codec_core.v`` (Icarus, four-state, CI rasters, the codec's own
  ``enc_slice`` and ``dec_slice``, two SRAM models). It runs twice from
  power-up, side by side, once for the data cases and once (``+resets``) for
  the codec, SRAM, marker and output cases of the table below.
- the I/O logic packing check.

Every decoded pixel that the output side reads while ``dl_valid`` is high is
compared with the model's pixel of the frame that was latched. The testbench
finds that frame from the commit pulses and the latch request.

.. list-table:: Cases of tb_codec_core
   :header-rows: 1

   * - Case
     - Checked
   * - steady input, both panels
     - commits, last good frame, decoded pixels equal to the model
   * - every line of both runs
     - decoded line ``m`` complete at the start of output line ``m``, every
       decoder line 117 clocks from start to ``line_done``, the 16 words of
       every decoded slice line taken in 16 consecutive clocks, no encoder or
       decoder start while the cell is busy, no unknown control output or
       SRAM pin after reset, no SRAM timing error or bus contention, at most
       one take in flight per bank at each frame store, no writer's
       ``fifo_idle`` and no panel's ``fifos_empty`` set while a FIFO of it
       holds a word that its bank has not popped
   * - bad verdict
     - not committed, commits resume
   * - a word bad on both reads
     - retry and fail, slice lines 5 to 15 equal to the model's concealment
   * - a word bad on the first read only
     - retry, no fail
   * - frame start while a write FIFO is not empty
     - the frame is skipped
   * - receiver reset over a verdict
     - not committed, commits resume
   * - codec reset alone in mid-frame, line announced in the first cycle after
     - not committed, last good frame kept, ``dl_valid`` low until the next
       boundary, commits and decoded frames resume
   * - SRAM reset alone in mid-frame, in a write burst
     - no issued write left without data, last good frame dropped, not
       committed, commits and decoded frames resume
   * - verdict marker that finds its FIFO full
     - dropped, not committed, commits resume
   * - output reset alone in mid-frame
     - ``dl_valid`` low in the reset and until the next boundary, decoded
       frames resume
   * - both runs, 200 pairs of CRC events of the two banks 0 to 3 SRAM
       clocks apart, through ``mem_pulse_merge`` and ``sync_pulse`` into a
       25 MHz clock, then both banks together for 4 and for 10 clocks, then
       8 events with a merge reset after the second pulse and one event in
       the first clock after the reset
     - all 400 events counted, 8 of 8 and 16 of 20 (one sent at once, 15
       owed at saturation), 3 pulses around the reset, every pulse at least
       16 SRAM clocks after the one before, 3 SRAM clocks from an event into
       an idle merge to its pulse

The testbench reads some internal signals of ``mem_panel_codec`` (beat
requests of the feeder, encoder and decoder starts, ``line_idle``,
``line_done``, word transfers) and of ``codec_core`` (fetch requests).
In simulation ``mem_panel_codec`` prints a line starting with ``ERROR`` when a
decoder start meets a busy decoder or a second decode request comes before
the first has started, and the summary counts each such line as a failure.
The testbench does not run in Verilator, which resolves the tristate DQ bus
in two states and reports bus contention at every turn of the SRAM model.

Each check was shown once to fail on a bad input. A copy of the frame store
that commits without the retirement counts fails three cases of
``tb_frame_store``. The copy of the PHY with the clock in phase makes the SRAM
model report hold violations on address, control and write data, and
``tb_codec_core`` then fails. With one model pixel changed in every frame and
the concealment file missing, ``tb_codec_core`` reports the pixel and the
missing file. A copy of the scheduler that starts the decoders without
waiting for ``line_idle`` and offers one word every 16 clocks fails the
latency, deadline and pixel checks and prints the start errors. A copy with
one word every two clocks fails only the word check, because in the CI
rasters the 16 words of a line arrive well within the decoder lead. A copy
of ``codec_core`` whose ``dl_valid`` ignores the output reset fails the
``dl_valid`` and pixel checks after the output reset. The packing
check fails when it expects 41 pins, and the summary fails on a missing log.
``make model`` fails unless every mutant of the model fails. With the earlier
``mem_pulse_merge``, which sent owed pulses in consecutive SRAM clocks, the
CRC event case counted 132 of 400 events and failed in both runs. A copy of
the present merge with a gap of 3 instead of 15 fails the count, burst,
saturation, reset and spacing checks of that case, and a copy of
``mem_slice_writer`` whose ``fifo_idle`` is the registered level alone, or
one that leaves out the due marker and the verdict, fails the empty flag
check of the data run.

The checks added with the take handshake were shown to fail in the same way
on scratch copies. A frame store that counts a retirement without comparing
its sequence number fails the stale-burst case of ``tb_frame_store``, and a
frame store that answers port B on every decision fails its take assertion.
A bank controller that holds its take request until the answer makes
``tb_codec_core`` print the take protocol error from the first take on. A
``mem_sram`` whose ``data_rst`` is the SRAM reset itself makes the SRAM model
report write data not driven, and the SRAM reset case fails.
``make ooc-mem`` fails with ``clk_sram`` constrained at 400 MHz, and a run
whose nextpnr stopped with an error before placement failed on the exit code
and the missing frequency lines.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

``make ooc-mem`` synthesizes ``mem_sram`` at full size (``CI_RASTER`` 0) in
the wrapper ``tests/cases/mem/mem_ooc_top.v``, which registers every port in
its own clock, and places and routes it with nextpnr-ecp5 out of context on
one thread, seed 1, with the static placer and router2 of the full flow. The
clocks are constrained by ``tests/cases/mem/mem_ooc_clocks.py`` at 175 MHz
(``clk_sram``, the specification's 131 MHz plus a third) and 125 MHz
(``clk_codec``, 93.6 MHz plus a third). ``tb/mem/ooc_report.py`` prints each
clock's target, its achieved frequency and the logic levels and ends of its
critical path. It fails when a clock misses its target, when a clock or its
critical path report is missing, when nextpnr exits with an error, and on any
other error line of the log. The PHYs are not in the wrapper, because their
I/O registers need pins; their timing is the I/O budget above. The results
are in the run record ``runs/ooc-mem.md``.

Known limits
------------

- ``cs_frame_tag`` is not used, because the FIFO drain rule makes a frame tag
  unnecessary.
- The full-size traffic, the fetch deadline and the decode deadline were
  derived above but not simulated. Only the CI rasters were simulated, where
  a slice line is 32 pixels and most groups (41,481 of the 49,152 groups of the
  model run) are reserve groups, because at that width the reserve test of
  rate control leaves little room for normal groups. Normal groups at full
  width are exercised by the codec's own unit test.
- At full size the decode deadline also depends on the decoder lead of 47
  clocks. A run of qp 0 groups long enough to use up the lead was not seen in
  the CI rasters and was not constructed, so a late line at full size is not
  ruled out by simulation.
- The clock skew between the I/O registers of a bank and the best-case delays
  are not in the budget.
- Out of context, ``clk_sram`` meets 175 MHz on seeds 1 and 3 and misses it
  on seed 2 (170.62 MHz) in the output stage of a write FIFO, where the
  fetch compare feeds the increment of the fetch pointer in one clock
  (``runs/ooc-mem.md``).
- The out-of-context timing covers ``mem_sram`` only. One place and route of
  the complete design (seed 1) missed ``clk_sram`` at 97.26 MHz on the route
  of ``rst_sram`` to the asynchronous reset of a bank B pin register, which
  led to the per-bank pin resets above and to the fabric register on the
  read data.
- An SRAM reset whose clock stops (loss of the upper-right PLL) leaves the
  data pins as they were until the clock returns, because ``data_rst``
  follows the reset by three clocks. The SRAM's own pipeline stops with the
  same clock, and the deselect cycle between the two directions means that
  the SRAM is not driving while the FPGA does. This case was not simulated.
