# Proof of the compositor's early line-buffer read

The compositor of be935b7 reads its overlay line buffers one clock early,
from `vid_x`, registers the selected word, and merges a render write of the
same clock into it (Control chapter, Telltale compositor). It was checked
against the compositor before that commit on three solver traces only, and a
bounded proof had stopped at depth 14. This run proves the two equivalent by
k-induction on a miter at small size, on the tree of a496996.

`make formal-compositor` takes the previous compositor from the history
(`git show be935b7^:rtl/ctrl/telltale_compositor.v`) and renames its module to
`telltale_compositor_prev` with sed, all in the build folder, so the tree holds
no copy of the old RTL. `formal/compositor/compositor_miter.sv` instantiates
both with the same free inputs and asserts that every output (`icon_rd_en`,
`icon_rd_addr`, `ovl_de`, `ovl_hs`, `ovl_vs`, `ovl_data`, `overrun`) is equal
in every clock. `formal/compositor/compositor.sby` runs three tasks, with
SBY 0.68, Yosys 0.69 (read_slang) and Z3 4.13.3:

| Task | Design under test | Parameters | Engine | Result | Wall time |
|---|---|---|---|---|---|
| prove | rtl/ctrl/telltale_compositor.v | PPC 2, 32 x 4 | smtbmc z3, mode prove, depth 2 | PASS, basecase and induction | 144 s |
| prove_ppc1 | rtl/ctrl/telltale_compositor.v | PPC 1, 32 x 4 | smtbmc z3, mode prove, depth 2 | PASS, basecase and induction | 120 s |
| nomerge | copy without the merge | PPC 2, 32 x 4 | abc bmc3, mode bmc, depth 40 | FAIL, `out_data` at step 19 | 66 s |

The whole target took 137 to 145 s in three runs of the same files with
`sby -j 3`, at a machine load of about 11. It fails unless both prove tasks
report PASS and the copy without the merge fails on an output assertion. It
is on the release list.

```
SBY 10:57:22 [build/formal/compositor/run_nomerge] summary:   failed assertion compositor_miter.out_data at compositor_miter.sv:95.9-95.54 step 19
SBY 10:57:22 [build/formal/compositor/run_nomerge] DONE (FAIL, rc=2)
SBY 10:58:16 [build/formal/compositor/run_prove_ppc1] DONE (PASS, rc=0)
SBY 10:58:40 [build/formal/compositor/run_prove] DONE (PASS, rc=0)
```

## Assumptions

| Assumption | Reason |
|---|---|
| `rst` is asserted in the first clock | both designs start from reset. `rst` is free afterwards, so resets in mid-traffic are covered |
| `vid_x` < H_ACTIVE while `vid_de` is high | `vid_x` is the column of the beat's first pixel during active pixels (Interface chapter, Unit ports) |
| the slot tables, palettes and buffer words 0 to 7 hold the same content in both designs in the first clock | these memories have no reset, and the two designs are compared from one power-up state |

`slot_*`, `icon_changed`, `icon_rd_data` and the rest of the `vid_*` stream are
unconstrained, so slot writes, icon changes, line starts and renders cut short
by a line start come at any clock and in any order.

## Strengthening assertions

The output assertions alone are not inductive, because an induction trace can
start with the two designs in different states. The miter therefore also
asserts, in the same prove task, so each is itself proven:

- every register that both designs share is equal (line events, buffer
  ownership, clear engine, slot search, render pipeline, scan pipeline up to
  the blend stage), and so are both slot tables, both palettes and words 0
  to 7 of all three line buffers,
- no buffer write with an enable goes beyond word 7, and the clear address
  stays below 8 while the clear engine runs,
- no buffer index is 3,
- `r0_x` < H_ACTIVE while `r0_de` is high, and `scan_valid` is low in the
  clock after a reset,
- in a clock with no reset in it or in the clock before, each merged word
  (`lb_word`) of the new design equals its own buffer at `r0_x[10:2]`,
- while `r1_on` is high, the registered `scan_word` equals the old design's
  unregistered read of `r1_buf`.

With these the induction closes at length 2. A length of 3 also passed, in
483 s. Without the last four groups the induction failed on the `scan_word`
assertion, the last time from an unreachable state with `scan_buf` = 3.

## Size

The two designs differ only in the read path of the line buffers: the read
address (`vid_x` into the RAM against `r0_x`), the compare of the write
address with `vid_x[10:2]`, the lane-wise merge of the write data and the
registered word selected by `scan_buf` against the word selected by `r1_buf`.
The merge is taken when a write address equals the early read address in the
same clock, so it depends on two addresses being equal, not on their width or
on the number of words. At eight words every pair of equal and unequal
addresses occurs, with any lane enables, in all three buffers. The slot table (32 slots), the palette (128 entries), the render and
the blend are at full size, and both PPC values of the design are proven. The
raster size changes only the control that both designs share.

For the proof the buffer RAM is cut from 512 to 8 words by a sed of
rtl/ctrl/overlay_buffer.v into the build folder, so that `memory_map` can turn
every memory into flip-flops and Z3 needs no array reasoning (a first run with
the 512-word RAM as SMT arrays had not finished the fifth basecase step after
24 minutes). The cut changes nothing that reaches an output, because the proof
shows that no enabled write goes beyond word 7 and the scan reads beyond it
only while `vid_de` is low. At full size the same holds for words 480 to 511
of the cluster and 320 to 511 of the HUD.

## Copy without the merge

The nomerge task takes the compositor with its merge line replaced by
`assign merged[9*l +: 9] = lb_q[b][9*l +: 9];` (a sed of the make recipe) and
runs a bounded check of the output assertions only. It fails at step 19. In
the trace, a render of line 1 into buffer 0 starts at step 11, and at step 15
the line start of line 1 takes the unfinished buffer while the render writes
lane 1 of word 0, which is the word read early in that clock. The old
compositor reads that word a clock later, with the write in it, and
`ovl_data` differs four clocks later. The collision needs 19 clocks from
reset, so the bounded proof at depth 14 could not have reached it.

Two scratch copies were also put in place of the design under test with
`make formal-compositor COMPOSITOR_NEXT=<copy>`. Both times the target failed
on its PASS check of the prove task:

| Copy | prove, prove_ppc1 | nomerge | Target |
|---|---|---|---|
| merge removed | UNKNOWN, basecase passed, induction failed on the `lb_word` assertion | FAIL at step 19 | fails |
| merge of every write, whatever its address (`hit_we <= we`) | UNKNOWN, the same | FAIL at step 19 | fails |

An undecided proof therefore fails the target. The bounded check of the
second copy was not run deeper, so it is not shown to be wrong.

## Not checked

- The proof assumes equal memory content at power-up, so it does not show
  that the output is independent of the content of never-written palette
  entries or buffer words. The change does not touch those paths.
- The full-size parameters were not run. The argument above replaces them.
- The reset is sampled once a clock (the async2sync step of sby), so a reset
  edge between clock edges is not modelled.
- `icon_rd_data` is a free input shared by both designs, which covers any
  icon store content but not the store itself.
- read_slang warns that the loop indices and blend locals of the blend stage
  have no reset value. They are temporaries of that always block, the same
  in both designs.
- An abc pdr run of the prove task, as a second engine (scratch copy of the
  sby file with `abc pdr` as engine), was stopped by its 900 s limit with 13
  properties proven (PRV = 13 in its log) and the rest undecided, so it gives
  no result.
