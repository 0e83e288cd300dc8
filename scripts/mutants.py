#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, and run them.

  mutants.py draw --table T --seed S --count N --files GLOB ... [--lines A-B]
  mutants.py run  --table T --build DIR [--only ID] [--jobs N]

A drawn row names a file, a line, an operator from the fixed list below and
the check that must fail on the faulty copy. Rows are only ever appended.
"""
import argparse
import concurrent.futures
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys

# fixed list of operators: name, pattern, replacement function
OPERATORS = {
    "eq_to_ne": (re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    "ne_to_eq": (re.compile(r"!=(?!=)"), lambda m: "=="),
    "and_to_or": (re.compile(r"&&"), lambda m: "||"),
    "or_to_and": (re.compile(r"\|\|"), lambda m: "&&"),
    "invert_if": (re.compile(r"\bif \((.*)\)"), lambda m: f"if (!({m.group(1)}))"),
    "const_plus_one": (re.compile(r"\b(\d+)'d(\d+)\b"),
                       lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}"),
    "hex_flip_low_bit": (re.compile(r"\b(\d+)'h([0-9A-Fa-f]+)\b"),
                         lambda m: f"{m.group(1)}'h{int(m.group(2), 16) ^ 1:X}"),
    "plus_to_minus": (re.compile(r"(?<=[\w\)\]]) \+ (?=[\w\(])"), lambda m: " - "),
    "lpf_site_shift": (re.compile(r'SITE "([A-Z]+)(\d+)"'),
                       lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
    "lpf_iotype_33": (re.compile(r"IO_TYPE=LVCMOS25"), lambda m: "IO_TYPE=LVCMOS33"),
    "lpf_freq_half": (re.compile(r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) (MHZ|MHz)"),
                      lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" {float(m.group(3)) / 2:g} {m.group(4)}'),
}

HEADER = ["id", "file", "line", "operator", "original", "faulty", "check", "note"]


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if fields[0] == "id":
                continue
            if len(fields) != len(HEADER):
                sys.exit(f"{path}:{number}: expected {len(HEADER)} fields, found {len(fields)}")
            rows.append(dict(zip(HEADER, fields)))
    return rows


def check_for(path):
    """The check that must catch a fault in this file."""
    if path.endswith(".lpf"):
        return "make pinout-check"
    block = path.split("/")[1] if path.startswith("rtl/") else ""
    unit = {"common": "tb/unit/common", "mac": "tb/unit/mac", "parser": "tb/unit/mac",
            "engine": "tb/unit/engine", "queue": "tb/unit/backend", "link": "tb/unit/backend",
            "resp": "tb/unit/respmgmt", "mgmt": "tb/unit/respmgmt"}.get(block)
    checks = []
    if os.path.basename(path).startswith(("link_rx", "link_lane")):
        unit = "tb/unit/link_rx"
    if unit and os.path.exists(os.path.join(unit, "Makefile")):
        checks.append(f"make -C {unit} test")
    if block == "engine":
        checks.append("make -C tb/engine run")
    checks.append("make tb")
    return " && ".join(checks)


def candidates(files):
    found = []
    for path in files:
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if stripped.startswith("//") or stripped.startswith("#"):
                continue
            for name, (pattern, _) in OPERATORS.items():
                if pattern.search(text):
                    found.append((path, number, name, text))
    return found


def draw(args):
    rows = read_table(args.table)
    files = []
    for pattern in args.files:
        for root, _, names in os.walk("."):
            for name in names:
                path = os.path.relpath(os.path.join(root, name))
                if fnmatch.fnmatch(path, pattern):
                    files.append(path)
    files = sorted(set(files))
    if not files:
        sys.exit("draw: no file matches")
    pool = candidates(files)
    if args.lines:
        first, last = (int(value) for value in args.lines.split("-"))
        pool = [entry for entry in pool if first <= entry[1] <= last]
    taken = {(row["file"], int(row["line"])) for row in rows}
    pool = [entry for entry in pool if (entry[0], entry[1]) not in taken]
    generator = random.Random(args.seed)
    generator.shuffle(pool)
    chosen = []
    lines_used = set()
    for path, number, name, text in pool:
        if len(chosen) == args.count:
            break
        if (path, number) in lines_used:
            continue
        pattern, replace = OPERATORS[name]
        faulty = pattern.sub(replace, text, count=1)
        if faulty == text:
            continue
        lines_used.add((path, number))
        chosen.append((path, number, name, text.strip(), faulty.strip()))
    if len(chosen) < args.count:
        sys.exit("draw: not enough candidate lines")
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    new_file = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new_file:
            handle.write("# Planted-fault table, written by scripts/mutants.py draw. Rows are only appended.\n")
            handle.write("\t".join(HEADER) + "\n")
        for offset, (path, number, name, text, faulty) in enumerate(chosen):
            row = [f"M{next_id + offset}", path, str(number), name, text, faulty, check_for(path), "drawn"]
            handle.write("\t".join(row) + "\n")
            print("\t".join(row))


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                            text=True)
    if result.returncode == 0:
        listed = result.stdout.split("\n")
    else:
        # an exported tree has no repository: take every file outside build/
        listed = []
        for root, folders, names in os.walk("."):
            folders[:] = [name for name in folders if name not in ("build", ".git", "__pycache__")]
            listed += [os.path.relpath(os.path.join(root, name)) for name in names]
    for path in listed:
        if not path or not os.path.isfile(path):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)


def plant(args, row):
    """Plant one row in its own copy and run its check: (caught, report)."""
    destination = os.path.join(args.build, row["id"])
    copy_tree(destination)
    path = os.path.join(destination, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    report = []
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        # A line that moved is still the drawn line. One that is gone,
        # or now appears twice, fails until its row leaves the table.
        places = [index + 1 for index, text in enumerate(lines) if text.strip() == row["original"]]
        if len(places) != 1:
            report.append(f"{row['id']}: line {number} of {row['file']} no longer reads as drawn "
                          f"and is found {len(places)} times; FAIL")
            return False, report
        report.append(f"{row['id']}: drawn at line {number}, now at line {places[0]}")
        number = places[0]
    pattern, replace = OPERATORS[row["operator"]]
    lines[number - 1] = pattern.sub(replace, lines[number - 1], count=1)
    if lines[number - 1].strip() != row["faulty"]:
        report.append(f"{row['id']}: the operator no longer gives the drawn fault; FAIL")
        return False, report
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log = os.path.join(args.build, row["id"] + ".log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=destination, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        report.append(f"{row['id']}: check timed out; FAIL")
        return False, report
    where = f"{row['operator']} at {row['file']}:{number}"
    if result.returncode != 0:
        report.append(f"{row['id']}: {where} caught by '{row['check']}'")
        return True, report
    report.append(f"{row['id']}: {where} NOT caught by '{row['check']}'")
    return False, report


def run(args):
    rows = read_table(args.table)
    if not rows:
        print("run: the table has no rows")
        return 1
    caught = 0
    escaped = 0
    skipped = 0
    chosen = []
    for row in rows:
        if args.only and row["id"] != args.only:
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']}: listed as equivalent, not counted")
            skipped += 1
            continue
        chosen.append(row)

    # each row has its own copy and build folder, so the rows run side by side
    os.makedirs(args.build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: plant(args, row), chosen))
    for good, report in results:
        print("\n".join(report))
        if good:
            caught += 1
        else:
            escaped += 1
    print(f"planted faults: {caught} caught, {escaped} not caught, {skipped} listed as equivalent")
    return 0 if escaped == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    # a line range of the files, to draw inside one block of logic
    drawing.add_argument("--lines")
    running = sub.add_parser("run")
    running.add_argument("--table", required=True)
    running.add_argument("--build", required=True)
    running.add_argument("--only")
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    os.makedirs(args.build, exist_ok=True)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
