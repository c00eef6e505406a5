# Telltale overlay on the netlist

`make netlist-sim` on the netlist of 61b5b15 failed live_pass with 18 errors
after 18 min 50 s. Every picture error lay in a telltale slot, on the rows
below the 8 rows of icon 0 that the scenario writes:

```
cl output frame 9 ... closest decoded frame 8: 22 lines differ, first line 10 ( x 20: output 702e0a, expected 003911, x 21: output 107a00, expected 008000, ...
hud output frame 12 ... 4 lines differ, first line 28 ( x 10: output 149ee0, expected 4e3681, ...
```

The cluster slot sits at y 2, so line 10 is icon row 8, and lines 10 to 31 are
the 22 lines of the CI picture below the written rows. The HUD slot at y 20
gives lines 28 to 31, the 4 lines reported. Solving the blend for the first
six cluster pixels gives coverage 7, 1, 4, 10, 6 and 13 at icon columns 0 to
5. The scenario's pattern has zero coverage in column 0 on every row, so these
values were never written.

## Cause

The icon store (`icons` in rtl/ctrl/telltale_unit.v) had no initial contents,
and nothing clears it. Unwritten words read as zero in the RTL run, because
the top-level testbench starts Verilator at zero (randReset 0), as the device
starts after configuration. Yosys maps the undefined memory to
TRELLIS_DPR16X4 cells with `INITVAL(64'hxxxxxxxxxxxxxxxx)`, and the netlist
build uses `--x-assign unique`, which turns those x into arbitrary constants.
Two such cells built alone with the netlist flags and randReset 0 (scratch
test under build/net-xinit) read back `e` and `3` from words that were never
written.

## Fix

Two fixes were tried. A zero initial block on the icon store made the 16,384
icon store cells of the unit netlist carry INITVAL 0, but it raised the Yosys
time of telltale_unit alone from 200 s to about 10 minutes (read_verilog
264 s and chparam 293 s for the 32,768-step loop), and every synthesis of
bridge_top would pay it too. It was taken out again. The kept fix is in the
netlist flow: tb/release/netlist.tcl runs `setundef -zero -params` after
`synth_ecp5`, so every undefined parameter and constant of the netlist is
zero, which is the state after configuration that the RTL simulation assumes.
The RTL is unchanged. `make build/net/telltale_unit_netlist.v`, which runs
tb/release/netlist.tcl on telltale_unit, then gave a netlist with no x
constant left and INITVAL 0 on all 18,892 LUT RAM cells.

| telltale_unit netlist | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DPR16X4 with INITVAL x | Yosys time |
|---|---|---|---|---|---|---|
| before | 67,875 | 233 | 1,576 | 18,892 | 18,892 | 200 s |
| zero initial block (dropped) | 67,874 | 233 | 1,576 | 18,892 | 2,508 | about 10 min |
| setundef in the flow (kept) | 67,875 | 233 | 1,576 | 18,892 | 0 | 249 s |

With the flow fix and the unchanged RTL, make unit-ctrl gave 262 passed,
0 failed, make lint-ctrl was clean, and the CI build of the top-level
testbench passed live_pass, crc_hold_return and clock_loss_mid.

## Netlist against RTL bench

tb/ctrl/tb_netlist.v runs the telltale_unit netlist next to the RTL in Icarus
and compares every output at each falling clock edge (make netlist-ctrl). The
Icarus compile took 12 min 57 s. The run on the netlist before the fix printed
nothing in 9 minutes and was stopped. The run on the netlist of the dropped
initial-block fix was stopped after 2 minutes, when that fix was taken out.

## Run on the tree of 6e5ea67

`make netlist-ctrl` on the tree of 6e5ea67 built the netlist with the flow
fix and compiled the bench (about 17 minutes together), then stopped the run
at its limit of 3,600 s with nothing printed:

```
exit code 124
```

The machine ran up to fourteen other jobs at the time. The same bench.vvp was
started again with `timeout 10800 vvp -n` from the same tree, ran for about
64 minutes and passed:

```
189687 samples compared, 0 mismatches, 0 unknown, 16277 overlay pixels drawn
NETLIST PASS
exit code 0
```

The target's limit is now 7,200 s. The netlist of the tree of 6e5ea67 has the
telltale_unit RTL of every later tree, which changed only outside that unit.

## Not checked

The bench gave no verdict on the two earlier netlists, so the first differing
signal there was found from the failing report and the netlist contents, not
from a cycle-by-cycle comparison. The make target itself has not been run to
its end with the new limit; the passing run used the bench that it built.
The fix is shown on bridge_top by the netlist smoke run of 6e5ea67
(runs/release-netlist-sim.md).
