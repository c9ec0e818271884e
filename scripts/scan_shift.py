#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import traceback

PERIOD = 40
MARGIN = 100
SETTLE = 10000
CLOCK_PORTS = ("clk", "ring_clk")
HIGH_PORTS = ("rst_n", "ring_rst_n", "test_mode", "scan_en")
BEAM_INSTANCES = ("u_beam0", "u_beam1", "u_beam2", "u_beam3")


class Failure(Exception):
    pass


# netlist reader

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=#`])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: cannot parse {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


def constant_bits(literal):
    size, _, value = literal.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        if any(c in "xXzZ?" for c in digits):
            raise Failure(f"constant {literal} is not supported")
        digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + d.lower() for d in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise Failure(f"{self.path}: expected {expected or 'a token'} near token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def identifier(self):
        kind, text = self.peek()
        if kind not in ("name", "escaped"):
            raise Failure(f"{self.path}: expected a name near token {self.position}, found {text!r}")
        self.position += 1
        return text[1:] if kind == "escaped" else text

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "`":
                raise Failure(f"{self.path}: compiler directives are not supported in a netlist")
            if self.peek()[1] != "module":
                self.take()
                continue
            self.take("module")
            module = Module(self.identifier())
            self.header(module)
            self.body(module)
            found[module.name] = module
        return found

    def header(self, module):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                    continue
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword, ansi=False):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.direction[name] = keyword
                if ansi:
                    module.ports.append(name)
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not ansi:
            self.take(";")

    def body(self, module):
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, self.take())
            elif word in ("supply0", "supply1", "tri", "parameter", "localparam"):
                self.skip_statement()
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.aliases.extend(zip(left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                bits, bus = [], False
            else:
                bus = self.peek()[1] == "{"
                bits = self.expression(module)
                bus = bus or len(bits) > 1
            self.take(")")
            pins[pin] = (bits, bus)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise Failure(f"{self.path}: instance {name} appears twice in {module.name}")
        module.instances[name] = (master, pins)

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            if "'" not in text:
                raise Failure(f"{self.path}: bare number {text} in a connection")
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# cell library

class Cell:
    def __init__(self, outputs, inputs, sequential, inverting):
        self.outputs = outputs
        self.inputs = inputs
        self.sequential = sequential
        self.inverting = inverting

    @property
    def scan_flop(self):
        return self.sequential and "SCD" in self.inputs and "SCE" in self.inputs

    @property
    def transparent(self):
        return not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1


POWER = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def read_cell_models(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M)) - POWER
        inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M)) - POWER
        sequential = "udp_dff" in body or "udp_dlatch" in body
        # the kit names inverted outputs Y and plain ones X
        inverting = outputs == {"Y"}
        previous = cells.get(name)
        if previous:
            outputs |= previous.outputs
            inputs |= previous.inputs
            sequential |= previous.sequential
        cells[name] = Cell(outputs, inputs, sequential, inverting)
    if not cells:
        raise Failure(f"no cell models found in {path}")
    return cells


def macro_cell(module):
    outputs = {p for p, d in module.direction.items() if d == "output"}
    inputs = {p for p, d in module.direction.items() if d == "input"}
    return Cell(outputs, inputs, False, False)


# connectivity

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"{module.name}: no model for cell {master} of {name}")
            for pin, (bits, bus) in pins.items():
                for index, net in enumerate(reversed(bits)):
                    key = f"{pin}[{index}]" if bus else pin
                    self.pin_net[(name, key)] = net
                    if pin in cell.outputs:
                        self.driver[net] = (name, key)
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((name, key))
                    else:
                        raise Failure(f"{module.name}: {master} has no pin {pin} ({name})")
        self.alias = {}
        for left, right in module.aliases:
            self.alias.setdefault(right, []).append(left)
            self.driver.setdefault(left, ("assign", right))

    def cell(self, instance):
        return self.cells[self.module.instances[instance][0]]

    def master(self, instance):
        return self.module.instances[instance][0]

    def scan_flops(self):
        return sorted(i for i in self.module.instances if self.cell(i).scan_flop)

    def other_sequential(self):
        return sorted(i for i in self.module.instances
                      if self.cell(i).sequential and not self.cell(i).scan_flop and "dlclkp" not in self.master(i))

    def output_of(self, instance):
        cell = self.cell(instance)
        pin = next(iter(cell.outputs))
        return self.pin_net.get((instance, pin))

    def sinks(self, net, is_chain_sink):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.module.direction.get(current.split("[")[0]) == "output":
                found.append(("port", current, parity))
            for alias in self.alias.get(current, []):
                frontier.append((alias, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cell(instance)
                if is_chain_sink(instance, pin):
                    found.append((instance, pin, parity))
                elif cell.transparent:
                    frontier.append((self.output_of(instance), parity ^ cell.inverting))
        return found

    def root(self, net, through_gates):
        for _ in range(64):
            if net in self.module.direction:
                return net
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.cell(instance)
            if cell.transparent:
                source = next(iter(cell.inputs))
            elif through_gates and "CLK" in cell.inputs:
                source = "CLK"
            else:
                return f"{self.master(instance)} {instance}"
            net = self.pin_net.get((instance, source))
        return "a path deeper than 64 cells"


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.length = 0
        self.parity = 0
        self.end = None
        self.clocks = set()
        self.enables = set()
        self.errors = []


# inner maps each partition instance to its chains and its design
def trace_level(design, width, enable, inner=None):
    inner = inner or {}
    chains = []
    owner = {}

    def is_chain_sink(instance, pin):
        if pin == "SCD" and design.cell(instance).scan_flop:
            return True
        return instance in inner and pin.startswith("scan_in[")

    for bit in range(width):
        chain = Chain(bit)
        chains.append(chain)
        net = f"scan_in[{bit}]"
        while True:
            sinks = design.sinks(net, is_chain_sink)
            if not sinks:
                chain.errors.append(f"net {net} reaches neither a scan input nor a scan_out port")
                break
            if len(sinks) > 1:
                chain.errors.append(f"net {net} branches to {', '.join(s[0] + '/' + s[1] if s[0] != 'port' else s[1] for s in sinks)}")
                break
            instance, pin, parity = sinks[0]
            chain.parity ^= parity
            if instance == "port":
                chain.end = pin
                break
            key = f"{instance}/{pin}" if instance in inner else instance
            if key in owner:
                chain.errors.append(f"{key} is reached again (already on chain {owner[key]})")
                break
            owner[key] = bit
            if instance in inner:
                partition_chains, partition = inner[instance]
                index = int(pin[len("scan_in["):-1])
                segment = partition_chains[index]
                if segment.errors or segment.end is None:
                    chain.errors.append(f"{instance} chain {index} is broken inside the partition")
                    break
                chain.flops.extend(f"{instance}/{flop}" for flop in segment.flops)
                chain.length += segment.length
                chain.parity ^= segment.parity
                out_pin = segment.end
                for inner_roots, roots, through_gates in ((segment.clocks, chain.clocks, True),
                                                          (segment.enables, chain.enables, False)):
                    for root in inner_roots:
                        if root in partition.module.direction:
                            root = design.root(design.pin_net.get((instance, root)), through_gates)
                        roots.add(root)
                net = design.pin_net.get((instance, out_pin))
                if net is None:
                    chain.errors.append(f"{instance}/{out_pin} is unconnected")
                    break
                continue
            chain.flops.append(instance)
            chain.length += 1
            chain.clocks.add(design.root(design.pin_net.get((instance, "CLK")), True))
            chain.enables.add(design.root(design.pin_net.get((instance, "SCE")), False))
            net = design.pin_net.get((instance, "Q"))
            if net is None:
                chain.errors.append(f"{instance}/Q is unconnected")
                break
        if chain.end is not None and chain.end != f"scan_out[{bit}]":
            chain.errors.append(f"scan_in[{bit}] ends at {chain.end}")
        if chain.parity:
            chain.errors.append("the chain inverts the data")
        if chain.enables - {enable}:
            chain.errors.append(f"scan enables come from {', '.join(sorted(chain.enables - {enable}))}")
    return chains


# stimulus and harness

def prbs(count):
    state = 0x7FFFFF
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def harness(module, cycles, width, break_path):
    lines = ["// written by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("    reg clock = 1'b0;")
    lines.append(f"    reg [{width - 1}:0] scan_pattern [0:{cycles - 1}];")
    lines.append(f"    reg [{width - 1}:0] scan_in = {width}'d0;")
    lines.append(f"    wire [{width - 1}:0] scan_out;")
    lines.append("    integer cycle;")
    lines.append("    integer out_file;")
    lines.append("")
    missing = [p for p in ("clk", "test_mode", "scan_en", "scan_in", "scan_out") if p not in module.ports]
    if missing:
        raise Failure(f"{module.name} has no port {', '.join(missing)}")
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        size = len(module.bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port in HIGH_PORTS:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({size}'d0)")
        else:
            raise Failure(f"port {port} of {module.name} has direction {direction}")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join("        " + c for c in connections))
    lines.append("    );")
    lines.append("")
    lines.append("    initial begin")
    lines.append('        $readmemb("stimulus.txt", scan_pattern);')
    lines.append('        out_file = $fopen("scan_out.txt", "w");')
    if break_path:
        lines.append(f"        force {break_path} = 1'b0;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            scan_in = scan_pattern[cycle];")
    lines.append(f"            #{PERIOD // 2 - 1};")
    lines.append('            $fwrite(out_file, "%b\\n", scan_out);')
    lines.append("            #1 clock = 1'b1;")
    lines.append(f"            #{PERIOD // 2} clock = 1'b0;")
    lines.append("        end")
    lines.append("        $fclose(out_file);")
    lines.append('        $display("scan shift done after %0d cycles", cycle);')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# one level

def run(command, log, cwd):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log}: {text.strip().splitlines()[-1] if text.strip() else ''}")
    return seconds, text


def check_level(level, design, chains, netlists, out, break_path, kit):
    width = len(chains)
    longest = max((c.length for c in chains), default=0)
    cycles = longest + MARGIN
    stream = prbs(SETTLE + cycles * width)[SETTLE:]
    patterns = [stream[bit * cycles:(bit + 1) * cycles] for bit in range(width)]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")
    with open(os.path.join(out, "scan_shift_tb.v"), "w") as handle:
        handle.write(harness(design.module, cycles, width, break_path))

    sources = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")] + netlists + ["scan_shift_tb.v"]
    sources = [s if s == "scan_shift_tb.v" else os.path.abspath(s) for s in sources]
    # the kit's flops take UNIT_DELAY on Q while the clock tree has none, so
    # a flop behind a deeper tree cannot sample its neighbour's new value
    compile_seconds, compile_log = run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", "sim.vvp"] + sources,
        os.path.join(out, "compile.log"), out)
    port_warnings = [line for line in compile_log.splitlines() if "warning" in line.lower() and "port" in line.lower()]
    if port_warnings:
        raise Failure(f"iverilog port warnings, see {out}/compile.log: {port_warnings[0]}")
    sim_seconds, sim_log = run(["vvp", "-n", "sim.vvp"], os.path.join(out, "sim.log"), out)
    if f"scan shift done after {cycles} cycles" not in sim_log:
        raise Failure(f"the simulation did not finish, see {out}/sim.log")

    with open(os.path.join(out, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(s) != width for s in samples):
        raise Failure(f"{out}/scan_out.txt has {len(samples)} lines, expected {cycles} of {width} bits")

    results = []
    mismatches = open(os.path.join(out, "mismatches.txt"), "w")
    for chain in chains:
        observed = [samples[cycle][width - 1 - chain.bit] for cycle in range(cycles)]
        expected = patterns[chain.bit]
        window = range(chain.length, cycles)
        compared = [(cycle, str(expected[cycle - chain.length])) for cycle in window]
        rises = sum(1 for a, b in zip(compared, compared[1:]) if a[1] == "0" and b[1] == "1")
        falls = sum(1 for a, b in zip(compared, compared[1:]) if a[1] == "1" and b[1] == "0")
        misses = [cycle for cycle, bit in compared if observed[cycle] != bit]
        note = ""
        if rises == 0 or falls == 0:
            misses = misses or [-1]
            note = "pattern lacks a transition"
        elif misses:
            note = diagnose(observed, expected, cycles)
        for cycle, bit in compared:
            if observed[cycle] != bit:
                mismatches.write(f"scan_out[{chain.bit}] cycle {cycle} expected {bit} observed {observed[cycle]}\n")
        results.append((chain, len(compared), misses, note, rises, falls))
    mismatches.close()
    return results, compile_seconds, sim_seconds, cycles


def diagnose(observed, expected, cycles):
    for latency in range(cycles - 16):
        if all(observed[c] == str(expected[c - latency]) for c in range(latency, cycles)):
            return f"shifts with a latency of {latency} cycles"
    values = set(observed[cycles // 2:])
    if len(values) == 1:
        return f"scan_out stays at {values.pop()}"
    return "no latency reproduces the pattern"


def level_report(level, netlist_names, notes, chains, results, scan_total, others, times, out):
    lengths = [c.length for c in chains]
    covered = sum(lengths)
    failures = []
    rows = []
    for chain, compared, misses, note, rises, falls in results:
        state = "ok"
        if chain.errors or misses:
            state = "FAIL"
            failures.append(chain)
        detail = "; ".join(chain.errors + ([f"{len(misses)} of {compared} bits differ, first at cycle {misses[0]}: {note}"] if misses else []))
        rows.append(f"{'scan_in[%d]' % chain.bit:13s} {chain.end or '-':13s} {chain.length:5d}  "
                    f"{'/'.join(sorted(chain.clocks)) or '-':10s} {compared:8d} {rises:5d} {falls:5d}  {state}"
                    + (f"  {detail}" if detail else ""))
    flops_on_chains = [f for c in chains for f in c.flops]
    duplicated = len(flops_on_chains) - len(set(flops_on_chains))
    mixed = [c.bit for c in chains if len(c.clocks) > 1]
    summary = [
        f"level {level}: {', '.join(netlist_names)}",
        f"chains {len(chains)}, length min {min(lengths)} max {max(lengths)}, "
        f"flops covered {covered} of {scan_total} scan flops in the netlist",
        f"sequential cells outside the scan flops (clock gates excluded): {len(others)}"
        + (f" ({', '.join(others[:8])}{' ...' if len(others) > 8 else ''})" if others else ""),
        f"compile {times[0]:.0f} s, simulation {times[1]:.0f} s for {times[2]} shift cycles of {PERIOD} ns",
    ]
    if covered != scan_total:
        summary.append(f"FAIL: {scan_total - covered} scan flops are on no chain")
    if duplicated:
        summary.append(f"FAIL: {duplicated} flops are on two chains")
    if mixed:
        summary.append(f"note: chains {mixed} mix clocks")
    summary.extend(notes)
    ok = not failures and covered == scan_total and not duplicated
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"scan_in[{chain.bit}] {chain.length}\n")
            handle.writelines(f"  {flop}\n" for flop in chain.flops)
    heading = f"{'chain':13s} {'end':13s} {'flops':>5s}  {'clock':10s} {'compared':>8s} {'rises':>5s} {'falls':>5s}  result"
    text = "\n".join(summary + ["", heading] + rows) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text)
    for chain in failures:
        print(f"failing chain scan_in[{chain.bit}]: see {out}/report.txt")
    line = (f"SCAN-SHIFT {'PASS' if ok else 'FAIL'} {level}: {len(chains)} chains, {min(lengths)}-{max(lengths)} flops, "
            f"{covered}/{scan_total} scan flops, {len(failures)} failing chain{'' if len(failures) == 1 else 's'}")
    return ok, line


def netlist_from_odb(odb, out, name):
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, name + ".v")
    script = os.path.join(out, name + "_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{os.path.abspath(target)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.abspath(script)], os.path.join(out, name + "_write.log"), out)
    if not os.path.isfile(target):
        raise Failure(f"openroad wrote no netlist from {odb}")
    return target


def legal_copy(path, out, name):
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+(\S+)\s*\(\.", text, re.M))
    clashes = sorted(nets & instances)
    if not clashes:
        return path, []
    # the flow names some port buffers after their own output net, which
    # verilog forbids, so the simulated copy renames those instances
    for clash in clashes:
        pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)" + re.escape(clash) + r"(\s*\(\.)", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + clash + "_inst" + m.group(2), text)
        if count != 1:
            raise Failure(f"{path}: {clash} is declared as an instance {count} times")
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, name + "_legal.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target, clashes


def resolve_break(text, design, partition):
    if not text:
        return None, None
    parts = text.split("/")
    if len(parts) < 2:
        raise Failure(f"--break {text}: expected INSTANCE/PIN or PARTITION/INSTANCE/PIN")
    pin = parts[-1]
    path = parts[:-1]
    if len(path) == 1 and path[0] in design.module.instances:
        target = design
    elif len(path) == 2 and path[0] in BEAM_INSTANCES and path[0] in design.module.instances and partition:
        target = partition
    else:
        return None, None
    if pin not in target.cell(path[-1]).inputs:
        raise Failure(f"--break {text}: {target.master(path[-1])} has no input {pin}")
    return "dut." + ".".join(verilog_name(p) for p in path) + "." + pin, text


def describe(error):
    if isinstance(error, Failure):
        return str(error)
    traceback.print_exc()
    return f"{type(error).__name__}: {error}"


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the partition and the top")
    parser.add_argument("--beam-netlist", required=True)
    parser.add_argument("--combiner-netlist", required=True)
    parser.add_argument("--models", nargs="*", default=["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                                                       "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"])
    parser.add_argument("--levels", default="beam,combiner")
    parser.add_argument("--break", dest="break_pin", default="",
                        help="hold one input pin at 0, as INSTANCE/PIN or u_beamN/INSTANCE/PIN")
    parser.add_argument("--scan-enable", default="scan_en", help="port that every chain's SCE pins must trace to")
    parser.add_argument("--out", default="build/scan_shift")
    args = parser.parse_args()

    levels = args.levels.split(",")
    lines = {}
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")

    netlists = {}
    origins = {}
    notes = {}

    def prepare(level, path):
        if not os.path.isfile(path):
            raise Failure(f"missing {level} netlist {path}")
        origins[level] = f"{level} from {path}"
        if path.endswith(".odb"):
            path = netlist_from_odb(path, args.out, f"{level}_{os.path.basename(path)[:-4]}")
        stem = os.path.basename(path)[:-2]
        path, clashes = legal_copy(path, args.out, stem if stem.startswith(level) else f"{level}_{stem}")
        if clashes:
            notes[level] = (f"note: {len(clashes)} names in the {level} netlist are both a net and an instance "
                            f"({', '.join(clashes[:4])}{' ...' if len(clashes) > 4 else ''}), "
                            "so the simulated copy adds _inst to those instances")
            print(notes[level])
        netlists[level] = path

    try:
        cells = read_cell_models(os.path.join(kit, "sky130_fd_sc_hd.v"))
        prepare("beam", args.beam_netlist)
        beam_modules = read_netlist(netlists["beam"])
        if "beam" not in beam_modules:
            raise Failure(f"{netlists['beam']} holds no module beam")
        beam = Design(beam_modules["beam"], cells)
        beam_chains = trace_level(beam, len(beam.module.bits("scan_in")), args.scan_enable)
    except Exception as error:
        error = describe(error)
        print(f"error: {error}")
        for level in levels:
            print(f"SCAN-SHIFT FAIL {level}: {error}")
        return 1

    applied = False
    for level in levels:
        start = time.time()
        try:
            if level == "beam":
                design, chains, sources = beam, beam_chains, [netlists["beam"]]
                scan_total = len(beam.scan_flops())
                others = beam.other_sequential()
                partition = None
            elif level == "combiner":
                prepare("combiner", args.combiner_netlist)
                modules = read_netlist(netlists["combiner"])
                if "combiner" not in modules:
                    raise Failure(f"{netlists['combiner']} holds no module combiner")
                library = dict(cells)
                library["beam"] = macro_cell(beam.module)
                for model in args.models:
                    library.update(read_cell_models(model))
                design = Design(modules["combiner"], library)
                partitions = [i for i in design.module.instances if design.master(i) == "beam"]
                if sorted(partitions) != list(BEAM_INSTANCES):
                    raise Failure(f"the top holds partitions {partitions}")
                chains = trace_level(design, len(design.module.bits("scan_in")), args.scan_enable,
                                     {p: (beam_chains, beam) for p in partitions})
                sources = [netlists["beam"], netlists["combiner"]] + args.models
                scan_total = len(design.scan_flops()) + len(partitions) * len(beam.scan_flops())
                others = design.other_sequential() + [f"{p}/{f}" for p in partitions for f in beam.other_sequential()]
                partition = beam
            else:
                raise Failure(f"unknown level {level}")
            force, label = resolve_break(args.break_pin, design, partition)
            if force:
                applied = True
                print(f"{level}: {label} is held at 0")
            out = os.path.join(args.out, level)
            results, compile_seconds, sim_seconds, cycles = check_level(level, design, chains, sources, out, force, kit)
            used = ["beam"] + (["combiner"] if level == "combiner" else [])
            ok, line = level_report(level, [origins[u] for u in used], [notes[u] for u in used if u in notes],
                                    chains, results, scan_total, others, (compile_seconds, sim_seconds, cycles), out)
            lines[level] = (ok, line + f" ({time.time() - start:.0f} s)")
        except Exception as error:
            error = describe(error)
            print(f"error: {error}")
            lines[level] = (False, f"SCAN-SHIFT FAIL {level}: {error}")
    if args.break_pin and not applied:
        for level in levels:
            lines[level] = (False, f"SCAN-SHIFT FAIL {level}: --break {args.break_pin} names no instance pin")

    for level in levels:
        print(lines[level][1])
    return 0 if all(ok for ok, _ in lines.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
