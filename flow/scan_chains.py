#!/usr/bin/env python3
"""Trace the scan chains of a stitched ASAP7 netlist and hold them to the scan rules."""

import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CELL_KINDS = [
    ("scan", re.compile(r"SDF[HL]x")),
    ("sequential", re.compile(r"(DFF|DHL|DLL)")),
    ("clock_gate", re.compile(r"ICGx")),
    ("buffer", re.compile(r"(BUFx|HB\dx)")),
    ("inverter", re.compile(r"(INVx|CKINVDCx)")),
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SHOWN_PER_GROUP = 20
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class NetlistError(Exception):
    pass


class TraceError(Exception):
    def __init__(self, message, stop=None):
        super().__init__(message)
        self.stop = stop


def cell_kind(cell):
    if not CELL_SUFFIX.search(cell):
        return None
    for kind, pattern in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


# netlist reading

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Module:
    name: str
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'more text'}, found {token!r} "
                               f"at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a number, found {token!r}")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name_of(self.take()))
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            direction = None
            bounds = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    bounds = None
                elif token == "[":
                    self.position -= 1
                    bounds = self.range()
                elif token != "," and token not in DECLARATIONS and token not in ("signed", "unsigned"):
                    name = self.name_of(token)
                    if direction:
                        module.directions[name] = direction
                    if bounds:
                        module.ranges[name] = bounds
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                value = self.expression(module)
                self.take(";")
                if len(target) != len(value):
                    raise NetlistError(f"{self.source}: assign of {len(value)} bits to {len(target)}")
                module.assigns.extend(zip(target, value))
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, module):
        kind = self.take()
        while self.peek() in DECLARATIONS or self.peek() in ("signed", "unsigned"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.name_of(self.take())
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if kind in ("supply0", "supply1"):
                module.assigns.append(((name, None), ("const", "0" if kind == "supply0" else "1")))
            if self.peek() == "=":
                self.take()
                value = self.expression(module)
                module.assigns.extend(zip(module.port_bits(name), value))
            if self.peek() == ";":
                self.take()
                return
            self.take(",")

    def instance(self, module):
        cell = self.name_of(self.take())
        if self.peek() == "#":
            self.skip_group()
        name = self.name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError(f"{self.source}: instance {name} of {cell} connects pins by order")
            self.take(".")
            pin = self.name_of(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, cell, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.number()
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            self.position -= 1
            self.take("{")
            return self.concatenation(module)
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return [("const", bit) for bit in format(int(token), "032b")]
        name = self.name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.port_bits(name)

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.peek() == "}":
                self.take("}")
                return bits
            self.take(",")


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("x" * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        text = "".join("x" * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b") if digits.isdigit() else "x"
    text = text.rjust(width, "0")[-width:]
    return [("const", bit) for bit in text]


def read_netlist(path):
    return Parser(Path(path).read_text(), path).modules()


# connectivity of one module

class Design:
    def __init__(self, module, block_modules):
        self.module = module
        self.block_modules = block_modules
        self.instances = {inst.name: inst for inst in module.instances}
        self.drivers = {}
        self.alias = {}
        for target, value in module.assigns:
            self.alias[target] = value
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for position, bit in enumerate(bits):
                    if bit[0] == "const":
                        continue
                    if self.is_output(inst, pin):
                        self.drivers.setdefault(bit, []).append((inst, pin, position))

    def is_output(self, inst, pin):
        if inst.cell in self.block_modules:
            return self.block_modules[inst.cell].directions.get(pin) == "output"
        if cell_kind(inst.cell) is not None:
            return pin in OUTPUT_PINS
        # macros such as the SRAMs name their outputs so
        return "out" in pin.lower()

    def pin_bit(self, inst, pin, position=0):
        bits = inst.pins.get(pin)
        if not bits:
            raise TraceError(f"{inst.cell} {inst.name} has no net on pin {pin}")
        return bits[position]

    def block_pin_name(self, inst, pin, position):
        return self.block_modules[inst.cell].port_bits(pin)[position]

    def driver(self, bit):
        """what drives a net: ('port', bit), ('const', value), ('cell', inst, pin, position) or a reason"""
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        if bit[0] == "const":
            return ("const", bit[1])
        name = bit[0]
        if self.module.directions.get(name) == "input":
            return ("port", bit)
        drivers = self.drivers.get(bit, [])
        if len(drivers) == 1:
            return ("cell",) + drivers[0]
        if not drivers:
            return ("none", bit)
        return ("multiple", bit)


def bit_name(bit):
    if bit[0] == "const":
        return f"constant {bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# tracing

@dataclass
class Segment:
    start: tuple
    flops: list
    inversions: int


class Tracer:
    def __init__(self, top, blocks, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.blocks = {name: Design(module, blocks) for name, module in blocks.items()}
        self.top = Design(top, blocks)
        self.segments = {}
        self.clocks = {}
        self.enables = {}

    def trace_chain(self, design, bit):
        """follow SI back from a scan output to an input port; flops are listed from the output end"""
        key = (design.module.name, bit)
        if key in self.segments:
            return self.segments[key]
        flops = []
        inversions = 0
        seen = set()
        current = bit
        while True:
            if current in seen:
                raise TraceError(f"the chain closes on itself at net {bit_name(current)}")
            seen.add(current)
            found = design.driver(current)
            if found[0] == "port":
                segment = Segment(found[1], flops, inversions)
                self.segments[key] = segment
                return segment
            if found[0] != "cell":
                reason = {"const": "a constant", "none": "an undriven net", "multiple": "a net with several drivers"}
                raise TraceError(f"the chain reaches {reason[found[0]]} ({bit_name(current)})"
                                 + self.last_flop(flops))
            _, inst, pin, position = found
            kind = cell_kind(inst.cell)
            if inst.cell in self.blocks:
                inner = self.blocks[inst.cell]
                exit_bit = design.block_pin_name(inst, pin, position)
                if exit_bit[0] != self.scan_out:
                    raise TraceError(f"the chain leaves {inst.cell} {inst.name} through pin {bit_name(exit_bit)}"
                                     + self.last_flop(flops))
                try:
                    segment = self.trace_chain(inner, exit_bit)
                except TraceError as error:
                    stop = ((inst.name,) + error.stop[0], error.stop[1]) if error.stop else None
                    raise TraceError(f"inside {inst.name} from {bit_name(exit_bit)}: {error}", stop) from None
                if segment.start != (self.scan_in, exit_bit[1]):
                    raise TraceError(f"{inst.name} {bit_name(exit_bit)} comes from its pin {bit_name(segment.start)}")
                for path, flop in segment.flops:
                    flops.append(((inst.name,) + path, flop))
                inversions += segment.inversions
                port, index = segment.start
                position = inner.module.port_bits(port).index((port, index))
                current = design.pin_bit(inst, port, position)
            elif kind == "buffer":
                current = design.pin_bit(inst, "A")
            elif kind == "inverter":
                inversions += 1
                current = design.pin_bit(inst, "A")
            elif kind == "scan" and pin == "QN":
                flops.append(((), inst.name))
                inversions += 1
                current = design.pin_bit(inst, "SI")
            else:
                raise TraceError(f"the chain reaches pin {pin} of {inst.cell} {inst.name}"
                                 + self.last_flop(flops), ((), inst.name))

    @staticmethod
    def last_flop(flops):
        if not flops:
            return ""
        path, name = flops[-1]
        return f", behind {'/'.join(path + (name,))}"

    def trace_source(self, design, bit, through_gates, cache):
        """follow a clock or enable net back through buffers (and gates) to an input port"""
        key = (design.module.name, bit)
        if key in cache:
            return cache[key]
        inversions = 0
        current = bit
        for _ in range(256):
            found = design.driver(current)
            if found[0] == "port":
                result = (found[1], inversions % 2)
                cache[key] = result
                return result
            if found[0] != "cell":
                raise TraceError(f"net {bit_name(current)} reaches no port")
            _, inst, pin, _ = found
            kind = cell_kind(inst.cell)
            if kind == "buffer":
                current = design.pin_bit(inst, "A")
            elif kind == "inverter":
                inversions += 1
                current = design.pin_bit(inst, "A")
            elif kind == "clock_gate" and through_gates:
                current = design.pin_bit(inst, "CLK")
            else:
                raise TraceError(f"net {bit_name(bit)} passes {inst.cell} {inst.name}")
        raise TraceError(f"net {bit_name(bit)} passes more than 256 cells")

    def resolve(self, path, bit, through_gates, cache):
        """the top port behind a net of the block at the end of path"""
        designs = [self.top]
        insts = []
        for name in path:
            inst = designs[-1].instances[name]
            insts.append(inst)
            designs.append(self.blocks[inst.cell])
        inversions = 0
        for level in range(len(path), -1, -1):
            design = designs[level]
            (port, index), inverted = self.trace_source(design, bit, through_gates, cache)
            inversions += inverted
            if level == 0:
                return bit_name((port, index)), inversions % 2
            inst = insts[level - 1]
            position = design.module.port_bits(port).index((port, index))
            bit = designs[level - 1].pin_bit(inst, port, position)

    def flop_instance(self, path, name):
        design = self.top
        for inst_name in path:
            design = self.blocks[design.instances[inst_name].cell]
        return design, design.instances[name]

    def clock_of(self, path, name):
        design, inst = self.flop_instance(path, name)
        port, inverted = self.resolve(path, design.pin_bit(inst, "CLK"), True, self.clocks)
        return port + (" inverted" if inverted else "")


# synchronizers named by the RTL hierarchy

RTL_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\S")


def read_rtl(paths):
    bodies = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        text = re.sub(r'"[^"\n]*"', '""', text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = RTL_TOKEN.findall(match.group(2))
    return bodies


def rtl_instances(bodies, module):
    """(generate labels, instance name, module, inside a generate loop) of each instance of a known module"""
    tokens = bodies[module]
    scopes = []
    loop_begin = None
    found = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "for" and index + 1 < len(tokens) and tokens[index + 1] == "(":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                if depth == 0:
                    break
                index += 1
            loop_begin = index + 1
        elif token == "begin":
            label = tokens[index + 2] if index + 2 < len(tokens) and tokens[index + 1] == ":" else None
            scopes.append((label, index == loop_begin))
        elif token == "end" and scopes:
            scopes.pop()
        elif token in bodies and index + 2 < len(tokens):
            following = tokens[index + 1]
            if following == "#" or (re.match(r"\w", following) and tokens[index + 2] == "("):
                cursor = index + 1
                if following == "#":
                    depth = 0
                    cursor += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[cursor], 0)
                        cursor += 1
                        if depth == 0:
                            break
                labels = [label for label, _ in scopes if label]
                in_loop = any(loop for _, loop in scopes)
                found.append((labels, tokens[cursor], token, in_loop))
        index += 1
    return found


def synchronizer_paths(bodies, top, sync_modules, stop_modules):
    paths = []

    def walk(module, prefix, looped):
        for labels, name, child, in_loop in rtl_instances(bodies, module):
            path = prefix + labels + [name]
            if child in sync_modules:
                if looped or in_loop:
                    raise NetlistError(f"synchronizer {'.'.join(path)} sits in a generate loop, "
                                       "whose instance names are not followed")
                paths.append(".".join(path))
            elif child not in stop_modules:
                walk(child, path, looped or in_loop)

    if top not in bodies:
        raise NetlistError(f"module {top} is not in the RTL")
    walk(top, [], False)
    return paths


# the rules

@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inversions: int = 0
    clocks: dict = field(default_factory=dict)
    blocks: list = field(default_factory=list)
    error: str = ""


class Checker:
    def __init__(self, args):
        self.args = args
        self.violations = []
        self.counts = {"scan": 0, "chained": 0, "synchronizer": 0, "other_sequential": 0}
        netlists = read_netlist(args.netlist)
        if args.top not in netlists:
            raise NetlistError(f"{args.netlist} holds no module {args.top}")
        blocks = {}
        for path in args.slice_netlist:
            for name, module in read_netlist(path).items():
                blocks[name] = module
        self.tracer = Tracer(netlists[args.top], blocks, args.scan_in, args.scan_out)
        self.syncs = {}
        if args.rtl:
            bodies = read_rtl(args.rtl)
            stop = set(blocks)
            self.syncs[args.top] = synchronizer_paths(bodies, args.top, set(args.sync_module), stop)
            for name in blocks:
                self.syncs[name] = synchronizer_paths(bodies, name, set(args.sync_module), stop)

    def violation(self, text, group=None):
        self.violations.append((group or text, text))

    def sync_of(self, module_name, flop_name):
        for path in self.syncs.get(module_name, []):
            for separator in (".", "/"):
                if flop_name.startswith(path + separator):
                    stage = flop_name[len(path) + 1:]
                    return path, stage.startswith(self.args.sync_first_stage)
        return None

    def first_stage(self, path, name):
        design, _ = self.tracer.flop_instance(path, name)
        sync = self.sync_of(design.module.name, name)
        return sync is not None and sync[1]

    def run(self):
        top = self.tracer.top
        scan_in, scan_out = self.args.scan_in, self.args.scan_out
        for port in (scan_in, scan_out):
            if port not in top.module.directions:
                raise NetlistError(f"{self.args.top} has no port {port}")
        inputs = top.module.port_bits(scan_in)
        outputs = top.module.port_bits(scan_out)
        if len(inputs) != len(outputs):
            self.violation(f"{scan_in} has {len(inputs)} bits and {scan_out} {len(outputs)}")
        if self.args.expect_chains is not None and len(outputs) != self.args.expect_chains:
            self.violation(f"{len(outputs)} chains, {self.args.expect_chains} expected")

        chains = []
        for bit in sorted(outputs, key=lambda b: b[1] if b[1] is not None else 0):
            chain = Chain(bit[1] if bit[1] is not None else 0)
            chains.append(chain)
            try:
                segment = self.tracer.trace_chain(top, bit)
            except TraceError as error:
                chain.error = str(error)
                self.violation(f"chain {chain.index}: {error}")
                if error.stop and self.first_stage(*error.stop):
                    stop = "/".join(error.stop[0] + (error.stop[1],))
                    self.violation(f"chain {chain.index} ends on synchronizer first stage {stop}")
                continue
            chain.flops = list(reversed(segment.flops))
            chain.inversions = segment.inversions
            if segment.start != (scan_in, bit[1]):
                self.violation(f"chain {chain.index} starts at {bit_name(segment.start)}, "
                               f"not at {bit_name((scan_in, bit[1]))}")
            if not chain.flops:
                self.violation(f"chain {chain.index} holds no flops")
            self.check_chain(chain)

        self.check_membership(chains)
        self.check_enables()
        return chains

    def check_chain(self, chain):
        for path, name in chain.flops:
            if path and path[0] not in chain.blocks:
                chain.blocks.append(path[0])
            try:
                clock = self.tracer.clock_of(path, name)
            except TraceError as error:
                clock = "unknown"
                self.violation(f"chain {chain.index}: clock of {'/'.join(path + (name,))}: {error}")
            chain.clocks[clock] = chain.clocks.get(clock, 0) + 1
        if len(chain.clocks) > 1:
            mix = ", ".join(f"{count} on {clock}" for clock, count in sorted(chain.clocks.items()))
            self.violation(f"chain {chain.index} mixes clock domains: {mix}")
        for position, (path, name) in enumerate(chain.flops):
            design, _ = self.tracer.flop_instance(path, name)
            sync = self.sync_of(design.module.name, name)
            if sync is None:
                continue
            full = "/".join(path + (name,))
            if position == len(chain.flops) - 1 and sync[1]:
                self.violation(f"chain {chain.index} ends on synchronizer first stage {full}")
            else:
                self.violation(f"chain {chain.index} passes synchronizer flop {full}")

    def designs_in_use(self):
        yield (), self.tracer.top
        for inst in self.tracer.top.module.instances:
            if inst.cell in self.tracer.blocks:
                yield (inst.name,), self.tracer.blocks[inst.cell]

    def check_membership(self, chains):
        place = {}
        for chain in chains:
            for path, name in chain.flops:
                place.setdefault((path, name), []).append(chain.index)
        for path, design in self.designs_in_use():
            module_name = design.module.name
            paths = self.syncs.get(module_name, [])
            used = set()
            for inst in design.module.instances:
                kind = cell_kind(inst.cell)
                full = "/".join(path + (inst.name,))
                sync = self.sync_of(module_name, inst.name)
                if sync:
                    used.add(sync[0])
                if kind == "sequential":
                    self.counts["other_sequential"] += 1
                    if not sync:
                        self.violation(f"{inst.cell} {full} is not a scan flop", "plain")
                    continue
                if kind != "scan":
                    continue
                self.counts["scan"] += 1
                on = place.get((path, inst.name), [])
                if sync:
                    self.counts["synchronizer"] += 1
                    if not self.same_source(design, inst, "SI", "D"):
                        self.violation(f"synchronizer flop {full} has SI apart from its D net")
                    continue
                self.counts["chained"] += len(on)
                if not on:
                    self.violation(f"scan flop {full} is on no chain", "unchained")
                elif len(on) > 1:
                    self.violation(f"scan flop {full} is on chains {', '.join(map(str, on))}")
            for missing in sorted(set(paths) - used):
                self.violation(f"synchronizer {'/'.join(path + (missing,))} of the RTL has no cell "
                               f"in the netlist of {module_name}")

    def same_source(self, design, inst, first, second):
        roots = []
        for pin in (first, second):
            if not inst.pins.get(pin):
                return False
            bit = inst.pins[pin][0]
            for _ in range(64):
                found = design.driver(bit)
                if found[0] == "cell" and cell_kind(found[1].cell) == "buffer":
                    bit = design.pin_bit(found[1], "A")
                else:
                    break
            roots.append(bit)
        return roots[0] == roots[1]

    def check_enables(self):
        enable = self.args.scan_enable
        wrong = {}
        for path, design in self.designs_in_use():
            for inst in design.module.instances:
                if cell_kind(inst.cell) not in ("scan", "clock_gate"):
                    continue
                full = "/".join(path + (inst.name,))
                try:
                    source = self.tracer.resolve(path, design.pin_bit(inst, "SE"), False, self.tracer.enables)
                except TraceError as error:
                    source = (str(error), 0)
                if source != (enable, 0):
                    label = source[0] + (" inverted" if source[1] else "")
                    wrong.setdefault(label, []).append(full)
        for source, names in sorted(wrong.items()):
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            self.violation(f"SE of {len(names)} cells is not {enable}: {source} ({shown})")


# output

def describe(chain):
    if chain.error:
        return f"{chain.index:5d}  broken: {chain.error}"
    own = sum(1 for path, _ in chain.flops if not path)
    parity = "odd" if chain.inversions % 2 else "even"
    clock = ", ".join(sorted(chain.clocks)) or "none"
    through = ""
    if chain.blocks:
        through = "  through " + ", ".join(chain.blocks)
    return f"{chain.index:5d}  {len(chain.flops):6d}  {own:6d}  {parity:6s}  {clock}{through}"


def write_table(path, chains):
    lines = []
    for chain in chains:
        value = (len(chain.flops) & 0x7FFFFFFF) | ((chain.inversions % 2) << 31)
        lines.append(f"{value:08x} // chain {chain.index}: {len(chain.flops)} flops, "
                     f"{'odd' if chain.inversions % 2 else 'even'} inversions")
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--top", required=True, help="module of the netlist to check")
    parser.add_argument("--slice-netlist", action="append", default=[],
                        help="netlist of a hardened block instantiated in the top (repeatable)")
    parser.add_argument("--expect-chains", type=int, help="number of chains the level must have")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files that name the synchronizers")
    parser.add_argument("--sync-module", action="append", default=None,
                        help="synchronizer module (default dsv_sync and dsv_reset_sync)")
    parser.add_argument("--sync-first-stage", default="first_stage", help="register of a synchronizer's first stage")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", help="write each chain's length and inversion parity for the shift bench")
    parser.add_argument("--json", help="write the chain report as JSON")
    args = parser.parse_args(argv)
    args.sync_module = args.sync_module or ["dsv_sync", "dsv_reset_sync"]

    try:
        checker = Checker(args)
        chains = checker.run()
    except (NetlistError, TraceError, OSError) as error:
        print(f"scan chains: cannot check {args.netlist}: {error}")
        return 2

    print(f"scan chains of {args.top} in {args.netlist}: {len(chains)}"
          + (f" (expected {args.expect_chains})" if args.expect_chains is not None else ""))
    print("chain  length     own  parity  clock")
    for chain in chains:
        print(describe(chain))
    counts = checker.counts
    print(f"scan flops {counts['scan']}, on chains {counts['chained']}, synchronizer flops off the chains "
          f"{counts['synchronizer']}, other sequential cells {counts['other_sequential']}")
    if not args.rtl:
        print("note: no RTL given, so no flop is known as a synchronizer's")

    if args.table:
        write_table(args.table, chains)
    if args.json:
        Path(args.json).write_text(json.dumps({
            "netlist": args.netlist, "top": args.top,
            "chains": [{"index": c.index, "length": len(c.flops), "inversions": c.inversions,
                        "clocks": c.clocks, "blocks": c.blocks, "error": c.error,
                        "flops": ["/".join(p + (n,)) for p, n in c.flops]} for c in chains],
            "counts": counts, "violations": [text for _, text in checker.violations]}, indent=1) + "\n")

    shown = {}
    for group, text in checker.violations:
        shown[group] = shown.get(group, 0) + 1
        if shown[group] <= SHOWN_PER_GROUP:
            print(f"violation: {text}")
    for group, count in shown.items():
        if count > SHOWN_PER_GROUP:
            print(f"violation: {count - SHOWN_PER_GROUP} more like the above ({group})")
    if checker.violations:
        print(f"SCAN CHAINS FAIL: {len(checker.violations)} violation{'' if len(checker.violations) == 1 else 's'}")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
