# Murphi run: frame store protocol

Model `formal/murphi/frame_store.m`, run by `make model` (rumur 2025.02.02,
C output compiled with `gcc -O2 -mcx16`, two threads). One panel, two slice
streams (the smallest number at which lines and verdicts of the streams
collide), two slice lines per frame in each stream, write FIFOs of three
records, and at most three domain resets (codec, SRAM or receiver, in any
mix and at any point).

## Result

```
frame_store: pass, 1834772 states, 10046888 rules fired, 24 s
```

| Mutant (`formal/murphi/mutants.txt`) | Broken rule | Result |
| --- | --- | --- |
| commit-one-bank | commit without the second stream's retirements | fail, 6741 states: invariant "last good frame whole" |
| no-drain | a frame may start while a FIFO holds the frame before | fail, 2161 states: "line of another frame" |
| write-latched | the writer may start on the latched buffer | fail, 267785 states: invariant "latched buffer whole" |
| codec-reset-keeps-frame | a codec reset leaves the open frame open | fail, 2840 states: "line of another frame" |
| stale-burst-counts | a burst in flight at a frame start still counts | fail, 2618 states: retirement counter overflow |

`make model` fails unless the model passes and every mutant fails. With two
threads the number of states explored before an error differs from run to
run (a second run gave 1877, 2843, 149297, 3017 and 17308); the passing run
explores the same 1834772 states every time.

## Counterexamples found while the model was written

The first versions failed. Each failure changed the design, and each has a
directed test.

| Case | Directed test |
| --- | --- |
| 1 | `tb_codec_core`: frame started into a FIFO that was not empty is skipped |
| 2 | `tb_codec_core`: frame whose marker found a full FIFO is not committed |
| 3 | `tb_frame_store`: reopened frame of a lagging slice is not committed |
| 4 | `tb_frame_store`: a burst of an older frame is not counted |
| 5 | `tb_frame_store`: commit at the last retirement after the verdict |

1. A frame number carried with each line (modulo 4 in the model, modulo 16
   in the first plan) aliased when one stream lagged while short frames
   (receiver resets after line 0) went through the other: a line 0 of a
   much later frame joined the open frame. Fix: a frame starts only into
   empty write FIFOs (the writer checks every FIFO level of the panel at
   line 0, otherwise the whole frame is skipped), so no FIFO ever holds two
   frames and no frame number is needed.
2. A verdict marker pushed into a full FIFO overflowed it. Fix: the writer
   admits a line only with room for the line and a marker, and drops a
   marker that does not fit, so that frame is not committed.
3. A slice that had already taken its verdict re-joined a new frame with
   the stale verdict, because the close of a bad frame ran as a separate
   step. Fix: commit and close are evaluated in the same cycle as the take
   or retirement that completes them, and a line 0 joins only a slice that
   has taken neither a line nor a verdict of the open frame.
4. With a 2-bit sequence number a burst still in flight when a new frame
   opened was counted for the new frame. Fix: the frame store signals every
   frame start to the bank controllers, which mark the burst in flight as
   not counting (the stale-burst-counts mutant shows the fault).
5. A marker taken before the last line of the frame made the model much
   larger without adding a case the design needs. The writer pushes the
   marker only after the last line of the frame has been pushed or dropped.

An early run also failed on the model's own ghost verdict table, which
wrapped after four frames; the ghost was moved into the verdict marker.

## Size reduction

The first complete model (absolute stamps of frame and sequence number in
every stored line, unlimited resets) was stopped after 300 s at 75 million
states. The line stamps were replaced by a stale or fresh flag per line
(a buffer forgets its contents when a frame opens in it, and a line is
fresh only when written by a counting burst of the open frame), the mode
decision was left out, and resets were limited to three. The model then
completes in 24 s.

Not checked: more than three resets in one run, more than two streams or
two lines per stream, the mode machine, timing (the model lets any message
be delayed without bound, apart from the stated assumptions in the Memory
chapter of the specification).
