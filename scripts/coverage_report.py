#!/usr/bin/env python3
import argparse
import os
import sys


def read_info(path, counts):
    current = None
    with open(path) as f:
        for number, text in enumerate(f, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.normpath(text[3:])
                counts.setdefault(current, {})
            elif text.startswith("DA:"):
                if current is None:
                    raise SystemExit("%s:%d: DA line outside a file record" % (path, number))
                fields = text[3:].split(",")
                try:
                    line, hits = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    raise SystemExit("%s:%d: unparsed line '%s'" % (path, number, text))
                lines = counts[current]
                lines[line] = lines.get(line, 0) + hits
            elif text == "end_of_record":
                current = None
            elif text and not text.split(":", 1)[0] in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH"):
                raise SystemExit("%s:%d: unparsed line '%s'" % (path, number, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", nargs="+", help="lcov files from verilator_coverage --write-info")
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--min", type=float, default=90.0, help="least total line coverage in percent")
    parser.add_argument("--exclude", action="append", default=[], metavar="FILE=REASON")
    parser.add_argument("--markdown", help="write the table here as well")
    args = parser.parse_args()

    counts = {}
    for path in args.info:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL coverage file %s is missing or empty" % path)
            return 1
        read_info(path, counts)

    excluded = {}
    for item in args.exclude:
        name, _, reason = item.partition("=")
        if not reason.strip():
            print("FAIL exclusion of %s gives no reason" % name)
            return 1
        excluded[os.path.normpath(name)] = reason.strip()

    sources = []
    for folder, _, files in os.walk(args.root):
        for name in files:
            if name.endswith((".v", ".vh", ".sv")):
                sources.append(os.path.normpath(os.path.join(folder, name)))
    sources.sort()
    if not sources:
        print("FAIL no source files under %s" % args.root)
        return 1

    problems = []
    rows = []
    total_lines = total_hit = 0
    for source in sources:
        if source in excluded:
            if counts.get(source):
                problems.append("%s is excluded but has coverage data, so the exclusion is stale" % source)
            rows.append((source, "-", "-", "excluded: " + excluded[source]))
            continue
        lines = counts.get(source)
        if not lines:
            problems.append("%s has no coverage data and is not excluded" % source)
            rows.append((source, "0", "0", "no data"))
            continue
        hit = sum(1 for c in lines.values() if c > 0)
        total_lines += len(lines)
        total_hit += hit
        rows.append((source, str(len(lines)), str(hit), "%.1f%%" % (100.0 * hit / len(lines))))
    for name in excluded:
        if name not in sources:
            problems.append("exclusion %s names no file under %s" % (name, args.root))

    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    rows.append(("total", str(total_lines), str(total_hit), "%.1f%%" % total))
    widths = [max(len(r[i]) for r in rows) for i in range(4)]
    header = ("file", "lines", "hit", "coverage")
    widths = [max(w, len(h)) for w, h in zip(widths, header)]
    for r in [header] + rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    if args.markdown:
        with open(args.markdown, "w") as f:
            f.write("| File | Lines | Hit | Coverage |\n|---|---|---|---|\n")
            for r in rows:
                f.write("| %s |\n" % " | ".join(r))

    if total < args.min:
        problems.append("total line coverage %.1f%% is below %.1f%%" % (total, args.min))
    for p in problems:
        print("FAIL " + p)
    print("coverage: %s, %.1f%% of %d lines" % ("FAIL" if problems else "PASS", total, total_lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
