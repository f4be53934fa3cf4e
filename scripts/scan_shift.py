#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain, traced from the netlist."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LIBERTY_FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
VOLTAGE_THRESHOLDS = ["LVT", "RVT", "SLVT"]

# Inputs held in shift: test mode and scan enable on, resets released
SHIFT_ENABLE = "scan_en"
HELD_HIGH = (SHIFT_ENABLE, "test_mode", "rst_n", "reg_rst_n")

SHIFT_PERIOD_NS = 10
COMPILE_TIMEOUT = 3600
RUN_TIMEOUT = 1800


class NetlistError(Exception):
    pass


# Netlist reader for the structural Verilog that OpenROAD and yosys write

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.ranges = {}       # declared bus name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bits]})
        self.aliases = []      # (left bit, right bit) from assign
        self.connections = None

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def take_range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_name())
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(self.take_name())
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                msb, lsb = self.take_range()
                while True:
                    name = self.take_name()
                    if word != "wire":
                        module.ports[name] = (word, msb, lsb)
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if self.take() == ";":
                        break
                    self.index -= 1
                    self.take(",")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.aliases.extend(zip(left, right))
            else:
                self.index -= 1
                master = self.take_name()
                if self.peek() == "#":
                    self.fail(f"parameterized instance of {master}")
                name = self.take_name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take_name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() != ")":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
                self.index -= 1
                self.take(",")
        kind, value, _ = self.tokens[self.index]
        if kind == "constant":
            self.index += 1
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise NetlistError(f"{path}: no such netlist")
        tokens = tokenize(path.read_text(), path)
        parser = Parser(tokens, path)
        try:
            found = parser.modules()
        except (IndexError, ValueError):
            parser.fail("cannot parse this statement")
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    return modules


# Connectivity: assigns merge nets, and each net lists the pins and ports on it

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.pins = {}
        self.instances = {}
        self.outputs = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin in ("Y", "QN", "GCLK"):
                if pins.get(pin):
                    self.outputs[(name, pin)] = find(pins[pin][0])
            for pin, bits in pins.items():
                names = self.pin_bits(master, pin, len(bits), modules)
                for pin_bit, bit in zip(names, bits):
                    self.pins.setdefault(find(bit), []).append((master, name, pin_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_of.setdefault(find(bit), []).append(bit)
        self.clock_ports = {}

    def pin_net(self, name, pin_bit, modules):
        """Net on one bit of an instance pin, or None."""
        master, pins = self.instances[name]
        base = pin_bit.split("[")[0]
        if not pins.get(base):
            return None
        bits = self.pin_bits(master, base, len(pins[base]), modules)
        if pin_bit not in bits:
            return None
        return self.find(pins[base][bits.index(pin_bit)])

    @staticmethod
    def pin_bits(master, pin, width, modules):
        if master in modules:
            if pin not in modules[master].ports:
                raise NetlistError(f"{master} has no port {pin}")
            bits = modules[master].port_bits(pin)
            if len(bits) != width:
                raise NetlistError(f"{master}.{pin} is {len(bits)} bits wide, connected to {width}")
            return bits
        if width != 1:
            return [f"{pin}[{width - 1 - offset}]" for offset in range(width)]
        return [pin]

    def net(self, bit):
        return self.find(bit)


def connectivity(module, modules):
    if module.connections is None:
        module.connections = Connectivity(module, modules)
    return module.connections


# Cells that a chain may pass, by ASAP7 name

def cell_kind(master):
    if re.match(r"SDFH", master):
        return "scan_flop"
    if re.match(r"SDF", master):
        return "other_scan_flop"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"INV", master):
        return "inverter"
    if re.match(r"ICG", master):
        return "clock_gate"
    return "other"


class ChainBreak(Exception):
    pass


class Segment:
    """A stretch of chain from an input port bit of a module to an output port bit."""

    def __init__(self, out_port, flops, inversions, steps):
        self.out_port = out_port
        self.flops = flops
        self.inversions = inversions
        self.steps = steps     # flop names, and (instance, chain, flops) for each module passed


def next_stops(connections, net, modules):
    """Chain stops reached from a net through buffers and inverters, with their inversion."""
    stops = []
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in connections.port_of.get(net, []):
            if bit.split("[")[0] == "scan_out":
                stops.append(("port", bit, inversions))
        for master, name, pin in connections.pins.get(net, []):
            kind = cell_kind(master)
            if master in modules and re.match(r"scan_in\[\d+\]$|scan_in$", pin):
                stops.append(("module", (master, name, pin), inversions))
            elif kind == "scan_flop" and pin == "SI":
                stops.append(("flop", (master, name), inversions))
            elif kind == "other_scan_flop" and pin == "SI":
                raise ChainBreak(f"{name} is a {master}, which this check does not model")
            elif kind in ("buffer", "inverter") and pin == "A":
                output = connections.outputs.get((name, "Y"))
                if output is not None:
                    frontier.append((output, inversions + (kind == "inverter")))
    return stops


def trace_segment(module, in_bit, modules, cache):
    """Follow a chain from an input port bit of module to an output port bit."""
    key = (module.name, in_bit)
    if key in cache:
        if cache[key] is None:
            raise ChainBreak(f"{module.name}: chain from {in_bit} loops")
        if isinstance(cache[key], ChainBreak):
            raise cache[key]
        return cache[key]
    cache[key] = None
    try:
        cache[key] = follow_chain(module, in_bit, modules, cache)
    except ChainBreak as fault:
        cache[key] = fault
        raise
    return cache[key]


def follow_chain(module, in_bit, modules, cache):
    connections = connectivity(module, modules)
    net = connections.net(in_bit)
    flops = []
    steps = []
    visited = set()
    inversions = 0
    while True:
        stops = next_stops(connections, net, modules)
        if not stops:
            raise ChainBreak(f"{module.name}: chain from {in_bit} stops at net {net} after "
                             f"{len(flops)} flops")
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            raise ChainBreak(f"{module.name}: chain from {in_bit} forks at net {net} ({names})")
        kind, where, stop_inversions = stops[0]
        inversions += stop_inversions
        if kind == "port":
            return Segment(where, flops, inversions, steps)
        if kind == "flop":
            master, name = where
            if name in visited:
                raise ChainBreak(f"{module.name}: chain from {in_bit} returns to {name}")
            visited.add(name)
            flops.append(name)
            steps.append(name)
            inversions += 1
            net = connections.outputs.get((name, "QN"))
            if net is None:
                raise ChainBreak(f"{module.name}: {name} has no QN connection")
        else:
            master, name, pin = where
            inner = trace_segment(modules[master], pin, modules, cache)
            flops.extend(f"{name}/{flop}" for flop in inner.flops)
            inner_chain = modules[master].port_bits("scan_in")[::-1].index(pin)
            steps.append((name, inner_chain, len(inner.flops)))
            inversions += inner.inversions
            net = connections.pin_net(name, inner.out_port, modules)
            if net is None:
                raise ChainBreak(f"{module.name}: {name}.{inner.out_port} is unconnected")


def clock_input(module, net, modules):
    """Input port bit of a module that drives a net through buffers, inverters and clock gates."""
    connections = connectivity(module, modules)
    if net in connections.clock_ports:
        return connections.clock_ports[net]
    start = net
    for _ in range(1000):
        for bit in connections.port_of.get(net, []):
            if module.ports[bit.split("[")[0]][0] == "input":
                connections.clock_ports[start] = bit
                return bit
        driver = None
        for master, name, pin in connections.pins.get(net, []):
            kind = cell_kind(master)
            if kind in ("buffer", "inverter") and pin == "Y":
                driver = (name, "A")
            elif kind == "clock_gate" and pin == "GCLK":
                driver = (name, "CLK")
        if driver is None:
            raise ChainBreak(f"{module.name}: clock net {start} is driven by neither an input, "
                             f"a buffer nor a clock gate (at net {net})")
        net = connections.pin_net(*driver, modules)
        if net is None:
            raise ChainBreak(f"{module.name}: {driver[0]}.{driver[1]} is unconnected")
    raise ChainBreak(f"{module.name}: clock net {start} does not reach an input")


def clock_port(top, flop_path, modules):
    """Top input that clocks a flop given by its instance path."""
    *names, flop = flop_path.split("/")
    levels = [top]
    for name in names:
        levels.append(modules[connectivity(levels[-1], modules).instances[name][0]])
    net = connectivity(levels[-1], modules).pin_net(flop, "CLK", modules)
    if net is None:
        raise ChainBreak(f"{flop_path} has no clock")
    while True:
        module = levels.pop()
        port = clock_input(module, net, modules)
        if not levels:
            return port
        net = connectivity(levels[-1], modules).pin_net(names.pop(), port, modules)
        if net is None:
            raise ChainBreak(f"{flop_path}: clock pin {port} is unconnected")


def count_scan_flops(module, modules):
    total = 0
    for master, name, pins in module.instances:
        if cell_kind(master) == "scan_flop":
            total += 1
        elif master in modules:
            total += count_scan_flops(modules[master], modules)
    return total


# Chain description for the hand-off

DESCRIPTION_FILES = ("scan_chains.csv", "scan_chains_order.txt")


def write_description(top, traced, out_dir):
    enable = SHIFT_ENABLE if SHIFT_ENABLE in top.ports else ""
    held = " ".join(f"{port}=1" for port in HELD_HIGH
                    if port != SHIFT_ENABLE and port in top.ports)
    scan_inputs = top.port_bits("scan_in")[::-1]
    with open(out_dir / "scan_chains.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "flops", "own_flops",
                         "instance_flops", "shift_enable", "shift_enable_value", "held"])
        for chain, (segment, clocks) in enumerate(traced):
            passes = [step for step in segment.steps if isinstance(step, tuple)]
            own = len(segment.flops) - sum(count for _, _, count in passes)
            writer.writerow([chain, scan_inputs[chain], segment.out_port, " ".join(sorted(clocks)),
                             len(segment.flops), own,
                             " ".join(f"{name}={count}" for name, _, count in passes),
                             enable, 1 if enable else "", held])

    with open(out_dir / "scan_chains_order.txt", "w") as stream:
        for chain, (segment, clocks) in enumerate(traced):
            stream.write(f"chain {chain} {scan_inputs[chain]} {segment.out_port} "
                         f"clock {' '.join(sorted(clocks))} flops {len(segment.flops)}\n")
            for step in segment.steps:
                if isinstance(step, tuple):
                    name, inner_chain, count = step
                    stream.write(f"  {name} chain {inner_chain} ({count} flops)\n")
                else:
                    stream.write(f"  {step}\n")
            stream.write("\n")


# Simulation models

def write_cell_models(masters, out_dir, log):
    """Cell functions from the slow-corner Liberty; yosys leaves out the clock gates."""
    library_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = []
    for family in LIBERTY_FAMILIES:
        for threshold in VOLTAGE_THRESHOLDS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {family} {threshold} slow-corner Liberty in {library_dir}")
            libraries.append(found[0])
    models = out_dir / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}\n"
    (out_dir / "cells.ys").write_text(script)
    run([tool("yosys"), "-q", "-l", str(out_dir / "cells.log"), "-s", str(out_dir / "cells.ys")],
        log, timeout=600)
    defined = set(re.findall(r"^module (\S+)\(", models.read_text(), re.MULTILINE))

    # Clock gate: latch open while CLK is low, enable is ENA or SE
    gates = sorted(master for master in masters if cell_kind(master) == "clock_gate")
    text = []
    for gate in gates:
        text.append(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                    f"  reg enable_latched;\n"
                    f"  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                    f"  assign GCLK = CLK & enable_latched;\n"
                    f"endmodule\n")
    (out_dir / "clock_gates.sv").write_text("".join(text))
    defined.update(gates)
    return [models, out_dir / "clock_gates.sv"], defined


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise NetlistError(f"{name} is not on PATH")
    return path


def run(command, log, timeout):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{Path(command[0]).name} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        raise NetlistError(f"{Path(command[0]).name} failed with status {result.returncode}, "
                           f"log {log}")


def write_bench(top, width, clocks, cycles, out_dir):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  logic shift_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in_bits = '0;",
        f"  logic [{width - 1}:0] scan_out_bits;",
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port in top.port_order:
        direction, msb, lsb = top.ports[port]
        if port == "scan_in":
            value = "scan_in_bits"
        elif port == "scan_out":
            value = "scan_out_bits"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "shift_clk"
        elif port in HELD_HIGH:
            value = "'1" if msb is not None else "1'b1"
        else:
            value = "'0" if msb is not None else "1'b0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    half = SHIFT_PERIOD_NS // 2
    lines += [
        "  );",
        "",
        "  // Inputs change after the falling edge, outputs are sampled before the rising edge",
        "  initial begin",
        "    string stimulus_file;",
        "    string response_file;",
        "    int response;",
        "    if (!$value$plusargs(\"stimulus=%s\", stimulus_file) ||",
        "        !$value$plusargs(\"response=%s\", response_file)) begin",
        "      $fatal(1, \"missing +stimulus= or +response=\");",
        "    end",
        "    $readmemb(stimulus_file, stimulus);",
        "    response = $fopen(response_file, \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in_bits = stimulus[cycle];",
        f"      #{half - 1};",
        "      $fwrite(response, \"%b\\n\", scan_out_bits);",
        "      #1 shift_clk = 1'b1;",
        f"      #{half} shift_clk = 1'b0;",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = out_dir / "bench.sv"
    path.write_text("\n".join(lines))
    return path


def stimulus(lengths, seed):
    """Per chain: zeros, ones, then a pseudo-random pattern, each one chain length or longer."""
    longest = max(length for length in lengths if length is not None)
    flush = longest + 16
    pattern = longest * 2 + 64
    generator = random.Random(seed)
    columns = []
    for _ in lengths:
        column = [0] * flush + [1] * flush
        column += [generator.getrandbits(1) for _ in range(pattern)]
        columns.append(column)
    return columns, flush


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="top netlist first, then netlists of the modules it instantiates")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run")
    parser.add_argument("--macros", type=Path, default=PROJECT / "sim/macros",
                        help="folder of SRAM simulation models")
    parser.add_argument("--jobs", type=int, default=4, help="parallel C++ compiles, 1 to 4")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in DESCRIPTION_FILES:
        (arguments.out / name).unlink(missing_ok=True)
    log = arguments.out / "scan_shift.log"
    log.write_text("")
    report_lines = []

    def say(line=""):
        print(line, flush=True)
        report_lines.append(line)

    started = time.time()
    faults = []
    mismatched = 0
    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlists[0]}")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out"):
            if port not in top.ports:
                raise NetlistError(f"{top.name} has no port {port}")
        scan_inputs = top.port_bits("scan_in")
        say(f"Scan shift of {top.name}: {len(scan_inputs)} chains, netlists "
            + " ".join(str(path) for path in arguments.netlists))

        # Chains from the netlist
        cache = {}
        traced = []
        chained = set()
        for chain, in_bit in enumerate(reversed(scan_inputs)):
            try:
                segment = trace_segment(top, in_bit, modules, cache)
                expected = f"scan_out[{chain}]" if top.ports["scan_out"][1] is not None else "scan_out"
                if segment.out_port != expected:
                    raise ChainBreak(f"chain from {in_bit} ends on {segment.out_port}, "
                                     f"not on {expected}")
                if not segment.flops:
                    raise ChainBreak(f"chain from {in_bit} holds no flops")
                clocks = {clock_port(top, flop, modules) for flop in segment.flops}
                traced.append((segment, clocks))
                chained.update(segment.flops)
            except ChainBreak as fault:
                traced.append((None, set()))
                faults.append(f"chain {chain}: {fault}")
        unchained = count_scan_flops(top, modules) - len(chained)
        if unchained:
            faults.append(f"{unchained} scan flops are on no complete chain")

        with open(arguments.out / "chains.txt", "w") as stream:
            for chain, (segment, clocks) in enumerate(traced):
                if segment is not None:
                    stream.write(f"chain {chain} {segment.out_port} clock {' '.join(sorted(clocks))}\n")
                    stream.writelines(f"  {flop}\n" for flop in segment.flops)
        if not faults:
            write_description(top, traced, arguments.out)

        # Stimulus and prediction: the output repeats the input a chain length later,
        # inverted when the chain inverts an odd number of times
        lengths = [len(segment.flops) if segment else None for segment, _ in traced]
        if all(length is None for length in lengths):
            raise NetlistError("no chain could be traced")
        columns, flush = stimulus(lengths, arguments.seed)
        cycles = len(columns[0])
        width = len(columns)
        with open(arguments.out / "stimulus.txt", "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(columns[chain][cycle])
                                     for chain in reversed(range(width))) + "\n")

        # Build and run
        masters = set()
        for module in modules.values():
            masters.update(master for master, _, _ in module.instances)
        sources, defined = write_cell_models(masters, arguments.out, log)
        # SRAMs from the project's models; physical-only cells left in a netlist get empty stubs
        macro_sources = []
        stubs = []
        for master in sorted(masters - defined - set(modules)):
            model = arguments.macros / f"{master}.sv"
            if model.is_file():
                macro_sources.append(model)
            elif all(not pins for module in modules.values()
                     for cell, _, pins in module.instances if cell == master):
                stubs.append(f"module {master};\nendmodule\n")
            else:
                raise NetlistError(f"no simulation model for {master} (looked for {model})")
        (arguments.out / "stubs.sv").write_text("".join(stubs))
        macro_sources.append(arguments.out / "stubs.sv")
        clocks = set().union(*(clock_set for _, clock_set in traced))
        bench = write_bench(top, width, clocks, cycles, arguments.out)
        object_dir = arguments.out / "obj"
        if object_dir.exists():
            shutil.rmtree(object_dir)
        compile_start = time.time()
        # The model runs for seconds and takes minutes to build, so we build it for speed: no DFG
        # optimizer, no C++ optimization and one thread (mtask partitioning more than doubles
        # Verilator's own time on the top).
        run([tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps", "-fno-dfg",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
             "--top-module", "scan_shift_bench", "--Mdir", str(object_dir),
             "-j", str(arguments.jobs), "--threads", "1",
             "-o", "scan_shift_bench",
             *map(str, sources), *map(str, macro_sources),
             *map(str, arguments.netlists), str(bench)], log, timeout=COMPILE_TIMEOUT)
        compile_seconds = time.time() - compile_start
        response_path = arguments.out / "response.txt"
        run_start = time.time()
        run([str(object_dir / "scan_shift_bench"),
             f"+stimulus={arguments.out / 'stimulus.txt'}", f"+response={response_path}"],
            log, timeout=RUN_TIMEOUT)
        run_seconds = time.time() - run_start

        responses = response_path.read_text().split()
        if len(responses) != cycles or any(len(word) != width for word in responses):
            raise NetlistError(f"{response_path}: expected {cycles} lines of {width} bits")

        # Compare
        say(f"Shift clock {SHIFT_PERIOD_NS} ns on {' '.join(sorted(clocks))}, {cycles} cycles: "
            f"{flush} of zeros, {flush} of ones, {cycles - 2 * flush} of a pattern (seed {arguments.seed})")
        say(f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  {'compared':>8}  {'mismatches':>10}  first")
        for chain, (segment, _) in enumerate(traced):
            if segment is None:
                say(f"{chain:>5}  {'-':>6}  {'-':>10}  {'-':>8}  {'-':>10}  not traced")
                continue
            length = len(segment.flops)
            invert = segment.inversions % 2
            bit = width - 1 - chain
            misses = 0
            first = None
            for cycle in range(length, cycles):
                expected = columns[chain][cycle - length] ^ invert
                observed = responses[cycle][bit]
                if observed != str(expected):
                    misses += 1
                    if first is None:
                        first = f"cycle {cycle}: {observed}, expected {expected}"
            mismatched += misses > 0
            say(f"{chain:>5}  {length:>6}  {segment.inversions:>10}  {cycles - length:>8}  "
                f"{misses:>10}  {first or ''}")
        say(f"Verilator build {compile_seconds:.0f} s, run {run_seconds:.0f} s, "
            f"total {time.time() - started:.0f} s")
    except (NetlistError, ChainBreak, OSError) as error:
        faults.append(str(error))

    for fault in faults:
        say(f"FAIL {fault}")
    if mismatched:
        say(f"FAIL {mismatched} chains shift other values than their structure predicts")
    verdict = not faults and not mismatched
    say("PASS" if verdict else "FAIL scan shift")
    (arguments.out / "report.txt").write_text("\n".join(report_lines) + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
