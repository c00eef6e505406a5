#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def run_one(binary, scenario, log_dir, timeout):
    name = os.path.splitext(os.path.basename(scenario))[0]
    log = os.path.join(log_dir, name + ".log")
    try:
        proc = subprocess.run([binary, scenario], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=timeout, text=True)
        text = proc.stdout
        code = proc.returncode
    except subprocess.TimeoutExpired as e:
        text = (e.stdout or b"").decode() if isinstance(e.stdout, bytes) else (e.stdout or "")
        text += "\nFAIL %s: time-out after %d s\n" % (name, timeout)
        code = -1
    with open(log, "w") as f:
        f.write(text)
    results = re.findall(r"^(PASS|FAIL) (\S+?)(?::|$)(.*)$", text, re.M)

    # an ERROR line that the design's simulation checks print fails the scenario it is in
    errors = {}
    for section in re.split(r"^(?=scenario \S+)", text, flags=re.M):
        head = re.match(r"scenario (\S+)", section)
        first = re.search(r"^ERROR.*$", section, re.M)
        if head and first:
            errors[head.group(1)] = first.group(0)
    results = [("FAIL", r[1], " design message: " + errors[r[1]]) if r[0] == "PASS" and r[1] in errors else r
               for r in results]
    if not results:
        results = [("FAIL", name, " no result line, exit code %d" % code)]
    if code != 0 and all(r[0] == "PASS" for r in results):
        results.append(("FAIL", name, " exit code %d" % code))

    # every scenario of the file must report, so a run that ends early cannot pass on the others
    with open(scenario) as f:
        expected = re.findall(r"^scenario\s+(\S+)", f.read(), re.M)
    reported = {r[1] for r in results}
    for missing in expected:
        if missing not in reported:
            results.append(("FAIL", missing, " no result line, exit code %d" % code))
    return name, log, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("scenarios", nargs="+")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--known", help="file of known misses, a scenario name and its reason a line")
    args = parser.parse_args()

    known = {}
    if args.known:
        with open(args.known) as f:
            for line in f:
                line = line.strip()
                if line and not line.startswith("#"):
                    name, _, reason = line.partition(" ")
                    known[name] = reason.strip()

    if not os.access(args.binary, os.X_OK):
        print("FAIL testbench binary %s is missing" % args.binary)
        print("0 passed, %d failed" % len(args.scenarios))
        return 1
    os.makedirs(args.logs, exist_ok=True)
    passed = failed = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, s, args.logs, args.timeout) for s in args.scenarios]
        for job in jobs:
            name, log, results = job.result()
            for verdict, scenario, why in results:
                print("%s %s%s   (%s)" % (verdict, scenario, (":" + why) if why.strip() else "", log))
                if verdict == "PASS":
                    passed += 1
                    if scenario in known:
                        print("NOW PASSING %s, listed as a known miss" % scenario)
                elif scenario in known:
                    missed += 1
                    print("KNOWN MISS %s: %s" % (scenario, known[scenario]))
                else:
                    failed += 1
            sys.stdout.flush()
    if missed:
        print("known misses: %d, each listed above with its reason" % missed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
