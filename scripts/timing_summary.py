#!/usr/bin/env python3
"""Summarize the place-and-route seeds: setup and hold of every clock, packing
and the routed clock-crossing check.

  timing_summary.py [--hold-case PNR.log] [--markdown OUT] SEED_DIR [SEED_DIR ...]

A seed directory holds what flow/pnr.sh leaves: report.json, pnr.log,
nextpnr.status, nvmeof.bit, ecppack.status, cdc_routed.txt and
cdc_routed.status. Every seed is printed; the exit status is non-zero when a
file or section is missing, a clock misses setup, a hold violation is
reported, packing or the crossing check failed, or the hold planted case
shows no violation.
"""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA",
             "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DELAYG", "MULT18X18D"]

# nextpnr 0.11.1 prints the hold count only when it is not zero
ROUTED = re.compile(r"^Info: Routing complete\.$", re.MULTILINE)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$", re.MULTILINE)
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$", re.MULTILINE)
HOLD_SLACK = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+) ", re.MULTILINE)
FINISHED = "Info: Program finished normally."

# nextpnr-ecp5 times a clock whose constraint was lost at its default 12 MHz
DEFAULT_MHZ = 12.0


class Missing(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: cannot read ({error.strerror})")


def read_status(path):
    text = read_text(path).strip()
    if not re.fullmatch(r"-?\d+", text):
        raise Missing(f"{path}: unparsed status '{text}'")
    return int(text)


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def hold_violations(log_path):
    """Hold count and the listed paths after routing, from a nextpnr log."""
    text = read_text(log_path)
    routed = list(ROUTED.finditer(text))
    if not routed:
        raise Missing(f"{log_path}: no 'Routing complete' line")
    if FINISHED not in text:
        raise Missing(f"{log_path}: nextpnr did not finish")
    after = text[routed[-1].end():]
    counts = [int(count) for count in HOLD_COUNT.findall(after)]
    headers = list(HOLD_PATH.finditer(after))
    paths = []
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(after)
        slack = HOLD_SLACK.search(after, header.end(), end)
        if not slack:
            raise Missing(f"{log_path}: hold violation with no hold line: {header.group(0)}")
        capture = header.group(1) or header.group(3)
        launch = header.group(1) or header.group(2)
        paths.append((clock_name(launch), clock_name(capture), float(slack.group(2))))
    if len(counts) > 1:
        raise Missing(f"{log_path}: {len(counts)} hold count lines after routing")
    count = counts[0] if counts else 0
    if count and not paths or not count and paths:
        raise Missing(f"{log_path}: hold count {count} disagrees with {len(paths)} listed paths")
    return count, paths


def report_clocks(report_path):
    try:
        report = json.loads(read_text(report_path))
    except ValueError as error:
        raise Missing(f"{report_path}: unparsed ({error})")
    fmax = report.get("fmax")
    if not fmax:
        raise Missing(f"{report_path}: no fmax section")
    clocks = {}
    for clock, figures in fmax.items():
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if not isinstance(achieved, (int, float)) or not isinstance(constraint, (int, float)):
            raise Missing(f"{report_path}: clock {clock} has no achieved or constraint figure")
        clocks[clock] = (float(achieved), float(constraint))
    return report, clocks


def match_clock(name, clocks):
    for clock in clocks:
        if name == clock or name == clock.replace("$glbnet$", "", 1):
            return clock
    return name


def summarize_seed(folder, lines):
    """Append one seed's tables to lines; return (problems, clocks seen)."""
    problems = []
    lines += [f"### {folder}", ""]

    try:
        report, clocks = report_clocks(os.path.join(folder, "report.json"))
    except Missing as error:
        problems.append(str(error))
        report, clocks = {}, {}
    try:
        hold_count, hold_paths = hold_violations(os.path.join(folder, "pnr.log"))
    except Missing as error:
        problems.append(str(error))
        hold_count, hold_paths = None, []

    held = {}
    for launch, capture, slack in hold_paths:
        clock = match_clock(capture, clocks)
        count, worst = held.get(clock, (0, 0.0))
        held[clock] = (count + 1, min(worst, slack))

    lines += ["| Clock | Constraint MHz | Achieved MHz | Setup slack ns | Hold paths listed | Worst hold slack ns | Met |",
              "|---|---|---|---|---|---|---|"]
    for clock in sorted(set(clocks) | set(held)):
        listed, worst = held.get(clock, (0, None))
        if clock in clocks:
            achieved, constraint = clocks[clock]
            slack = 1000.0 / constraint - 1000.0 / achieved
            setup_met = achieved >= constraint
            figures = f"{constraint:.2f} | {achieved:.2f} | {slack:.3f}"
        else:
            setup_met = True
            figures = "not in report | | "
        met = setup_met and not listed and hold_count is not None
        hold_text = f"{worst:.2f}" if worst is not None else ("none" if hold_count == 0 else "?")
        lines.append(f"| {clock} | {figures} | {listed} | {hold_text} | {'yes' if met else 'NO'} |")
        if not setup_met:
            problems.append(f"{clock} misses setup ({achieved:.2f} MHz against {constraint:.2f})")
        if clock in clocks and constraint == DEFAULT_MHZ:
            problems.append(f"{clock} is timed at nextpnr's default {DEFAULT_MHZ:g} MHz, so its constraint was lost")
    lines.append("")
    if hold_count:
        problems.append(f"{hold_count} hold violations after routing ({len(hold_paths)} listed)")

    # nextpnr, packing and the routed crossing check
    checks = []
    for name, status_file in [("nextpnr", "nextpnr.status"), ("ecppack", "ecppack.status"),
                              ("routed crossing check", "cdc_routed.status")]:
        try:
            status = read_status(os.path.join(folder, status_file))
        except Missing as error:
            problems.append(str(error))
            checks.append(f"{name}: no status")
            continue
        checks.append(f"{name}: exit {status}")
        if status != 0:
            problems.append(f"{name} exit status {status}")
    if not os.path.isfile(os.path.join(folder, "nvmeof.bit")):
        problems.append("no packed bitstream")
    try:
        crossing = read_text(os.path.join(folder, "cdc_routed.txt"))
        verdict = re.findall(r"^cdc routed: .*$", crossing, re.MULTILINE)
        if not verdict:
            problems.append("routed crossing check printed no verdict")
        checks += verdict
    except Missing as error:
        problems.append(str(error))
    lines += [f"- {check}" for check in checks]
    hold_line = "not read" if hold_count is None else f"{hold_count} after routing"
    lines += [f"- hold violations: {hold_line}", ""]

    utilization = report.get("utilization", {})
    if utilization:
        lines += ["| Resource | Used | Available |", "|---|---|---|"]
        for name in RESOURCES:
            if name in utilization:
                lines.append(f"| {name} | {utilization[name]['used']} | {utilization[name]['available']} |")
        lines.append("")
    for path_report in report.get("critical_paths", []):
        steps = path_report.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        logic = sum(1 for step in steps if step.get("type") == "logic")
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append(f"- {path_report.get('from')} -> {path_report.get('to')}: {delay:.2f} ns, "
                     f"{logic} logic steps, {start} -> {end}")
    lines.append("")
    lines += [f"- FAIL: {problem}" for problem in problems]
    lines.append(f"{folder}: {'every clock met, setup and hold' if not problems else 'FAIL'}")
    lines.append("")
    return problems, set(clocks)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold-case", help="nextpnr log of the hold planted case")
    parser.add_argument("--markdown", help="also write the summary to this file")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args(argv)

    lines = []
    failed = 0

    # The planted case proves the hold line can appear in this nextpnr, so
    # its absence from a seed's log may be read as zero violations.
    if args.hold_case:
        try:
            count, _ = hold_violations(args.hold_case)
            verdict = f"{count} hold violations" if count else "NO hold violation reported"
        except Missing as error:
            count, verdict = 0, str(error)
        lines += [f"hold planted case: {verdict} in {args.hold_case}", ""]
        failed += count == 0
    else:
        lines += ["hold planted case: not given, so a missing hold line proves nothing", ""]
        failed += 1

    results = [summarize_seed(folder, lines) for folder in args.seeds]

    # a clock that one seed times and another does not is a missing section
    every_clock = set().union(*(clocks for _, clocks in results))
    for folder, (problems, clocks) in zip(args.seeds, results):
        if clocks and clocks != every_clock:
            absent = ", ".join(sorted(every_clock - clocks))
            lines.append(f"{folder}: FAIL, no figure for {absent}")
            problems.append(f"no figure for {absent}")
    met = sum(1 for problems, _ in results if not problems)
    failed += len(results) - met
    lines.append(f"timing: {met} of {len(results)} seeds meet every clock, setup and hold")

    text = "\n".join(lines)
    print(text)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text + "\n")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
