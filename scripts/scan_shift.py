#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
SHIFT_HALF_PERIOD = 20
HCLK_OFFSET = 10
PATTERN_EXTRA = 16
SYNC_FIRST_STAGE = "*_sync.stage1*"
MACRO_PREFIX = "RM_IHPSG13_"

# held in shift mode, every other input is low
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}

ROOT = Path(__file__).resolve().parent.parent


def kit():
    if "PDK_ROOT" not in os.environ:
        sys.exit("scan shift: PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"scan shift: {command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            sys.exit(f"scan shift: {command[0]} is not installed")
    if result.returncode != 0:
        sys.exit(f"scan shift: {command[0]} failed with status {result.returncode}, see {log}")
    return time.monotonic() - start


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.signal_types = {}
        self.clocked_on = None
        self.gating = False
        self.gate_roles = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.gating:
            return "gate"
        if "test_scan_in" in self.signal_types.values():
            return "scan"
        if self.clocked_on:
            return "flop"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "logic"


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
            pin = None
        elif cell:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if key == "direction" and pin:
                    cell.directions[pin] = value
                elif key in ("function", "state_function") and pin:
                    cell.functions[pin] = value
                elif key == "signal_type" and pin:
                    cell.signal_types[pin] = value
                elif key == "clocked_on":
                    cell.clocked_on = value
                elif key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif key.startswith("clock_gate_") and key.endswith("_pin") and pin and value.lower() == "true":
                    cell.gate_roles[key[len("clock_gate_"):-len("_pin")]] = pin
        depth += line.count("{") - line.count("}")
        if cell and depth <= cell_depth:
            cell = None
            pin = None
    return cells


# netlist

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = COMMENT.sub(lambda match: " " * len(match.group()), self.path.read_text())
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.declared = set()
        self.instance_names = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.parse()

    def token(self):
        match = TOKEN.match(self.text, self.position)
        if not match or match.end() == self.position:
            return None, None, self.position
        self.position = match.end()
        escaped, name, number, symbol = match.groups()
        start = match.start(match.lastindex)
        if escaped:
            return "name", escaped[1:], start
        if name:
            return "name", name, start
        if number:
            return "number", number, start
        return "symbol", symbol, start

    def peek(self):
        saved = self.position
        token = self.token()
        self.position = saved
        return token

    def expect(self, value):
        kind, text, start = self.token()
        if text != value:
            self.fail(f"expected '{value}', found '{text}'", start)

    def fail(self, message, offset):
        line = self.text.count("\n", 0, offset) + 1
        sys.exit(f"scan shift: {self.path}:{line}: {message}")

    def parse(self):
        modules = 0
        while True:
            kind, text, start = self.token()
            if kind is None:
                break
            if text != "module":
                self.fail(f"unparsed '{text}'", start)
            modules += 1
            if modules > 1:
                self.fail("more than one module; a flat netlist is expected", start)
            self.parse_module()

    def parse_module(self):
        kind, self.module, start = self.token()
        while self.token()[1] != ";":
            pass
        while True:
            kind, text, start = self.token()
            if kind is None:
                self.fail("missing endmodule", start)
            if text == "endmodule":
                return
            if text in ("input", "output", "inout", "wire"):
                self.parse_declaration(text)
            elif text == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                self.assigns.append((left, right, start))
            elif kind == "name":
                self.parse_instance(text, start)
            else:
                self.fail(f"unparsed '{text}'", start)

    def parse_range(self):
        self.expect("[")
        msb = int(self.token()[1])
        self.expect(":")
        lsb = int(self.token()[1])
        self.expect("]")
        return msb, lsb

    def parse_declaration(self, direction):
        bus = None
        if self.peek()[1] == "[":
            bus = self.parse_range()
        while True:
            kind, name, start = self.token()
            self.declared.add(name)
            if bus:
                self.ranges[name] = bus
            if direction != "wire":
                self.ports[name] = direction
            kind, text, start = self.token()
            if text == ";":
                return
            if text != ",":
                self.fail(f"unparsed '{text}' in a declaration", start)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        kind, text, start = self.token()
        if text == "{":
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.token()
                    return bits
                bits += self.parse_expression()
                kind, text, start = self.token()
                if text == "}":
                    return bits
                if text != ",":
                    self.fail(f"unparsed '{text}' in a concatenation", start)
        if kind == "number":
            value = text.replace(" ", "")
            if "'" not in value:
                return [f"1'b{int(value) & 1}"]
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "name":
            self.fail(f"unparsed '{text}' in an expression", start)
        if self.peek()[1] != "[":
            return self.bits(text)
        self.token()
        first = int(self.token()[1])
        kind, separator, start = self.token()
        if separator == "]":
            return [f"{text}[{first}]"]
        last = int(self.token()[1])
        self.expect("]")
        step = -1 if first >= last else 1
        return [f"{text}[{index}]" for index in range(first, last + step, step)]

    def parse_instance(self, cell, start):
        kind, name, name_offset = self.token()
        if kind != "name":
            self.fail(f"unparsed '{name}' after {cell}", name_offset)
        self.expect("(")
        pins = {}
        spans = {}
        while True:
            kind, text, offset = self.token()
            if text == ")":
                break
            if text == ",":
                continue
            if text != ".":
                self.fail(f"only named connections are read, found '{text}'", offset)
            pin = self.token()[1]
            self.expect("(")
            expression_start = self.peek()[2]
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression()
            expression_end = self.position
            self.expect(")")
            pins[pin] = bits
            spans[pin] = (expression_start, expression_end)
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice", start)
        self.instances[name] = (cell, pins, spans)
        self.instance_names[name] = name_offset


class Design:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        self.drivers = {}
        self.missing = set()
        for left, right, start in netlist.assigns:
            if len(left) != len(right):
                netlist.fail("assign of unequal widths", start)
            for target, source in zip(left, right):
                self.alias[target] = source
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(name):
                    self.drive(bit, ("port", bit, None))
        for name, (cell, pins, spans) in netlist.instances.items():
            if cell in cells:
                directions = cells[cell].directions
            elif cell in macros:
                directions = macros[cell]
            else:
                self.missing.add(cell)
                continue
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drive(bit, ("instance", name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > len(self.alias):
                sys.exit(f"scan shift: assign loop at {net}")
        return net

    def drive(self, net, driver):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return
        self.drivers.setdefault(net, []).append(driver)

    def driver(self, net):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("constant", net, None), None
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def clock_root(self, instance, pin, memo):
        # memo holds each net's port and whether the port reaches it inverted
        net = self.pin_net(instance, pin)
        path = []
        inverted = False
        while True:
            if net is None:
                return None, f"clock of {instance} is unconnected"
            net = self.resolve(net)
            if net in memo:
                root, flipped = memo[net]
                inverted ^= flipped
                break
            path.append((net, inverted))
            driver, problem = self.driver(net)
            if problem:
                return None, f"clock of {instance}: {problem}"
            kind, name, output = driver
            if kind == "port":
                root = name
                break
            if kind == "constant":
                return None, f"clock of {instance} is tied to {name}"
            cell = self.cells.get(self.netlist.instances[name][0])
            role = cell.kind() if cell else "macro"
            if role == "buffer":
                net = self.pin_net(name, cell.inputs()[0])
            elif role == "inverter":
                net = self.pin_net(name, cell.inputs()[0])
                inverted = not inverted
            elif role == "gate":
                net = self.pin_net(name, cell.gate_roles["clock"])
            else:
                return None, f"clock of {instance} passes {self.netlist.instances[name][0]} {name}"
        for step, depth in path:
            memo[step] = (root, inverted ^ depth)
        return (f"~{root}" if inverted else root), None


# chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.registers = []
        self.inverted = False
        self.buffers = 0
        self.start = None
        self.clocks = set()
        self.problems = []
        self.expected = 0
        self.shortest = 0
        self.longest = 0
        self.simulated_length = 0

    @property
    def clock(self):
        if len(self.clocks) == 1:
            return next(iter(self.clocks))
        return "/".join(sorted(self.clocks)) or "-"


def trace(design, index, clocks):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    if design.netlist.ports.get("scan_out") != "output":
        chain.problems.append("no scan_out port")
        return chain
    registers = []
    seen = set()
    while True:
        driver, problem = design.driver(net)
        if problem:
            chain.problems.append(f"broken: {problem}")
            break
        kind, name, output = driver
        if kind == "port":
            chain.start = name
            break
        if kind == "constant":
            chain.problems.append(f"broken: tied to {name}")
            break
        cell = design.cells.get(design.netlist.instances[name][0])
        role = cell.kind() if cell else "macro"
        if role in ("buffer", "inverter"):
            chain.inverted ^= role == "inverter"
            chain.buffers += 1
            net = design.pin_net(name, cell.inputs()[0])
        elif role == "scan" and cell.signal_types.get(output, "").startswith("test_scan_out"):
            if name in seen:
                chain.problems.append(f"broken: loop through {name}")
                break
            seen.add(name)
            registers.append(name)
            chain.inverted ^= cell.signal_types[output] == "test_scan_out_inverted"
            scan_in = [pin for pin, signal in cell.signal_types.items() if signal == "test_scan_in"][0]
            net = design.pin_net(name, scan_in)
        else:
            chain.problems.append(f"broken: reaches {design.netlist.instances[name][0]} {name} pin {output}")
            break
        if net is None:
            chain.problems.append(f"broken: {registers[-1] if registers else name} has no scan input net")
            break
    chain.registers = list(reversed(registers))
    if not chain.problems and chain.start != f"scan_in[{index}]":
        chain.problems.append(f"starts at port {chain.start}, not scan_in[{index}]")
    for register in chain.registers:
        chain.clocks.add(clocks.get(register, "unknown"))
    return chain


def check_chains(design):
    cells = design.cells
    problems = []
    clocks = {}
    memo = {}
    registers_by_clock = {}
    plain_flops = 0
    for name, (cell_name, pins, spans) in design.netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        role = cell.kind()
        if role == "flop":
            plain_flops += 1
        if role != "scan":
            continue
        root, problem = design.clock_root(name, cell.clocked_on.strip("()! "), memo)
        if problem:
            problems.append(problem)
            root = "unknown"
        clocks[name] = root
        registers_by_clock.setdefault(root, []).append(name)
    if plain_flops:
        problems.append(f"{plain_flops} flip-flops without scan")

    scan_ports = [len(design.netlist.bits(port)) if port in design.netlist.ports else 0
                  for port in ("scan_in", "scan_out")]
    if scan_ports != [len(CHAIN_CLOCKS)] * 2:
        problems.append(f"scan ports scan_in and scan_out have {scan_ports[0]} and {scan_ports[1]} bits, "
                        f"{len(CHAIN_CLOCKS)} chains are expected")

    chains = [trace(design, index, clocks) for index in range(len(CHAIN_CLOCKS))]

    # each register on exactly one chain
    owner = {}
    for chain in chains:
        for register in chain.registers:
            if register in owner:
                chain.problems.append(f"{register} is also on chain {owner[register]}")
            owner[register] = chain.index
    for clock, registers in sorted(registers_by_clock.items()):
        unchained = [register for register in registers if register not in owner]
        if unchained:
            problems.append(f"{len(unchained)} of {len(registers)} registers on {clock} are on no chain "
                            f"(first {unchained[0]})")

    # the chains of one clock share its registers evenly
    for clock in set(CHAIN_CLOCKS):
        members = [chain for chain in chains if CHAIN_CLOCKS[chain.index] == clock]
        total = len(registers_by_clock.get(clock, []))
        for position, chain in enumerate(members):
            chain.expected = (position + 1) * total // len(members) - position * total // len(members)
            chain.shortest = total // len(members)
            chain.longest = -(-total // len(members))
    unexpected = sorted(set(registers_by_clock) - set(CHAIN_CLOCKS))
    if unexpected:
        problems.append(f"registers clocked from {', '.join(unexpected)}")

    for chain in chains:
        wanted = CHAIN_CLOCKS[chain.index]
        if chain.registers and fnmatch.fnmatchcase(chain.registers[-1], SYNC_FIRST_STAGE):
            chain.problems.append(f"ends on synchronizer first stage {chain.registers[-1]}")
        if chain.problems:
            continue
        if not chain.registers:
            chain.problems.append("no registers")
        elif len(chain.clocks) > 1:
            chain.problems.append(f"mixes clocks {chain.clock}")
        elif chain.clock != wanted:
            chain.problems.append(f"on {chain.clock}, {wanted} is expected")
        elif not chain.shortest <= len(chain.registers) <= chain.longest:
            expected = " or ".join(str(length) for length in sorted({chain.shortest, chain.longest}))
            chain.problems.append(f"length {len(chain.registers)}, {expected} expected "
                                  f"from {len(registers_by_clock[wanted])} on {wanted}")
    return chains, problems, registers_by_clock


# broken copy

def break_chain(netlist, design, chain, output):
    # the middle register's scan input moves to its own functional input,
    # so the shift loses every register ahead of it
    for position in range(len(chain.registers) // 2, len(chain.registers)):
        register = chain.registers[position]
        cell_name, pins, spans = netlist.instances[register]
        cell = design.cells[cell_name]
        scan_in = [pin for pin, signal in cell.signal_types.items() if signal == "test_scan_in"][0]
        data = [pin for pin in cell.inputs() if pin == "D"]
        if not data or pins.get(data[0]) == pins.get(scan_in) or data[0] not in spans:
            continue
        start, end = spans[scan_in]
        source_start, source_end = spans[data[0]]
        text = netlist.text[:start] + netlist.text[source_start:source_end] + netlist.text[end:]
        Path(output).write_text(text)
        old = " ".join(pins[scan_in])
        new = " ".join(pins[data[0]])
        return f"chain {chain.index}: {register} {scan_in} moved from {old} to {new}"
    sys.exit(f"scan shift: no register on chain {chain.index} can be disconnected")


def simulation_copy(netlist, build):
    # verilog keeps instances and nets in one name space, and verilator
    # rejects an instance named like a net, so the copy renames the instance
    clashes = sorted(netlist.declared & netlist.instance_names.keys(), key=netlist.instance_names.get)
    if not clashes:
        return netlist.path, 0
    pieces = []
    position = 0
    for name in clashes:
        offset = netlist.instance_names[name]
        escaped = netlist.text[offset] == "\\"
        end = offset + len(name) + escaped
        pieces += [netlist.text[position:end], "_cell"]
        position = end
    pieces.append(netlist.text[position:])
    path = build / f"{netlist.path.stem}_simulation.v"
    path.write_text("".join(pieces))
    return path, len(clashes)


# models

def write_models(build, cells, liberty, macro_names):
    models = build / "cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        build / "cells.yosys.log", 300)
    written = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))

    # yosys leaves out the integrated clock gates, whose latch is a statetable
    lines = []
    for cell in sorted(cells.values(), key=lambda item: item.name):
        if cell.name in written or not cell.gating:
            continue
        roles = cell.gate_roles
        enable = roles["enable"]
        if "test" in roles:
            enable = f"{roles['enable']} | {roles['test']}"
        ports = [roles["clock"], roles["enable"]] + ([roles["test"]] if "test" in roles else []) + [roles["out"]]
        lines += [f"module {cell.name}({', '.join(ports)});",
                  f"  input {', '.join(ports[:-1])};",
                  f"  output {roles['out']};",
                  "  reg enable_latch;",
                  "  always @*",
                  f"    if (!{roles['clock']}) enable_latch = {enable};",
                  f"  assign {roles['out']} = {roles['clock']} & enable_latch;",
                  "endmodule", ""]
        written.add(cell.name)
    (build / "clock_gates.v").write_text("\n".join(lines))

    # macro stubs with their outputs low
    stubs = []
    for macro in sorted(macro_names):
        path = kit() / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"
        if not path.is_file():
            sys.exit(f"scan shift: no Liberty for {macro} at {path}")
        blackbox = build / f"{macro}.v"
        run(["yosys", "-q", "-p", f"read_liberty -lib {path}; write_verilog -blackboxes -noattr {blackbox}"],
            build / f"{macro}.yosys.log", 120)
        outputs = []
        for line in blackbox.read_text().splitlines():
            match = re.match(r"\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                outputs.append(match.group(1))
            if line.startswith("endmodule"):
                stubs += [f"  assign {output} = '0;" for output in outputs]
            stubs.append(line)
        if not outputs:
            sys.exit(f"scan shift: no outputs read for {macro} from {path}")
    (build / "macros.v").write_text("\n".join(stubs) + "\n")
    return [models, build / "clock_gates.v", build / "macros.v"]


def macro_directions(build, macro_names):
    directions = {}
    for macro in macro_names:
        directions[macro] = {}
        text = (build / f"{macro}.v").read_text()
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
            directions[macro][name] = direction
    return directions


# testbench

def write_testbench(path, netlist, chains):
    lines = ["module scan_shift_tb;", "  logic clk = 1'b0;", "  logic hclk = 1'b0;"]
    lines += [f"  logic data_in_{chain.index} = 1'b0;" for chain in chains]
    lines += [f"  wire [{len(chains) - 1}:0] scan_data_out;", ""]
    connections = []
    for name, direction in sorted(netlist.ports.items()):
        if name == "scan_in":
            bits = ", ".join(f"data_in_{chain.index}" for chain in reversed(chains))
            connections.append(f".scan_in({{{bits}}})")
        elif name == "scan_out":
            connections.append(".scan_out(scan_data_out)")
        elif name in ("clk", "hclk"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            width = len(netlist.bits(name))
            value = SHIFT_INPUTS.get(name, 0)
            connections.append(f".{name}({width}'d{value})")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    lines += ["  // both clocks at 25 MHz, hclk out of phase",
              f"  always #{SHIFT_HALF_PERIOD} clk = ~clk;",
              "  initial begin",
              f"    #{HCLK_OFFSET};",
              f"    forever #{SHIFT_HALF_PERIOD} hclk = ~hclk;",
              "  end", ""]

    # each stream is L + 16 pseudo-random bits, then L + 16 bits of 0011
    # pairs; bit n goes in at falling edge n and leaves at falling edge n + L
    last_edge = 0
    for chain in chains:
        index = chain.index
        length = chain.simulated_length
        pattern = length + PATTERN_EXTRA
        stream = 2 * pattern
        seed = (0x1234567 * (index + 1)) & 0xFFFFFFFF | 1
        last_edge = max(last_edge, length + stream + 1)
        lines += [f"  logic stream_{index} [{stream}];",
                  f"  int cycle_{index} = 0;",
                  f"  int checked_{index} = 0;",
                  f"  int errors_{index} = 0;",
                  f"  int first_error_{index} = -1;",
                  f"  logic [31:0] random_{index} = 32'h{seed:08x};",
                  f"  logic next_{index};",
                  f"  always @(negedge {CHAIN_CLOCKS[index]}) begin",
                  f"    if (cycle_{index} >= {length} && cycle_{index} < {length + stream}) begin",
                  f"      checked_{index} <= checked_{index} + 1;",
                  f"      if (scan_data_out[{index}] != (stream_{index}[cycle_{index} - {length}] ^ 1'b{int(chain.inverted)})) begin",
                  f"        errors_{index} <= errors_{index} + 1;",
                  f"        if (first_error_{index} < 0)",
                  f"          first_error_{index} <= cycle_{index};",
                  "      end",
                  "    end",
                  f"    if (cycle_{index} < {pattern}) begin",
                  f"      next_{index} = random_{index}[0];",
                  f"      random_{index} <= {{1'b0, random_{index}[31:1]}} ^ (random_{index}[0] ? 32'h80200003 : 32'h0);",
                  f"    end else if (cycle_{index} < {stream}) begin",
                  f"      next_{index} = ((cycle_{index} - {pattern}) & 2) != 0;",
                  "    end else begin",
                  f"      next_{index} = 1'b0;",
                  "    end",
                  f"    if (cycle_{index} < {stream})",
                  f"      stream_{index}[cycle_{index}] <= next_{index};",
                  f"    data_in_{index} <= next_{index};",
                  f"    cycle_{index} <= cycle_{index} + 1;",
                  "  end", ""]

    finish = (last_edge + 2) * 2 * SHIFT_HALF_PERIOD + 2 * HCLK_OFFSET
    lines += ["  initial begin", f"    #{finish};"]
    for chain in chains:
        lines.append(f'    $display("chain %0d checked %0d errors %0d first %0d", {chain.index}, '
                     f"checked_{chain.index}, errors_{chain.index}, first_error_{chain.index});")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def simulate(build, sources, threads):
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--threads", "1", "-j", str(threads), "--Mdir", str(objects),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"] + [str(source) for source in sources]
    build_time = run(command, build / "verilator.log", 600)
    # random register contents at start, so that a stuck chain can't pass on zeros
    simulation_time = run([str(objects / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                          build / "simulation.log", 300)
    results = {}
    for line in (build / "simulation.log").read_text().splitlines():
        match = re.match(r"chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return results, build_time, simulation_time


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of the netlist")
    parser.add_argument("design", help="database (.odb) or Verilog netlist from the flow")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan-shift"))
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="simulate a copy with one scan input of this chain reconnected")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design_path = Path(arguments.design).resolve()
    if not design_path.is_file():
        sys.exit(f"scan shift: {design_path} not found")
    started = time.monotonic()

    # netlist
    if design_path.suffix == ".odb":
        netlist_path = build / f"{design_path.stem}.v"
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {{{design_path}}}\nwrite_verilog {{{netlist_path}}}\n")
        seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(script)],
                      build / "write_netlist.log", 300)
        print(f"netlist {netlist_path.name} written in {seconds:.0f} s")
    else:
        netlist_path = design_path

    liberty = kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    cells = read_liberty(liberty)
    netlist = Netlist(netlist_path)
    macro_names = {cell for cell, pins, spans in netlist.instances.values() if cell.startswith(MACRO_PREFIX)}
    sources = write_models(build, cells, liberty, macro_names)
    design = Design(netlist, cells, macro_directions(build, macro_names))
    if design.missing:
        sys.exit(f"scan shift: no model for {', '.join(sorted(design.missing))}")
    chains, problems, registers_by_clock = check_chains(design)

    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < len(chains) or not chains[arguments.break_chain].registers:
            sys.exit(f"scan shift: chain {arguments.break_chain} can't be broken")
        broken_path = build / f"{netlist_path.stem}_broken.v"
        print("broken copy:", break_chain(netlist, design, chains[arguments.break_chain], broken_path))
        netlist_path = broken_path
        netlist = Netlist(netlist_path)
        design = Design(netlist, cells, macro_directions(build, macro_names))
        chains, problems, registers_by_clock = check_chains(design)
    print(f"traced {sum(len(chain.registers) for chain in chains)} registers in {len(chains)} chains, "
          + ", ".join(f"{len(registers)} on {clock}" for clock, registers in sorted(registers_by_clock.items())))

    # a broken chain is simulated at its expected length, so the break shows there too
    for chain in chains:
        chain.simulated_length = len(chain.registers) if not chain.problems else max(chain.expected, 1)
    testbench = build / "scan_shift_tb.sv"
    write_testbench(testbench, netlist, chains)
    simulation_path, renamed = simulation_copy(netlist, build)
    if renamed:
        print(f"note: {renamed} instances share a net's name and are renamed in {simulation_path.name}")
    results, build_time, simulation_time = simulate(build, sources + [simulation_path, testbench], arguments.threads)
    print(f"verilator build {build_time:.0f} s, simulation {simulation_time:.0f} s")

    passed = 0
    for chain in chains:
        stream = 2 * (chain.simulated_length + PATTERN_EXTRA)
        result = results.get(chain.index)
        if result is None:
            chain.problems.append("no simulation result")
        else:
            checked, errors, first = result
            if checked != stream:
                chain.problems.append(f"simulation checked {checked} of {stream} bits")
            if errors:
                chain.problems.append(f"simulation: {errors} of {checked} bits wrong, first at shift {first}")
        status = "pass" if not chain.problems else "FAIL"
        passed += not chain.problems
        ending = chain.registers[-1] if chain.registers else "-"
        print(f"chain {chain.index}  {chain.clock:5} {len(chain.registers):6}  {status}  "
              f"buffers {chain.buffers}, last {ending}"
              + "".join(f"; {problem}" for problem in chain.problems))
    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"scan shift: {passed} of {len(CHAIN_CLOCKS)} chains pass ({time.monotonic() - started:.0f} s)")
    return 0 if passed == len(CHAIN_CLOCKS) and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
