#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of gate-level netlists
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, bits)
        self.order = []
        self.ranges = {}      # bus name -> list of indices, msb first
        self.instances = []   # (cell, name, {pin: [bit, ...] msb first})
        self.assigns = []     # (lhs bits, rhs bits)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bit_list(module, name, select):
    # Escaped names keep their backslash, so \a[0] never meets bus bit a[0]
    if select is not None:
        return [(name, index) for index in select]
    if name in module.ranges:
        return [(name, index) for index in module.ranges[name]]
    return [(name, None)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.at = 0
        self.source = source

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ScanError(f"{self.source}: expected {expected or 'more text'}, found {item}")
        self.at += 1
        return item

    def select(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            return span(msb, lsb)
        self.take("]")
        return [msb]

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if item == ")":
            return []
        name = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", name)
        if constant:
            digits = constant.group(2).replace("_", "").lower()
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [("'" + digit, None) for digit in digits]
        return bit_list(module, name, self.select())


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens_of(handle.read()), path)
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            reader.take("(")
            while reader.peek() != ")":
                item = reader.take()
                if item != ",":
                    module.order.append(item)
            reader.take(")")
            reader.take(";")
            while True:
                item = reader.take()
                if item == "endmodule":
                    break
                if item in ("input", "output", "inout", "wire"):
                    select = reader.select()
                    names = []
                    while reader.peek() != ";":
                        name = reader.take()
                        if name != ",":
                            names.append(name)
                    reader.take(";")
                    for name in names:
                        if select is not None:
                            module.ranges[name] = select
                        if item != "wire":
                            module.ports[name] = (item, bit_list(module, name, select))
                elif item == "assign":
                    lhs = reader.expression(module)
                    reader.take("=")
                    rhs = reader.expression(module)
                    reader.take(";")
                    module.assigns.append((lhs, rhs))
                else:
                    cell = item
                    if reader.peek() == "#":
                        raise ScanError(f"{path}: parameters on {cell} are not supported")
                    name = reader.take()
                    reader.take("(")
                    pins = {}
                    while reader.peek() != ")":
                        if reader.take() == ",":
                            continue
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.expression(module)
                        reader.take(")")
                    reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
            if module.name in modules:
                raise ScanError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            cells[match.group(1)] = (path, ports, directions)
    return cells


VT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]x|DFF|ASYNC_DFF|DHL|DLL|ICG)")


def twin(cell):
    match = VT.match(cell)
    return match.group(1) + "R" if match else None


def model_of(cells, cell):
    if cell in cells:
        return cells[cell]
    if twin(cell) in cells:
        return cells[twin(cell)]
    return None


def sequential_model(name, ports, directions, delay):
    # Clock-to-output delay keeps zero-delay clock trees free of races. An
    # edge to or from X loads X wherever the new value differs, so that an
    # unknown clock cannot shift data by accident.
    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {directions[port]} {port};" for port in ports]
    edge = ("1'b0", "1'b1") if re.match(r"(SDF|DFF)H|DFFASR|ASYNC", base) else ("1'b1", "1'b0")
    clocked = ["  reg state, last;",
               "  always @(CLK) begin",
               f"    if (last === {edge[0]} && CLK === {edge[1]})",
               f"      state <= #{delay} next;",
               f"    else if (last !== CLK && last !== {edge[1]} && CLK !== {edge[0]})",
               f"      state <= #{delay} (state === next ? state : 1'bx);",
               "    last = CLK;",
               "  end"]
    if base.startswith("ICG"):
        lines += ["  reg open;",
                  "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;",
                  "  assign GCLK = CLK & open;"]
    elif base.startswith("SDF"):
        capture = "scan_shift_rise" if edge[1] == "1'b1" else "scan_shift_fall"
        lines += ["  wire next;",
                  "  scan_shift_mux select (next, SE, SI, D);",
                  f"  {capture} #{delay} load (QN, CLK, next);"]
    elif base.startswith("DFFASRHQN"):
        lines += ["  wire next = !RESETN ? 1'b1 : !SETN ? 1'b0 : ~D;"] + clocked
        lines += ["  always @(RESETN or SETN)",
                  "    if (!RESETN) state <= 1'b1;",
                  "    else if (!SETN) state <= 1'b0;",
                  "  assign QN = state;"]
    elif re.match(r"DFF[HL]Qx", base):
        lines += ["  wire next = D;"] + clocked + ["  assign Q = state;"]
    elif re.match(r"DFF[HL]QNx", base):
        lines += ["  wire next = ~D;"] + clocked + ["  assign QN = state;"]
    elif base.startswith("DHL") or base.startswith("DLL"):
        level = "CLK" if base.startswith("DHL") else "!CLK"
        lines += ["  reg state;",
                  f"  always @(CLK or D) if ({level}) state <= #{delay} D;",
                  "  assign Q = state;"]
    else:
        return None
    return "\n".join(lines + ["endmodule", ""])


# Scan flops are built from primitives, which Icarus evaluates far faster than
# procedural code. Every entry left out of a table yields X.
PRIMITIVES = """
primitive scan_shift_mux (next, se, si, d);
  output next;
  input se, si, d;
  table
    1 0 ? : 1;
    1 1 ? : 0;
    0 ? 0 : 1;
    0 ? 1 : 0;
    x 0 0 : 1;
    x 1 1 : 0;
  endtable
endprimitive

primitive scan_shift_rise (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive

primitive scan_shift_fall (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    (10) 0 : ? : 0;
    (10) 1 : ? : 1;
    (1x) 0 : 0 : 0;
    (1x) 1 : 1 : 1;
    (x0) 0 : 0 : 0;
    (x0) 1 : 1 : 1;
    (?1) ? : ? : -;
    (0x) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive
"""


def write_models(cells, kinds, own, path):
    # Sequential cells get their own models, and the other threshold voltages
    # map onto the RVT cells, which have the same function
    text = ["// Generated by scripts/scan_shift.py, do not edit", "`timescale 1ns/1ps", PRIMITIVES]
    missing = []
    for cell in sorted(kinds):
        model = model_of(cells, cell)
        if model is None:
            missing.append(cell)
            continue
        source, ports, directions = model
        if source in own:
            continue
        if SEQUENTIAL.match(cell):
            body = sequential_model(cell, ports, directions, 0.01)
            if body is None:
                missing.append(cell)
            else:
                text.append(body)
        elif cell not in cells:
            lines = [f"module {cell} ({', '.join(ports)});"]
            lines += [f"  {directions[port]} {port};" for port in ports]
            lines.append(f"  {twin(cell)} rvt ({', '.join(f'.{port}({port})' for port in ports)});")
            lines += ["endmodule", ""]
            text.append("\n".join(lines))
    if missing:
        raise ScanError(f"no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.sinks = {}
        self.drivers = {}
        self.roots = {}
        self.unknown = {}
        self.segments = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
            return port[0] if port else None
        model = model_of(self.cells, cell)
        return model[2].get(pin) if model else None

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules:
            port = self.modules[cell].ports[pin][1]
            return list(zip([index for _, index in port], bits))
        return [(None, bit) for bit in bits]

    def index(self, module):
        if module.name in self.sinks:
            return
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                parent[find(left)] = find(right)
        sinks, drivers, unknown = {}, {}, {}
        for number, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                kind = self.direction(cell, pin)
                for port_index, bit in self.pin_bits(cell, pin, bits):
                    net = find(bit)
                    if kind == "input":
                        sinks.setdefault(net, []).append((number, pin, port_index))
                    elif kind == "output":
                        drivers[(number, pin, port_index)] = net
                    else:
                        unknown.setdefault(net, []).append(f"{name} ({cell})")
        self.unknown[module.name] = unknown
        self.sinks[module.name] = sinks
        self.drivers[module.name] = drivers
        self.roots[module.name] = find

    def net(self, module, bit):
        return self.roots[module.name](bit)

    def output_net(self, module, number, pin, port_index=None):
        net = self.drivers[module.name].get((number, pin, port_index))
        if net is None:
            cell, name, _ = module.instances[number]
            raise ScanError(f"{module.name}: {pin} of {name} ({cell}) is not connected")
        return net

    def reach(self, module, start):
        # Scan inputs, sub-chains and scan outputs reached through buffers,
        # inverters and test_mode gates from one net
        found = []
        self.blind = []
        pending = [(start, 0)]
        seen = set()
        out_nets = {self.net(module, bit): bit[1] for bit in module.ports.get(self.scan_out, ("", []))[1]}
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_nets:
                found.append(("out", out_nets[net], parity))
            self.blind += self.unknown[module.name].get(net, [])
            for number, pin, port_index in self.sinks[module.name].get(net, []):
                cell = module.instances[number][0]
                if cell in self.modules:
                    if pin == self.scan_in:
                        found.append(("sub", (number, port_index), parity))
                    continue
                model = model_of(self.cells, cell)
                if model is None:
                    self.blind.append(f"{module.instances[number][1]} ({cell})")
                    continue
                if pin == "SI" and "SE" in model[1]:
                    found.append(("flop", number, parity))
                elif (re.match(r"^(BUF|HB|INV|CKINV)", cell) and pin == "A"
                      or re.match(r"^AND2", cell) and pin in ("A", "B")):
                    # The top's scan port gates are AND2 cells with test_mode,
                    # which the simulation holds at 1, on the other input.
                    # The timing repair may swap their pins.
                    invert = 1 if re.match(r"^(INV|CKINV)", cell) else 0
                    pending.append((self.output_net(module, number, "Y"), parity ^ invert))
        return found

    def trace(self, module, start, label):
        self.index(module)
        net = self.net(module, start)
        length = 0
        parity = 0
        visited = set()
        members = set()
        while True:
            found = self.reach(module, net)
            if not found and self.blind:
                raise ScanError(f"{label}: the scan path reaches {self.blind[0]} in {module.name}, "
                                "which has neither a netlist nor a model")
            if not found:
                raise ScanError(f"{label}: the scan path ends at net {describe(net)} of {module.name} "
                                f"after {length} flops, without reaching {self.scan_out}")
            if len(found) > 1:
                names = ", ".join(self.step_name(module, step) for step in found[:4])
                raise ScanError(f"{label}: net {describe(net)} of {module.name} branches to {names}")
            kind, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "out":
                return target, length, parity, members
            if target in visited:
                raise ScanError(f"{label}: the scan path loops at {self.step_name(module, found[0])}")
            visited.add(target)
            if kind == "flop":
                cell, name, pins = module.instances[target]
                if re.match(r"^SDFL", cell):
                    raise ScanError(f"{label}: {name} is a falling-edge scan flop, which this check does not handle")
                output = "QN" if "QN" in pins else "Q"
                parity ^= 1 if output == "QN" else 0
                length += 1
                members.add((module.name, target))
                net = self.output_net(module, target, output)
            else:
                number, port_index = target
                cell, name, _ = module.instances[number]
                segment = self.segment(cell, port_index, f"{label} in {name}")
                out_index, sub_length, sub_parity, sub_members = segment
                length += sub_length
                parity ^= sub_parity
                members |= sub_members
                net = self.output_net(module, number, self.scan_out, out_index)

    def segment(self, cell, port_index, label):
        key = (cell, port_index)
        if key not in self.segments:
            module = self.modules[cell]
            self.segments[key] = self.trace(module, (self.scan_in, port_index), label)
        return self.segments[key]

    def step_name(self, module, step):
        kind, target, _ = step
        if kind == "out":
            return f"{self.scan_out}[{target}]"
        if kind == "flop":
            return module.instances[target][1]
        return f"{module.instances[target[0]][1]}.{self.scan_in}[{target[1]}]"


def describe(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

# Logic that only reaches the D pins of scan flops cannot act in shift, so it
# is left out of the simulation and those D pins see X instead. A flop that
# does not shift then loads X, which the check reports. Each run keeps only
# the flops of its own chains and whatever drives their clock, enable and
# scan input. A scan flop of another chain that feeds this cone (a clock
# enable, say) is kept with X on both its data inputs.

def shift_cone(modules, tracer, top, members, outputs):
    relevant = {name: set() for name in modules}
    parents = {name: [] for name in modules}
    drivers = {}
    for name, module in modules.items():
        tracer.index(module)
        for number, (cell, _, _) in enumerate(module.instances):
            if cell in modules:
                parents[cell].append((name, number))
        by_net = {}
        for key, net in tracer.drivers[name].items():
            by_net.setdefault(net, []).append(key)
        drivers[name] = by_net
    input_bits = {}
    for name, module in modules.items():
        input_bits[name] = {tracer.net(module, bit): (port, bit[1])
                            for port, (kind, bits) in module.ports.items() if kind == "input" for bit in bits}

    pending = []
    kept = set()

    def mark(name, net):
        if net[0].startswith("'") or net in relevant[name]:
            return
        relevant[name].add(net)
        pending.append((name, net))

    def keep(module, number):
        if (module.name, number) in kept:
            return
        kept.add((module.name, number))
        cell, _, pins = module.instances[number]
        skip = set()
        if cell.startswith("SDF"):
            skip = {"D"} if (module.name, number) in members else {"D", "SI"}
        for pin, bits in pins.items():
            if tracer.direction(cell, pin) != "input" or pin in skip:
                continue
            for _, bit in tracer.pin_bits(cell, pin, bits):
                mark(module.name, tracer.net(module, bit))

    for name, number in members:
        keep(modules[name], number)
    for bit in outputs:
        mark(top, tracer.net(modules[top], bit))

    while pending:
        name, net = pending.pop()
        module = modules[name]
        if net not in drivers[name] and net not in input_bits[name] and net in tracer.unknown[name]:
            raise ScanError(f"{name}: net {describe(net)} of the shift cone may be driven by "
                            f"{tracer.unknown[name][net][0]}, which has no model")
        for number, pin, port_index in drivers[name].get(net, []):
            cell = module.instances[number][0]
            if cell in modules:
                mark(cell, tracer.net(modules[cell], (pin, port_index)))
            else:
                keep(module, number)
        if net in input_bits[name]:
            port, port_index = input_bits[name][net]
            for parent, number in parents[name]:
                bits = modules[parent].instances[number][2].get(port, [])
                for index, bit in tracer.pin_bits(name, port, bits):
                    if index == port_index:
                        mark(parent, tracer.net(modules[parent], bit))
    return relevant, kept


def bit_text(bit):
    name, index = bit
    if name.startswith("'"):
        return "1'b" + name[1]
    base = name + " " if name.startswith("\\") else name
    return base if index is None else f"{base}[{index}]"


def range_text(module, name):
    if name not in module.ranges:
        return ""
    indices = module.ranges[name]
    return f"[{indices[0]}:{indices[-1]}] "


def write_cone(modules, tracer, relevant, kept_instances, path):
    kept = dropped = 0
    kinds = set()
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py, do not edit\n")
        for name, module in modules.items():
            handle.write(f"\nmodule {name} ({', '.join(module.order)});\n")
            for port in module.order:
                handle.write(f"  {module.ports[port][0]} {range_text(module, port)}{port};\n")
            body = []
            used = set()
            for lhs, rhs in module.assigns:
                for left, right in zip(lhs, rhs):
                    body.append(f"  assign {bit_text(left)} = {bit_text(right)};")
                    used.update((left[0], right[0]))
            for number, (cell, instance, pins) in enumerate(module.instances):
                if cell not in modules and (name, number) not in kept_instances:
                    dropped += 1
                    continue
                kept += 1
                kinds.add(cell)
                connections = []
                for pin, bits in pins.items():
                    if pin == "D" and cell.startswith("SDF"):
                        bits = [("'x", None)]
                    elif tracer.direction(cell, pin) == "input":
                        bits = [bit if bit[0].startswith("'") or tracer.net(module, bit) in relevant[name]
                                else ("'x", None) for bit in bits]
                    used.update(bit[0] for bit in bits)
                    texts = [bit_text(bit) for bit in bits]
                    value = texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}" if texts else ""
                    connections.append(f".{pin}({value})")
                body.append(f"  {cell} {instance} ({', '.join(connections)});")
            for wire in sorted(used - set(module.ports)):
                if not wire.startswith("'"):
                    handle.write(f"  wire {range_text(module, wire)}{wire}{' ' if wire.startswith(chr(92)) else ''};\n")
            handle.write("\n".join(body) + "\nendmodule\n")
    return kept, dropped, kinds


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, module, settings, width, cycles, period):
    half = period / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg test_clock = 1'b0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] shift_in;",
             f"  wire [{width - 1}:0] shift_out;",
             "  integer cycle;", "  integer log;", ""]
    connections = []
    for name in module.order:
        kind, bits = module.ports[name]
        size = len(bits)
        if kind == "output":
            if name == settings["scan_out"]:
                connections.append(f".{name}(shift_out)")
            else:
                connections.append(f".{name}()")
        elif name == settings["scan_in"]:
            connections.append(f".{name}(shift_in)")
        else:
            connections.append(f".{name}({settings['drive'](name, size)})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "",
              "  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              '    log = $fopen("scan_out.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      shift_in = pattern[cycle];",
              f"      #{half} test_clock = 1'b1;",
              f"      #{half - 0.1:.1f} $fdisplay(log, \"%b\", shift_out);",
              "      #0.1 test_clock = 1'b0;",
              "    end",
              "    $fclose(log);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="netlists from write_verilog, in any order")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--cells", help="folder of ASAP7 cell models")
    parser.add_argument("--work", default="build/scan/work", help="work folder")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--high", default="test_mode,scan_enable", help="inputs held at 1 besides resets")
    parser.add_argument("--clock", default=r"clk", help="regular expression of the clock inputs")
    parser.add_argument("--reset", default=r"^rst", help="regular expression of the resets, held inactive")
    parser.add_argument("--others", choices=["x", "0"], default="x", help="value of every other input")
    parser.add_argument("--margin", type=int, default=16, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="simulations run side by side")
    args = parser.parse_args()
    started = time.time()

    # Tools and files
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not installed")
    for path in args.netlists + args.model:
        if not os.path.isfile(path):
            raise ScanError(f"no file {path}")

    # Cell models
    cell_folder = args.cells
    if cell_folder is None:
        if not os.environ.get("FLOW_HOME"):
            raise ScanError("FLOW_HOME is not set and --cells is not given")
        cell_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    library = sorted(glob.glob(os.path.join(cell_folder, "asap7sc7p5t_*.v")))
    library += glob.glob(os.path.join(cell_folder, "empty.v"))
    if not library:
        raise ScanError(f"no ASAP7 cell models in {cell_folder}")
    cells = read_cells(library)
    cells.update(read_cells(args.model))
    combinational = [os.path.abspath(path) for path in library if "_SEQ_" not in path]

    # Netlists
    modules = read_netlists(args.netlists)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top = args.top
    if top is None:
        roots = sorted(set(modules) - used)
        if len(roots) != 1:
            raise ScanError(f"cannot tell the top module among {', '.join(roots)}; give --top")
        top = roots[0]
    if top not in modules:
        raise ScanError(f"no module {top} in the netlists")
    module = modules[top]
    for port in (args.scan_in, args.scan_out):
        if port not in module.ports:
            raise ScanError(f"{top} has no port {port}")
    in_bits = module.ports[args.scan_in][1]
    out_bits = module.ports[args.scan_out][1]
    width = len(in_bits)
    if len(out_bits) != width:
        raise ScanError(f"{args.scan_in} and {args.scan_out} differ in width")

    # Chains
    tracer = Tracer(modules, cells, args.scan_in, args.scan_out)
    chains = {}
    failures = []
    for position, bit in enumerate(reversed(in_bits)):
        chain = bit[1] if bit[1] is not None else 0
        try:
            out_index, length, parity, members = tracer.trace(module, bit, f"chain {chain}")
            if out_index != bit[1]:
                raise ScanError(f"chain {chain}: {args.scan_in}[{bit[1]}] reaches {args.scan_out}[{out_index}]")
            if length == 0:
                raise ScanError(f"chain {chain}: no flop between {args.scan_in} and {args.scan_out}")
            chains[chain] = {"length": length, "parity": parity, "members": members,
                             "column": width - 1 - position, "out": out_bits[width - 1 - position]}
        except ScanError as error:
            failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    if not chains:
        raise ScanError("no chain could be traced")

    # One run for each chain, the longest first, so that short chains are not
    # clocked for the length of the longest. Chains through copies of one
    # block share their flops in the cone, so they share one run.
    groups = []
    for chain in sorted(chains, key=lambda item: -chains[item]["length"]):
        for group in groups:
            if any(chains[chain]["members"] & chains[other]["members"] for other in group):
                group.append(chain)
                break
        else:
            groups.append([chain])
    longest = max(item["length"] for item in chains.values())
    generator = random.Random(args.seed)
    columns = {chain: [generator.randint(0, 1) for _ in range(2 * longest + args.margin)]
               for chain in range(width)}

    clock = re.compile(args.clock)
    reset = re.compile(args.reset)
    high = set(filter(None, args.high.split(",")))

    def drive(name, size):
        if clock.search(name):
            return "test_clock"
        if reset.search(name):
            return f"{{{size}{{1'b{1 if name.endswith('_n') else 0}}}}}"
        if name in high:
            return f"{{{size}{{1'b1}}}}"
        return f"{{{size}{{1'b{args.others}}}}}"

    runs = []
    for number, group in enumerate(groups):
        folder = os.path.join(args.work, f"run{number}")
        os.makedirs(folder, exist_ok=True)
        members = set().union(*(chains[chain]["members"] for chain in group))
        relevant, kept_instances = shift_cone(modules, tracer, top, members,
                                              [chains[chain]["out"] for chain in group])
        kept, dropped, kinds = write_cone(modules, tracer, relevant, kept_instances,
                                          os.path.join(folder, "netlist_cone.v"))
        write_models(cells, kinds - set(modules), args.model, os.path.join(folder, "cells_generated.v"))
        pattern_length = max(chains[chain]["length"] for chain in group) + args.margin
        cycles = pattern_length + max(chains[chain]["length"] for chain in group)
        with open(os.path.join(folder, "pattern.mem"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(columns[width - 1 - column][cycle]) for column in range(width)) + "\n")
        with open(os.path.join(folder, "scan_shift_tb.v"), "w") as handle:
            settings = {"scan_in": args.scan_in, "scan_out": args.scan_out, "drive": drive}
            handle.write(testbench(top, module, settings, width, cycles, 10.0))
        sources = ["scan_shift_tb.v", "cells_generated.v"] + combinational
        sources += [os.path.abspath(path) for path in args.model] + ["netlist_cone.v"]
        command = (f"iverilog -g2005 -o scan_shift.vvp -s scan_shift_tb {' '.join(sources)} > iverilog.log 2>&1"
                   " || exit 3; vvp -n scan_shift.vvp > vvp.log 2>&1 || exit 4")
        runs.append({"group": group, "folder": folder, "command": command, "cycles": cycles,
                     "pattern": pattern_length, "kept": kept, "dropped": dropped})
        print(f"run {number}: chains {', '.join(map(str, sorted(group)))}, {kept} instances kept, "
              f"{dropped} left out, {cycles} edges")

    # Simulation
    waiting = list(runs)
    active = []
    while waiting or active:
        while waiting and len(active) < max(1, args.jobs):
            run = waiting.pop(0)
            run["process"] = subprocess.Popen(["bash", "-c", run["command"]], cwd=run["folder"])
            active.append(run)
        time.sleep(0.2)
        for run in list(active):
            if run["process"].poll() is not None:
                active.remove(run)
    for run in runs:
        code = run["process"].returncode
        if code == 3:
            raise ScanError(f"iverilog failed, see {run['folder']}/iverilog.log")
        if code != 0:
            raise ScanError(f"vvp failed, see {run['folder']}/vvp.log")

    # Row k holds scan_out after k + 1 edges
    print(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  {'first known':>11}  {'bits':>6}  result")
    for run in runs:
        with open(os.path.join(run["folder"], "scan_out.txt")) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != run["cycles"]:
            raise ScanError(f"{run['folder']}: simulation wrote {len(rows)} of {run['cycles']} cycles")
        pattern_length = run["pattern"]
        for chain in sorted(run["group"]):
            length = chains[chain]["length"]
            parity = chains[chain]["parity"]
            seen = "".join(row[chains[chain]["column"]].lower() for row in rows)
            sent = columns[chain][:pattern_length]
            wanted = "".join(str(bit ^ parity) for bit in sent)
            window = seen[length - 1:length - 1 + pattern_length]
            known = next((edges + 1 for edges, value in enumerate(seen) if value in "01"), None)
            problems = []
            unknown = [offset for offset, value in enumerate(window) if value not in "01"]
            wrong = [offset for offset, value in enumerate(window) if value in "01" and value != wanted[offset]]
            if unknown:
                problems.append(f"{len(unknown)} unknown bits, first after {length + unknown[0]} edges")
            if wrong:
                problems.append(f"{len(wrong)} wrong bits, first after {length + wrong[0]} edges")
                for flip in (0, 1):
                    delay = seen.find("".join(str(bit ^ flip) for bit in sent))
                    if delay >= 0:
                        problems.append(f"the pattern{' inverted' if flip else ''} leaves after {delay + 1} edges")
            if not problems and known != length:
                problems.append(f"scan_out is known after {known} edges, before the pattern arrives")
            result = "ok" if not problems else "FAIL " + "; ".join(problems)
            print(f"{chain:>5}  {length:>6}  {('yes' if parity else 'no'):>8}  {str(known):>11}  "
                  f"{pattern_length:>6}  {result}")
            if problems:
                failures.append(f"chain {chain}: " + "; ".join(problems))

    print(f"scan shift: {top}, {len(chains)} of {width} chains traced, {len(failures)} failures, "
          f"{time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError) as error:
        print(f"scan shift: FAIL {error}", file=sys.stderr)
        sys.exit(2)
