# Limp-home scenarios of the top-level testbench

The testbench loads limp-home frames the way the safety controller does: a
start through LH_COMMAND, polls of LH_STATUS until free, the stream of the
host command's library (model/limp.h) in write transactions at 4 MHz SCK with
status reads between them, LH_CRC, the commit and polls until loading
clears. Every LH_STATUS read is compared with the testbench's own record of
the loads and resets (loading, panel, target, cause bits, valid and valid
index of both panels), and a read that overlaps a control or SRAM reset is
logged but not compared. A poll that starts more than 20 us after the commit
write must show loading and committing clear. After a good commit every
stream word must be in the SRAM models at its address.

The scoreboard's store prediction gained the limp-home level of the control
domain (the valid picture and the committed-since-power-up bit, set by a
commit of the prediction and cleared by a control reset), so each boundary
latches the last good frame, else the valid limp-home picture while no frame
was committed since the control reset, else black. A limp-home commit takes
effect at one instant from the end of the commit write to 20 us after it, so
a boundary in that window gives two branches. The expected picture is the
model's decode of the stream, compared bit for bit with the telltales drawn
over it. The limp-home test picture (make_limp_picture in common.h) is made of
tiles, a ramp and a white border, unlike any input picture.

## Scenario commands

| Command | Effect |
|---|---|
| input panel off\|us | the panel's source starts at that time, or never |
| limp_load panel us\|next [chunk=n] [reads=n] [picture=n] [fault=f] [expect=e] [sync=boundary] | a load at a time, or when the load before it ends; data transfers of n bytes (256), a status read after every n transfers (1), the picture seed; fault none, gap, repeat, overrun, early (data before free), short or crc, placed half way with one transfer after it; the outcome where a reset decides it (ok, cleared, or a cause name); the commit right after an output boundary of the panel |
| limp_status us mask value | LH_STATUS read, the bits under the mask must equal the value |
| reset domain us length status [load\|idle] | an LH_STATUS read whose CS# falls in the first control cycle after the reset ends, checked against the record; no transfer starts during the reset, and one still running at its end fails the run; load or idle says whether a load must be running when the reset asserts |
| require panel limp n | at least n output frames showing a limp-home picture |
| limp_preload panel index [picture=n] [fault=index] | the panel's stream written into both SRAM models before the run and the loader's valid and index set when the power-up control reset ends, instead of a load over SPI (runs/tb-full-raster-limp.md) |
| sram_phase in\|inverted | SRAM models clocked on the falling edge of the forwarded clock pin (the clock in phase), an address bit that changes within the hold time captured at random, the bus checks printed rather than failed, and the stored pictures not compared |
| crc_counters panel us retry_min retry_max fail_min fail_max | CL_CRC_RETRY and CL_CRC_FAIL (or the HUD ones) read over SPI against a range each |

The runner also fails a scenario whose log has an `ERROR` line of the
design's simulation checks (a decoder start on a busy line, a fetch out of
order), so a late decode fails every scenario.

## Results

Release 1.0 is the tree of 363a5cb, on which only limp_ci was run. Release 1.1 is the working tree at
7ef8e20 (RTL of 2394f10 with an async_fifo.v change in progress), run with
`run_scenarios.py --jobs 3`, and then the tree of 5b65bc7 (loader and write
FIFOs on the DP16KD output register) with `--jobs 4`. limp_ci ran 46 frames
on the first tree and 50 on the second. No log has an ERROR line.

| Scenario (file) | Content | Release 1.0 | 1.1 at 7ef8e20 | 1.1 at 5b65bc7 |
|---|---|---|---|---|
| limp_powerup | no input, HUD then cluster load, both limp-home frames bit-exact with a telltale | not run | pass, 16.0 ms in 466 s | pass, 16.0 ms in 424 s |
| limp_faults | both loads, then input: live after five good frames, and clock loss, short line, CRC and stuck counter each into hold on the last good frame, never the limp-home frame, back after exactly five | not run | pass, 22.4 ms in 852 s | pass, 22.4 ms in 797 s |
| limp_reload | reload with the commit right after a boundary, a start right after that commit (target latched: not free), a reload failing on its CRC | not run | pass, 15.4 ms in 441 s | pass, 15.4 ms in 413 s |
| limp_fail_none (limp_causes) | gap, repeat and short with no valid frame, black throughout | not run | pass, 12.3 ms in 375 s | pass, 12.3 ms in 328 s |
| limp_fail_kept (limp_causes) | good load, then overrun and crc, the first picture kept | not run | pass, 14.5 ms in 420 s | pass, 14.5 ms in 384 s |
| limp_sram_black | HUD load, input, live, clock stop, SRAM reset: black, never the limp-home frame, which stays valid | not run | pass, 13.3 ms in 673 s | pass, 13.3 ms in 624 s |
| limp_resets_load (limp_resets) | codec, output, receiver and SRAM resets during a HUD load (the SRAM one fails it) and after the commit of a second load, each with a status read in its first cycle after | not run | pass, 13.8 ms in 732 s | pass, 13.8 ms in 694 s |
| limp_reset_ctrl (limp_resets) | control reset during a load (cleared) and after a commit (no longer valid, black) | not run | pass, 8.4 ms in 247 s | pass, 8.4 ms in 219 s |
| limp_live_load | cluster load during live video, every good frame committed on time, hold bit-exact after it | not run | pass, 12.3 ms in 667 s | pass, 12.3 ms in 613 s |
| limp_ci | one HUD load without input, the frame shown with a telltale (CI list) | fail, as expected | pass, 5.7 ms in 174 s | pass, 6.2 ms in 163 s |
| sram_phase_in (sram_phase) | SRAM clock in phase: line CRC retries and failures counted | not run | pass, 2.5 ms in 140 s | pass, 2.5 ms in 121 s |
| sram_phase_inverted (sram_phase) | SRAM clock inverted: no line CRC error | not run | pass, 2.5 ms in 131 s | pass, 2.5 ms in 120 s |

limp_ci is in the CI list, where it adds about 165 s on one of the three
jobs. The other limp-home scenarios and sram_phase, about 5,500 s of
simulation together, are in the release list only (`tb-full`).

On release 1.0 every limp-home access is ignored and LH_STATUS reads zero,
so limp_ci fails at its first poll and at every later one, as each limp-home
scenario must:

```
error: line 9, poll for free: LH_STATUS 00000000 at 118.0 us, 00000005 expected under mask 0011ff0d
error: line 9: hud target 0 not free 394.8 us after the start
error: hud: limp seen 0 times, at least 3 needed
FAIL limp_ci: 21 errors, first: line 9, poll for free: LH_STATUS 00000000 at 118.0 us, 00000005 expected under mask 0011ff0d
```

Lines of the release 1.1 logs:

```
limp_reload   hud pictures by output frame: black from 0 (27) limp-home 0 from 27 (28) limp-home 1 from 55 (33)
limp_reload   limp-home load of line 12: hud target 0, 2176 bytes in 2 transfers, fault early, ... not_free
limp_faults   cl pictures by output frame: black from 0 (112) limp-home 0 from 112 (9) input from 121 (58)
limp_sram_black  hud pictures by output frame: black from 0 (27) limp-home 0 from 27 (6) input from 33 (13) black from 46 (18) input from 64 (11)
limp_resets_load  LH_STATUS reads in the first cycle after a reset: codec 820.028:00440007 ... sram 3820.016:00448004 ... sram 12920.016:00540004
limp_reset_ctrl   LH_STATUS reads in the first cycle after a reset: ctrl 1120.100:00000000 ctrl 7720.100:00800000
sram_phase_in     line CRC counters read: cl_CRC_RETRY 1672 cl_CRC_FAIL 1672 hud_CRC_RETRY 580 hud_CRC_FAIL 580
sram_phase_in     SRAM A clocked in phase: 61152 address hold failures, 40806 commands at a corrupted address
sram_phase_inverted  line CRC counters read: cl_CRC_RETRY 0 cl_CRC_FAIL 0 hud_CRC_RETRY 0 hud_CRC_FAIL 0
```

The CI scenarios (live_pass, crc_hold_return, clock_loss_mid,
crc_hold_return_late, clock_loss_mid_late, rx_bit_order, rx_lane_swap),
domain_resets and store_reset pass with the changed testbench on the tree of
7ef8e20; they were not run again on 5b65bc7. The self-test passes its 19
cases.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| every LH_STATUS field and each load outcome | release 1.0 | limp_ci fails, first at its first poll |
| limp-home rule of the prediction | `tb_selftest --without limp` | store prediction limp-home fails |
| committed-since-power-up gate | `tb_selftest --without sticky` | an SRAM reset after a commit gives the limp-home frame, the case fails |
| load stream format against the stored-frame records | `tb_selftest --spoil` (one stream byte changed) | limp-home stream format fails on a CRC error |
| words in the SRAM after a commit | a copy comparing at the other index's addresses | limp_ci: 1,088 limp-home words wrong |
| line CRC counters | the clock inverted against the in-phase range | the counters read 0, below the range 1 and up |
| ERROR lines of the design | a made-up log with one ERROR line | the runner fails that scenario only |

## Changes made on the way

| Run | Failure | Cause | Change |
|---|---|---|---|
| first on 7ef8e20 | limp_resets_load: cl output frame 89 is not live 61.1 frames after the fifth good verdict | testbench: the frame after an output reset was decided at the boundary before the reset, so the lock time after the release was not allowed | the relock time counts for every frame that starts after the release |
| first on 7ef8e20 | limp_reset_ctrl, limp_sram_black, limp_fail_kept: too few limp-home frames; limp_fail_none: status read while the last load still ran | scenario timing | longer runs, later input and reads |

## Not done

A loader FIFO overflow was not provoked. At 4 MHz SCK a word arrives every
4 us, and a 16-deep FIFO fills only if the bank refuses the loader for about
64 us, which no pin-level stimulus causes (an SRAM clock stop comes with the
SRAM reset, whose cause has precedence). The full-size display of a
limp-home frame (SRAM preloaded) and the full-size load path are not in this
testbench. The `sram_phase` model corrupts addresses only. The write data
and CE# hold failures of the same clock phase are printed but the data is
stored as driven.
