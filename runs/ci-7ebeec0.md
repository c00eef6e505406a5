# CI run of 7ebeec0 (pack step on the committed seed's release layout)

The CI run of 0cf9427 (RTL of b9eb2bf) ran out of the 180-minute CI limit in
make pack: the place and route without timing-driven placement and routing
did not converge on this netlist (runs/release-b9eb2bf.md, router2 down to
471 overused wires at iteration 20 and up to 13,423 at iteration 78) and had
no time limit of its own. 7ebeec0 makes pack run flow/pnr.sh on seed 1 with
one thread, the settings of pnr-seeds, and a 7,200 s limit.

`.ci/run` then ran on a clean clone of 7ebeec0 from an empty home folder,
from 04:18, beside the start of the release run of the same commit (load 20
to 24 on 15 cores for most of the run).

| Step | Result |
|---|---|
| whole run | pass, exit 0 after 3,347 s |
| CI scenarios | 14 of 14 passed, live_short_line among them |
| nextpnr (seed 1, one thread) | converged, 2,218 s; router2 ended at iteration 99 with no overused wire |
| timing of the pack | every clock and hold pass with the figures of seed 1 in runs/pnr-b9eb2bf.md (clk_sram 150.29 MHz against 131.01, clk_codec 102.51 against 93.61) |
| crossings, edge clocks | pass, 1,386 crossing cells |
| update pack | USERCODE 0x43440102, 1,642,301 bytes (78.3% of the slot), the size of seed 1 in the release run of b9eb2bf; the plain, golden and previous-release packs fail the check as they must |

The placement picture of the pack is byte-identical to
runs/pnr-b9eb2bf-seed1.png, so CI places the same layout as the release
run's committed seed. The run's length was not measured on a quiet machine;
synthesis and this place and route run one after the other and set it.
