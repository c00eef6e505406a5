# Line store: a beat count per slot

A picture line that arrived short was shown live with the old content of its
line store slot in the beats it never sent. The output side formed
`ls_line_ok` from one beat count for the whole link, less the slot's count at
the line's first beat. That count went on with the beats of the next line, so
once line y+1 started, the beats that line y never wrote read as written and
came from line y-4 of the same frame. The scoreboard accepted any value in
the last beat of a short line, so short_line in tb-full passed.

Each slot now counts the beats written into it, and the tag keeps the slot's
count at the line's first beat. The four counts cross in Gray code (XB + 2
bits each, 12 on the cluster and 13 on the HUD). A line that ends early stops
its own count whatever the following lines write, so the bound needs no
ordering against the snapshot. The receiver and codec reset levels that the
line store synchronizes are now caught by a reset_sync first, so a reset
shorter than one clock of the reading side cannot pass unseen while it clears
the frame start toggle, the counts and the handshakes.

## Tests

The scoreboard now takes a short line shown live only as a prefix of whole
beats from the input and, from the first beat that differs, the decoded line
(or black) under the telltales. short_line takes the number of beats cut
(one by default). The new CI scenario live_short_line cuts lines 0, VA/2 and
VA-1 by one beat and by half a line on both panels, three short frames a
panel, each shown live while a last good frame is held.

| Run | Tree | Result |
|---|---|---|
| live_short_line | RTL before the change | fail, 9 errors: six short frames match no expected picture, their missing beats equal to input line y-4 of the same frame (line VA-4 of the previous frame for line 0); short_live seen 0 times on either panel, the HUD never returns. Line VA-1 passed, because no picture line follows it to advance the old count, and so did the HUD's half-line cut of line 15 |
| live_short_line | this change | pass |
| tb-selftest case "short line shown live" | this change | pass; its stale-beat copy is rejected |
| make tb (14 scenarios) | this change, working checkout | 14 passed; live_short_line 357 s beside other runs, about 1.7 times live_pass |
| frame_faults (release list) | RTL before | short_line fails: cluster line 7 and HUD line 30 show input line y-4 in their missing beat |
| frame_faults | this change | 4 of 4 pass |
| unit-out | this change | 47 passed |

## Size and out-of-context timing

Synthesis alone (synth_ecp5 -nowidelut, make synth-out uses the default
mapping) and make pnr-out, seed 1, routed:

| Instance | LUT4 before | LUT4 after | TRELLIS_FF before | after | clk_out MHz after |
|---|---|---|---|---|---|
| line_store, cluster (-nowidelut) | 253 | 325 | 588 | 698 | |
| line_store, HUD (-nowidelut) | 259 | 336 | 588 | 730 | |
| line_store, cluster (make synth-out) | | 355 | | 698 | 96.77 (rx 170.77, codec 600.24) |
| line_store, HUD (make synth-out) | | 384 | | 730 | 111.84 (rx 180.54, codec 453.51) |

A first version with variable part-selects on the counts took 477 and 532
LUT4; writing each slot's count and the read selects as explicit muxes brought
it to the figures above. Every clock of the unit stays above twice its rate.
