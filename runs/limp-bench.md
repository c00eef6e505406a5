# Limp-home load at full size over SPI

The bench holds `supervisor` and `mem_sram` at full size (`CI_RASTER=0`),
wired to each other as `bridge_top` and `codec_core` wire them, with the
receiver, output and codec-side ports idle. The control clock runs at 25 MHz,
the SRAM clock at 130.72 MHz (7.650 ns) and the codec clock at 93.37 MHz
(10.710 ns). The C++ main drives SPI in mode 0 at 4 MHz SCK and models both
SRAM banks as arrays of 2M words at the phy ports of `mem_sram`. Write data is
taken two SRAM clocks after its command, and read data is returned so that it
reaches the bank's read register when the read tag reaches `READ_LATENCY`. The
arrays start with pseudo-random contents, so the SRAM words were loaded over
SPI, none was preloaded.

The stream, its CRC-32 and the word addresses come from the model library
(`limp_stream`, `limp_word_address`) for a generated test picture, limp index
0, with the stream words alternating between bank A and bank B. Each run makes
these steps:

1. start (`LH_COMMAND` 0x11 or 0x01), then `LH_STATUS` is polled until free,
   with loading, panel and target index checked
2. the stream in 65,536-byte writes to the `LH_DATA` window, each followed by
   an `LH_STATUS` read that must show loading and no cause
3. `LH_CRC`, commit, and `LH_STATUS` polled until loading is low, which must
   then show the panel valid with index 0 and no cause
4. a fetch of every line of the panel through the bank controllers, the first
   one with the latch bit, with no bad line, no CRC retry, no CRC failure and
   the latched bit set in `LH_STATUS`
5. the whole target region of both arrays compared with the stream, every word
   written exactly once, no word written outside the region and the data
   drive exactly in the write data cycles

## Command

    make limp-bench BUILD=build/limp-bench

The target builds the bench with Verilator 5.046 and runs the HUD, the cluster
and a HUD stream with one changed byte side by side, each under a 3,600 s
time-out. It passes only if both good runs print their `PASS` line and exit 0,
and the bad run prints `FAIL`, exits 1 and reports the one changed word and the
decoders' CRC error on its line. The RTL was the working tree on top of
530ba32 at the time of the run.

## Results

| Run | Stream bytes | SPI load | Simulated | SRAM clocks | Wall time | Result |
|---|---|---|---|---|---|---|
| HUD | 616,320 | 1,232.96 ms | 1,234.31 ms | 161,348,003 | 198 s | pass |
| cluster | 1,388,160 | 2,776.97 ms | 2,779.88 ms | 363,383,271 | 527 s | pass |
| HUD, byte 308,261 changed before the CRC-32 | 616,320 | 1,232.96 ms | 1,234.32 ms | 161,348,327 | 206 s | fails as it must |
| HUD, index 1 stream to target index 0 (run by hand) | 616,320 | 1,232.96 ms | 1,235.52 ms | 161,505,248 | 214 s | fails as it must |

The whole target, build included, took 8 min 58 s on a machine shared with
other jobs.

    limp_bench: commit, LH_STATUS 0x100004
    limp_bench: fetch, LH_STATUS 0x900004
    limp_bench: sram writes A 154080 B 154080, region 154080 words a bank from 0x154BA0, 0 mismatches, 0 outside
    limp_bench: fetched 480 lines, 0 bad, 0 crc retries, 0 crc failures, latched 1
    limp_bench: PASS hud, LH_STATUS 0x100004

    limp_bench: commit, LH_STATUS 0x010000
    limp_bench: fetch, LH_STATUS 0x090000
    limp_bench: sram writes A 347040 B 347040, region 347040 words a bank from 0x100000, 0 mismatches, 0 outside
    limp_bench: fetched 720 lines, 0 bad, 0 crc retries, 0 crc failures, latched 1
    limp_bench: PASS cluster, LH_STATUS 0x010000

The changed byte gives a stream with a matching CRC-32, so the commit succeeds
and the fault is found in the SRAM and by the decoders' check:

    limp_bench: error fetch of line 240 found bad slices 0x1
    limp_bench: error bank A word 0x1678A9 (stream word 154130) is 0x3960, expected 0x3970
    limp_bench: error 1 words of the region differ from the stream
    limp_bench: error fetch found 1 bad lines, 1 crc retries, 1 crc failures
    limp_bench: FAIL hud, 4 errors

The stream of the wrong index differs in the CRC word of every record (960
words) and fails the fetch of all 480 lines.

## Not covered

- The SRAM pins, `mem_phy` and the pin timing of `sram_zbt` are not in the
  bench, because the arrays sit at the phy ports.
- No slice write or fetch competes with the loader during a load, so the
  loader's lowest priority and the overflow cause are not exercised.
- The target was never latched, so free came at once. A second load into index
  1, the failure causes, resets during a load and the picture chosen at the
  output frame boundary were not run here.
- The bad inputs were run on the HUD only.
