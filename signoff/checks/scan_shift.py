#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  gate-level scan shift test of every chain
# ============================================================================

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ENGINES        = 4
ENGINE_CHAINS  = 5
TOP_CHAINS     = 27
PERIOD_NS      = 50
WALK_WIDTH     = 8
CELL_PREFIXES  = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")
SRAM_CELL      = "sky130_sram_2kbyte_1rw1r_32x512_8"

BUFFER_CELL   = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probec?_p|"
                           r"lpflow_clkbufkapwr)_\d+$")
INVERTER_CELL = re.compile(r"^(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
PHYSICAL_CELL = re.compile(r"^(tapvpwrvgnd|tap|fill|decap|fakediode|lpflow_decapkapwr)(_\d+)?$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

HEADER_LINE   = re.compile(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] (\d+) flops$")
POSITION_LINE = re.compile(r"^\s+(\d+) (\S+)$")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").lstrip("\\")


def read_report(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} missing")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        header = HEADER_LINE.match(line)
        position = POSITION_LINE.match(line)
        if header:
            index, source, sink, length = (int(value) for value in header.groups())
            if source != index or sink != index or index in chains:
                raise CheckError(f"{path}:{number}: bad chain header: {line}")
            current = {"length": length, "flops": []}
            chains[index] = current
        elif position and current is not None:
            if int(position.group(1)) != len(current["flops"]):
                raise CheckError(f"{path}:{number}: position out of order: {line}")
            current["flops"].append(plain_name(position.group(2)))
        elif line.strip() == "" and number > 1:
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                             f"but its header says {chain['length']}")
    return chains


# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: unreadable netlist text")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: netlist ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value[1:]
        raise CheckError(f"{self.path}: expected a name, found '{value}'")

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                while True:
                    name = self.identifier()
                    if bits is not None:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.ports[name] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                module.instances.append(self.instance(module))

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                _, value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    # Bits are listed most significant first, as in a concatenation
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value = self.tokens[self.index]
        if kind == "constant":
            self.take()
            return constant_bits(value, self.path)
        escaped = kind == "escaped"
        name = self.identifier()
        if escaped:
            return [name]
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(text, path):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif any(character in "xz?" for character in digits):
        raise CheckError(f"{path}: constant {text} not supported")
    else:
        bits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    if width:
        bits = bits.zfill(int(width))[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} missing")
    text = path.read_text()
    return Parser(tokenize(text, path), path).modules()


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

MODEL_MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", re.M | re.S)
MODEL_PIN    = re.compile(r"^\s*(input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]+);", re.M)


def read_directions(paths):
    directions = {}
    for path in paths:
        for match in MODEL_MODULE.finditer(path.read_text()):
            pins = directions.setdefault(match.group(1), {})
            for pin in MODEL_PIN.finditer(match.group(2)):
                for name in pin.group(2).split(","):
                    pins[name.strip()] = pin.group(1)
    return directions


def short_cell(cell):
    for prefix in CELL_PREFIXES:
        if cell.startswith(prefix):
            return cell[len(prefix):]
    return None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            if cell not in directions:
                raise CheckError(f"{module.name}: no model for cell {cell} of {name}")
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{module.name}: cell {cell} has no pin {pin} ({name})")
                if direction != "output":
                    continue
                for offset, net in enumerate(bits):
                    bit = len(bits) - 1 - offset
                    label = pin if len(bits) == 1 else f"{pin}[{bit}]"
                    self.add_driver(net, ("cell", name, label))
        for target, source in module.assigns:
            self.add_driver(target, ("assign", source, None))
        for port, direction in module.ports.items():
            if direction != "input":
                continue
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    self.add_driver(f"{port}[{bit}]", ("port", f"{port}[{bit}]", None))
            else:
                self.add_driver(port, ("port", port, None))

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers and self.drivers[net] != driver:
            self.drivers.setdefault(("multiple",), set()).add(net)
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"{self.module.name}: pin {pin} of {instance} is not one bit")
        return bits[0]

    # Follow a net back through buffers and inverters to a flop, a port or
    # a macro pin. Returns the kind of source, its name and the inversions.
    def trace(self, net):
        inversions = 0
        hops = 0
        while True:
            if net is None:
                return "open", None, inversions
            if net.startswith("1'b"):
                return "constant", net, inversions
            if net in self.drivers.get(("multiple",), ()):
                return "multiple", net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", net, inversions
            kind, name, pin = driver
            if kind == "port":
                return "port", name, inversions
            if kind == "assign":
                net = name
                continue
            cell, pins = self.cells[name]
            short = short_cell(cell)
            if short and (BUFFER_CELL.match(short) or INVERTER_CELL.match(short)) and "A" in pins:
                if INVERTER_CELL.match(short):
                    inversions += 1
                hops += 1
                if hops > 1000:
                    return "loop", name, inversions
                net = self.pin_net(name, "A")
                continue
            if "SCD" in pins and "SCE" in pins and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    inversions += 1
                return "flop", name, inversions
            return "cell", f"{name} ({cell} pin {pin})", inversions

    def scan_flops(self):
        return {name for name, (cell, pins) in self.cells.items() if "SCD" in pins and "SCE" in pins}

    # Clock gates carry CLK too but hold no state of their own
    def plain_flops(self):
        return {name for name, (cell, pins) in self.cells.items()
                if ("CLK" in pins or "CLK_N" in pins) and "SCD" not in pins and "GCLK" not in pins}

    # Walk from scan_out back to scan_in. The order returned starts at scan_in.
    def chain(self, source, sink):
        order = []
        inversions = 0
        seen = set()
        net = sink
        while True:
            kind, name, count = self.trace(net)
            inversions += count
            if kind == "port" and name == source:
                order.reverse()
                return order, inversions, None
            if kind != "flop":
                where = f"scan input of {order[-1]}" if order else sink
                return (list(reversed(order)), inversions,
                        f"{where} traces to {kind} {name}, {len(order)} flops back from {sink}")
            if name in seen:
                return list(reversed(order)), inversions, f"loop at {name}"
            seen.add(name)
            order.append(name)
            net = self.pin_net(name, "SCD")

    def enable_faults(self, flops, enable="scan_en"):
        faults = []
        for name in sorted(flops):
            kind, source, inversions = self.trace(self.pin_net(name, "SCE"))
            if kind != "port" or source != enable or inversions % 2:
                faults.append(name)
        return faults


def compare_order(traced, reported):
    if traced == reported:
        return None
    if len(traced) != len(reported):
        return f"traced length {len(traced)}, report {len(reported)}"
    first = next(index for index, (left, right) in enumerate(zip(traced, reported)) if left != right)
    return f"position {first} is {traced[first]} in the netlist, {reported[first]} in the report"


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# PRBS-23 (x^23 + x^18 + 1), a different seed per chain so crossed chains
# cannot pass.
def prbs(seed, count):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def walking():
    bits = []
    for position in range(WALK_WIDTH):
        bits.extend(1 if index == position else 0 for index in range(WALK_WIDTH))
    for position in range(WALK_WIDTH):
        bits.extend(0 if index == position else 1 for index in range(WALK_WIDTH))
    return bits


def stimulus(chains, cycles):
    generator = random.Random(0x5CA9)
    streams = {}
    for index in chains:
        head = prbs(generator.getrandbits(23), 32)
        section = walking()
        streams[index] = head + section + prbs(generator.getrandbits(23), cycles - len(head) - len(section))
    return streams


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulation_netlist(source, target, sram_quiet):
    dropped = 0
    kept = []
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")
    for line in source.read_text().splitlines():
        match = instance.match(line)
        if match and short_cell(match.group(1)) and PHYSICAL_CELL.match(short_cell(match.group(1))):
            dropped += 1
            continue
        if sram_quiet and line.lstrip().startswith(SRAM_CELL + " "):
            line = line.replace(SRAM_CELL, f"{SRAM_CELL} #(.VERBOSE(0))", 1)
        kept.append(line)
    target.write_text("\n".join(kept) + "\n")
    return dropped


# The kit's SRAM model uses its memory array before declaring it, which
# Icarus rejects. A run-time copy declares the array ahead of the first
# process; a black-box stub stands in when even that fails.
def sram_copy(source, path):
    lines = source.read_text().splitlines()
    declaration = [index for index, line in enumerate(lines) if re.match(r"^\s*reg\s.*\bmem\s*\[", line)]
    first = next((index for index, line in enumerate(lines) if re.match(r"^\s*always\b", line)), None)
    if len(declaration) != 1 or first is None:
        return False
    moved = lines.pop(declaration[0])
    if declaration[0] > first:
        lines.insert(first, moved)
    else:
        lines.insert(declaration[0], moved)
    path.write_text("\n".join(lines) + "\n")
    return True


def sram_stub(path):
    path.write_text(
        f"module {SRAM_CELL} (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);\n"
        "  parameter VERBOSE = 0;\n"
        "  input clk0, csb0, web0, clk1, csb1;\n"
        "  input [3:0] wmask0;\n"
        "  input [8:0] addr0, addr1;\n"
        "  input [31:0] din0;\n"
        "  output [31:0] dout0, dout1;\n"
        "  assign dout0 = 32'bx;\n"
        "  assign dout1 = 32'bx;\n"
        "endmodule\n")


def testbench(path, module, chains, cycles, level):
    width = max(chains) + 1
    held = {"core_rst_n": "1'b1", "ring_rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}
    clocks = [port for port in ("core_clk", "ring_clk") if port in module.ports]
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            connections.append(f"    .{port:<12} (clock)")
        elif port == "scan_in":
            connections.append(f"    .{port:<12} (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port:<12} (scan_out)")
        elif port in held:
            connections.append(f"    .{port:<12} ({held[port]})")
        elif direction == "input":
            msb, lsb = module.ranges.get(port, (0, 0))
            connections.append(f"    .{port:<12} ({abs(msb - lsb) + 1}'b0)")
    missing = [port for port in ("scan_en", "scan_in", "scan_out", "core_clk", "core_rst_n")
               if port not in module.ports]
    if level == "associator":
        missing += [port for port in ("ring_clk", "ring_rst_n", "test_mode") if port not in module.ports]
    if missing:
        raise CheckError(f"{module.name} lacks ports {' '.join(missing)}")
    path.write_text(f"""// ============================================================================
// scan_shift_tb.v  scan shift testbench for {module.name}
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  reg               clock;
  reg  [{width - 1}:0]  scan_in;
  wire [{width - 1}:0]  scan_out;
  reg  [{width - 1}:0]  pattern [0:{cycles - 1}];
  integer           cycle;
  integer           record;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Drive in the low phase, sample just before the rising edge
  initial begin
    $readmemb("stimulus.mem", pattern);
    record = $fopen("scan_out.txt", "w");
    clock = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1};
      $fwrite(record, "%b\\n", scan_out);
      #1;
      clock = 1'b1;
      #{PERIOD_NS // 2};
      clock = 1'b0;
    end
    $fwrite(record, "done\\n");
    $fclose(record);
    $finish;
  end

endmodule
""")
    return clocks


# Icarus runs on one thread, and one simulation runs at a time
def simulate(out, sources, cycles, width, timeout, log):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-o", str(out / "scan_shift.vvp")] + [str(path) for path in sources]
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("iverilog not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog timed out after {timeout} s")
        if result.returncode:
            raise CheckError(f"iverilog failed, see {log}")
        compiled = time.time()
        command = ["vvp", "-n", str(out / "scan_shift.vvp")]
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=max(1, timeout - (compiled - started)))
        except FileNotFoundError:
            raise CheckError("vvp not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {timeout} s")
        if result.returncode:
            raise CheckError(f"vvp failed, see {log}")
    messages = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
                if not line.startswith(("iverilog ", "vvp "))]
    if any(re.search(r"\b(error|fatal|sorry)\b", line, re.I) for line in messages):
        raise CheckError(f"simulator reported an error, see {log}")
    lines = (out / "scan_out.txt").read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "done" or any(len(line) != width for line in lines[:-1]):
        raise CheckError("simulation record incomplete")
    return lines[:-1], compiled - started, time.time() - compiled


# Compare every cycle after the flush, and on a mismatch look for the delay
# and polarity that the chain does show.
def judge(stream, record, length, inversions):
    expected = "".join(str(bit ^ (inversions % 2)) for bit in stream)
    observed = "".join(record)
    cycles = len(stream)
    unknown = [cycle for cycle in range(length, cycles) if observed[cycle] not in "01"]
    if unknown:
        return f"X/Z at scan_out in {len(unknown)} cycles after the flush, first at cycle {unknown[0]}"
    if observed[length:] == expected[:cycles - length]:
        return None
    mismatches = sum(1 for cycle in range(length, cycles) if observed[cycle] != expected[cycle - length])
    found = []
    for delay in range(0, cycles - 64):
        tail = observed[delay:]
        if "x" in tail or "z" in tail:
            continue
        straight = "".join(str(bit) for bit in stream[:cycles - delay])
        flipped = "".join(str(1 - bit) for bit in stream[:cycles - delay])
        if tail == straight:
            found.append(f"delay {delay}")
        elif tail == flipped:
            found.append(f"delay {delay} inverted")
    shown = ", output matches " + found[0] if found else ", output matches no delay"
    return f"{mismatches} of {cycles - length} bits wrong{shown}"


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def engine_chains(design, report, results):
    traced = {}
    for index in range(ENGINE_CHAINS):
        faults = []
        order, inversions, fault = design.chain(f"scan_in[{index}]", f"scan_out[{index}]")
        if fault:
            faults.append(fault)
        entry = report.get(index)
        if entry is None:
            faults.append("chain missing from the report")
            length = len(order)
        else:
            length = entry["length"]
            difference = compare_order(order, entry["flops"])
            if difference and not fault:
                faults.append(difference)
        traced[index] = (order, inversions, fault)
        results[index] = {"length": length, "inversions": inversions, "faults": faults,
                          "label": f"scan_in[{index}] -> scan_out[{index}]"}
    extra = sorted(set(report) - set(range(ENGINE_CHAINS)))
    if extra:
        raise CheckError(f"engine report has chains {extra} beyond 0..{ENGINE_CHAINS - 1}")
    return traced


def level_engine(arguments, directions):
    modules = read_netlist(arguments.netlist)
    module = modules.get("pair_engine")
    if module is None:
        raise CheckError(f"{arguments.netlist} defines no pair_engine")
    report = read_report(arguments.chains)
    design = Design(module, directions)
    results = {}
    traced = engine_chains(design, report, results)
    notes = structure_notes(design, [order for order, _, _ in traced.values()], "pair_engine")
    return module, [arguments.netlist], results, notes


def level_top(arguments, directions):
    if arguments.engine_netlist is None or arguments.engine_chains is None:
        raise CheckError("level associator needs --engine-netlist and --engine-chains")
    modules = read_netlist(arguments.netlist)
    module = modules.get("associator")
    if module is None:
        raise CheckError(f"{arguments.netlist} defines no associator")
    engine_modules = read_netlist(arguments.engine_netlist)
    engine_module = engine_modules.get("pair_engine")
    if engine_module is None:
        raise CheckError(f"{arguments.engine_netlist} defines no pair_engine")
    if "pair_engine" in modules:
        raise CheckError(f"{arguments.netlist} defines pair_engine itself")
    top_report = read_report(arguments.chains)
    engine_report = read_report(arguments.engine_chains)

    engine_design = Design(engine_module, directions)
    engine_results = {}
    engine_traced = engine_chains(engine_design, engine_report, engine_results)

    directions = dict(directions)
    directions["pair_engine"] = engine_module.ports
    design = Design(module, directions)
    results = {}

    # Pass-through chains
    for engine in range(ENGINES):
        instance = f"u_engine{engine}"
        cell = design.cells.get(instance, (None,))[0]
        for chain in range(ENGINE_CHAINS):
            bit = ENGINE_CHAINS * engine + chain
            faults = []
            inversions = engine_results[chain]["inversions"]
            if cell != "pair_engine":
                faults.append(f"{instance} is not a pair_engine instance")
            else:
                kind, name, count = design.trace(f"scan_out[{bit}]")
                inversions += count
                if kind != "cell" or name != f"{instance} (pair_engine pin scan_out[{chain}])":
                    faults.append(f"scan_out[{bit}] traces to {kind} {name}")
                bits = design.cells[instance][1].get("scan_in", [])
                if len(bits) != ENGINE_CHAINS:
                    faults.append(f"{instance} scan_in is not {ENGINE_CHAINS} bits")
                else:
                    kind, name, count = design.trace(bits[ENGINE_CHAINS - 1 - chain])
                    inversions += count
                    if kind != "port" or name != f"scan_in[{bit}]":
                        faults.append(f"{instance} scan_in[{chain}] traces to {kind} {name}")
            faults.extend(f"engine chain {chain}: {fault}" for fault in engine_results[chain]["faults"])
            if bit in top_report:
                faults.append("pass-through chain listed in the top report")
            results[bit] = {"length": engine_results[chain]["length"], "inversions": inversions,
                            "faults": faults,
                            "label": f"scan_in[{bit}] -> {instance} chain {chain} -> scan_out[{bit}]"}

    # Top chains
    orders = []
    for bit in range(ENGINES * ENGINE_CHAINS, TOP_CHAINS):
        faults = []
        order, inversions, fault = design.chain(f"scan_in[{bit}]", f"scan_out[{bit}]")
        orders.append(order)
        if fault:
            faults.append(fault)
        entry = top_report.get(bit)
        if entry is None:
            faults.append("chain missing from the report")
            length = len(order)
        else:
            length = entry["length"]
            difference = compare_order(order, entry["flops"])
            if difference and not fault:
                faults.append(difference)
        results[bit] = {"length": length, "inversions": inversions, "faults": faults,
                        "label": f"scan_in[{bit}] -> scan_out[{bit}]"}
    extra = sorted(set(top_report) - set(range(TOP_CHAINS)))
    if extra:
        raise CheckError(f"top report has chains {extra} beyond 0..{TOP_CHAINS - 1}")

    notes = structure_notes(engine_design, [order for order, _, _ in engine_traced.values()], "pair_engine")
    notes += structure_notes(design, orders, "associator")
    return module, [arguments.netlist, arguments.engine_netlist], results, notes


# Flops outside every chain, flops without scan and scan enables not on scan_en
def structure_notes(design, orders, label):
    notes = []
    flops = design.scan_flops()
    chained = set()
    for order in orders:
        chained.update(order)
    outside = sorted(flops - chained)
    if outside:
        notes.append(f"{label}: {len(outside)} scan flops in no chain, first {outside[0]}")
    plain = sorted(design.plain_flops())
    if plain:
        notes.append(f"{label}: {len(plain)} flops without a scan input, first {plain[0]}")
    faults = design.enable_faults(chained & flops)
    if faults:
        notes.append(f"{label}: {len(faults)} chain flops without scan_en on SCE, first {faults[0]}")
    multiple = design.drivers.get(("multiple",), set())
    if multiple:
        notes.append(f"{label}: {len(multiple)} nets with more than one driver, first {sorted(multiple)[0]}")
    return notes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments_parser():
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a gate-level netlist with Icarus Verilog "
                    "and check that each chain returns it after exactly its length. Each chain is also "
                    "traced through buffers and inverters and compared with the flow's chain report. "
                    "core_clk and ring_clk are driven together with a 50 ns period, with scan_en, "
                    "test_mode and both resets held at 1. Tap, fill and decap cells are left out of "
                    "the simulation copies of the netlists. Exit status 1 on any failure.")
    parser.add_argument("--level", required=True, choices=("pair_engine", "associator"),
                        help="pair_engine: engine netlist alone, chains 0..4. associator: top netlist "
                             "with the engine netlist linked in, chains 0..26.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path,
                        help="netlist of the level (pair_engine or associator)")
    parser.add_argument("--engine-netlist", type=pathlib.Path,
                        help="engine netlist, needed at level associator")
    parser.add_argument("--chains", required=True, type=pathlib.Path,
                        help="scan_chains.rpt of the level")
    parser.add_argument("--engine-chains", type=pathlib.Path,
                        help="engine scan_chains.rpt, needed at level associator")
    parser.add_argument("--out", required=True, type=pathlib.Path,
                        help="work folder for the testbench, simulation copies, log and result")
    parser.add_argument("--cell-models", type=pathlib.Path, default=pdk / "sky130_fd_sc_hd" / "verilog",
                        help="folder with primitives.v and sky130_fd_sc_hd.v (default: %(default)s)")
    parser.add_argument("--sram-model", type=pathlib.Path,
                        default=pdk / "sky130_sram_macros" / "verilog" / f"{SRAM_CELL}.v",
                        help="SRAM model, copied to --out with its memory declared before use; if it "
                             "is missing or cannot be fixed up a black-box stub is written instead "
                             "(default: %(default)s)")
    parser.add_argument("--timeout", type=int, default=1800,
                        help="limit in seconds for compilation plus simulation (default: %(default)s)")
    return parser


def main():
    arguments = arguments_parser().parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "scan_shift.vvp", "scan_shift.rpt"):
        (out / stale).unlink(missing_ok=True)
    started = time.time()
    for name in ("netlist", "chains", "engine_netlist", "engine_chains"):
        value = getattr(arguments, name)
        if value is not None:
            setattr(arguments, name, value.resolve())

    try:
        models = [arguments.cell_models / "primitives.v", arguments.cell_models / "sky130_fd_sc_hd.v"]
        for model in models:
            if not model.is_file():
                raise CheckError(f"cell model {model} missing")
        sram = out / "sram_model.v"
        sram_model = arguments.sram_model.is_file() and sram_copy(arguments.sram_model, sram)
        if not sram_model:
            sram = out / "sram_stub.v"
            sram_stub(sram)
        directions = read_directions(models[1:] + [sram])

        # Structure
        if arguments.level == "pair_engine":
            module, netlists, results, notes = level_engine(arguments, directions)
        else:
            module, netlists, results, notes = level_top(arguments, directions)
        traced = time.time()

        # Stimulus and testbench
        chains = sorted(results)
        longest = max(result["length"] for result in results.values())
        cycles = 2 * longest + len(walking()) + 64
        streams = stimulus(chains, cycles)
        width = max(chains) + 1
        with open(out / "stimulus.mem", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
        clocks = testbench(out / "scan_shift_tb.v", module, chains, cycles, arguments.level)
        sources = [out / "scan_shift_tb.v"]
        dropped = 0
        # Both levels' final netlists may share a file name
        for index, netlist in enumerate(netlists):
            copy = out / f"sim_{index}_{netlist.name}"
            dropped += simulation_netlist(netlist, copy, sram_model)
            sources.append(copy)
        sources += models + [sram]

        # Shift
        record, compile_time, run_time = simulate(out, sources, cycles, width, arguments.timeout,
                                                  out / "scan_shift.log")
    except (CheckError, OSError) as error:
        print(f"scan_shift {arguments.level}: FAIL: {error}")
        return 1

    failed = 0
    lines = []
    for index in sorted(results):
        result = results[index]
        column = [line[width - 1 - index] for line in record]
        fault = judge(streams[index], column, result["length"], result["inversions"])
        faults = result["faults"] + ([fault] if fault else [])
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        polarity = "inverted" if result["inversions"] % 2 else "true"
        lines.append(f"chain {index:2d}  {result['length']:4d} flops  {polarity:<8}  {verdict}  {result['label']}")
        lines.extend(f"    {fault}" for fault in faults)

    # Summary
    lines.extend(f"structure: {note}" for note in notes)
    passed = not failed and not notes
    lines.append(f"scan_shift {arguments.level}: {len(results)} chains, {len(results) - failed} pass, "
                 f"{failed} fail, {len(notes)} structure findings, {cycles} shift cycles")
    lines.append(f"{dropped} physical-only cells left out of the simulation copies")
    together = " driven together" if len(clocks) > 1 else ""
    lines.append(f"clocks: {' and '.join(clocks)}{together}, {PERIOD_NS} ns period")
    lines.append(f"SRAM: {'kit model, run-time copy' if sram_model else 'black-box stub'} {sram}")
    lines.append(f"time: trace {traced - started:.0f} s, compile {compile_time:.0f} s, "
                 f"simulate {run_time:.0f} s")
    lines.append(f"scan_shift {arguments.level}: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines)
    print(text)
    (out / "scan_shift.rpt").write_text(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
