#!/usr/bin/env python3
"""Statement line coverage of the RTL from Verilator coverage files."""
import argparse
import collections
import glob
import os
import re
import sys

# Verilator gives one point per block or branch, at the line where the block
# starts, and lists the statement lines the block holds in its S field. We
# count those statement lines, so a block of twenty lines weighs twenty and
# not one. Declarations and continuous assignments carry no point and are
# counted nowhere. A line counts as covered when a block that holds it ran
# at least once in any instance of any module, whatever its parameters. A
# line of an included file is counted once, under every module that
# includes it.
POINT = re.compile(r"^C '(.*)' (\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")


def statement_lines(text):
    lines = set()
    for part in text.split(","):
        match = RANGE.match(part)
        if not match:
            raise ValueError(f"line list {text!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def read_points(path, lines, modules):
    """Statement lines per file with their best counts, and the modules seen in each file."""
    with open(path, encoding="utf-8", errors="replace") as source:
        for number, text in enumerate(source, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            match = POINT.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            page = fields.get("page", "")
            kind, _, module = page.partition("/")
            module = module.split("__")[0]
            if kind not in ("v_line", "v_branch"):
                continue
            if "/rtl/" not in "/" + fields.get("f", ""):
                continue
            # An if without an else has a point for the missing else, which
            # holds no statement. Verilator gives it as a branch point, or as
            # a line point named else inside an always block of checks.
            if "S" not in fields:
                if kind == "v_branch" or fields.get("o") == "else":
                    continue
                raise ValueError(f"{path}:{number}: point without a line list")
            count = int(match.group(2))
            modules[fields["f"]].add(module)
            held = lines[fields["f"]]
            for line in statement_lines(fields["S"]):
                held[line] = max(held.get(line, 0), count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--list-below", type=float, default=80.0)
    parser.add_argument("data", nargs="+")
    arguments = parser.parse_args()

    missing = [path for path in arguments.data if not os.path.exists(path)]
    if missing:
        print(f"coverage data missing: {' '.join(missing)}")
        return 1
    lines = collections.defaultdict(dict)
    modules = collections.defaultdict(set)
    try:
        for path in arguments.data:
            read_points(path, lines, modules)
    except ValueError as problem:
        print(f"coverage data: {problem}")
        return 1
    if not lines:
        print("no RTL lines in the coverage data")
        return 1

    total = covered = 0
    below = []
    print(f"{'module':40} {'file':28} {'lines':>6} {'covered':>8} {'%':>6}")
    for path in sorted(lines, key=lambda name: os.path.relpath(name, arguments.root)):
        held = lines[path]
        module = ", ".join(sorted(modules[path]))
        hit = sum(1 for count in held.values() if count > 0)
        percent = 100.0 * hit / len(held)
        total += len(held)
        covered += hit
        name = os.path.relpath(path, arguments.root)
        print(f"{module:40} {name:28} {len(held):6} {hit:8} {percent:6.1f}")
        if percent < arguments.list_below:
            below.append((module, name, [line for line, count in held.items() if count == 0]))

    seen = {os.path.relpath(path, arguments.root) for path in lines}
    sources = sorted(glob.glob(os.path.join(arguments.root, "rtl", "*", "*.v")))
    bare = [os.path.relpath(path, arguments.root) for path in sources]
    bare = [name for name in bare if name not in seen]
    if bare:
        print(f"without statement lines (assignments and instances only): {', '.join(bare)}")

    percent = 100.0 * covered / total
    print(f"RTL statement lines covered: {covered} of {total}, {percent:.1f} % (release bar {arguments.bar:.0f} %)")
    for module, name, uncovered in below:
        print(f"uncovered in {module} ({name}): {ranges(uncovered)}")
    return 0 if percent >= arguments.bar else 1


if __name__ == "__main__":
    sys.exit(main())
