#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

SOURCES = ["model/codec.cpp", "model/image.cpp", "model/bridge.cpp", "model/schedule.cpp", "model/quality.cpp"]


def run(point, build, frames, frame_dir):
    qinit, d_hi, d_hi2, d_lo = point
    folder = os.path.join(build, f"q{qinit}_h{d_hi}_h2{d_hi2}_l{d_lo}")
    os.makedirs(folder, exist_ok=True)
    subprocess.run([sys.executable, "model/gen_params.py", "--c-out", os.path.join(folder, "codec_params.h"),
                    "--v-out", os.path.join(folder, "codec_params.vh"), "--qinit", str(qinit), "--d-hi", str(d_hi),
                    "--d-hi2", str(d_hi2), "--d-lo", str(d_lo)], check=True)

    # sources are copied beside the scratch header, because a quoted include
    # looks in the including file's own folder first
    for name in os.listdir("model"):
        if name.endswith((".cpp", ".h")) and name != "codec_params.h":
            shutil.copy(os.path.join("model", name), folder)
    binary = os.path.join(folder, "quality")
    sources = [os.path.join(folder, os.path.basename(s)) for s in SOURCES]
    subprocess.run(["g++", "-O2", "-std=c++17", "-o", binary] + sources, check=True)
    result = subprocess.run([binary, frames, frame_dir, os.path.join(folder, "quality.txt"),
                             os.path.join(folder, "record.md"), os.path.join(folder, "lines.csv"), "--tune-only"],
                            capture_output=True, text=True)
    match = re.search(r"tune mean ([\d.]+) min ([\d.]+) reserve (\d+) max_bits (\d+) over (\d+) edge ([\d.]+)",
                      result.stdout)
    if not match:
        raise SystemExit(f"tune: no summary for {point}: {result.stderr.strip()}")
    return float(match[1]), float(match[2]), int(match[3]), int(match[4]), int(match[5]), float(match[6])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model/tune")
    parser.add_argument("--frames", default="tests/cases/frames.txt")
    parser.add_argument("--frame-dir", default="build/model/frames")
    parser.add_argument("points", nargs="+", help="QINIT,D_HI,D_HI2,D_LO")
    args = parser.parse_args()

    print("QINIT  D_HI  D_HI2  D_LO   mean dB  min dB  edge min dB  reserve  max bits  over")
    for text in args.points:
        point = tuple(int(v) for v in text.split(","))
        mean, minimum, reserve, max_bits, over, edge = run(point, args.build, args.frames, args.frame_dir)
        print(f"{point[0]:5d} {point[1]:5d} {point[2]:6d} {point[3]:5d}  {mean:7.2f}  {minimum:6.2f}  {edge:11.2f}"
              f"  {reserve:7d}  {max_bits:8d}  {over:4d}", flush=True)


if __name__ == "__main__":
    main()
