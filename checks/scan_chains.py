#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?"
                              r"\s*([\w\s,]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PARTITION = "mre_partition"


class CannotRun(Exception):
    pass


class Broken(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "number":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(63, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * base
            else:
                bits += list(format(int(digit, 16), f"0{base}b"))
    width = int(size) if size else 32
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CannotRun(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CannotRun(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def integer(self):
        return int(self.take())

    def range_if_any(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.skip_balanced("(", ")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                raise CannotRun(f"{self.path}: module {module.name} has no end")
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.range_if_any()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self, module):
        kind, value = self.tokens[self.position]
        if value == "{":
            self.take()
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return [("constant", bit) for bit in constant_bits(value)]
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return module.bits(name)


# cell and macro models hold primitives and behaviour, so only their port declarations are read
def read_models(paths):
    models = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(name)
            for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
                for port in names.split(","):
                    port = port.strip()
                    if not port:
                        continue
                    module.ports[port] = direction
                    if msb:
                        module.ranges[port] = (int(msb), int(lsb))
            models[name] = module
    return models


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokens_of(path), path).modules())
    return modules


def cell_kind(master):
    return FLAVOUR.sub("", master)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.drivers = {}
        self.connections = {}
        self.partial = []
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.drivers[target] = ("assign", source)
        for master, name, pins in module.instances:
            definition = masters.get(master) or masters.get(FLAVOUR.sub("_ASAP7_75t_R", master))
            for pin, bits in pins.items():
                pin_bits = definition.bits(pin) if definition else [(pin, None)]
                for pin_bit, net in zip(reversed(pin_bits), reversed(bits)):
                    self.connections[(name, pin_bit)] = net
                    if definition and definition.ports.get(pin) == "output" and net[0] != "constant":
                        self.drivers[net] = ("cell", master, name, pin_bit)

    def source(self, instance, pin, index=None):
        net = self.connections.get((instance, (pin, index)))
        if net is None:
            raise Broken(f"{instance} has no {bit_name((pin, index))} connection")
        return net

    def clock_root(self, instance):
        net = self.source(instance, "CLK")
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return bit_name(net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin_bit = driver
            kind = cell_kind(master)
            if kind.startswith(("BUF", "INV", "CKINV", "HB")):
                net = self.source(name, "A")
            elif kind.startswith("ICG"):
                net = self.source(name, "CLK")
            else:
                return f"{name}.{bit_name(pin_bit)}"
        return "a loop"

    # walk from an output port back to the input port that feeds it, as a list of elements in shift order
    def is_scan_enable(self, net):
        # a gate that holds the chain's end low outside shift passes the chain while scan_en is high
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or net[0] == "constant":
                return False
            if driver[0] == "port":
                return bit_name(driver[1]) == "scan_en"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin_bit = driver
            if not cell_kind(master).startswith(("BUF", "HB")) or pin_bit[0] != "Y":
                return False
            net = self.source(name, "A")
        return False

    def trace(self, output_bit, partition_chains):
        elements = []
        self.partial = elements
        inversions = 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"loop at {bit_name(net)}")
            seen.add(net)
            if net[0] == "constant":
                raise Broken(f"tied to {net[1]} after {flops_in(elements)} flops")
            driver = self.drivers.get(net)
            if driver is None:
                raise Broken(f"{bit_name(net)} is undriven after {flops_in(elements)} flops")
            if driver[0] == "port":
                elements.reverse()
                return bit_name(driver[1]), elements, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin_bit = driver
            kind = cell_kind(master)
            pin = pin_bit[0]
            if kind.startswith(("BUF", "HB")) and pin == "Y":
                net = self.source(name, "A")
            elif kind.startswith("INV") and pin == "Y":
                inversions += 1
                net = self.source(name, "A")
            elif kind.startswith("SDF") and pin in ("QN", "Q"):
                elements.append(("flop", name))
                inversions += pin == "QN"
                net = self.source(name, "SI")
            elif kind.startswith(("DLL", "DHL")) and pin == "Q":
                elements.append(("lockup", name))
                net = self.source(name, "D")
            elif master == PARTITION and pin == "scan_out":
                chain = pin_bit[1]
                if partition_chains is None or chain not in partition_chains:
                    raise Broken(f"{name} chain {chain} is not traced")
                flops, lockups, partition_inversions = partition_chains[chain]
                elements.append(("partition", name, chain, flops, lockups))
                inversions += partition_inversions
                net = self.source(name, "scan_in", chain)
            elif kind.startswith("AND2") and pin == "Y" and self.is_scan_enable(self.source(name, "B")):
                net = self.source(name, "A")
            elif kind.startswith("TIE"):
                raise Broken(f"tied off by {name} after {flops_in(elements)} flops")
            else:
                raise Broken(f"reaches {master} {name}.{bit_name(pin_bit)} after {flops_in(elements)} flops")


def flops_in(elements):
    count = 0
    for element in elements:
        if element[0] == "flop":
            count += 1
        elif element[0] == "partition":
            count += element[3]
    return count


def lockups_in(elements):
    count = 0
    for element in elements:
        if element[0] == "lockup":
            count += 1
        elif element[0] == "partition":
            count += element[4]
    return count


def sequential(kind):
    return kind.startswith(("DFF", "SDF", "ASYNC_DFF"))


def unscanned(design, on_chains):
    plain = 0
    missed = []
    for master, name, _ in design.module.instances:
        kind = cell_kind(master)
        if not sequential(kind):
            continue
        if not kind.startswith("SDF"):
            plain += 1
        elif name not in on_chains:
            missed.append(name)
    return plain, missed


def check_partition(design):
    results = {}
    lines = []
    failed = False
    on_chains = set()
    for chain in range(4):
        output = f"scan_out[{chain}]"
        try:
            if ("scan_out", chain) not in design.module.bits("scan_out"):
                raise Broken("no such port")
            start, elements, inversions = design.trace(("scan_out", chain), None)
            if start != f"scan_in[{chain}]":
                raise Broken(f"starts at {start}, not at scan_in[{chain}]")
            flops = flops_in(elements)
            if flops == 0:
                raise Broken("holds no scan flop")
        except Broken as fault:
            lines.append(f"FAIL chain {output}: {fault}")
            failed = True
            on_chains.update(element[1] for element in design.partial if element[0] == "flop")
            continue
        on_chains.update(element[1] for element in elements if element[0] == "flop")
        results[chain] = (flops, lockups_in(elements), inversions % 2)
        lines.append(f"PASS chain {output}: {flops} flops, {lockups_in(elements)} lockup latches, "
                     f"{'inverting' if inversions % 2 else 'not inverting'}")
    plain, missed = unscanned(design, on_chains)
    if plain or missed:
        lines.append(f"FAIL coverage: {plain} flops without scan, {len(missed)} scan flops on no chain"
                     + (f" (first {missed[0]})" if missed else ""))
        failed = True
    else:
        lines.append(f"PASS coverage: all {len(on_chains)} flops on the chains")
    return results, lines, failed


def check_cluster(design, partition_chains):
    results = {}
    lines = []
    failed = False
    on_chains = set()
    chains = [(f"scan_out[{chain}]", ("scan_out", chain), f"scan_in[{chain}]") for chain in range(8)]
    chains.append(("scan_fab_out", ("scan_fab_out", None), "scan_fab_in"))
    for index, (output, output_bit, expected_start) in enumerate(chains):
        try:
            if output_bit not in design.module.bits(output_bit[0]) or output_bit[0] not in design.module.ports:
                raise Broken("no such port")
            start, elements, inversions = design.trace(output_bit, partition_chains)
            if start != expected_start:
                raise Broken(f"starts at {start}, not at {expected_start}")
            flops = flops_in(elements)
            results[index] = (flops, lockups_in(elements), inversions % 2)
            top_flops = [element[1] for element in elements if element[0] == "flop"]
            on_chains.update(top_flops)
            segments = [(element[1], element[2]) for element in elements if element[0] == "partition"]
            if index < 8:
                expected = [(f"u_part{index}", chain) for chain in range(4)]
                if segments != expected:
                    route = ", ".join(f"{instance} chain {chain}" for instance, chain in segments)
                    raise Broken(f"runs through {route or 'no partition chain'}, not through u_part{index} "
                                 "chains 0 to 3 in turn")
                first_partition = next(position for position, element in enumerate(elements)
                                       if element[0] == "partition")
                if not top_flops:
                    raise Broken("has no top segment")
                if any(element[0] == "flop" for element in elements[:first_partition]):
                    raise Broken("has top flops ahead of the partition")
                wrong = [name for name in top_flops if design.clock_root(name) != "core_clk"]
            else:
                if segments:
                    raise Broken("runs through a partition")
                if not top_flops:
                    raise Broken("holds no scan flop")
                wrong = [name for name in top_flops if design.clock_root(name) != "fab_clk"]
            if wrong:
                raise Broken(f"{len(wrong)} top flops on another clock, first {wrong[0]} on "
                             f"{design.clock_root(wrong[0])}")
        except Broken as fault:
            lines.append(f"FAIL chain {output}: {fault}")
            failed = True
            on_chains.update(element[1] for element in design.partial if element[0] == "flop")
            continue
        lines.append(f"PASS chain {output}: {flops} flops ({len(top_flops)} in the top), "
                     f"{lockups_in(elements)} lockup latches, {'inverting' if inversions % 2 else 'not inverting'}")
    plain, missed = unscanned(design, on_chains)
    if plain or missed:
        lines.append(f"FAIL coverage: {plain} top flops without scan, {len(missed)} top scan flops on no chain"
                     + (f" (first {missed[0]})" if missed else ""))
        failed = True
    else:
        lines.append(f"PASS coverage: all {len(on_chains)} top flops on the chains")
    return results, lines, failed


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="stitched partition netlist, for a top netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--plusargs", required=True, help="chain lengths and polarities for the testbench")
    arguments = parser.parse_args()

    failed = False
    try:
        masters = read_models(arguments.models)
        if not any(name.startswith("SDFH") for name in masters):
            raise CannotRun("the models hold no scan flop")
        netlist = read_modules([arguments.netlist])
        partition_chains = None
        if arguments.partition:
            partition_modules = read_modules([arguments.partition])
            if PARTITION not in partition_modules:
                raise CannotRun(f"{arguments.partition}: no module {PARTITION}")
            masters[PARTITION] = partition_modules[PARTITION]
            partition_chains, lines, partition_failed = check_partition(
                Design(partition_modules[PARTITION], masters))
            for line in lines:
                print(f"partition {line}")
            failed |= partition_failed
            if "mre_cluster" not in netlist:
                raise CannotRun(f"{arguments.netlist}: no module mre_cluster")
            results, lines, top_failed = check_cluster(Design(netlist["mre_cluster"], masters), partition_chains)
            names = [f"scan_out[{chain}]" for chain in range(8)] + ["scan_fab_out"]
        else:
            if PARTITION not in netlist:
                raise CannotRun(f"{arguments.netlist}: no module {PARTITION}")
            results, lines, top_failed = check_partition(Design(netlist[PARTITION], masters))
            names = [f"scan_out[{chain}]" for chain in range(4)]
        for line in lines:
            print(line)
        failed |= top_failed
    except CannotRun as error:
        print(f"FAIL scan trace cannot run: {error}")
        return 2

    # a chain that could not be traced gets no length, so the testbench fails it too
    with open(arguments.plusargs, "w") as handle:
        for index, name in enumerate(names):
            handle.write(f"+name{index}={name}\n")
            if index in results:
                flops, _, inverting = results[index]
                handle.write(f"+length{index}={flops}\n+invert{index}={inverting}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
