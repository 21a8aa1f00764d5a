#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist through every chain

import argparse
import bisect
import os
import random
import re
import shutil
import subprocess
import sys
import time


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


# Netlist reading

class Source:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.newlines = [m.start() for m in re.finditer("\n", self.text)]

    def line(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def tokens(self):
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{self.line(position)}: cannot read '{text[position:position + 20]}'")
            kind = match.lastgroup
            position = match.end()
            if kind in ("space", "comment", "attribute", "directive"):
                continue
            value = match.group()
            if kind == "escaped":
                body = value[1:]
                if SIMPLE_NAME.match(body):
                    value, kind = body, "name"
            yield kind, value, match.start()


class Module:
    def __init__(self, name, source, offset):
        self.name = name
        self.source = source
        self.offset = offset
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def where(self, offset):
        return f"{self.source.path}:{self.source.line(offset)}"

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins, offset):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.offset = offset


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        width = int(size) if size else 32
        bits = list(format(int(digits), f"0{width}b"))
    width = int(size) if size else len(bits)
    bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return ["#" + ("z" if bit == "?" else bit) for bit in bits]


class Parser:
    def __init__(self, source):
        self.source = source
        self.tokens = list(source.tokens())
        self.index = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.source.path}:{self.source.line(offset)}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.source.text))

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value, offset

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            _, value, offset = self.take()
            if value != "module":
                self.fail(f"unexpected '{value}' outside a module", offset)
            found.append(self.module(offset))
        return found

    def module(self, offset):
        module = Module(self.identifier(), self.source, offset)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not read")
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, offset = self.peek()
            if kind is None:
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance(module)
            else:
                self.fail(f"statement '{value}' is not read")
        for port in module.port_order:
            if port not in module.directions:
                self.fail(f"port {port} of {module.name} has no direction", module.offset)
        return module

    def declaration(self, module):
        _, keyword, _ = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            if keyword == "wire" or self.take()[1] != "wire":
                self.fail("only plain wires are read")
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            _, value, _ = self.take()
            if value == ";":
                return
            if value != ",":
                self.fail(f"unexpected '{value}' in a declaration")

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                bits = inner * count
            else:
                bits = self.expression(module)
                while self.peek()[1] == ",":
                    self.take(",")
                    bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"unsized constant '{value}' in a connection")
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.expand(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assignment(self, module):
        _, _, offset = self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths", offset)
        module.assigns.append((left, right, offset))

    def instance(self, module):
        _, cell, offset = self.take()
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by position on {name} is not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, offset))


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "always", "initial", "specify", "generate", "parameter", "localparam", "defparam"}


# Cell models

def model_outputs(path):
    """Output pins of every module in a model file."""
    with open(path) as handle:
        text = handle.read()
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        names = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                       match.group(2), re.M):
            names.update(part.strip() for part in declaration.group(1).split(","))
        outputs[match.group(1)] = names
    return outputs


def sram_files(directory, cells):
    """Model files for the macros, with the files that define the modules they use."""
    defined = {}
    for entry in sorted(os.listdir(directory)):
        if entry.endswith(".v"):
            path = os.path.join(directory, entry)
            with open(path) as handle:
                for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                    defined.setdefault(name, path)
    pending = []
    for cell in sorted(cells):
        if cell not in defined:
            raise NetlistError(f"no model for {cell} in {directory}")
        pending.append(defined[cell])
    files = []
    while pending:
        path = pending.pop(0)
        if path in files:
            continue
        files.append(path)
        with open(path) as handle:
            text = handle.read()
        for name, other in defined.items():
            if other not in files and other not in pending and re.search(rf"\b{name}\b", text):
                pending.append(other)
    return files


def delayed_cell_models(source, target, delay):
    """Copy of the kit's cell models with a delay on every flop and latch output.

    With zero delays throughout, a flop that sits a few buffers deeper in the clock tree than its
    neighbour samples the neighbour's new Q, and the chain loses bits, so each Q gets a small delay."""
    with open(source) as handle:
        text = handle.read()
    changed = []

    def patch(match):
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)", body) or re.search(r"^\s*output\s+GCLK", body, re.M):
            return body
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(part.strip() for part in declaration.split(","))
        body, count = re.subn(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", rf"\1buf #({delay}) (\2,", body, flags=re.M)
        if count != len(outputs):
            raise NetlistError(f"cannot add an output delay to {match.group(1)} in {source}")
        changed.append(match.group(1))
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", patch, text, flags=re.S | re.M)
    if not changed:
        raise NetlistError(f"no flop or latch model found in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return changed


# Chain tracing

class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.traced = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        return pin in self.cell_outputs[cell]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(bit, driver, offset):
            if bit.startswith("#"):
                return
            drivers.setdefault(bit, []).append((driver, offset))

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.expand(port):
                    add(bit, ("port", bit), module.offset)
        for left, right, offset in module.assigns:
            for target, origin in zip(left, right):
                add(target, ("assign", origin), offset)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if not bits or not self.is_output(instance.cell, pin):
                    continue
                if instance.cell in self.modules:
                    inner = self.modules[instance.cell].expand(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{module.where(instance.offset)}: {instance.name}.{pin} has "
                                           f"{len(bits)} bits for {len(inner)}")
                    for bit, port_bit in zip(bits, inner):
                        add(bit, ("module", instance, pin, port_bit), instance.offset)
                else:
                    for bit in bits:
                        add(bit, ("cell", instance, pin), instance.offset)
        self.drivers[module.name] = drivers
        return drivers

    def single_pin(self, module, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{module.where(instance.offset)}: {instance.cell} {instance.name} has no single "
                               f"connection on {pin}")
        return bits[0]

    def trace(self, module_name, bit):
        """Follow a chain back from bit to an input port of the module.

        Returns the input port bit, the elements from that port onwards (flops and lockup latches as
        (kind, instance path)) and the number of inversions."""
        key = (module_name, bit)
        if key in self.traced:
            if self.traced[key] is None:
                raise NetlistError(f"chain loops through {module_name} at {bit}")
            return self.traced[key]
        self.traced[key] = None
        try:
            result = self.follow(module_name, bit)
        except NetlistError:
            del self.traced[key]
            raise
        self.traced[key] = result
        return result

    def follow(self, module_name, bit):
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        elements = []
        inversions = 0
        seen = set()
        while True:
            if bit.startswith("#"):
                raise NetlistError(f"in {module_name}, the chain is tied to {bit[1:]}")
            if bit in seen:
                raise NetlistError(f"in {module_name}, the chain loops at {bit}")
            seen.add(bit)
            found = drivers.get(bit, [])
            if not found:
                raise NetlistError(f"in {module_name}, {bit} has no driver")
            if len(found) > 1:
                places = ", ".join(module.where(offset) for _, offset in found)
                raise NetlistError(f"in {module_name}, {bit} has {len(found)} drivers ({places})")
            driver, _ = found[0]
            kind = driver[0]
            if kind == "port":
                return bit, list(reversed(elements)), inversions
            if kind == "assign":
                bit = driver[1]
                continue
            if kind == "module":
                _, instance, pin, port_bit = driver
                start, inner, inner_inversions = self.trace(instance.cell, port_bit)
                for element_kind, path in reversed(inner):
                    elements.append((element_kind, f"{instance.name}/{path}"))
                inversions += inner_inversions
                start_port = start.split("[")[0]
                index = self.modules[instance.cell].expand(start_port).index(start)
                bits = instance.pins.get(start_port, [])
                if len(bits) != len(self.modules[instance.cell].expand(start_port)):
                    raise NetlistError(f"{module.where(instance.offset)}: {instance.name}.{start_port} is not "
                                       f"fully connected")
                bit = bits[index]
                continue
            _, instance, pin = driver
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                elements.append(("flop", instance.name))
                inversions += pin == "Q_N"
                bit = self.single_pin(module, instance, "SCD")
            elif LOCKUP_LATCH.match(cell) and pin == "Q":
                elements.append(("latch", instance.name))
                bit = self.single_pin(module, instance, "D")
            elif BUFFER.match(cell) and pin == "X":
                bit = self.single_pin(module, instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                bit = self.single_pin(module, instance, "A")
            else:
                where = module.where(instance.offset)
                raise NetlistError(f"in {module_name}, {bit} is driven by {cell} {instance.name} pin {pin} "
                                   f"({where}), which a chain may not pass")


def count_scan_flops(design, module_name, prefix=""):
    module = design.modules[module_name]
    paths = []
    for instance in module.instances:
        if instance.cell in design.modules:
            paths += count_scan_flops(design, instance.cell, f"{prefix}{instance.name}/")
        elif SCAN_FLOP.match(instance.cell):
            paths.append(prefix + instance.name)
    return paths


def segments(elements):
    """Flop counts by partition instance, in chain order."""
    parts = []
    for kind, path in elements:
        if kind != "flop":
            continue
        owner = path.rsplit("/", 1)[0] if "/" in path else "top"
        if parts and parts[-1][0] == owner:
            parts[-1][1] += 1
        else:
            parts.append([owner, 1])
    return parts


# Testbench

def tb_bit(signals, bit):
    port, _, index = bit.partition("[")
    return signals[port] + ("[" + index if index else "")


def testbench(top, chains, patterns, settle_cycles):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]

    signals = {}
    for port in top.port_order:
        declared = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        kind = "reg" if top.directions[port] == "input" else "wire"
        signal = "port_" + re.sub(r"\W", "_", port)
        signals[port] = signal
        lines.append(f"  {kind} {declared}{signal};")
    lines.append("")

    connections = ",\n".join(f"    .{port if SIMPLE_NAME.match(port) else port + ' '}({signals[port]})"
                             for port in top.port_order)
    lines += [f"  {top.name} dut (", connections, "  );", ""]

    cycles = max(len(pattern) for pattern in patterns)
    for index, pattern in enumerate(patterns):
        value = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  reg [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{value};")
        lines.append(f"  integer errors_{index} = 0;")
        lines.append(f"  integer unknown_{index} = 0;")
        lines.append(f"  integer first_{index} = -1;")
        lines.append(f"  reg first_value_{index};")
    lines += ["  integer cycle;", ""]

    lines += ["  initial begin", f"    {signals['clk']} = 1'b0;",
              f"    forever #20 {signals['clk']} = ~{signals['clk']};", "  end", ""]

    lines.append("  initial begin")
    for port in top.port_order:
        if top.directions[port] == "input" and port != "clk":
            lines.append(f"    {signals[port]} = '0;")
    lines += [f"    {signals['scan_en']} = 1'b1;", f"    {signals['test_mode']} = 1'b1;",
              f"    {signals['rst_n']} = 1'b0;", "",
              "    // reset pulse, then a few idle cycles before the pattern starts",
              "    repeat (2) @(posedge " + signals["clk"] + ");", "    #10;",
              f"    {signals['rst_n']} = 1'b1;",
              f"    repeat ({settle_cycles}) @(posedge {signals['clk']});", "",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin", "      #10;"]
    for index, chain in enumerate(chains):
        length = len(patterns[index])
        lines.append(f"      {tb_bit(signals, chain['start'])} = cycle < {length} ? "
                     f"pattern_{index}[cycle] : 1'b0;")
    lines.append("      #28;")
    for index, chain in enumerate(chains):
        flops = chain["length"]
        out = tb_bit(signals, chain["end"])
        expected = f"(pattern_{index}[cycle - {flops}] ^ 1'b{chain['inversions'] % 2})"
        lines += [f"      if (cycle >= {flops} && cycle < {len(patterns[index])}) begin",
                  f"        if ({out} !== 1'b0 && {out} !== 1'b1)",
                  f"          unknown_{index} = unknown_{index} + 1;",
                  f"        if ({out} !== {expected}) begin",
                  f"          errors_{index} = errors_{index} + 1;",
                  f"          if (first_{index} < 0) begin",
                  f"            first_{index} = cycle - {flops};",
                  f"            first_value_{index} = {out};",
                  "          end",
                  "        end",
                  "      end"]
    lines += [f"      @(posedge {signals['clk']});", "    end", ""]
    for index, chain in enumerate(chains):
        checked = len(patterns[index]) - chain["length"]
        lines.append(f"    $display(\"CHAIN {chain['index']} checked {checked} errors %0d unknown %0d "
                     f"first %0d got %b\", errors_{index}, unknown_{index}, first_{index}, first_value_{index});")
    lines += ["    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# Main

def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="final netlists: the top and any partition it instantiates")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="folder for the testbench and the simulation")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--cells", default=os.path.join(kit, "sg13g2_stdcell", "verilog"),
                        help="folder of the kit's cell models")
    parser.add_argument("--srams", default=os.path.join(kit, "sg13g2_sram", "verilog"),
                        help="folder of the kit's SRAM models")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for the simulation")
    parser.add_argument("--q-delay", type=float, default=0.1,
                        help="ns added to every flop and latch output in the cell models (0 keeps them as they are)")
    parser.add_argument("--trace-only", action="store_true",
                        help="trace the chains and stop before the simulation (never a pass)")
    arguments = parser.parse_args()

    design_name = arguments.top
    started = time.time()
    if arguments.extra < 16:
        parser.error("--extra must be at least 16")

    def finish(reason=None):
        if reason:
            print(f"SCAN SHIFT FAIL {design_name} {reason}")
            sys.exit(1)
        print(f"SCAN SHIFT PASS {design_name}")
        sys.exit(0)

    # read the netlists
    modules = {}
    try:
        for path in arguments.netlists:
            if not os.path.isfile(path):
                finish(f"missing netlist {path}")
            for module in Parser(Source(path)).modules():
                previous = modules.get(module.name)
                if previous is not None and previous.instances and module.instances:
                    raise NetlistError(f"module {module.name} is defined in {previous.source.path} and "
                                       f"{module.source.path}")
                if previous is None or not previous.instances:
                    modules[module.name] = module
    except NetlistError as error:
        finish(f"netlist: {error}")
    if design_name not in modules:
        finish(f"module {design_name} is not in the netlists")
    top = modules[design_name]
    for port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.directions:
            finish(f"port {port} is missing on {design_name}")

    # cell models
    stdcell = os.path.join(arguments.cells, "sg13g2_stdcell.v")
    primitives = os.path.join(arguments.cells, "sg13g2_udp.v")
    for path in (stdcell, primitives):
        if not os.path.isfile(path):
            finish(f"missing cell model {path}")
    cell_outputs = model_outputs(stdcell)

    used = set()
    pending = [design_name]
    reached = set()
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.add(name)
        for instance in modules[name].instances:
            if instance.cell in modules:
                if not modules[instance.cell].instances:
                    finish(f"module {instance.cell} has no netlist of its own (give its final netlist)")
                pending.append(instance.cell)
            else:
                used.add(instance.cell)
    macros = sorted(cell for cell in used if cell not in cell_outputs)
    for cell in macros:
        if not cell.startswith("RM_IHPSG13_"):
            finish(f"cell {cell} is neither a module of the netlists nor a kit cell (is a netlist missing?)")
    try:
        if macros and not os.path.isdir(arguments.srams):
            raise NetlistError(f"missing SRAM model folder {arguments.srams}")
        macro_files = sram_files(arguments.srams, macros) if macros else []
        for path in macro_files:
            cell_outputs.update(model_outputs(path))
        for cell in macros:
            if cell not in cell_outputs:
                raise NetlistError(f"no model for cell {cell}")
    except NetlistError as error:
        finish(str(error))

    # trace every chain back from its output
    design = Design(modules, cell_outputs)
    chains = []
    problems = []
    outputs = top.expand("scan_out")
    inputs = top.expand("scan_in")
    for index, bit in sorted(enumerate(outputs), key=lambda item: item[1]):
        label = bit
        number = int(bit.split("[")[1].rstrip("]")) if "[" in bit else index
        try:
            start, elements, inversions = design.trace(design_name, bit)
        except NetlistError as error:
            print(f"chain {number}: {label} FAIL {error}")
            problems.append(f"chain {number}")
            continue
        flops = [path for kind, path in elements if kind == "flop"]
        latches = [path for kind, path in elements if kind == "latch"]
        expected = inputs[index] if len(inputs) == len(outputs) else None
        chain = {"index": number, "start": start, "end": bit, "length": len(flops), "latches": len(latches),
                 "inversions": inversions, "flops": flops, "segments": segments(elements)}
        if start != expected:
            print(f"chain {number}: {label} FAIL reaches {start}, not {expected}")
            problems.append(f"chain {number}")
            continue
        if not flops:
            print(f"chain {number}: {label} FAIL holds no flop")
            problems.append(f"chain {number}")
            continue
        chains.append(chain)

    if problems:
        finish("trace: " + ", ".join(problems))

    # scan flops that no chain passes
    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    every = count_scan_flops(design, design_name)
    off_chain = [path for path in every if path not in chained]
    print(f"scan flops: {len(every)}, on chains: {len(chained)}, off chains: {len(off_chain)}")
    for path in off_chain[:10]:
        print(f"  off chain: {path}")
    if off_chain:
        finish(f"trace: {len(off_chain)} scan flops on no chain")
    if arguments.trace_only:
        for chain in chains:
            print(f"chain {chain['index']}: {chain['length']} flops traced")
        finish("trace only, no simulation run")

    # simulation
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            finish(f"{tool} is not installed")

    # Icarus 12 leaves the kit models' delayed timing-check signals undriven, so every flop shows X
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        finish(f"needs Icarus Verilog 13 or later, found '{version.splitlines()[0] if version else 'nothing'}'")
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.q_delay > 0:
        models = os.path.join(arguments.out, "sg13g2_stdcell_q_delay.v")
        try:
            delayed_cell_models(stdcell, models, arguments.q_delay)
        except NetlistError as error:
            finish(str(error))
    else:
        models = stdcell

    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(chain["length"] + arguments.extra)] for chain in chains]
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(top, chains, patterns, settle_cycles=2))

    image = os.path.join(arguments.out, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb", bench,
               *arguments.netlists, *macro_files, primitives, models]
    build_log = os.path.join(arguments.out, "build.log")
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]), end="")
        finish(f"iverilog failed, see {build_log}")
    built = time.time()

    run_log = os.path.join(arguments.out, "run.log")
    try:
        with open(run_log, "w") as log:
            simulated = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                       timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        finish(f"simulation passed its time-out of {arguments.timeout:.0f} s")
    with open(run_log) as log:
        output = log.read()
    if simulated.returncode != 0 or "SHIFT DONE" not in output:
        print(output[-2000:], end="")
        finish(f"simulation stopped early, see {run_log}")

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) checked (\d+) errors (\d+) unknown (\d+) first (-?\d+) got (\S+)",
                             output, re.M):
        results[int(match.group(1))] = match.groups()[1:]
    failed = []
    for chain in chains:
        parts = ", ".join(f"{owner} {count}" for owner, count in chain["segments"])
        extras = f"lockup latches {chain['latches']}, inversions {chain['inversions']}"
        result = results.get(chain["index"])
        if result is None:
            print(f"chain {chain['index']}: no result from the simulation")
            failed.append(f"chain {chain['index']}")
            continue
        checked, errors, unknown, first, value = result
        if int(errors) == 0:
            verdict = f"{checked} bits back after {chain['length']} cycles"
        else:
            verdict = (f"FAIL {errors} of {checked} bits wrong ({unknown} X or Z), first at pattern bit "
                       f"{first} (got {value})")
            failed.append(f"chain {chain['index']}")
        print(f"chain {chain['index']}: {chain['length']} flops ({parts}; {extras}): {verdict}")
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    if failed:
        finish("simulation: " + ", ".join(failed))
    finish()


if __name__ == "__main__":
    main()
