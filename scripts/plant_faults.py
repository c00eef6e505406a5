#!/usr/bin/env python3
import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

COLUMNS = ["id", "file", "line", "operator", "replacement", "check", "note"]

RTL_GLOBS = ("rtl/codec", "rtl/mem", "rtl/rx", "rtl/out", "rtl/ctrl", "rtl/top")
CONSTRAINT_FILES = ("constraints",)
FLOW_FILES = ("flow",)

# checks by the folder of the planted line; the top-level short test is always added for rtl
UNIT_CHECKS = {
    "rtl/codec": "make unit-codec",
    "rtl/out": "make unit-out",
    "rtl/ctrl": "make unit-ctrl",
    "rtl/mem": "make unit-mem",
    "rtl/rx": "make unit-rx",
}
TOP_CHECK = "make tb"
PIN_CHECK = "make pincheck"
PACK_CHECK = "make pack"
SYNTH_CHECK = "make synth"


# fault operators, each returns the new line or None when it does not apply
def op_invert_condition(text):
    m = re.search(r"\bif\s*\((.*)\)", text)
    if not m or m.group(1).count("(") != m.group(1).count(")"):
        return None
    return text[:m.start()] + "if (!(" + m.group(1) + "))" + text[m.end():]


def op_swap_operands(text):
    m = re.search(r"([A-Za-z_][\w\[\]:]*)\s*(<=|>=|<|>|-)\s*([A-Za-z_][\w\[\]:]*)", text)
    if not m or text.lstrip().startswith(("//", "input", "output", "wire", "reg")):
        return None
    if m.group(2) == "<=" and re.match(r"\s*[\w\[\]:{}, ]+\s*<=", text[:m.end()]):
        return None  # non-blocking assignment, not a comparison
    return text[:m.start()] + m.group(3) + " " + m.group(2) + " " + m.group(1) + text[m.end():]


def op_constant_plus_one(text):
    declaration = ("input", "output", "inout", "wire", "reg", "localparam", "parameter", "integer", "//", "module")
    if text.lstrip().startswith(declaration):
        return None
    # constants outside bit selects and widths only
    masked = re.sub(r"\[[^\]]*\]", lambda m: " " * len(m.group(0)), text)
    m = re.search(r"(\d+)'([dh])([0-9a-fA-F]+)", masked)
    if m:
        width, base = int(m.group(1)), m.group(2)
        value = int(m.group(3), 10 if base == "d" else 16)
        new = (value + 1) % (1 << width)
        literal = "%d'%s%s" % (width, base, ("%d" % new) if base == "d" else ("%x" % new))
        return text[:m.start()] + literal + text[m.end():]
    m = re.search(r"(?<![\w'.$])(\d+)(?![\w'.])", masked)
    if not m:
        return None
    return text[:m.start()] + str(int(m.group(1)) + 1) + text[m.end():]


def op_drop_reset_term(text):
    m = re.search(r"(\w*rst\w*)\s*\|\s*", text)
    if m:
        return text[:m.start()] + text[m.end():]
    m = re.search(r"\s*\|\s*(~?\w*(rst|lock)\w*)", text)
    if m:
        return text[:m.start()] + text[m.end():]
    m = re.search(r"\bif\s*\((\w*rst\w*)\)", text)
    if m:
        return text[:m.start()] + "if (1'b0)" + text[m.end():]
    return None


def op_and_or(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def op_clock_frequency(text):
    m = re.search(r"(FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz)", text)
    if not m:
        return None
    value = float(m.group(3)) * 0.8
    return text[:m.start(3)] + ("%.1f" % value) + text[m.end(3):]


def op_pin_constraint(text):
    m = re.search(r"IO_TYPE=(\w+)", text)
    if m:
        swap = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
        if m.group(1) in swap:
            return text[:m.start(1)] + swap[m.group(1)] + text[m.end(1):]
    m = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")(\w+)(\")", text)
    if m:
        site = m.group(2)
        new = "T3" if site != "T3" else "A4"
        return text[:m.start(2)] + new + text[m.end(2):]
    return None


OPERATORS = {
    "invert_condition": op_invert_condition,
    "swap_operands": op_swap_operands,
    "constant_plus_one": op_constant_plus_one,
    "drop_reset_term": op_drop_reset_term,
    "and_or": op_and_or,
    "clock_frequency": op_clock_frequency,
    "pin_constraint": op_pin_constraint,
}
RTL_OPERATORS = ["invert_condition", "swap_operands", "constant_plus_one", "drop_reset_term", "and_or"]
CONSTRAINT_OPERATORS = ["clock_frequency", "pin_constraint"]
FLOW_OPERATORS = ["constant_plus_one", "invert_condition"]


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as f:
        lines = f.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit("%s: header must be %s" % (path, "\t".join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(COLUMNS)))
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    with open(path, "w") as f:
        f.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            f.write("\t".join(row[c] for c in COLUMNS) + "\n")


def source_files(root, folders, suffixes):
    found = []
    for folder in folders:
        base = os.path.join(root, folder)
        if not os.path.isdir(base):
            continue
        for dirpath, _, names in os.walk(base):
            for name in sorted(names):
                if name.endswith(suffixes):
                    found.append(os.path.relpath(os.path.join(dirpath, name), root))
    return sorted(found)


def code_lines(root, path):
    out = []
    with open(os.path.join(root, path)) as f:
        for text in f.read().splitlines():
            s = text.strip()
            if not s or s.startswith(("//", "#", "/*", "*")):
                continue
            out.append(s)
    return out


def reset_branch_lines(root, path):
    """Stripped text of the lines inside a reset branch (if (rst...) and its deeper-indented body)."""
    found = set()
    depth = None
    with open(os.path.join(root, path)) as f:
        for text in f.read().splitlines():
            if not text.strip():
                continue
            indent = len(text) - len(text.lstrip())
            if depth is not None and indent <= depth:
                depth = None
            if depth is not None:
                found.add(text.strip())
                continue
            if re.search(r"\bif\s*\(\s*!?\w*(rst|reset)\w*\s*\)", text):
                depth = indent
                if "<=" in text:
                    found.add(text.strip())
    return found


def checks_for(path):
    if path.startswith("constraints/"):
        return PIN_CHECK + " ; " + PACK_CHECK
    if path.startswith("flow/"):
        return SYNTH_CHECK + " ; " + PACK_CHECK
    for folder, check in UNIT_CHECKS.items():
        if path.startswith(folder + "/"):
            return check + " ; " + TOP_CHECK
    return TOP_CHECK


def added_lines(root, path, since):
    """Stripped text of the lines of path that are not in revision since."""
    if subprocess.run(["git", "-C", root, "cat-file", "-e", since + "^{commit}"],
                      stderr=subprocess.DEVNULL).returncode != 0:
        raise SystemExit("%s is not a revision of the repository at %s" % (since, root))
    old = []
    if subprocess.run(["git", "-C", root, "cat-file", "-e", "%s:%s" % (since, path)],
                      stderr=subprocess.DEVNULL).returncode == 0:
        old = subprocess.run(["git", "-C", root, "show", "%s:%s" % (since, path)], stdout=subprocess.PIPE,
                             text=True, check=True).stdout.splitlines()
    with open(os.path.join(root, path)) as f:
        new = f.read().splitlines()
    found = set()
    matcher = difflib.SequenceMatcher(None, [l.strip() for l in old], [l.strip() for l in new], autojunk=False)
    for tag, _, _, first, last in matcher.get_opcodes():
        if tag in ("replace", "insert"):
            found.update(l.strip() for l in new[first:last])
    return found


def draw(root, table, count, seed, kinds, only_files=(), since="", note="", skip_reset=False):
    rows = read_table(table)
    taken = {(r["file"], r["line"]) for r in rows}
    rng = random.Random(seed)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    pools = {
        "rtl": (source_files(root, RTL_GLOBS, (".v",)), RTL_OPERATORS),
        "constraints": (source_files(root, CONSTRAINT_FILES, (".lpf",)), CONSTRAINT_OPERATORS),
        "flow": (source_files(root, FLOW_FILES, (".tcl",)), FLOW_OPERATORS),
    }

    # a restricted draw keeps only the named files, and with since only their new lines
    if only_files:
        missing = [f for f in only_files if not os.path.exists(os.path.join(root, f))]
        if missing:
            raise SystemExit("no such file: %s" % ", ".join(missing))
        pools = {k: ([f for f in files if f in only_files], ops) for k, (files, ops) in pools.items()}
    allowed = {}
    if since:
        for kind in pools:
            for path in pools[kind][0]:
                allowed[path] = added_lines(root, path, since)
        pools = {k: ([f for f in files if allowed[f]], ops) for k, (files, ops) in pools.items()}

    how = "drawn with seed %d from " % seed
    if skip_reset:
        how = "drawn with seed %d outside reset branches from " % seed
    if only_files:
        how += ("the lines added since %s in " % since if since else "") + ", ".join(only_files)
    else:
        how += ("the lines added since %s in every file of its kind" % since if since else "every file of its kind")
    added = []
    for n in range(count):
        kind = kinds[n % len(kinds)]
        files, operators = pools[kind]
        if not files:
            raise SystemExit("no %s files to draw from" % kind)
        for _ in range(1000):
            path = rng.choice(files)
            lines = code_lines(root, path)
            if since:
                candidates = [l for l in lines if l in allowed[path]]
            else:
                candidates = lines
            if skip_reset:
                in_reset = reset_branch_lines(root, path)
                candidates = [l for l in candidates if l not in in_reset]
            if not candidates:
                continue
            text = rng.choice(candidates)
            if (path, text) in taken or sum(1 for l in lines if l == text) != 1:
                continue
            applicable = [o for o in operators if OPERATORS[o](text) not in (None, text)]
            if not applicable:
                continue
            operator = rng.choice(applicable)
            row = {"id": str(next_id), "file": path, "line": text, "operator": operator,
                   "replacement": OPERATORS[operator](text), "check": checks_for(path),
                   "note": (note + ", " if note else "") + how}
            rows.append(row)
            added.append(row)
            taken.add((path, text))
            next_id += 1
            break
        else:
            raise SystemExit("no line found for a %s fault" % kind)
    write_table(table, rows)
    for row in added:
        print("added %s: %s: %s -> %s" % (row["id"], row["file"], row["operator"], row["replacement"]))


def copy_tree(root, dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__")
    shutil.copytree(root, dest, ignore=ignore, symlinks=True)


def normal(text):
    return " ".join(text.split())


def locate(tree, row):
    """File and line index of the row's text; the fault follows a moved line."""
    candidates = [row["file"]] if os.path.exists(os.path.join(tree, row["file"])) else []
    suffix = os.path.splitext(row["file"])[1]
    for folder in RTL_GLOBS + CONSTRAINT_FILES + FLOW_FILES:
        for path in source_files(tree, (folder,), (suffix,)):
            if path not in candidates:
                candidates.append(path)
    for path in candidates:
        with open(os.path.join(tree, path)) as f:
            lines = f.read().split("\n")
        hits = [i for i, l in enumerate(lines) if normal(l) == normal(row["line"])]
        if hits:
            return path, lines, hits
    return None, None, []


def parses(tree, path):
    if not path.endswith(".v"):
        return True, ""
    incdirs = []
    for d in RTL_GLOBS + ("rtl/common",):
        incdirs += ["-I" + d]
    cmd = ["yosys", "-q", "-p", "read_verilog %s %s" % (" ".join(incdirs), path)]
    try:
        proc = subprocess.run(cmd, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except FileNotFoundError:
        return False, "yosys is missing"
    return proc.returncode == 0, proc.stdout[-500:]


def run_check(tree, build, command, timeout, log):
    env = dict(os.environ, BUILD=build)
    # a unit's first verilator run does not create its parent folder
    for unit in ("codec", "mem", "rx", "out", "ctrl", "top", "flow", "model", "tb"):
        os.makedirs(os.path.join(build, unit), exist_ok=True)
    start = time.time()
    with open(log, "a") as f:
        f.write("$ %s\n" % command)
        f.flush()
        offset = f.tell()
        try:
            proc = subprocess.run(command, shell=True, cwd=tree, env=env, stdout=f, stderr=subprocess.STDOUT,
                                  timeout=timeout)
            code = proc.returncode
        except subprocess.TimeoutExpired:
            f.write("time-out after %d s\n" % timeout)
            code = "timeout"
    # a scenario that ran out of its own time has not seen the fault either
    if code not in (0, "timeout"):
        with open(log) as f:
            f.seek(offset)
            if re.search(r"^FAIL \S+: time-out after \d+ s", f.read(), re.M):
                code = "timeout"
    return code, time.time() - start


FIRST_CHECK_ONLY = False


def split_checks(check):
    # every part runs, and any failure catches the fault; the quick ci run
    # keeps only the first, cheapest check of each row
    checks = [c.strip() for c in check.split(";") if c.strip()]
    return checks[:1] if FIRST_CHECK_ONLY else checks


def make_command(command, build):
    if command.startswith("make "):
        return "make BUILD=%s %s" % (build, command[5:])
    return command


def apply(root, table, work, timeout, only):
    rows = read_table(table)
    active = [r for r in rows if not r["note"].startswith("equivalent")]
    errors = []
    if only:
        active = [r for r in active if r["id"] in only]
    if len(active) < 3:
        errors.append("%d active faults, at least 3 needed" % len(active))
    if not any(r["file"].startswith(("constraints/", "flow/")) for r in active):
        errors.append("no fault in the constraints or flow settings")
    os.makedirs(work, exist_ok=True)

    # the checks must pass on the unchanged tree first
    commands = sorted({c for r in active for c in split_checks(r["check"])})
    base_tree = os.path.join(work, "baseline", "tree")
    base_build = os.path.abspath(os.path.join(work, "baseline", "build"))
    copy_tree(root, base_tree)
    os.makedirs(base_build, exist_ok=True)
    base_log = os.path.join(work, "baseline", "checks.log")
    open(base_log, "w").close()
    baseline_ok = {}
    for command in commands:
        code, seconds = run_check(base_tree, base_build, make_command(command, base_build), timeout, base_log)
        baseline_ok[command] = code == 0
        print("baseline %-60s %s (%.0f s)" % (command, "passes" if code == 0 else "FAILS, exit %s" % code, seconds))
        if code != 0:
            errors.append("check '%s' fails on the unchanged tree (%s)" % (command, base_log))

    results = []
    for row in active:
        fault_dir = os.path.join(work, row["id"])
        tree = os.path.join(fault_dir, "tree")
        build = os.path.abspath(os.path.join(fault_dir, "build"))
        copy_tree(root, tree)
        os.makedirs(build, exist_ok=True)
        log = os.path.join(fault_dir, "checks.log")
        open(log, "w").close()
        path, lines, hits = locate(tree, row)
        if not hits:
            results.append((row, "LINE NOT FOUND", ""))
            errors.append("fault %s: line not found, the row must follow its line" % row["id"])
            continue
        index = hits[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["replacement"]
        with open(os.path.join(tree, path), "w") as f:
            f.write("\n".join(lines))
        ok, message = parses(tree, path)
        if not ok:
            results.append((row, "DOES NOT BUILD", message.strip().splitlines()[-1] if message.strip() else ""))
            errors.append("fault %s does not build: remove the row and draw another" % row["id"])
            continue
        caught_by = []
        timed_out = []
        for command in split_checks(row["check"]):
            if not baseline_ok.get(command, False):
                continue
            code, seconds = run_check(tree, build, make_command(command, build), timeout, log)
            # a check that runs out of time has not seen the fault
            if code == "timeout":
                timed_out.append(command)
            elif code != 0:
                caught_by.append("%s (exit %s, %.0f s)" % (command, code, seconds))
        for command in timed_out:
            errors.append("fault %s: check '%s' or one of its scenarios timed out (%s)" % (row["id"], command, log))
        where = "%s:%d" % (path, index + 1) + (" (moved)" if path != row["file"] else "")
        if caught_by:
            results.append((row, "CAUGHT", where + " by " + ", ".join(caught_by)))
        else:
            results.append((row, "MISSED", where))
            errors.append("fault %s was not caught (%s)" % (row["id"], log))
        if caught_by:
            shutil.rmtree(tree, ignore_errors=True)

    for row, verdict, detail in results:
        print("%-4s %-15s %-20s %s %s" % (row["id"], verdict, row["operator"], row["file"], detail))
    for e in errors:
        print("error: %s" % e)
    caught = sum(1 for r in results if r[1] == "CAUGHT")
    print("%d caught, %d not caught" % (caught, len(results) - caught))
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/faults.tsv")
    parser.add_argument("--root", default=".")
    parser.add_argument("--draw", type=int, default=0, help="add this many rows")
    parser.add_argument("--kinds", default="rtl", help="comma list of rtl, constraints, flow")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", default="", help="comma list of files a draw is restricted to")
    parser.add_argument("--added-since", default="", help="draw only lines added since this git revision")
    parser.add_argument("--skip-reset", action="store_true",
                        help="draw no line inside a reset branch (their values may never be read)")
    parser.add_argument("--note", default="", help="reason for the draw, put in the note of its rows")
    parser.add_argument("--apply", action="store_true")
    parser.add_argument("--work", default="build/tb/faults")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", default="", help="comma list of row ids")
    parser.add_argument("--first-check", action="store_true", help="run only the first check of each row")
    args = parser.parse_args()
    global FIRST_CHECK_ONLY
    FIRST_CHECK_ONLY = args.first_check
    root = os.path.abspath(args.root)
    if args.draw:
        draw(root, os.path.join(root, args.table), args.draw, args.seed, args.kinds.split(","),
             [f for f in args.files.split(",") if f], args.added_since, args.note, args.skip_reset)
    if args.apply:
        only = set(x for x in args.only.split(",") if x)
        return apply(root, os.path.join(root, args.table), os.path.abspath(args.work), args.timeout, only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
