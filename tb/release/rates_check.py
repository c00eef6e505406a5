#!/usr/bin/env python3
import argparse
import re
import sys

# raster figures of the specification and the generated output clocks
PANELS = {
    "cl": dict(ppc=2, ha=1920, ht=2080, va=720, vt=750, vt_min=730, vt_max=900,
               out_mhz=25.0 * 183 / 7 / 4 / 3.5, link_mhz=46.8),
    "hud": dict(ppc=1, ha=1280, ht=1400, va=480, vt=500, vt_min=490, vt_max=600,
                out_mhz=25.0 * 41 / 7 / 3.5, link_mhz=42.0),
}
MAX_LATENCY = 4.0
CLOCK_PPM = 100.0
LIVE_FRAMES = 2


class Link:
    def __init__(self):
        self.lines = []
        self.frames = []
        self.de = []
        self.gaps = []
        self.unknown = []


def parse(path, errors):
    links = {}
    tb = {"result": None, "latency": {}, "simulated": None}
    record = re.compile(r"^RATE (\S+) (line|frame|de|gap|unknown) (-?\d+)((?: -?\d+)*)\s*$")
    with open(path) as f:
        for text in f:
            m = record.match(text)
            if m:
                link = links.setdefault(m.group(1), Link())
                kind, t = m.group(2), int(m.group(3))
                rest = [int(v) for v in m.group(4).split()]
                if kind == "line" and len(rest) == 3:
                    link.lines.append((t, rest[0], rest[1]))
                elif kind == "frame" and len(rest) == 1:
                    link.frames.append((t, rest[0]))
                elif kind in ("line", "frame"):
                    errors.append("unparsed line: " + text.strip())
                elif kind == "de":
                    link.de.append(t)
                elif kind == "gap":
                    link.gaps.append(t)
                else:
                    link.unknown.append(t)
                continue
            if text.startswith("RATE"):
                errors.append("unparsed line: " + text.strip())
                continue
            m = re.match(r"^(PASS|FAIL) full_rates(.*)$", text)
            if m:
                tb["result"] = (m.group(1), m.group(2).strip(": \n"))
            m = re.match(r"^  (cl|hud) live latency ([\d.]+) to ([\d.]+) lines", text)
            if m:
                tb["latency"][m.group(1)] = (float(m.group(2)), float(m.group(3)))
            m = re.match(r"^  simulated ([\d.]+) us in ([\d.]+) s", text)
            if m:
                tb["simulated"] = (float(m.group(1)), float(m.group(2)))
    return links, tb


def picture_frames(link, va):
    # the picture lines before each VS rise, with the mode sampled at that rise
    frames = []
    for k in range(1, len(link.frames)):
        begin, end = link.frames[k - 1][0], link.frames[k][0]
        des = [t for t in link.de if begin < t < end]
        lines = [l for l in link.lines if begin < l[0] <= end]
        frames.append(dict(begin=begin, end=end, hold=link.frames[k][1], de=des[:va], de_count=len(des),
                           lines=lines))
    return frames


def check_panel(name, spec, out, inp, errors, rows):
    line_clocks = spec["ht"] // spec["ppc"]
    de_clocks = spec["ha"] // spec["ppc"]
    frames = picture_frames(out, spec["va"])
    in_frames = picture_frames(inp, spec["va"])
    if len(frames) < 2:
        errors.append("%s: %d complete output frames, at least 2 needed" % (name, len(frames)))
        return

    # pixel clock over all complete frames
    first, last = frames[0]["begin"], frames[-1]["end"]
    words = sum(l[1] for l in out.lines if first < l[0] <= last)
    clock_mhz = words / ((last - first) * 1e-12) / 1e6
    ppm = (clock_mhz / spec["out_mhz"] - 1) * 1e6
    rows.append((name, "output pixel clock", "%.4f MHz" % clock_mhz,
                 "%.4f MHz generated, %.1f MHz link" % (spec["out_mhz"], spec["link_mhz"]), "%+.0f ppm" % ppm))
    if abs(ppm) > CLOCK_PPM:
        errors.append("%s: output pixel clock %.4f MHz is %+.0f ppm from %.4f MHz" % (name, clock_mhz, ppm, spec["out_mhz"]))
    rows.append((name, "output pixel rate", "%.2f Mpixel/s" % (clock_mhz * spec["ppc"]), "", ""))

    # line timing
    full = short = long_lines = 0
    for f in frames:
        odd = [l for l in f["lines"] if l[1] != line_clocks]
        full += len(f["lines"]) - len(odd)
        for l in odd:
            if l[1] < line_clocks:
                short += 1
            else:
                long_lines += 1
        if len(odd) > 1 or any(l[1] > line_clocks for l in odd):
            errors.append("%s: frame ending at %.3f us has %d lines that are not %d clocks (%s)" %
                          (name, f["end"] / 1e6, len(odd), line_clocks, " ".join(str(l[1]) for l in odd[:6])))
        vt = len(f["lines"])
        if not spec["vt_min"] <= vt <= spec["vt_max"]:
            errors.append("%s: frame ending at %.3f us has %d lines, outside %d to %d" %
                          (name, f["end"] / 1e6, vt, spec["vt_min"], spec["vt_max"]))
        if f["de_count"] != spec["va"]:
            errors.append("%s: frame ending at %.3f us has %d DE lines, %d expected" %
                          (name, f["end"] / 1e6, f["de_count"], spec["va"]))
        bad_de = [l[2] for l in f["lines"] if l[2] not in (0, de_clocks)]
        if bad_de:
            errors.append("%s: frame ending at %.3f us has DE widths %s" % (name, f["end"] / 1e6, bad_de[:6]))
    line_rate = clock_mhz * 1e3 / line_clocks
    rows.append((name, "output line rate", "%.3f kHz" % line_rate,
                 "%d x %d raster" % (spec["ht"], spec["vt"]), "%d full, %d short lines" % (full, short)))

    # frames, lock and latency against the input at the pins
    in_line_ps = line_clocks * 1e6 / spec["link_mhz"] if spec["ppc"] == 1 else spec["ht"] / 2 * 1e6 / spec["link_mhz"]
    out_line_ps = line_clocks * 1e6 / spec["out_mhz"]
    live = 0
    hold_after_live = 0
    summary = []
    for f in frames:
        period = f["end"] - f["begin"]
        lag = None
        match = None
        if len(f["de"]) == spec["va"]:
            for g in in_frames:
                if len(g["de"]) == spec["va"] and g["de"][0] <= f["de"][0]:
                    match = g
            if match is not None:
                lags = [(o - i) / in_line_ps for o, i in zip(f["de"], match["de"])]
                lag = (lags[0], max(lags))
        mode = "hold" if f["hold"] else "live"
        text = "%s %d lines %.4f ms" % (mode, len(f["lines"]), period / 1e9)
        if lag:
            text += " lag %.2f..%.2f" % lag
        summary.append(text)
        if not f["hold"]:
            live += 1
            if lag is None:
                errors.append("%s: live frame ending at %.3f us has no matching input frame" % (name, f["end"] / 1e6))
                continue
            if lag[1] > MAX_LATENCY:
                errors.append("%s: live frame ending at %.3f us has a latency of %.2f lines" % (name, f["end"] / 1e6, lag[1]))
            in_period = match["end"] - match["begin"]
            if abs(period - in_period) > out_line_ps:
                errors.append("%s: live frame ending at %.3f us lasts %.4f ms, input frame %.4f ms" %
                              (name, f["end"] / 1e6, period / 1e9, in_period / 1e9))
        elif live >= LIVE_FRAMES:
            hold_after_live += 1
    live_frames = [f for f in frames if not f["hold"]]
    if live_frames:
        mean = sum(f["end"] - f["begin"] for f in live_frames) / len(live_frames)
        rows.append((name, "output frame rate, live", "%.4f Hz" % (1e12 / mean), "60 Hz input", "%d frames" % len(live_frames)))
    lags = [float(s.split("..")[1]) for s in summary if s.startswith("live") and "lag" in s]
    if lags:
        rows.append((name, "live latency at the pins", "%.2f lines" % max(lags), "at most %.1f" % MAX_LATENCY, ""))
    if live < LIVE_FRAMES:
        errors.append("%s: %d live output frames, at least %d needed" % (name, live, LIVE_FRAMES))
    if hold_after_live < 1:
        errors.append("%s: no hold frame after %d live frames" % (name, LIVE_FRAMES))
    if out.gaps or out.unknown:
        errors.append("%s: %d clock gaps and %d unknown words at the output" % (name, len(out.gaps), len(out.unknown)))
    print("%s frames: %s" % (name, "; ".join(summary)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--rc", help="file holding the exit code of the run")
    args = parser.parse_args()

    errors, rows = [], []
    links, tb = parse(args.log, errors)
    if args.rc:
        try:
            code = int(open(args.rc).read().strip())
        except (OSError, ValueError):
            code = None
        if code != 0:
            errors.append("the run exited with code %s" % code)
    if tb["result"] is None:
        errors.append("the run has no result line, so it did not finish")
    elif tb["result"][0] != "PASS":
        errors.append("the testbench failed: " + tb["result"][1])
    for name, spec in PANELS.items():
        if name not in links or name + "_in" not in links:
            errors.append("%s: no records of the output or input link" % name)
            continue
        check_panel(name, spec, links[name], links[name + "_in"], errors, rows)
        if name in tb["latency"]:
            rows.append((name, "live latency, scoreboard", "%.2f to %.2f lines" % tb["latency"][name], "", ""))

    if tb["simulated"]:
        print("simulated %.1f us in %.0f s" % tb["simulated"])
    widths = [max(len(r[i]) for r in rows) for i in range(5)] if rows else []
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    for e in errors:
        print("FAIL " + e)
    print("full-rates: %s, %d problems" % ("PASS" if not errors else "FAIL", len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
