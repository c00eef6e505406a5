# Murphi run: limp-home buffer ownership

Model `formal/murphi/limp_home.m`, run by `make model` next to the frame
store model (rumur 2025.02.02, C output compiled with `gcc -O2 -mcx16`, two
threads). One panel, one bank standing for both, two words per limp-home
buffer, a loader FIFO of three words, the normal buffer pair reduced to the
last good frame flag, and at most four domain resets (codec, SRAM or
control, in any mix and at any point). The controller may send a start, a
data word or a commit at any time. Every crossing is a delayed copy that may
lag by any number of steps.

The committed-since-power-up bit is held in the SRAM clock beside the latch,
as in `rtl/mem/mem_sram.v`. The frame store's commit sets it in the same step
as the last good frame, the control reset clears it, and an SRAM reset leaves
it. The latch takes a limp-home buffer only while the bit is clear. The
supervisor sends valid and index ungated and reads a delayed copy of the bit
for its status register.

## Result

```
frame_store: pass, 1834772 states, 10046888 rules fired, 25 s
limp_home: pass, 186670 states, 1219591 rules fired, 1 s
```

The order check ("limp-home frame after a good commit") has no allowance
left, so a limp-home latch after a good commit since the last control reset
is an error in every state. A second boundary check ("black while the valid
limp-home frame is due") fails when the latch gives black although there is
no last good frame, the valid level has crossed and no good frame has been
committed since the last control reset.

| Mutant (`formal/murphi/limp_home_mutants.txt`) | Broken rule | Result |
| --- | --- | --- |
| settle-reports-only | free waits only for the reports sent before the start | fail, 10465 states: "loader word into a latched buffer" |
| free-no-settle | free at once after a start | fail, 3330 states: "loader word into a latched buffer" |
| free-ignores-latch | free after the settle whatever is latched | fail, 9105 states: "loader word into a latched buffer" |
| commit-no-drain | commit checked before the FIFO has drained | fail, 148 states: "commit of a load that is not whole" |
| latch-ignores-committed | latch not gated by committed-since-power-up | fail, 1440 states: "limp-home frame after a good commit" |
| start-targets-valid | a start targets the valid buffer | fail, 1110 states: invariant "valid buffer whole" |
| sram-reset-keeps-load | an SRAM reset does not fail the load | fail, 216 states: "loader word without an address" |
| first-ignored | the bank loads its address only when it has none | fail, 4594 states: "commit of a load that is not whole" |
| sram-reset-keeps-fifo | an SRAM reset leaves the loader FIFO | fail, 396 states: "loader word without an address" |
| sram-reset-clears-committed | an SRAM reset clears the committed bit | fail, 2373 states: "limp-home frame after a good commit" |
| latch-gate-from-status | latch gated by the control domain's copy of the bit | fail, 1108 states: "limp-home frame after a good commit" |
| control-reset-keeps-committed | a control reset leaves the committed bit | fail, 47 states: invariant "committed status only after a good commit" |

The five frame store mutants still fail as before. `make model` fails unless
both models pass and every mutant fails. With two threads the states explored
before an error differ from run to run.

The last mutant fails first at the status invariant, because the status copy
shows the bit that the control reset left. A copy of that mutant without the
status invariant, run by hand, fails the boundary check (3320 states: "black
while the valid limp-home frame is due"). Its trace commits a good frame,
resets the control domain, loads and commits a limp-home frame, and then
resets the SRAM domain, which discards the last good frame. The next
boundary gives black instead of the limp-home frame.

A control reset that leaves the loader FIFO was also tried again. It passes
(272787 states), so it is not in the table. Every word carries its target and
the first flag, and a commit waits for the FIFO to drain, so words left over
from the reset are written to a buffer that is neither valid nor latched and
are overwritten by the next load. The FIFO reset from the control side is
kept because the FIFO pointers need it.

## Counterexamples found while the model was written

| Case | Directed test |
| --- | --- |
| 1 | limp-home bench: start at once after a commit, output boundary within the settle |
| 2 | limp-home bench: start with nothing latched and no report change, free after the settle |
| 3 | limp-home bench: SRAM reset in the first control clocks after the first commit since power-up |

1. With free believed once every latch report sent before the start had
   arrived, a loader word was written into a latched buffer. Buffer 0 was
   loaded and committed, then buffer 1, and a start at once after the second
   commit targeted buffer 0. Nothing was latched, so free came at once, but
   the frame store still held the level "valid, index 0" of the first commit
   and latched buffer 0 at the next boundary, after the start. The same
   happens after a control reset, whose start also targets buffer 0. Fix
   (in the model, no change of the protocol): free waits until the level
   present at the start has reached the frame store and then for the report
   of every latch taken before that. The 8 control clocks between the start
   and the first free must therefore cover the level's crossing into the
   SRAM clock, one latch and the report's crossing back. The
   settle-reports-only mutant keeps the first version.
2. The liveness property failed twice with a load stuck waiting for its
   settle. The level, or the latch, had changed and changed back before it
   crossed, so no crossing event came. The model now lets a crossing fire
   while a settle waits for it. In the RTL the settle is a count of control
   clocks, never a wait for a change of the report.
3. In the first design the supervisor kept committed-since-power-up, set by
   the frame store's commit pulse crossing in `pulse_cross`, and gated the
   limp-home level with it. That crossing drops a pulse while it sees the
   source reset, so an SRAM reset after the first good commit since the
   last control reset, before the pulse reached the supervisor (about six
   control clocks), left the bit clear. The SRAM reset also discarded the
   last good frame, so the limp-home frame was shown at every boundary until
   the next good commit. The order check then needed an allowance for this
   window, and a mutant without it failed in 758 states. Fixed in the RTL:
   the bit now sits in the SRAM clock beside the latch (`cl_limp_committed`,
   `hud_limp_committed`), set by the frame store's commit and cleared only by
   the control reset synchronized into the SRAM clock, and it gates the
   level into the latch. The supervisor sends valid and index as they are
   and reports a synchronized copy in LH_STATUS bits 18 and 22. The model
   follows this design, the allowance is gone, and the
   sram-reset-clears-committed and latch-gate-from-status mutants show that
   a bit that an SRAM reset clears, or a gate that waits for a crossing,
   fails the order check again.

| Order check | First design | Bit in the SRAM clock |
| --- | --- | --- |
| allowance for an SRAM reset after the first commit | needed | none |
| model without the allowance | fail, 758 states | pass, 186670 states |
| limp-home frame after a good commit, worst case | until the next good commit | never |

## Not checked

The second bank and its FIFO (the model's bank stands for each of them, as
they share no state), more than two words per buffer and four resets in one
run, the second panel, offset faults (gap, repeat) and the CRC-32, the
telltales and the decoders' readback CRC. The model has no time, so the
8-clock settle is replaced by the round trip of case 1, and the level and
the latch report are assumed to cross as whole words.

A control reset is one step in the model that clears the committed bit and
the supervisor together. The release of the synchronized control reset in
the SRAM clock, a few SRAM clocks after the control domain leaves reset, is
not modelled. A good frame committed in those clocks sets the last good
frame but not the bit, so if no other frame follows, a later SRAM reset can
show a limp-home frame loaded after the reset.
The model also leaves the old level in the frame store after a control
reset, where the RTL masks it with the synchronized reset, which allows more
behaviour than the RTL has.
