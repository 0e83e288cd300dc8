#!/usr/bin/env python3
"""List the worst setup paths of one clock of a routed seed, with the unit of
every cell on them.

  worst_paths.py [--clock core_clk] [--count 10] SEED_DIR

nextpnr 0.11.1 reports one critical path a clock. This script times every
endpoint of the clock from the routed delay of every net sink
(net_delays.json, written by flow/net_delays.py after routing) and the cell
arc delays that nextpnr printed on its critical paths (report.json), and
lists the worst endpoints with the path that gives each its arrival. Clock
skew is left out, as in nextpnr's own report. The worst endpoint must agree
with nextpnr's critical path within 0.05 ns, or the script fails. A cell arc
that no critical path showed takes the slowest arc seen for its cell type,
and a path with such an arc is marked.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
# Slice arcs of speed grade 8, the slowest corner of the Trellis database's
# SLOGICB and SCCU2C entries, for arcs that no critical path printed
SLICE_ARCS = {("FCI", "FCO"): 0.056, ("FCI", "F"): 0.349, ("FXA", "OFX"): 0.180, ("FXB", "OFX"): 0.180,
              ("M", "OFX"): 0.193}
for _lut_input in "ABCD":
    SLICE_ARCS[(_lut_input, "F")] = 0.180
    SLICE_ARCS[(_lut_input, "FCO")] = 0.355
    SLICE_ARCS[(_lut_input, "OFX")] = 0.306

# Setup of the same corner, for endpoints that no critical path printed
SETUPS = {("TRELLIS_FF", "LSR"): 0.287, ("TRELLIS_COMB", "WRE"): 0.266}

# write side of a LUT RAM slice, which ends a path at the write clock
WRITE_PORTS = {"WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "DI0", "DI1"}


def fail(text):
    print("worst_paths: " + text, file=sys.stderr)
    sys.exit(1)


def unit_of(cell):
    head = re.split(r"[.$]", cell)[0]
    match = re.match(r"[A-Za-z_]+(\[\d+\])?", head)
    return match.group(0) if match else head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("seed_dir")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.seed_dir}/report.json"))
        routed = json.load(open(f"{args.seed_dir}/routed.json"))
        nets = json.load(open(f"{args.seed_dir}/net_delays.json"))
    except (OSError, ValueError) as error:
        fail(str(error))
    module = next(iter(routed["modules"].values()))
    cells = module["cells"]
    bit_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)

    # period from the constraint, and nextpnr's own worst path
    period = None
    reference = None
    for name, entry in report.get("fmax", {}).items():
        if args.clock in name:
            period = 1000.0 / entry["constraint"]
    for path in report.get("critical_paths", []):
        if args.clock in path["from"] and args.clock in path["to"]:
            reference = path
    if period is None or reference is None:
        fail(f"no constraint or critical path for {args.clock} in report.json")

    # arc delays that nextpnr printed, by cell type and ports
    arcs, setup, clock_to_q = {}, {}, {}
    for path in report["critical_paths"]:
        for step in path["path"]:
            cell = cells.get(step["from"]["cell"])
            if step["type"] == "routing" or cell is None:
                continue
            key = (cell["type"], step["from"]["port"], step["to"]["port"])
            if step["type"] == "logic":
                arcs[key] = max(arcs.get(key, 0.0), step["delay"])
            elif step["type"] == "clk-to-q":
                clock_to_q[(cell["type"], step["to"]["port"])] = step["delay"]
            elif step["type"] == "setup":
                setup[(cell["type"], step["to"]["port"])] = step["delay"]
    slowest = defaultdict(float)
    for (ctype, _, _), delay in arcs.items():
        slowest[ctype] = max(slowest[ctype], delay)
    slowest_setup = max(setup.values(), default=0.0)
    slowest_q = max(clock_to_q.values(), default=0.0)

    # sequential cells of the clock
    def clocked(name):
        cell = cells[name]
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port, [])
            if bits and not isinstance(bits[0], str) and args.clock in bit_names.get(bits[0], ""):
                return True
        return False

    sequential = {name for name, cell in cells.items() if cell["type"] not in COMBINATIONAL}
    ours = {name for name, cell in cells.items()
            if (name in sequential or cell["parameters"].get("MODE") == "DPRAM") and clocked(name)}

    graph = defaultdict(list)
    for net in nets:
        driver = tuple(net["driver"])
        for cell, port, delay in net["sinks"]:
            graph[driver].append(((cell, port), delay, False))
    for name, cell in cells.items():
        if name in sequential:
            continue
        ins = [p for p, d in cell["port_directions"].items()
               if d == "input" and p not in WRITE_PORTS and p not in CLOCK_PORTS]
        outs = [p for p, d in cell["port_directions"].items() if d == "output"]
        for port in ins:
            for out in outs:
                key = (cell["type"], port, out)
                if key in arcs:
                    graph[(name, port)].append(((name, out), arcs[key], False))
                elif cell["type"] == "TRELLIS_COMB" and (port, out) in SLICE_ARCS:
                    graph[(name, port)].append(((name, out), SLICE_ARCS[(port, out)], False))
                elif cell["type"] == "TRELLIS_RAMW":
                    # the write port buffer only passes the slice's inputs on
                    graph[(name, port)].append(((name, out), 0.0, False))
                elif cell["type"] in slowest:
                    graph[(name, port)].append(((name, out), slowest[cell["type"]], True))

    # longest arrival by depth-first relaxation in topological order
    starts = {(name, port) for name in ours if name in sequential
              for port, d in cells[name]["port_directions"].items() if d == "output"}
    reach = set()
    stack = list(starts)
    while stack:
        node = stack.pop()
        if node in reach:
            continue
        reach.add(node)
        if node[0] in sequential and node not in starts:
            continue
        for sink, _, _ in graph.get(node, []):
            stack.append(sink)
    indegree = defaultdict(int)
    for node in reach:
        if node[0] in sequential and node not in starts:
            continue
        for sink, _, _ in graph.get(node, []):
            indegree[sink] += 1
    arrival = {s: clock_to_q.get((cells[s[0]]["type"], s[1]), slowest_q) for s in starts}
    previous = {}
    ready = [n for n in reach if indegree[n] == 0]
    while ready:
        node = ready.pop()
        if node[0] in sequential and node not in starts:
            continue
        for sink, delay, guessed in graph.get(node, []):
            if node in arrival and arrival[node] + delay > arrival.get(sink, -1.0):
                arrival[sink] = arrival[node] + delay
                previous[sink] = (node, guessed)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if any(indegree[n] > 0 for n in reach if n[0] not in sequential):
        fail("combinational loop in the routed netlist")

    results = []
    for node, time in arrival.items():
        name, port = node
        if name not in ours or cells[name]["port_directions"].get(port) != "input" or port in CLOCK_PORTS:
            continue
        if name in sequential or port in WRITE_PORTS:
            key = (cells[name]["type"], port)
            total = time + setup.get(key, SETUPS.get(key, 0.0 if key[0] in COMBINATIONAL else slowest_setup))
            results.append((total, node))
    results.sort(reverse=True)
    if not results:
        fail(f"no timed endpoint of {args.clock}")

    nextpnr_total = sum(step["delay"] for step in reference["path"])
    if abs(results[0][0] - nextpnr_total) > 0.05:
        fail(f"worst endpoint {results[0][0]:.3f} ns disagrees with nextpnr's {nextpnr_total:.3f} ns")

    print(f"{args.clock}: period {period:.3f} ns, nextpnr's worst path {nextpnr_total:.3f} ns, "
          f"{len(results)} endpoints timed")
    # One path per start and bus of endpoints, so that a wide register fed by
    # one path does not fill the list
    listed = set()
    rank = 0
    for total, end in results:
        if rank == args.count:
            break
        chain = [end]
        guessed = False
        while chain[-1] in previous:
            node, was_guessed = previous[chain[-1]]
            guessed |= was_guessed
            chain.append(node)
        chain.reverse()
        key = (chain[0][0], re.sub(r"(_TRELLIS_FF_Q)?(_\d+)?$", "", end[0]))
        if key in listed:
            continue
        listed.add(key)
        rank += 1
        path_cells = []
        for name, _ in chain:
            if not path_cells or path_cells[-1] != name:
                path_cells.append(name)
        units = []
        for name in path_cells:
            if not units or units[-1] != unit_of(name):
                units.append(unit_of(name))
        mark = ", an arc guessed" if guessed else ""
        print(f"{rank:2d}. {total:6.3f} ns, slack {period - total:6.3f} ns, {len(path_cells)} cells{mark}")
        print(f"    units: {' -> '.join(units)}")
        for name in path_cells:
            sources = [s for s in cells[name].get("attributes", {}).get("src", "").split("|")
                       if s and "/share/yosys/" not in s]
            merged = " (merged)" if len(set(sources)) > 1 and name in sequential else ""
            print(f"      {name}  {' '.join(sorted(set(sources)))[:120]}{merged}")


if __name__ == "__main__":
    main()
