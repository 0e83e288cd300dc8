#!/usr/bin/env python3
"""Structural clock-domain crossing check on a Yosys netlist of nvmeof_top."""
import argparse
import contextlib
import fnmatch
import glob
import io
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Port lists of the ECP5 primitives that the RTL instantiates, as empty boxes.
# Parameters are declared so that yosys accepts the instances' overrides.
PRIMITIVE_STUBS = """
(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV = 1, CLKFB_DIV = 1, CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "DISABLED", CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED", CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0, CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP", OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", OUTDIVIDER_MUXD = "DIVD", PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED", STDBY_ENABLE = "DISABLED", DPHASE_SOURCE = "DISABLED",
  parameter PLL_LOCK_MODE = 0, CLKOP_TRIM_POL = "RISING", CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING", CLKOS_TRIM_DELAY = 0
) (
  input CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG,
  input PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (input ECLKI, STOP, output ECLKO);
endmodule

(* blackbox *)
module CLKDIVF #(parameter DIV = "2.0", GSR = "DISABLED") (input CLKI, RST, ALIGNWD, output CDIVX);
endmodule

(* blackbox *)
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", DEL_VALUE = 0) (input A, output Z);
endmodule

(* blackbox *)
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", DEL_VALUE = 0) (input A, LOADN, MOVE, DIRECTION, output Z, CFLAG);
endmodule

(* blackbox *)
module IDDRX1F #(parameter GSR = "ENABLED") (input D, SCLK, RST, output Q0, Q1);
endmodule

(* blackbox *)
module IDDRX2F #(parameter GSR = "ENABLED") (input D, SCLK, ECLK, RST, ALIGNWD, output Q0, Q1, Q2, Q3);
endmodule

(* blackbox *)
module ODDRX1F #(parameter GSR = "ENABLED") (input D0, D1, SCLK, RST, output Q);
endmodule

(* blackbox *)
module ODDRX2F #(parameter GSR = "ENABLED") (input D0, D1, D2, D3, SCLK, ECLK, RST, output Q);
endmodule
"""

# clock pins, data pins and reset pins of the primitives
CAPTURE_PRIMITIVES = {
    "IDDRX1F": {"clock": "SCLK", "data": ["D"], "reset": ["RST"]},
    "IDDRX2F": {"clock": "SCLK", "data": ["D", "ALIGNWD"], "reset": ["RST"]},
    "ODDRX1F": {"clock": "SCLK", "data": ["D0", "D1"], "reset": ["RST"]},
    "ODDRX2F": {"clock": "SCLK", "data": ["D0", "D1", "D2", "D3"], "reset": ["RST"]},
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
CLOCK_INPUTS = {"EHXPLLL": ["CLKI", "CLKFB"], "ECLKSYNCB": ["ECLKI"], "CLKDIVF": ["CLKI"]}
# delay cells pass A to Z; DELAYF also takes tap controls from the fabric
DELAYS = ("DELAYG", "DELAYF")
DELAY_CONTROLS = ["LOADN", "MOVE", "DIRECTION"]
SECOND_CLOCKS = {"IDDRX2F": ["ECLK"], "ODDRX2F": ["ECLK"]}

# flip-flop cells after proc, with their synchronous and asynchronous inputs
FLOPS = {
    "$dff": ([], []), "$dffe": (["EN"], []),
    "$adff": ([], ["ARST"]), "$adffe": (["EN"], ["ARST"]),
    "$sdff": (["SRST"], []), "$sdffe": (["EN", "SRST"], []), "$sdffce": (["EN", "SRST"], []),
    "$aldff": ([], ["ALOAD", "AD"]), "$aldffe": (["EN"], ["ALOAD", "AD"]),
    "$dffsr": ([], ["SET", "CLR"]), "$dffsre": (["EN"], ["SET", "CLR"]),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$bweqx", "$not", "$pos", "$buf"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$macc",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$mux", "$pmux", "$bmux", "$bwmux",
    "$demux", "$tribuf", "$lut", "$sop",
}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$meminit_v2"}

# Readable names of the clock nets of nvmeof_top
DOMAIN_ALIASES = [
    (r"^clk25$", "mgmt_clk"),
    (r"^link_pll_clk\[(\d)\]$", r"link_tx_eclk[\1]"),
    (r"^queues_and_links\.link\[(\d)\]\.transmit\.eclk$", r"link_tx_eclk[\1]"),
    (r"^queues_and_links\.link\[(\d)\]\.transmit\.sclk$", r"link_tx_sclk[\1]"),
    (r"^queues_and_links\.link\[(\d)\]\.receive\.eclk$", r"link_rx_eclk[\1]"),
    (r"^queues_and_links\.link\[(\d)\]\.receive\.sclk$", r"link_rx_sclk[\1]"),
    (r"^link_rx_clk\[(\d)\]$", r"link_rx_eclk[\1]"),
]

# Quasi-static crossings of nvmeof_top: destination, source, and the handshake
# or condition that holds the source stable while the destination samples it.
# RAM ports are named "<memory> read (<clock>)" and "<memory> write (<clock>)".
QUASI_STATIC = [
    ("management.registers.rb_rdata", "management.ecc_location",
     "ecc_location loads in the core_clk cycle that flips the ECC flag request toggle and holds "
     "until the bus clears the flag and the answer toggle returns, two mgmt_clk edges or more "
     "before ecc_pending can select it"),
    ("management.registers.rb_rdata", "management.pool_location",
     "pool_location loads in the core_clk cycle that flips the pool flag request toggle and holds "
     "until the bus clears the flag and the answer toggle returns"),
    ("management.registers.rb_rdata", "management.statistics.read_value",
     "read_value is written in the cycle whose read_finish flips the statistics answer toggle and "
     "does not change again before the next request toggle, well after stat_done has sampled it"),
    ("management.registers.table_status_code", "management.core.table_result",
     "table_result is written with mop_done, before table_finish flips the answer toggle, and "
     "holds until the next commit request crosses"),
    ("management.registers.table_status_code", "management.core.table_executed",
     "table_executed is the request toggle of the last edit that ran, loaded with mop_done before "
     "table_finish flips the answer toggle, kept through a core reset, and changed only when the "
     "next commit request crosses"),
    ("management.registers.table_aborted", "management.core.table_executed",
     "table_executed is the request toggle of the last edit that ran, loaded with mop_done before "
     "table_finish flips the answer toggle, kept through a core reset, and changed only when the "
     "next commit request crosses"),
    ("management.registers.config_aborted", "management.core.config_executed",
     "config_executed is the request toggle of the last apply that reached the outputs, kept "
     "through a core reset, as for table_executed"),
    ("management.core.mop_table", "management.registers.table_command",
     "table_command loads in the mgmt_clk cycle that flips the commit request toggle, has no "
     "reset, and is settled before the core sees table_pending"),
    ("management.core.mop_code", "management.registers.table_command",
     "table_command loads in the mgmt_clk cycle that flips the commit request toggle, has no "
     "reset, and is settled before the core sees table_pending"),
    ("management.statistics.*", "management.registers.stat_index",
     "stat_index loads in the mgmt_clk cycle that flips the statistics request toggle, has no "
     "reset, and is settled before the core sees read_pending"),
    ("management.inject.*", "management.registers.inject_command",
     "inject_command loads in the mgmt_clk cycle that flips the fault arm request toggle, has no "
     "reset, and is settled before the core sees the request pending"),
    ("management.registers.inject_*", "management.inject.report_data",
     "report_data loads in the core_clk cycle that flips the fault report request toggle and holds "
     "until the bus takes it and the answer toggle returns"),
    ("management.ram.memory read (core_clk)", "management.ram.memory write (mgmt_clk)",
     "the bus holds writes of staging and configuration words (ram_write_held) while a commit or "
     "apply is out, which is the only time the core reads them"),
    ("management.ram.memory read (mgmt_clk)", "management.ram.memory write (core_clk)",
     "the core writes the read-data words before table_finish flips the answer toggle, and "
     "TABLE_RDATA is defined only once BUSY is clear"),
    ("*.receive.test.delay_offset", "*lanes.config_delay",
     "config_delay loads in the mgmt_clk cycle that flips the link's configuration request toggle "
     "and holds until the answer toggle is back, and the receive side copies it on the toggle"),
    ("*.receive.test.dwell", "*lanes.config_dwell",
     "config_dwell loads with config_delay and holds in the same way"),
    ("*lanes.copy", "*.receive.test.snapshot_data",
     "snapshot_data loads in the word clock cycle before the snapshot answer toggle flips and "
     "holds until the next request toggle, which management sends only after it has taken the "
     "answer or given up on it"),
    ("*lanes.stale", "*.receive.test.snapshot_data",
     "the fresh bit of snapshot_data, loaded and held as the rest of it"),
    ("*.receive.test.map read (mgmt_clk)", "*.receive.test.map write (*)",
     "the scan writes the map only while SCAN_BUSY, and a LANE_MAP read is defined only once a "
     "snapshot taken after the scan shows SCAN_DONE"),
]


class Unparsed(Exception):
    pass


class CannotRun(Exception):
    pass


# netlist


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read netlist {path}: {error}")
        modules = data.get("modules", {})
        if top not in modules:
            raise CannotRun(f"netlist {path} has no module {top}")
        self.module = modules[top]
        self.boxes = {name for name, body in modules.items()
                      if body.get("attributes", {}).get("blackbox") not in (None, 0, "0", "00000000000000000000000000000000")}
        self.cells = self.module["cells"]
        self.ports = {}
        self.port_of_bit = {}
        for name, port in self.module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    self.port_of_bit[bit] = (name, index, port["direction"], len(port["bits"]))
        # an input port may name the clock it is synchronous to (cdc_clock)
        self.port_clock = {}
        for name in self.ports:
            clock = self.module["netnames"].get(name, {}).get("attributes", {}).get("cdc_clock")
            if clock:
                if clock not in self.ports:
                    raise Unparsed(f"port {name} names an unknown clock port {clock}")
                self.port_clock[name] = clock
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise Unparsed(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            other = self.driver[bit][0]
                            raise Unparsed(f"bit {bit} driven by both {other} and {name}")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))
        self.names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names[bit].append((name, index, len(net["bits"]), net.get("attributes", {})))

    def is_async_reg(self, bit):
        return any(str(attributes.get("async_reg", "")).lower() in ("1", "true", "00000000000000000000000000000001")
                   for _, _, _, attributes in self.names.get(bit, []))

    def bit_name(self, bit, prefer_file=None):
        """Best readable name of a bit: the register or wire it belongs to, and its index."""
        if isinstance(bit, str):
            return None, None
        if bit in self.port_of_bit:
            name, index, _, width = self.port_of_bit[bit]
            return name, (index if width > 1 else None)
        candidates = self.names.get(bit, [])
        if not candidates:
            return f"${bit}", None

        def score(entry):
            name, _, _, attributes = entry
            source = attributes.get("src", "")
            same_file = prefer_file is not None and source.split(":")[0] == prefer_file
            return (str(attributes.get("async_reg", "")) != "", same_file, name.count("."), -len(name))

        name, index, width, _ = max(candidates, key=score)
        return name, (index if width > 1 else None)

    def aliases(self, bit):
        names = [name for name, _, _, _ in self.names.get(bit, [])]
        if bit in self.port_of_bit:
            names.append(self.port_of_bit[bit][0])
        return names


def parameter_bits(value):
    return value if isinstance(value, str) else format(int(value), "b")


def parameter_int(value):
    if isinstance(value, int):
        return value
    value = value.strip()
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


# analysis


class Analysis:
    def __init__(self, netlist):
        self.net = netlist
        self.errors = []
        self.clock_cache = {}
        self.clock_sources = {}
        self.domain_cache = {}
        self.memories = {}
        self.name_cache = {}
        self.file_lines = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind not in FLOPS and kind not in COMBINATIONAL and kind != "$mem_v2" and kind not in netlist.boxes:
                if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
                    self.errors.append(f"latch {name} ({kind})")
                else:
                    self.errors.append(f"unknown cell type {kind} ({name})")
            if kind in netlist.boxes and kind not in CAPTURE_PRIMITIVES and kind not in CLOCK_INPUTS and kind not in DELAYS:
                self.errors.append(f"unknown primitive {kind} ({name})")
            if kind == "$mem_v2":
                self.memories[name] = self.memory_ports(name, cell)

    # clocks

    def domain_label(self, bit):
        name, index = self.net.bit_name(bit)
        if index is not None:
            name = f"{name}[{index}]"
        candidates = [name] + [f"{alias}[{i}]" if w > 1 else alias
                               for alias, i, w, _ in self.net.names.get(bit, [])]
        for candidate in candidates:
            for pattern, replacement in DOMAIN_ALIASES:
                if re.match(pattern, candidate):
                    return re.sub(pattern, replacement, candidate)
        shortest = min(candidates, key=lambda text: (text.count("."), len(text)))
        return shortest

    def clock_domain(self, bit, what):
        if isinstance(bit, str):
            raise Unparsed(f"constant clock on {what}")
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        if bit in self.net.port_of_bit and self.net.port_of_bit[bit][2] != "output":
            domain = self.domain_label(bit)
            self.clock_sources[domain] = f"pin {self.describe_bit(bit)}"
        elif bit in self.net.driver:
            cell_name, port, _ = self.net.driver[bit]
            kind = self.net.cells[cell_name]["type"]
            if (kind, port) in (("ECLKSYNCB", "ECLKO"), ("CLKDIVF", "CDIVX")) or (kind == "EHXPLLL" and port in PLL_OUTPUTS):
                domain = self.domain_label(bit)
                self.clock_sources[domain] = f"{kind} {cell_name}.{port}"
            elif kind in DELAYS and port == "Z":
                domain = self.clock_domain(self.net.cells[cell_name]["connections"]["A"][0], what)
            else:
                raise Unparsed(f"clock of {what} comes from {kind} {cell_name}.{port}, not from a clock source")
        else:
            raise Unparsed(f"clock of {what} is undriven")
        self.clock_cache[bit] = domain
        return domain

    # memories

    def memory_ports(self, name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]
        abits = parameter_int(parameters["ABITS"])
        width = parameter_int(parameters["WIDTH"])
        read_count = parameter_int(parameters["RD_PORTS"])
        write_count = parameter_int(parameters["WR_PORTS"])
        read_clocked = parameter_bits(parameters["RD_CLK_ENABLE"]).rjust(read_count, "0")
        write_clocked = parameter_bits(parameters["WR_CLK_ENABLE"]).rjust(write_count, "0")
        memory_name = parameters.get("MEMID", name).lstrip("\\")
        reads = []
        for k in range(read_count):
            clocked = read_clocked[-1 - k] == "1"
            port = {
                "clocked": clocked,
                "addr": connections["RD_ADDR"][k * abits:(k + 1) * abits],
                "data": connections["RD_DATA"][k * width:(k + 1) * width],
                "en": connections["RD_EN"][k:k + 1],
                "srst": connections["RD_SRST"][k:k + 1],
                "arst": connections["RD_ARST"][k:k + 1],
                "domain": None,
            }
            if clocked:
                port["domain"] = self.clock_domain(connections["RD_CLK"][k], f"{memory_name} read {k}")
            reads.append(port)
        writes = []
        for k in range(write_count):
            if write_clocked[-1 - k] != "1":
                raise Unparsed(f"memory {memory_name} write {k} has no clock")
            writes.append({
                "addr": connections["WR_ADDR"][k * abits:(k + 1) * abits],
                "data": connections["WR_DATA"][k * width:(k + 1) * width],
                "en": connections["WR_EN"][k * width:(k + 1) * width],
                "domain": self.clock_domain(connections["WR_CLK"][k], f"{memory_name} write {k}"),
            })
        return {"name": memory_name, "reads": reads, "writes": writes, "width": width}

    # cones

    def inputs_of(self, cell_name, port, index):
        """Input bits that output bit (port, index) of a combinational cell depends on."""
        cell = self.net.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in BITWISE:
            result = []
            for name in ("A", "B"):
                if name not in connections:
                    continue
                bits = connections[name]
                if index < len(bits):
                    result.append(bits[index])
                elif bits and parameter_int(parameters.get(f"{name}_SIGNED", 0)):
                    result.append(bits[-1])
            return result
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["B"][index::width] + connections["S"])
        if kind in DELAYS:
            return connections["A"]
        directions = cell["port_directions"]
        result = []
        for name, bits in connections.items():
            if directions[name] == "input":
                result.extend(bits)
        return result

    def source_of(self, bit):
        """Classify the driver of a bit: ('state', domain, item), ('comb', inputs) or ('none',)."""
        if isinstance(bit, str):
            return ("none",)
        if bit in self.net.port_of_bit and self.net.port_of_bit[bit][2] != "output":
            name = self.net.port_of_bit[bit][0]
            clock = self.net.port_clock.get(name)
            if clock:
                return ("state", self.clock_domain(self.net.ports[clock]["bits"][0], name), ("pin", bit))
            return ("state", f"pin {name}", ("pin", bit))
        if bit not in self.net.driver:
            if bit in self.net.port_of_bit:
                return ("none",)
            raise Unparsed(f"undriven bit {self.describe_bit(bit)}")
        cell_name, port, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        kind = cell["type"]
        if kind in FLOPS:
            domain = self.clock_domain(cell["connections"]["CLK"][0], cell_name)
            return ("state", domain, ("ff", cell_name, index))
        if kind == "$mem_v2":
            memory = self.memories[cell_name]
            width = memory["width"]
            k = index // width
            read = memory["reads"][k]
            if read["clocked"]:
                return ("state", read["domain"], ("read", cell_name, k, index % width))
            items = [("state", write["domain"], ("contents", cell_name, w, k))
                     for w, write in enumerate(memory["writes"])]
            return ("mixed", items, read["addr"] + read["en"])
        if kind in CAPTURE_PRIMITIVES:
            domain = self.clock_domain(cell["connections"][CAPTURE_PRIMITIVES[kind]["clock"]][0], cell_name)
            return ("state", domain, ("capture", cell_name, port))
        if kind == "EHXPLLL" and port == "LOCK":
            return ("state", f"{cell_name} LOCK", ("lock", cell_name))
        if kind in CLOCK_INPUTS:
            return ("state", f"clock {cell_name}.{port}", ("clock", cell_name, port))
        if kind in DELAYS and port != "Z":
            raise Unparsed(f"delay cell flag {cell_name}.{port} is read, which the check does not follow")
        if kind in COMBINATIONAL or kind in DELAYS:
            return ("comb", self.inputs_of(cell_name, port, index))
        raise Unparsed(f"bit {self.describe_bit(bit)} driven by {kind} {cell_name}")

    def domains(self, bit):
        """Set of clock domains that a bit depends on through combinational logic."""
        if isinstance(bit, str):
            return frozenset()
        cache = self.domain_cache
        if bit in cache:
            return cache[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in cache:
                continue
            source = self.source_of(current)
            if source[0] == "none":
                cache[current] = frozenset()
                continue
            if source[0] == "state":
                cache[current] = frozenset([source[1]])
                continue
            inputs = source[1] if source[0] == "comb" else source[2]
            inputs = [b for b in inputs if not isinstance(b, str)]
            if not expanded:
                if current in active:
                    raise Unparsed(f"combinational loop through {self.describe_bit(current)}")
                active.add(current)
                stack.append((current, True))
                for b in inputs:
                    if b not in cache:
                        if b in active:
                            raise Unparsed(f"combinational loop through {self.describe_bit(b)}")
                        stack.append((b, False))
                continue
            result = set()
            for b in inputs:
                result |= cache[b]
            if source[0] == "mixed":
                result |= {item[1] for item in source[1]}
            active.discard(current)
            cache[current] = frozenset(result)
        return cache[bit]

    def sources(self, bits, wanted=None):
        """State sources reached from bits through logic, limited to the wanted domains."""
        found = {}
        seen = set()
        stack = [b for b in bits if not isinstance(b, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if wanted is not None and not (self.domains(bit) & wanted):
                continue
            source = self.source_of(bit)
            if source[0] == "state":
                if wanted is None or source[1] in wanted:
                    found[source[2]] = source[1]
            elif source[0] == "comb":
                stack.extend(b for b in source[1] if not isinstance(b, str))
            elif source[0] == "mixed":
                for _, domain, item in source[1]:
                    if wanted is None or domain in wanted:
                        found[item] = domain
                stack.extend(b for b in source[2] if not isinstance(b, str))
        return found

    # naming

    def describe_bit(self, bit):
        name, index = self.net.bit_name(bit)
        return name if index is None else f"{name}[{index}]"

    def flop_q(self, cell_name, index):
        return self.net.cells[cell_name]["connections"]["Q"][index]

    def flop_name(self, cell_name, index):
        """Name of the register behind a flop bit: the alias assigned in the flop's always block."""
        cell = self.net.cells[cell_name]
        q = cell["connections"]["Q"][index]
        if cell_name in self.name_cache:
            chosen = self.name_cache[cell_name]
            for name, bit_index, width, _ in self.net.names.get(q, []):
                if name == chosen:
                    return name, (bit_index if width > 1 else None)
        source = cell.get("attributes", {}).get("src", "")
        source_file = source.split(":")[0] or None
        assigned = self.assigned_names(source)
        candidates = [entry for entry in self.net.names.get(q, [])
                      if entry[0].rsplit(".", 1)[-1] in assigned
                      and entry[3].get("src", "").split(":")[0] == source_file]
        if not candidates:
            return self.net.bit_name(q, source_file)
        name, bit_index, width, _ = max(candidates, key=lambda entry: (entry[0].count("."), -len(entry[0])))
        self.name_cache[cell_name] = name
        return name, (bit_index if width > 1 else None)

    def assigned_names(self, source):
        """Identifiers on the left of a non-blocking assignment inside a source span."""
        names = set()
        for span in source.split("|"):
            match = re.match(r"(.+?):(\d+)\.\d+-(\d+)\.\d+$", span)
            if not match:
                continue
            path, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            if path not in self.file_lines:
                try:
                    with open(os.path.join(ROOT, path) if not os.path.isabs(path) else path) as handle:
                        self.file_lines[path] = handle.read().splitlines()
                except OSError:
                    self.file_lines[path] = []
            text = "\n".join(self.file_lines[path][first - 1:last])
            names |= set(re.findall(r"([A-Za-z_][A-Za-z_0-9$]*)\s*(?:\[[^\]]*\]\s*)*<=", text))
        return names

    def item_name(self, item):
        kind = item[0]
        if kind == "ff":
            return self.flop_name(item[1], item[2])
        if kind == "pin":
            return self.net.bit_name(item[1])
        if kind == "read":
            return self.port_label(item[1], "read", item[2]), item[3]
        if kind == "contents":
            return self.port_label(item[1], "write", item[2]), None
        if kind == "capture":
            return f"{item[1]}.{item[2]}", None
        if kind == "lock":
            return f"{item[1]}.LOCK", None
        return f"{item[1]}.{item[2]}", None

    def port_label(self, cell_name, side, k):
        memory = self.memories[cell_name]
        port = memory["reads" if side == "read" else "writes"][k]
        if port["domain"] is None:
            return f"{memory['name']} {side} {k}"
        return f"{memory['name']} {side} ({port['domain']})"

    def item_aliases(self, item):
        if item[0] == "ff":
            return self.net.aliases(self.flop_q(item[1], item[2])) + [self.item_name(item)[0]]
        return [self.item_name(item)[0]]


# sinks and verdicts


class Crossing:
    def __init__(self, kind, source_domain, domain, name):
        self.kind = kind
        self.source_domain = source_domain
        self.domain = domain
        self.name = name
        self.indices = set()
        self.sources = set()
        self.method = None
        self.problems = []
        self.depth = 0

    def add(self, index, sources, method, problem):
        if index is not None:
            self.indices.add(index)
        self.sources |= set(sources)
        if problem:
            if problem not in self.problems:
                self.problems.append(problem)
        elif self.method is None:
            self.method = method

    def label(self):
        return f"{self.name}{index_text(self.indices)}"


def index_text(indices):
    if not indices:
        return ""
    ordered = sorted(indices)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        return f"[{ordered[-1]}:{ordered[0]}]" if len(ordered) > 1 else f"[{ordered[0]}]"
    return "[" + ",".join(str(i) for i in ordered) + "]"


class Checker:
    def __init__(self, netlist, quasi_static):
        self.net = netlist
        self.analysis = Analysis(netlist)
        self.quasi_static = quasi_static
        self.crossings = {}
        self.synchronizers = {}
        self.fifo_cache = {}
        self.used_waivers = set()

    def crossing(self, kind, source_domain, domain, name):
        key = (kind, source_domain, domain, name)
        if key not in self.crossings:
            self.crossings[key] = Crossing(kind, source_domain, domain, name)
        return self.crossings[key]

    # synchronizer stages

    def first_stage(self, cell_name, index):
        """Check a flop bit as the first stage of a two-flop synchronizer: (ok, problem, second)."""
        a = self.analysis
        cell = self.net.cells[cell_name]
        q = cell["connections"]["Q"][index]
        d = cell["connections"]["D"][index]
        if not self.net.is_async_reg(q):
            return False, None, None
        source = a.source_of(d)
        if source[0] != "state":
            return False, "logic ahead of the first stage", None
        synchronous, _ = FLOPS[cell["type"]]
        for port in synchronous:
            if any(not isinstance(b, str) for b in cell["connections"][port]):
                return False, f"first stage has a {port} input", None
        loads = self.net.loads.get(q, [])
        if len(loads) != 1 or q in self.net.port_of_bit:
            return False, "first stage fans out into logic", None
        load_cell, load_port, load_index = loads[0]
        load = self.net.cells[load_cell]
        if load["type"] not in FLOPS or load_port != "D":
            return False, "no second stage directly after the first", None
        second_q = load["connections"]["Q"][load_index]
        if not self.net.is_async_reg(second_q):
            return False, "second stage is not marked async_reg", None
        if a.clock_domain(load["connections"]["CLK"][0], load_cell) != a.clock_domain(cell["connections"]["CLK"][0], cell_name):
            return False, "second stage is in another domain", None
        return True, None, (load_cell, load_index)

    def reset_stage(self, cell_name, index):
        """A reset synchronizer stage: async_reg, data constant or the previous stage."""
        cell = self.net.cells[cell_name]
        q = cell["connections"]["Q"][index]
        if not self.net.is_async_reg(q):
            return False
        d = cell["connections"]["D"][index]
        if isinstance(d, str):
            return True
        driver = self.net.driver.get(d)
        if driver is None or self.net.cells[driver[0]]["type"] not in FLOPS:
            return False
        return self.net.is_async_reg(d) and self.reset_stage(driver[0], driver[2])

    def reset_depth(self, cell_name, index):
        cell = self.net.cells[cell_name]
        d = cell["connections"]["D"][index]
        if isinstance(d, str):
            return 1
        driver = self.net.driver[d]
        return 1 + self.reset_depth(driver[0], driver[2])

    # FIFOs

    def scope_of(self, name):
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    def synchronized_into(self, scope, source_domain, domain):
        """Second-stage outputs in scope that carry a flop of source_domain into domain."""
        result = set()
        for (cell_name, index), (ok, _, second, source_item, source_dom, dom) in self.synchronizers.items():
            if not ok or source_dom != source_domain or dom != domain:
                continue
            if source_item[0] != "ff":
                continue
            source_name = self.analysis.flop_name(source_item[1], source_item[2])[0]
            if not source_name.startswith(scope):
                continue
            result.add(self.analysis.flop_q(second[0], second[1]))
        return result

    def reaches(self, bits, domain, scope, targets, depth=4):
        """Whether the fan-in of bits, through logic and flops of domain inside scope, reaches targets."""
        a = self.analysis
        frontier = list(bits)
        visited = set()
        for _ in range(depth):
            found = a.sources(frontier, wanted={domain})
            frontier = []
            for item in found:
                if item[0] != "ff" or item in visited:
                    continue
                visited.add(item)
                q = a.flop_q(item[1], item[2])
                if q in targets:
                    return True
                name = a.flop_name(item[1], item[2])[0]
                if not name.startswith(scope):
                    continue
                cell = self.net.cells[item[1]]
                frontier.append(cell["connections"]["D"][item[2]])
                for port in FLOPS[cell["type"]][0]:
                    frontier.extend(cell["connections"][port])
            if not frontier:
                break
        return False

    def fifo_problem(self, cell_name, write, read, read_domain):
        """None when memory cell_name is the storage of a FIFO between its write and read domains."""
        key = (cell_name, write, read, read_domain)
        if key in self.fifo_cache:
            return self.fifo_cache[key]
        a = self.analysis
        memory = a.memories[cell_name]
        scope = self.scope_of(memory["name"])
        write_port = memory["writes"][write]
        read_port = memory["reads"][read]
        write_domain = write_port["domain"]
        read_addr = a.sources(read_port["addr"])
        write_addr = a.sources(write_port["addr"] + write_port["en"])
        into_read = self.synchronized_into(scope, write_domain, read_domain)
        into_write = self.synchronized_into(scope, read_domain, write_domain)
        problem = None
        if any(domain != read_domain for domain in read_addr.values()):
            problem = "memory read address is not all in the read domain"
        elif any(domain != write_domain for domain in write_addr.values()):
            problem = "memory write address is not all in the write domain"
        elif not into_read or not self.reaches(read_port["addr"], read_domain, scope, into_read):
            problem = "memory read pointer is not gated by a synchronized write pointer"
        elif not into_write or not self.reaches(write_port["addr"] + write_port["en"], write_domain,
                                                scope, into_write):
            problem = "memory write pointer is not gated by a synchronized read pointer"
        self.fifo_cache[key] = problem
        return problem

    # waivers

    def waiver(self, sink_aliases, items):
        """Reasons that cover every item for this destination, or None."""
        reasons = []
        for item in items:
            item_aliases = self.analysis.item_aliases(item)
            for number, (destination, source, reason) in enumerate(self.quasi_static):
                if (any(fnmatch.fnmatchcase(alias, destination) for alias in sink_aliases)
                        and any(fnmatch.fnmatchcase(alias, source) for alias in item_aliases)):
                    self.used_waivers.add(number)
                    if reason not in reasons:
                        reasons.append(reason)
                    break
            else:
                return None
        return " / ".join(reasons)

    # main pass

    def judge(self, kind, domain, sink_name, sink_index, sink_aliases, bits, first_stage=None):
        """Judge the data inputs of one sink bit that depend on other domains."""
        a = self.analysis
        cone = set()
        for b in bits:
            cone |= a.domains(b)
        foreign = {d for d in cone if d != domain}
        if not foreign:
            return
        found = a.sources(bits, wanted=foreign)
        by_domain = defaultdict(list)
        for item, source_domain in found.items():
            by_domain[source_domain].append(item)
        for source_domain, items in sorted(by_domain.items()):
            if first_stage is not None:
                ok, problem, second, key = first_stage
                crossing = self.crossing("sync", source_domain, domain, sink_name)
                names = [a.item_name(item) for item in items]
                crossing.add(sink_index, names, "two-flop synchronizer", problem)
                self.synchronizers[key] = (ok, problem, second, items[0], source_domain, domain)
                continue
            memory_items = [item for item in items if item[0] == "contents"]
            other_items = [item for item in items if item[0] != "contents"]
            crossing = self.crossing(kind, source_domain, domain, sink_name)
            names = [a.item_name(item) for item in items]
            if memory_items:
                for item in memory_items:
                    problem = self.fifo_problem(item[1], item[2], item[3], domain)
                    if problem:
                        reason = self.waiver(sink_aliases, [item])
                        if reason:
                            crossing.add(sink_index, names, f"quasi-static: {reason}", None)
                        else:
                            crossing.add(sink_index, names, None, problem)
                    else:
                        crossing.add(sink_index, names, "dual-clock FIFO read, Gray pointers", None)
            if other_items:
                reason = self.waiver(sink_aliases, other_items)
                if reason:
                    crossing.add(sink_index, names, f"quasi-static: {reason}", None)
                else:
                    crossing.add(sink_index, names, None, f"samples {source_domain} directly, no synchronizer")

    def run(self):
        a = self.analysis
        net = self.net
        flop_cells = [(name, cell) for name, cell in net.cells.items() if cell["type"] in FLOPS]

        # first stages first, so FIFO checks can find them
        ordered = sorted(flop_cells, key=lambda entry: not any(
            net.is_async_reg(q) for q in entry[1]["connections"]["Q"] if not isinstance(q, str)))

        for name, cell in ordered:
            domain = a.clock_domain(cell["connections"]["CLK"][0], name)
            synchronous, asynchronous = FLOPS[cell["type"]]
            width = len(cell["connections"]["Q"])
            shared = []
            for port in synchronous:
                shared.extend(cell["connections"][port])
            for index in range(width):
                register, register_index = a.flop_name(name, index)
                aliases = net.aliases(cell["connections"]["Q"][index]) + [register]
                d = cell["connections"]["D"][index]
                bits = [d] + shared
                stage = None
                if net.is_async_reg(cell["connections"]["Q"][index]) and (a.domains(d) - {domain}):
                    ok, problem, second = self.first_stage(name, index)
                    stage = (ok, problem, second, (name, index))
                self.judge("data", domain, register, register_index, aliases, bits, stage)

                # asynchronous set and reset
                async_bits = []
                for port in asynchronous:
                    bits_of_port = cell["connections"][port]
                    async_bits.append(bits_of_port[index] if len(bits_of_port) == width else bits_of_port[0])
                self.judge_reset(domain, name, index, register, register_index, async_bits)

        # memories
        for name, memory in a.memories.items():
            for k, write in enumerate(memory["writes"]):
                label = a.port_label(name, "write", k)
                self.judge("data", write["domain"], label, None, [label],
                           write["addr"] + write["data"] + write["en"])
            for k, read in enumerate(memory["reads"]):
                if not read["clocked"]:
                    continue
                label = a.port_label(name, "read", k)
                self.judge("data", read["domain"], label, None, [label], read["addr"] + read["en"] + read["srst"])
                for w, write in enumerate(memory["writes"]):
                    if write["domain"] == read["domain"]:
                        continue
                    crossing = self.crossing("data", write["domain"], read["domain"], label)
                    item = ("contents", name, w, k)
                    problem = self.fifo_problem(name, w, k, read["domain"])
                    source = a.item_name(item)
                    if problem is None:
                        crossing.add(None, [source], "dual-clock FIFO read, Gray pointers", None)
                        continue
                    reason = self.waiver([label], [item])
                    if reason:
                        crossing.add(None, [source], f"quasi-static: {reason}", None)
                    else:
                        crossing.add(None, [source], None, problem)

        # primitives
        for name, cell in net.cells.items():
            kind = cell["type"]
            if kind not in CAPTURE_PRIMITIVES:
                continue
            spec = CAPTURE_PRIMITIVES[kind]
            domain = a.clock_domain(cell["connections"][spec["clock"]][0], name)
            for port in SECOND_CLOCKS.get(kind, []):
                a.clock_domain(cell["connections"][port][0], name)
            data = []
            for port in spec["data"]:
                data.extend(cell["connections"][port])
            if kind.startswith("IDDR"):
                pins = {d for b in data for d in a.domains(b) if d.startswith("pin ")}
                data = [b for b in data if not (a.domains(b) and a.domains(b) <= pins)]
            self.judge("data", domain, f"{name}", None, [name], data)
            resets = []
            for port in spec["reset"]:
                resets.extend(cell["connections"][port])
            self.judge_reset(domain, name, None, name, None, resets, primitive=True)

        # A delay cell has no clock, so its tap controls must all come from
        # one domain, the one whose logic steps it.
        for name, cell in net.cells.items():
            if cell["type"] != "DELAYF":
                continue
            controls = []
            for port in DELAY_CONTROLS:
                controls.extend(cell["connections"].get(port, []))
            found = a.sources(controls)
            domains = sorted(set(found.values()))
            if len(domains) > 1:
                crossing = self.crossing("data", " + ".join(domains), "delay controls", name)
                crossing.add(None, [a.item_name(item) for item in found], None,
                             "delay cell controls come from more than one domain")

    def judge_reset(self, domain, cell_name, index, register, register_index, bits, primitive=False):
        a = self.analysis
        cone = set()
        for b in bits:
            cone |= a.domains(b)
        foreign = {d for d in cone if d != domain}
        if not foreign:
            return
        found = a.sources(bits, wanted=foreign)
        names = [a.item_name(item) for item in found]
        source_domain = " + ".join(sorted(set(found.values())))
        crossing = self.crossing("reset", source_domain, domain, register)
        if not primitive and self.reset_stage(cell_name, index):
            depth = self.reset_depth(cell_name, index)
            crossing.add(register_index, names, "reset synchronizer", None)
            crossing.depth = max(crossing.depth, depth)
        else:
            crossing.add(register_index, names, None, "asynchronous reset from another domain, no reset synchronizer")

    def finish(self):
        """Whole-chain rules that need every bit seen."""
        for crossing in self.crossings.values():
            if crossing.kind == "reset" and not crossing.problems and crossing.depth < 2:
                crossing.problems.append("reset synchronizer has fewer than two stages")


# reporting


def short_sources(names, limit=3):
    grouped = defaultdict(set)
    for name, index in names:
        grouped[name].add(index)
    parts = []
    for name in sorted(grouped):
        indices = {i for i in grouped[name] if i is not None}
        parts.append(f"{name}{index_text(indices)}")
    if len(parts) > limit:
        parts = parts[:limit] + [f"and {len(parts) - limit} more"]
    return ", ".join(parts)


def method_of(crossing):
    if crossing.problems:
        return "UNSAFE: " + "; ".join(crossing.problems)
    if crossing.kind == "sync":
        return "two-flop synchronizer"
    return crossing.method or "unknown"


def category(crossing):
    if crossing.problems:
        return "unsafe"
    if crossing.kind == "sync":
        return "two-flop synchronizer"
    if crossing.kind == "reset":
        return "reset synchronizer"
    if crossing.method.startswith("quasi-static"):
        return "quasi-static (handshake, stable data)"
    return crossing.method


def collapse(text):
    return re.sub(r"\[\d+\]", "[n]", text)


def report(checker, show_table):
    for domain, source in sorted(checker.analysis.clock_sources.items()):
        print(f"clock {domain}: {source}")
    crossings = sorted(checker.crossings.values(),
                       key=lambda c: (c.source_domain, c.domain, c.name))
    unsafe = 0
    for crossing in crossings:
        if crossing.problems:
            unsafe += 1
        print(f"{crossing.source_domain} -> {crossing.domain}: {crossing.label()} "
              f"from {short_sources(crossing.sources)}: {method_of(crossing)}")

    counts = defaultdict(int)
    for crossing in crossings:
        counts[category(crossing)] += 1
    print()
    for name in sorted(counts):
        print(f"  {counts[name]:4d}  {name}")

    if show_table:
        rows = defaultdict(int)
        for crossing in crossings:
            key = (collapse(crossing.source_domain), collapse(crossing.domain),
                   collapse(crossing.name), category(crossing))
            rows[key] += 1
        print()
        for (source, domain, name, method), count in sorted(rows.items()):
            print(f"  {count:3d} x  {source} -> {domain}  {name}  {method}")

    unused = [checker.quasi_static[i][0] + " <- " + checker.quasi_static[i][1]
              for i in range(len(checker.quasi_static)) if i not in checker.used_waivers]
    for entry in unused:
        print(f"cdc: note: quasi-static entry matched nothing: {entry}")
    print(f"cdc: {len(crossings)} crossings, {unsafe} unsafe")
    return unsafe


# netlist build


def rtl_sources():
    try:
        listing = subprocess.run(["sh", "-c", ". flow/sources.sh; echo $RTL_SOURCES"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"cannot list the RTL sources: {error}")
    if not listing:
        raise CannotRun("flow/sources.sh lists no RTL")
    return [os.path.join(ROOT, path) for path in listing]


def build_netlist(sources, top, out_dir, includes):
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    for path in sources:
        if not os.path.isfile(path):
            raise CannotRun(f"missing source {path}")
    os.makedirs(out_dir, exist_ok=True)
    stubs = os.path.join(out_dir, "primitives.v")
    with open(stubs, "w") as handle:
        handle.write(PRIMITIVE_STUBS)
    netlist = os.path.join(out_dir, f"{top}_cdc.json")
    include_flags = " ".join(f"-I{path}" for path in includes)
    script = (f"read_verilog -lib {stubs}; read_verilog {include_flags} {' '.join(sources)}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; memory -nomap; opt_clean; "
              f"write_json {netlist}")
    log = os.path.join(out_dir, f"{top}_cdc.log")
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise CannotRun(f"yosys failed on {top}: " + " | ".join(tail))
    return netlist


def check(netlist_path, top, show_table, quasi_static):
    netlist = Netlist(netlist_path, top)
    checker = Checker(netlist, quasi_static)
    if checker.analysis.errors:
        for error in checker.analysis.errors:
            print(f"cdc: error: {error}")
        raise Unparsed(f"{len(checker.analysis.errors)} unparsed constructs")
    checker.run()
    checker.finish()
    return report(checker, show_table)


# planted cases


def planted(directory, out_dir):
    cases = sorted(glob.glob(os.path.join(directory, "*.v")))
    if not cases:
        raise CannotRun(f"no planted cases in {directory}")
    common = sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "*.v")))
    failures = 0
    for path in cases:
        top = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            expected = re.findall(r"//\s*expect:\s*(.+)", handle.read())
        should_pass = top.startswith("ok_")
        print(f"=== {top}")
        captured = None
        try:
            netlist = build_netlist(common + [path], top, os.path.join(out_dir, "planted"),
                                    [os.path.join(ROOT, "rtl", "common")])
            captured = io.StringIO()
            with contextlib.redirect_stdout(captured):
                unsafe = check(netlist, top, False, [])
            text = captured.getvalue()
            print(text, end="")
        except CannotRun as error:
            print(f"cdc: error: {error}")
            print(f"=== {top}: NOT AS EXPECTED")
            failures += 1
            continue
        except Unparsed as error:
            text = captured.getvalue() if captured is not None else ""
            message = f"{text}cdc: error: {error}"
            print(message)
            ok = (not should_pass and bool(expected)
                  and all(word.strip() in message for word in expected))
            print(f"=== {top}: {'as expected' if ok else 'NOT AS EXPECTED'}")
            failures += 0 if ok else 1
            continue
        unsafe_lines = [line for line in text.splitlines() if "UNSAFE" in line]
        if should_pass:
            ok = unsafe == 0
        else:
            ok = unsafe > 0 and all(any(word.strip() in line for line in unsafe_lines) for word in expected)
            if not expected:
                ok = False
                print("case names no expected verdict")
        print(f"=== {top}: {'as expected' if ok else 'NOT AS EXPECTED'}")
        failures += 0 if ok else 1
    print(f"cdc planted: {len(cases)} cases, {failures} not as expected")
    return failures


# routed delays


def routed(report_path):
    """Worst cross-domain path of each clock pair, against one destination period."""
    try:
        with open(report_path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {report_path}: {error}")
    constraints = {name: entry.get("constraint") for name, entry in data.get("fmax", {}).items()}
    rows = 0
    over = 0
    for path in data.get("critical_paths", []):
        source = path["from"].split(" ", 1)[-1]
        destination = path["to"].split(" ", 1)[-1]
        if source == destination:
            continue
        steps = path.get("path", [])
        if "<async>" in (source, destination):
            # pin paths are timed by the I/O budgets in the pin plan, not here
            print(f"{source} -> {destination}: pin path, left to the I/O budgets")
            continue
        delay = sum(step.get("delay", 0.0) for step in steps)
        frequency = constraints.get(destination)
        if not frequency:
            raise CannotRun(f"no constraint for {destination} in {report_path}")
        period = 1000.0 / frequency
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        verdict = "within one destination period" if delay < period else "OVER one destination period"
        over += delay >= period
        print(f"{source} -> {destination}: {delay:.2f} ns, period {period:.2f} ns, {verdict}, "
              f"from {start} to {end}")
        rows += 1
    print(f"cdc routed: {rows} cross-domain paths, {over} over one destination period")
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", help="use this Yosys JSON netlist instead of building one")
    parser.add_argument("--top", default="nvmeof_top")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "cdc"))
    parser.add_argument("--table", action="store_true", help="also print rows with generate indices folded")
    parser.add_argument("--planted", metavar="DIR", help="run the planted cases; pass only if each is rejected")
    parser.add_argument("--routed", metavar="REPORT", help="print cross-domain paths of a nextpnr report")
    args = parser.parse_args()
    start = time.time()
    try:
        if args.routed:
            return routed(args.routed)
        if args.planted:
            return 1 if planted(args.planted, args.build) else 0
        netlist = args.json or build_netlist(rtl_sources(), args.top, args.build,
                                             [os.path.join(ROOT, "rtl", "common")])
        unsafe = check(netlist, args.top, args.table, QUASI_STATIC)
    except (CannotRun, Unparsed) as error:
        print(f"cdc: error: {error}")
        return 2
    print(f"cdc: {time.time() - start:.0f} s")
    return 1 if unsafe else 0


if __name__ == "__main__":
    sys.exit(main())
