# Line coverage

## Run on the tree of 03bb59b

`make coverage BUILD=build COVERAGE_JOBS=3` in a copy of the tree of 03bb59b
ran the whole release list (26 top-level scenarios, all passed), the control
bench (262 passed, 0 failed), both receiver benches (117 and 108 passed,
0 failed) and the 26 output runs (all with 0 failed) in 46 min 39 s:

```
total                           3614   3524  97.5%
coverage: PASS, 97.5% of 3614 lines
```

The output unit's loss and reset runs had reported two failed checks each in
the coverage build of the runs below because the recipe split run names such
as loss_start_+fast at every underscore and asked tb_out for an unknown
scenario; the runs now name their options after a dot (0be807b) and pass as
in unit-out. The lowest files are rtl/codec/codec_params.vh (44.0%, tables
of which the CI rasters use few entries), rtl/codec/codec_rate.v (91.4%) and
rtl/out/line_store.v (94.5%); every other file is at 97.7% or more. A run on
the tree of 8a63ead with the full scenario list and the old recipe gave the
same 97.5%.

## Run on the tree of 57f0d9a

`make coverage BUILD=build COVERAGE_JOBS=4` in a copy of the tree of 57f0d9a,
with `COVERAGE_SCENARIOS` set to the five CI scenarios, store_reset and
domain_resets (12 top-level scenarios) instead of the full release list,
which did not fit in the time left. The unit benches of the target (control,
both receivers, the 26 output runs) ran as usual. The whole target took
31 min 52 s. Its report first failed on two files without coverage data,
rtl/codec/codec_med.v and rtl/common/reset_copy.v, which since this round
have no always block, only continuous assignments and instances. They are
now excluded for the same reason as the three files excluded before, and
`make coverage-report` on the same counts gave:

```
total                           3614   3514  97.2%
coverage: PASS, 97.2% of 3614 lines
```

The lowest files are rtl/codec/codec_params.vh (44.0%, tables of which the
CI rasters use few entries), rtl/codec/codec_rate.v (91.4%) and
rtl/out/line_store.v (94.5%). reset_ctrl and reset_out_hud failed their
checks as in the release list, and their counts are included. The output
unit's loss and reset runs each reported 2 failed checks in the coverage
build, which unit-out does not report on the same runs; this was not
investigated. The counts of the full release list were not measured.

## Earlier run

`make coverage RELEASE_VFLAGS="-j 1" COVERAGE_JOBS=1` with Verilator 5.046 and
`COVERAGE_SCENARIOS` set to the three CI scenarios (live_pass, crc_hold_return,
clock_loss_mid) instead of the full release list. The full list (24 scenarios)
needs about an hour of one core with coverage on, which did not fit beside the
full-length run. One core was used because the full-length run held the other.

## Result

The target fails, because the two receiver unit runs stopped on their own
failing checks (`78 passed, 7 failed` for +cluster, `87 passed, 1 failed` for
+hud +loopback) and a run that stops with `$stop` writes no counts:

```
FAIL no coverage counts from rx_cluster
make: *** [mk/release.mk:102: coverage] Error 1
```

`make coverage-report` on the counts that were written (three top-level
scenarios, the control unit bench and 26 output unit runs) gives 92.6%, above
the 90% rule. This figure lacks the receiver unit runs, and the top-level
scenarios themselves failed their pixel checks (the HUD showed black where a
decoded frame was expected), so it is the coverage of runs that reach these
lines, not of passing tests.

```
rtl/codec/codec_med.v           15     5     33.3%
rtl/codec/codec_params.vh       91     31    34.1%
rtl/codec/dec_recon.v           7      4     57.1%
rtl/codec/dec_slice.v           253    182   71.9%
rtl/rx/rx_skew.v                60     44    73.3%
rtl/codec/codec_rate.v          69     57    82.6%
total                           2961   2741  92.6%
coverage: PASS, 92.6% of 2961 lines
```

The files above are the ones below 90%. Every other file under rtl/ is at 91.9%
or more. The decoder lines that are missed belong to paths that the codec unit
bench exercises, and that bench adds no counts (its C++ main does not write
them).

| Counts | Runs | Total |
|---|---|---|
| first top-level scenario only (live_pass) | 1 | 90.5% |
| all counts written | 30 | 92.6% |

## Exclusions

The first report listed rtl/mem/mem_phy.v, rtl/top/bridge_top.v and
rtl/top/clock_reset.v with no counts. They have no always block, and Verilator
line coverage has no points for instances and continuous assignments, so they
are now excluded with that reason. rtl/codec/codec_params.vh was first meant to
be excluded as constants only, but it holds functions with coverable lines, so
it is counted. An excluded file that gains counts now fails the check.

## Checks of the check

Scratch inputs under build/release/scratch showed that the report fails on a
total below its limit (40.0% against 50%), on a file under rtl/ with no counts
and no exclusion, on an unparsed lcov line (`DA:x,3`), on a missing counts
file, and on an exclusion of a file that has counts.

## Not checked

The full scenario list, the codec unit bench and the memory unit tests (Icarus)
added no counts. The receiver unit counts are missing until its tests pass.
