#!/usr/bin/env python3
"""Scan chains of a stitched gate netlist, traced from every scan output back to its scan input."""
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")

# Cells a chain may pass besides its flops. Hold and port buffers sit on scan paths after repair.
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
AND_GATE = re.compile(r"^AND2x")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []
        self._drivers = None


class Instance:
    def __init__(self, cell, name, token):
        self.cell = cell
        self.name = name
        self.token = token
        self.pins = {}


class Chain:
    def __init__(self):
        self.start = None
        self.flops = []
        self.inversions = 0
        self.stop = ""


def net_key(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if PLAIN_NAME.fullmatch(body) else token
    return token


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(character in "xXzZ" for character in digits):
        return [f"{token}"] * int(width)
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected or 'a token'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net keys of an expression, most significant bit first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        key = net_key(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{key}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{key}[{first}]"]
        if key in module.range:
            msb, lsb = module.range[key]
            step = -1 if msb >= lsb else 1
            return [f"{key}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [key]

    def module(self):
        module = Module(net_key(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(net_key(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek() == "[" else None
                while True:
                    name = net_key(self.take())
                    if bits:
                        module.range[name] = bits
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SyntaxError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif PLAIN_NAME.fullmatch(token) or token.startswith("\\"):
                instance_token = self.take()
                instance = Instance(token, instance_name(instance_token), instance_token)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                self.skip_statement()


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


def read_library(paths):
    """Pin directions of every cell and macro model, including modules that a `define writes."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            directions[match.group(1)] = {pin: kind for kind, pin in PORT.findall(match.group(2))}
        for match in re.finditer(r"`define\s+(\w+)\((\w+)\)\s*\\\s*module\s+\2\s*(\([^)]*\))?\s*;", text):
            pins = {pin: kind for kind, pin in PORT.findall(match.group(3) or "")}
            for cell in re.findall(rf"`{match.group(1)}\((\w+)\)", text):
                directions[cell] = pins
    return directions


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.traced = {}
        self.problems = []

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.library.get(cell, {}).get(pin)

    def pin_bits(self, instance, pin, nets):
        if instance.cell in self.modules and pin in self.modules[instance.cell].range:
            msb, lsb = self.modules[instance.cell].range[pin]
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))
        return [None] * len(nets)

    def drivers(self, module):
        if module._drivers is not None:
            return module._drivers
        drivers = {}

        def add(net, driver):
            if net in drivers:
                self.problems.append(f"{module.name}: net {net} has more than one driver")
            drivers[net] = driver

        for port in module.ports:
            if module.direction.get(port) != "input":
                continue
            if port in module.range:
                msb, lsb = module.range[port]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    add(f"{port}[{bit}]", ("port", port, bit))
            else:
                add(port, ("port", port, None))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances:
            if instance.cell not in self.modules and instance.cell not in self.library:
                self.problems.append(f"{module.name}: no model for cell {instance.cell} of {instance.name}")
                continue
            for pin, nets in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                for net, bit in zip(nets, self.pin_bits(instance, pin, nets)):
                    add(net, ("cell", instance, pin, bit))
        module._drivers = drivers
        return drivers

    def trace(self, module_name, port, bit):
        """The chain that ends on a module's output bit, followed back to where it starts."""
        if (module_name, port, bit) in self.traced:
            return self.traced[(module_name, port, bit)]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        chain = Chain()
        net = f"{port}[{bit}]" if port in module.range else port
        seen = set()
        while True:
            if net is None:
                chain.stop = "a scan input left open"
                break
            if net.startswith(("1'b", "1'h")):
                chain.stop = f"a scan input tied to {net}"
                break
            if net in seen:
                chain.stop = f"a loop through net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                chain.stop = f"undriven net {net}"
                break
            if driver[0] == "port":
                chain.start = driver[1:]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin, out_bit = driver[1:]
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                chain.flops.append(instance.name)
                chain.inversions += 1
                net = next(iter(instance.pins.get("SI", [])), None)
            elif BUFFER.match(instance.cell) and pin == "Y":
                net = next(iter(instance.pins.get("A", [])), None)
            elif INVERTER.match(instance.cell) and pin == "Y":
                chain.inversions += 1
                net = next(iter(instance.pins.get("A", [])), None)
            elif AND_GATE.match(instance.cell) and pin == "Y" and self.from_port(module_name, instance, "B", "scan_mode"):
                # the top's gate that holds scan_out low outside test mode; shift runs with scan_mode high
                net = next(iter(instance.pins.get("A", [])), None)
            elif instance.cell in self.modules and pin == "scan_out":
                inner = self.trace(instance.cell, pin, out_bit)
                chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
                chain.inversions += inner.inversions
                if inner.start is None or inner.start[0] != "scan_in":
                    chain.stop = f"{instance.name}: {inner.stop or 'a start other than scan_in'}"
                    break
                nets = instance.pins.get("scan_in", [])
                bits = self.pin_bits(instance, "scan_in", nets)
                net = dict(zip(bits, nets)).get(inner.start[1])
            else:
                chain.stop = f"{instance.cell} {instance.name} pin {pin}"
                break
        self.traced[(module_name, port, bit)] = chain
        return chain

    def from_port(self, module_name, instance, pin, port):
        """Whether an instance's input pin is driven by a module input port, past buffers only."""
        drivers = self.drivers(self.modules[module_name])
        net = next(iter(instance.pins.get(pin, [])), None)
        for _ in range(16):
            driver = drivers.get(net) if net is not None else None
            if driver is None:
                return False
            if driver[0] == "port":
                return driver[1] == port
            if driver[0] == "assign":
                net = driver[1]
                continue
            source, source_pin = driver[1], driver[2]
            if not (BUFFER.match(source.cell) and source_pin == "Y"):
                return False
            net = next(iter(source.pins.get("A", [])), None)
        return False

    def scan_flops(self, module_name, prefix=""):
        flops = []
        for instance in self.modules[module_name].instances:
            if SCAN_FLOP.match(instance.cell):
                flops.append(prefix + instance.name)
            elif instance.cell in self.modules:
                flops += self.scan_flops(instance.cell, f"{prefix}{instance.name}/")
        return flops


def load(level, netlists, libraries):
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if level not in modules:
        sys.exit(f"chains.py: no module {level} in {' '.join(netlists)}")
    design = Design(modules, read_library(libraries))
    module = modules[level]
    if "scan_out" not in module.range or "scan_in" not in module.range:
        sys.exit(f"chains.py: {level} has no scan_in and scan_out buses")
    msb, lsb = module.range["scan_out"]
    chains = [design.trace(level, "scan_out", bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    return design, chains


def faults(design, level, chains):
    found = list(design.problems)
    on_chain = {}
    for index, chain in enumerate(chains):
        if chain.start != ("scan_in", index):
            start = f"{chain.start[0]}[{chain.start[1]}]" if chain.start else chain.stop
            found.append(f"scan_out[{index}] starts at {start}, not at scan_in[{index}]")
        for flop in chain.flops:
            if flop in on_chain:
                found.append(f"{flop} is on scan_out[{on_chain[flop]}] and scan_out[{index}]")
            on_chain[flop] = index
    missing = [flop for flop in design.scan_flops(level) if flop not in on_chain]
    if missing:
        found.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    return found


def dut_connection(port, direction):
    if port in ("clk", "scan_in", "scan_out"):
        return port
    if direction != "input":
        return ""
    if port in ("rst_n", "ring_rst_n", "scan_mode", "scan_en"):
        return "'1"
    return "'0"


def write_setup(path, level, design, chains):
    module = design.modules[level]
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    connections = ",\n".join(f"    .{port}({dut_connection(port, module.direction.get(port))})"
                             for port in module.ports)
    with open(path, "w") as handle:
        handle.write(f"""// Written by flow/scan_sim/chains.py from the {level} netlist
package scan_setup_pkg;
  localparam string LEVEL = "{level}";
  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int MAX_LENGTH = {max(len(chain.flops) for chain in chains)};
endpackage

// Shift mode: scan_mode and scan_en high, resets released, ring_clk and functional inputs held low.
module scan_dut (
  input  logic                                  clk,
  input  logic [scan_setup_pkg::CHAINS-1:0]     scan_in,
  output logic [scan_setup_pkg::CHAINS-1:0]     scan_out
);

  {level} u_{level} (
{connections}
  );

endmodule
""")


def write_report(path, level, netlists, design, chains, found):
    flops = len(design.scan_flops(level))
    lines = [f"{level} scan chains in {', '.join(netlists)}", ""]
    lines.append(f"{'chain':>5} {'start':>12} {'length':>7} {'inversions':>10}  first flop -> last flop")
    for index, chain in enumerate(chains):
        start = f"{chain.start[0]}[{chain.start[1]}]" if chain.start else "none"
        ends = f"{chain.flops[-1]} -> {chain.flops[0]}" if chain.flops else "no flops"
        lines.append(f"{index:>5} {start:>12} {len(chain.flops):>7} {chain.inversions:>10}  {ends}")
    lines += ["", f"scan flops {flops}, on chains {sum(len(chain.flops) for chain in chains)}"]
    lines += [f"FAIL {fault}" for fault in found]
    lines.append(f"chains: {'ok' if not found else f'{len(found)} faults'}")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def trace_command(arguments):
    design, chains = load(arguments.level, arguments.netlist, arguments.library)
    found = faults(design, arguments.level, chains)
    os.makedirs(arguments.out, exist_ok=True)
    write_setup(os.path.join(arguments.out, "scan_setup.sv"), arguments.level, design, chains)
    text = write_report(os.path.join(arguments.out, "chains.txt"), arguments.level, arguments.netlist,
                        design, chains, found)
    print(text, end="")
    return 1 if found and not arguments.keep_going else 0


def scan_input(text, instance):
    """Span of a flop's SI connection in the netlist text."""
    start = re.search(r"\s" + re.escape(instance.token) + r"\s*\(", text)
    if not start:
        sys.exit(f"chains.py: instance {instance.name} not found in the netlist text")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"chains.py: {instance.name} has no SI connection")
    return pin.start(1), pin.end(1)


def break_command(arguments):
    """Copy of a netlist with two chains' links swapped halfway along, or one scan input cut there."""
    design, chains = load(arguments.level, [arguments.netlist], arguments.library)
    if len(chains) < 2 or min(len(chains[0].flops), len(chains[1].flops)) < 4:
        sys.exit("chains.py: break needs two chains of four flops or more")
    instances = {instance.name: instance for instance in design.modules[arguments.level].instances}
    first = instances[chains[0].flops[len(chains[0].flops) // 2]]
    second = instances[chains[1].flops[len(chains[1].flops) // 2]]
    with open(arguments.netlist) as handle:
        text = handle.read()

    first_start, first_end = scan_input(text, first)
    first_net = text[first_start:first_end]
    if arguments.mode == "swap":
        second_start, second_end = scan_input(text, second)
        second_net = text[second_start:second_end]
        text = text[:first_start] + second_net + text[first_end:]
        second_start, second_end = scan_input(text, second)
        text = text[:second_start] + first_net + text[second_end:]
        print(f"swapped the scan inputs of {first.name} (scan_out[0]) and {second.name} (scan_out[1])")
    else:
        text = text[:first_start] + text[first_end:]
        print(f"cut the scan input of {first.name} (scan_out[0])")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains, write the report and the testbench setup")
    trace.add_argument("--level", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--library", action="append", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--keep-going", action="store_true", help="exit 0 on faults in the wiring")
    broken = commands.add_parser("break", help="write a copy of a netlist with a broken chain")
    broken.add_argument("--level", required=True)
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--library", action="append", required=True)
    broken.add_argument("--mode", choices=("swap", "cut"), required=True)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return trace_command(arguments) if arguments.command == "trace" else break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
