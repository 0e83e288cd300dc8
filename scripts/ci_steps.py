#!/usr/bin/env python3
"""Run the CI steps side by side and close with one count line.

A bench step may fail only on cases listed in tests/known_misses.tsv. Any
other failing case, a listed case that now passes, a missing count line, a
count that disagrees with the FAIL lines, a crash or a time-out fails the
step. Each step's output is held back and printed whole when the step ends.
"""
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

TOOLS = ["make", "python3", "g++", "verilator", "iverilog", "vvp", "yosys", "nextpnr-ecp5", "ecppack"]

# Synthesis holds the longest chain (synthesis, then pack), so it starts first.
# A step with several commands runs them side by side and passes when all do.
STEPS = [
    {"name": "synthesis", "commands": [["make", "synth"]]},
    {"name": "pack for LFE5U-85F-8 CABGA756", "commands": [["make", "pack"]], "after": "synthesis"},
    {"name": "top-level testbench", "commands": [["make", "tb", "TB_JOBS=6"]], "bench": "tb"},
    {"name": "planted faults", "commands": [["make", "mutants"]]},
    {"name": "block unit tests",
     "commands": [["make", f"unit-{name}"] for name in sorted(os.listdir("tb/unit"))
                  if os.path.exists(os.path.join("tb/unit", name, "Makefile"))]},
    {"name": "clock-crossing check", "commands": [["make", "cdc-check"]]},
    {"name": "transmit delay bench", "commands": [["make", "txdelay"]]},
    {"name": "context engine testbench", "commands": [["make", "enginebench"]], "bench": "enginebench"},
    {"name": "lint", "commands": [["make", "lint"]]},
    {"name": "pinout check", "commands": [["make", "pinout-check"]]},
    {"name": "DELAYF trial", "commands": [["make", "delayf-trial"]]},
    {"name": "reference model unit tests", "commands": [["make", "refmodel-test"]]},
    {"name": "four-state reset check", "commands": [["make", "xcheck"]]},
]

STEP_TIMEOUT = 3600
KNOWN = "tests/known_misses.tsv"
COUNT = re.compile(r"^(\d+) passed, (\d+) failed", re.MULTILINE)
FAIL = re.compile(r"^FAIL (.+?)(?: \(|:|$)", re.MULTILINE)
PASS = re.compile(r"^PASS (.+?)(?: \(|:|$)", re.MULTILINE)

print_lock = threading.Lock()


def known_misses():
    listed = {}
    with open(KNOWN) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"{KNOWN}:{number}: expected step, case and reason")
            listed.setdefault(fields[0], set()).add(fields[1].strip())
    return listed


def judge_bench(name, key, output, status, listed):
    """A bench step with a non-zero exit passes only on listed misses."""
    notes = []
    counts = COUNT.findall(output)
    if not counts:
        return False, 0, [f"{name}: no count line"]
    failed_count = int(counts[-1][1])
    failures = {case.strip() for case in FAIL.findall(output)}
    passes = {case.strip() for case in PASS.findall(output)}
    # a bench may print a case as a longer path; match listed names as suffixes
    listed_names = listed.get(key, set())

    def normal(case):
        for listed_name in listed_names:
            if case == listed_name or case.endswith("/" + listed_name):
                return listed_name
        return case

    failures = {normal(case) for case in failures}
    passes = {normal(case) for case in passes}
    if len(failures) < failed_count:
        return False, 0, [f"{name}: {failed_count} failed but only {len(failures)} FAIL lines"]

    # a bench that stopped on a signal, or failed with no failing case, crashed
    if status < 0 or (status != 0 and not failures):
        return False, 0, [f"{name}: exit status {status} with {len(failures)} failing cases"]

    unexpected = sorted(failures - listed_names)
    fixed = sorted(listed_names & passes - failures)
    notes += [f"{name}: unexpected failure: {case}" for case in unexpected]
    notes += [f"{name}: listed miss now passes, take it off the list: {case}" for case in fixed]
    misses = sorted(failures & listed_names)
    notes += [f"{name}: known miss: {case}" for case in misses]
    return not unexpected and not fixed, len(misses), notes


def run_command(command, deadline):
    """Run one command in its own process group; kill the group on time-out."""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        return 127, f"{' '.join(command)}: {error}\n"
    try:
        output, _ = process.communicate(timeout=max(1, deadline - time.time()))
        return process.returncode, output
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return -signal.SIGKILL, output + f"\n{' '.join(command)}: timed out, killed\n"


def run_step(step, listed, results, finished):
    try:
        judge_step(step, listed, results, finished)
    except Exception as error:
        results[step["name"]] = {"ok": False, "misses": 0, "seconds": 0}
        with print_lock:
            print(f"=== {step['name']}: FAIL, {error!r}", flush=True)
    finally:
        finished[step["name"]].set()


def judge_step(step, listed, results, finished):
    for other in [step.get("after")] if step.get("after") else []:
        finished[other].wait()
        if not results[other]["ok"]:
            results[step["name"]] = {"ok": False, "misses": 0, "seconds": 0}
            with print_lock:
                print(f"=== {step['name']}: FAIL, not run because {other} failed", flush=True)
            return

    start = time.time()
    deadline = start + STEP_TIMEOUT
    with print_lock:
        print(f"--- {step['name']}: started", flush=True)
    outcomes = [None] * len(step["commands"])

    def one(index, command):
        outcomes[index] = run_command(command, deadline)

    threads = [threading.Thread(target=one, args=(index, command))
               for index, command in enumerate(step["commands"])]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    ok = all(status == 0 for status, _ in outcomes)
    text = "".join(f"=== {step['name']}: {' '.join(command)}\n{output}"
                   for command, (_, output) in zip(step["commands"], outcomes))
    notes = [f"{step['name']}: {' '.join(command)} exit status {status}"
             for command, (status, _) in zip(step["commands"], outcomes) if status != 0]
    misses = 0
    if step.get("bench"):
        status, output = outcomes[0]
        ok, misses, notes = judge_bench(step["name"], step["bench"], output, status, listed)
    seconds = time.time() - start
    results[step["name"]] = {"ok": ok, "misses": misses, "seconds": seconds}
    with print_lock:
        print(text, end="" if text.endswith("\n") else "\n")
        for note in notes:
            print(note)
        print(f"=== {step['name']}: {'pass' if ok else 'FAIL'} ({seconds:.0f} s)", flush=True)


def main():
    start = time.time()
    passed = 0
    failed = 0
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {' '.join(missing)}")
        failed += 1
    listed = known_misses()

    results = {}
    finished = {step["name"]: threading.Event() for step in STEPS}
    threads = [threading.Thread(target=run_step, args=(step, listed, results, finished)) for step in STEPS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    misses = 0
    print("=== summary")
    for step in STEPS:
        result = results.get(step["name"], {"ok": False, "misses": 0, "seconds": 0})
        print(f"{step['name']}: {'pass' if result['ok'] else 'FAIL'} ({result['seconds']:.0f} s)")
        misses += result["misses"]
        if result["ok"]:
            passed += 1
        else:
            failed += 1
    if misses:
        print(f"known misses: {misses} failing cases listed in {KNOWN} and in the README")
    print(f"CI wall time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
