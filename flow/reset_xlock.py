#!/usr/bin/env python3
"""Synchronous resets that synthesis folded so far into a flop's next-state logic that, in a four-state
simulation, the flop never leaves X during reset.

ABC is free to merge a flop's synchronous reset into the gates of its next-state logic. For a toggle
or an enable, it can then end in a form such as (QN | a) & !(QN & b), which is 0 in silicon while the
reset holds, but unknown in simulation while QN is unknown: the flop never leaves X, and the unknown
spreads to every control output once the block starts. This pass finds such flops and puts the reset
back in front of their D pin as a gate of its own:

1. It simulates the mapped netlist in three values for as many clock edges as it takes to settle,
   with the reset ports held asserted (and the test ports held off), every other input unknown and
   every flop unknown at first, as the four-state simulation does; clock gates pass an edge on a
   known 1, hold on a known 0 and leave a flop unknown otherwise.
2. Each flop that synthesis took from a synchronous-reset register ($_SDFF...) and that is still
   unknown is a candidate. For each signal at the edge of its D cone that is known at that point
   (a reset port, or a local reset register), it tries to prove that this signal at its known value
   forces D to the flop's reset value whatever the cone's other inputs are: a three-valued
   evaluation of the cone is sound (a known result holds for every completion of the unknowns), and
   the proof splits cases on one unknown input at a time, the flop's own output first, up to twelve
   deep. Every branch must give the reset value; otherwise there is no proof.
3. Where that holds, D' = D & R (or the matching gate for the other polarities) equals D for every
   input, so the change is logically neutral and equivalence still holds, and D' is known in
   simulation. Steps 1 to 3 repeat until nothing more changes.

A flop that stays unknown without such a proof is listed and left as it is; the four-state run judges.
The netlist is read and written as Yosys writes it (write_verilog -noattr -noexpr); any line that is
not understood stops the pass.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

X = 2
MAX_EDGES = 200


def fail(message):
    print(f"reset_xlock: FAIL {message}")
    sys.exit(1)


# ---- Liberty: pin directions and functions -------------------------------------------------------

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(expression, inputs):
    """Liberty boolean expression -> Python source over the ternary helpers."""
    tokens = [(name, op) for name, op in TOKEN.findall(expression) if name or op.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, op = take()
        if op == "!":
            return f"tn({primary()})"
        if op == "(":
            inner = disjunction()
            if take()[1] != ")":
                raise ValueError(expression)
            return postfix(inner)
        if name in ("0", "1"):
            return name
        if not name or name not in inputs:
            raise ValueError(f"{expression}: {name}")
        return postfix(f"v['{name}']")

    def postfix(text):
        while peek()[1] == "'":
            take()
            text = f"tn({text})"
        return text

    def conjunction():
        terms = [primary()]
        while True:
            name, op = peek()
            if op in ("*", "&"):
                take()
                terms.append(primary())
            elif name or op in ("!", "("):
                terms.append(primary())
            else:
                break
        text = terms[0]
        for term in terms[1:]:
            text = f"ta({text}, {term})"
        return text

    def exclusive():
        text = conjunction()
        while peek()[1] == "^":
            take()
            text = f"tx({text}, {conjunction()})"
        return text

    def disjunction():
        text = exclusive()
        while peek()[1] in ("+", "|"):
            take()
            text = f"to({text}, {exclusive()})"
        return text

    source = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return source


def tn(a):
    return X if a == X else 1 - a


def ta(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def to(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def tx(a, b):
    return X if X in (a, b) else a ^ b


# ---- netlist ---------------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+ |[\w$]+)\s*\((.*?)\);", re.S | re.M)
ASSIGN = re.compile(r"^\s+assign\s+(.*?)\s*=\s*(.*?);", re.M)
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[\w$]+)\s*;", re.M)


def bits_of(text, widths):
    """A Yosys expression of bits (a net, net[i], net[m:n], a constant, or a concatenation)."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed expression {text[:80]}")
        parts = re.findall(r"\\\S+ |[^,\s][^,]*", text[1:-1])
        found = []
        for part in parts:
            found += bits_of(part, widths)
        return found
    constant = re.fullmatch(r"(\d+)'b([01x]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        if not rest.strip():
            width = widths.get(name)
            if width:
                return [f"{name}[{i}]" for i in range(width[0], width[1] - 1, -1)]
            return [name]
        text = name + " " + rest.strip()
    ranged = re.fullmatch(r"(\\\S+ |[\w$]+)\s*\[(\d+):(\d+)\]", text)
    if ranged:
        name, high, low = ranged.group(1).strip(), int(ranged.group(2)), int(ranged.group(3))
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    single = re.fullmatch(r"(\\\S+ |[\w$]+)\s*(\[\d+\])?", text)
    if single:
        name = single.group(1).strip()
        if single.group(2):
            return [name + single.group(2)]
        width = widths.get(name)
        if width:
            high, low = width
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]
    fail(f"unparsed expression {text[:80]}")


def parse_netlist(text):
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"expected one module, found {modules}")
    widths = {}
    ports = {}
    for kind, high, low, name in DECLARATION.findall(text):
        name = name.strip()
        if high:
            widths[name] = (int(high), int(low))
        if kind in ("input", "output", "inout"):
            ports[name] = kind
    # every statement that is not a declaration or an assignment must be understood as an instance
    starts = len(re.findall(r"^\s+(?!(?:input|output|inout|wire|assign|reg|module)\b)\w", text, re.M))
    cells = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", body):
            bits = bits_of(net, widths) if net.strip() else []
            # only macros and partitions, which are not simulated, have bus pins
            connections[pin] = bits if len(bits) > 1 else (bits[0] if bits else None)
        cells.append((kind, name.strip(), connections, match.span()))
    if len(cells) != starts:
        fail(f"{starts} cell instances in the netlist, {len(cells)} understood")
    aliases = {}
    for left, right in ASSIGN.findall(text):
        lbits, rbits = bits_of(left, widths), bits_of(right, widths)
        if len(lbits) != len(rbits):
            fail(f"assign of {len(rbits)} bits to {len(lbits)}: {left[:60]}")
        for lbit, rbit in zip(lbits, rbits):
            aliases[lbit] = rbit
    inputs = set()
    for name, kind in ports.items():
        if kind == "input":
            inputs.update(bits_of(name, widths))
    return cells, aliases, inputs, widths


# ---- simulation ------------------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")
SYNC_RESET = re.compile(r"\$_SDFF(?:E|CE)?_([PN])([PN])([01])")


class Design:
    def __init__(self, text, liberty_paths, held):
        self.cells, self.aliases, self.inputs, self.widths = parse_netlist(text)
        kinds = {kind for kind, _, _, _ in self.cells}
        self.library = read_liberty(liberty_paths, kinds)
        self.held = held
        self.functions = {}
        self.driver = {}
        self.flops = []
        self.gates = {}
        combinational = []
        for index, (kind, name, connections, _) in enumerate(self.cells):
            pins = self.library.get(kind)
            if pins is None:
                # macros and partitions: outputs unknown
                continue
            if any(isinstance(net, list) for net in connections.values()):
                fail(f"{name} ({kind}) has a pin on more than one bit")
            if SEQUENTIAL.match(kind):
                if kind.startswith("ICG"):
                    self.gates[connections.get("GCLK")] = index
                elif kind.startswith(("DFFHQN", "SDFH")):
                    self.flops.append(index)
                elif kind.startswith("DFFASRHQN"):
                    self.flops.append(index)
                else:
                    fail(f"sequential cell {kind} ({name}) not modelled")
                for pin, (direction, _) in pins.items():
                    if direction == "output" and connections.get(pin):
                        self.driver[connections[pin]] = ("flop", index, pin)
                continue
            outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
            for pin, function in outputs:
                if function is None:
                    fail(f"{kind}.{pin} has no function")
                key = (kind, pin)
                if key not in self.functions:
                    names = [p for p, (d, _) in pins.items() if d == "input"]
                    try:
                        source = compile_function(function, names)
                    except ValueError as error:
                        fail(f"{kind}.{pin}: function not understood: {error}")
                    self.functions[key] = (eval(f"lambda v: {source}"), source, names)
                if connections.get(pin):
                    self.driver[connections[pin]] = ("gate", index, pin)
            combinational.append(index)
        self.order = self.topological(combinational)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver:
            net = self.aliases[net]
            seen += 1
            if seen > 50:
                fail(f"alias loop at {net}")
        return net

    def topological(self, indices):
        state = {}
        order = []
        for start in indices:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state.get(index) == 2:
                    continue
                if state.get(index) == 1:
                    continue
                state[index] = 1
                stack.append((index, True))
                kind, _, connections, _ = self.cells[index]
                for pin, (direction, _) in self.library[kind].items():
                    if direction != "input" or not connections.get(pin):
                        continue
                    source = self.driver.get(self.resolve(connections[pin]))
                    if source and source[0] == "gate" and state.get(source[1]) != 2:
                        if state.get(source[1]) == 1:
                            fail(f"combinational loop through {self.cells[source[1]][1]}")
                        stack.append((source[1], False))
        return order

    def value(self, values, net):
        if net is None:
            return X
        if net.startswith("1'b"):
            return {"0": 0, "1": 1}.get(net[3:], X)
        net = self.resolve(net)
        if net in values:
            return values[net]
        if net in self.held:
            return self.held[net]
        return X

    def evaluate(self, state):
        values = dict(state)
        for index in self.order:
            kind, _, connections, _ = self.cells[index]
            pins = self.library[kind]
            inputs = {pin: self.value(values, connections.get(pin)) for pin, (d, _) in pins.items() if d == "input"}
            for pin, (direction, _) in pins.items():
                if direction == "output" and connections.get(pin):
                    values[connections[pin]] = self.functions[(kind, pin)][0](inputs)
        return values

    def clock_enable(self, values, net, depth=0):
        """1, 0 or X: whether a flop on this clock net sees an edge."""
        net = self.resolve(net)
        if net in self.gates:
            kind, _, connections, _ = self.cells[self.gates[net]]
            return to(self.value(values, connections.get("ENA")), self.value(values, connections.get("SE")))
        source = self.driver.get(net)
        if source and source[0] == "gate" and depth < 64:
            kind, _, connections, _ = self.cells[source[1]]
            pins = [p for p, (d, _) in self.library[kind].items() if d == "input"]
            if len(pins) == 1:
                return self.clock_enable(values, connections.get(pins[0]), depth + 1)
        return 1

    def settle(self, patched):
        """Flop outputs after the reset has been held until nothing changes."""
        state = {}
        for index in self.flops:
            kind, _, connections, _ = self.cells[index]
            for pin in ("QN", "Q"):
                if connections.get(pin):
                    state[connections[pin]] = X
        for edge in range(MAX_EDGES):
            values = self.evaluate(state)
            changed = False
            for index in self.flops:
                kind, name, connections, _ = self.cells[index]
                d = patched[index](values) if index in patched else self.value(values, connections.get("D"))
                if kind.startswith("DFFASRHQN"):
                    reset = self.value(values, connections.get("RESETN"))
                    set_ = self.value(values, connections.get("SETN"))
                    if reset == 0:
                        d = 0
                    elif set_ == 0:
                        d = 1
                    elif X in (reset, set_):
                        d = X
                else:
                    enable = self.clock_enable(values, connections.get("CLK"))
                    q = tn(state[connections["QN"]]) if connections.get("QN") else state[connections["Q"]]
                    if enable == 0:
                        d = q
                    elif enable == X and d != q:
                        d = X
                for pin, new in (("QN", tn(d)), ("Q", d)):
                    net = connections.get(pin)
                    if net and state[net] != new:
                        state[net] = new
                        changed = True
            if not changed:
                return values, edge + 1
        fail(f"no steady state after {MAX_EDGES} edges")

    def cone(self, net):
        """Gates in the D cone in evaluation order, and its inputs (nets at flops, ports, macros)."""
        gates = []
        leaves = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            net = stack.pop()
            if net is None or net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source and source[0] == "gate":
                gates.append(source[1])
                kind, _, connections, _ = self.cells[source[1]]
                for pin, (direction, _) in self.library[kind].items():
                    if direction == "input" and connections.get(pin):
                        stack.append(self.resolve(connections[pin]))
            else:
                leaves.append(net)
        order = {index: position for position, index in enumerate(self.order)}
        return sorted(set(gates), key=order.get), leaves

    def forced(self, d_net, gates, leaves, reset_net, reset_value, flop_value, own, depth_limit=12):
        """True if reset_net at reset_value gives D == flop_value for every value of the other inputs.

        Three-valued evaluation of the cone is sound (a known result holds for every completion of the
        unknown inputs), so the proof splits cases on one unknown input at a time until every branch
        gives the reset value; a branch that gives the other value, or that still gives X after
        depth_limit splits, ends the proof without a result."""
        loads = {}
        for index in gates:
            kind, _, connections, _ = self.cells[index]
            for pin, (direction, _) in self.library[kind].items():
                if direction == "input" and connections.get(pin):
                    net = self.resolve(connections[pin])
                    loads[net] = loads.get(net, 0) + 1
        splits = sorted((leaf for leaf in leaves if leaf != reset_net),
                        key=lambda leaf: (leaf != own, -loads.get(leaf, 0), leaf))

        def evaluate(assigned):
            values = dict(assigned)
            values[reset_net] = reset_value

            def get(net):
                if net is None:
                    return X
                if net.startswith("1'b"):
                    return {"0": 0, "1": 1}.get(net[3:], X)
                return values.get(self.resolve(net), X)

            for index in gates:
                kind, _, connections, _ = self.cells[index]
                for pin, (direction, _) in self.library[kind].items():
                    if direction == "output" and connections.get(pin):
                        function, _, names = self.functions[(kind, pin)]
                        values[connections[pin]] = function({name: get(connections.get(name)) for name in names})
            return get(d_net)

        def prove(assigned, depth):
            result = evaluate(assigned)
            if result != X:
                return result == flop_value
            if depth == depth_limit:
                return False
            for leaf in splits:
                if leaf not in assigned:
                    return all(prove({**assigned, leaf: value}, depth + 1) for value in (0, 1))
            return False

        return prove({}, 0)


def verilog_name(net, widths):
    """A net key as Verilog text; escaped names end in a space."""
    if not net.startswith("\\"):
        return net
    if re.fullmatch(r"(\\\S+)\[\d+\]", net) and re.fullmatch(r"(\\\S+)\[\d+\]", net).group(1) in widths:
        fail(f"escaped bus bit {net} cannot be written")
    return net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="mapped netlist from Yosys")
    parser.add_argument("output", help="netlist with the reset gates")
    parser.add_argument("--kit", required=True, help="the kit's NLDM folder; its SS views are read")
    parser.add_argument("--known", required=True, help="list of the flops known once the reset has settled")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during reset")
    parser.add_argument("--vt", default="R", help="threshold of the inserted gates")
    args = parser.parse_args()

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}")
        held[port] = int(value)
    liberty = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, version in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            liberty.append(Path(args.kit) / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{version}.lib.gz")
        liberty.append(Path(args.kit) / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    absent = [str(file) for file in liberty if not file.is_file()]
    if absent:
        fail(f"Liberty not found: {absent}")
    path = Path(args.netlist)
    text = path.read_text()
    design = Design(text, liberty, held)
    missing = [port for port in held if port not in design.inputs]
    if missing:
        fail(f"held ports not in the netlist: {missing}")

    candidates = {}
    for index in design.flops:
        match = SYNC_RESET.search(design.cells[index][1])
        if match:
            candidates[index] = int(match.group(3))
    print(f"reset_xlock: {len(design.flops)} flops, {len(candidates)} from synchronous-reset registers, "
          f"{len(design.order)} gates")

    fixes = {}
    patched = {}
    unresolved = []
    for round_ in range(1, 20):
        values, edges = design.settle(patched)
        unknown = [index for index in candidates if index not in fixes
                   and values.get(design.cells[index][2].get("QN") or design.cells[index][2].get("Q"), X) == X]
        print(f"reset_xlock: round {round_}: steady after {edges} edges, {len(unknown)} such flops unknown")
        new = 0
        unresolved = []
        for index in unknown:
            kind, name, connections, _ = design.cells[index]
            d_net = connections.get("D")
            gates, leaves = design.cone(d_net)
            known = [leaf for leaf in leaves if values.get(leaf, design.held.get(leaf, X)) != X]
            known.sort(key=lambda leaf: (leaf not in design.inputs, leaf))
            chosen = None
            own = design.resolve(connections.get("QN") or connections.get("Q"))
            for leaf in known:
                level = values.get(leaf, design.held.get(leaf))
                if design.forced(d_net, gates, leaves, leaf, level, candidates[index], own):
                    chosen = (leaf, level)
                    break
            if chosen is None:
                unresolved.append((name, len(leaves), len(known)))
                continue
            fixes[index] = (chosen[0], chosen[1], candidates[index], d_net, len(leaves))
            leaf, level = chosen
            flop_value = candidates[index]
            patched[index] = (lambda values, d_net=d_net, leaf=leaf, level=level, flop_value=flop_value:
                              flop_value if design.value(values, leaf) == level
                              else (design.value(values, d_net) if design.value(values, leaf) == 1 - level else X))
            new += 1
        if new == 0:
            break

    for name, count, known in unresolved:
        print(f"reset_xlock: left unknown: {name} (cone of {count} inputs, {known} known; no proof)")

    # rewrite: each fix puts a gate of its own between the D logic and the flop
    additions = []
    edits = []
    for number, (index, (leaf, level, flop_value, d_net, count)) in enumerate(sorted(fixes.items())):
        kind, name, connections, span = design.cells[index]
        new_net = f"reset_xlock_d_{number}"
        gate = f"reset_xlock_{number}"
        cell = lambda base: f"{base}_ASAP7_75t_{args.vt}"
        leaf = verilog_name(leaf, design.widths)
        wires = [new_net]
        if flop_value == 0 and level == 0:
            lines = [f"  {cell('AND2x2')} {gate} (.A({leaf}), .B({d_net}), .Y({new_net}));"]
        elif flop_value == 1 and level == 1:
            lines = [f"  {cell('OR2x2')} {gate} (.A({leaf}), .B({d_net}), .Y({new_net}));"]
        else:
            inverted = f"reset_xlock_r_{number}"
            wires.append(inverted)
            base = "AND2x2" if flop_value == 0 else "OR2x2"
            lines = [f"  {cell('INVx1')} {gate}_inv (.A({leaf}), .Y({inverted}));",
                     f"  {cell(base)} {gate} (.A({inverted}), .B({d_net}), .Y({new_net}));"]
        additions += [f"  wire {wire};" for wire in wires] + lines
        block = text[span[0]:span[1]]
        pattern = re.compile(r"\.D\(" + re.escape(d_net) + r"\s*\)")
        if len(pattern.findall(block)) != 1:
            fail(f"D of {name} not found as {d_net}")
        edits.append((span, pattern.sub(f".D({new_net})", block)))
        print(f"reset_xlock: {name}: D gated by {leaf}={level} to {flop_value} (cone of {count} inputs)")
    for span, block in sorted(edits, reverse=True):
        text = text[:span[0]] + block + text[span[1]:]
    if additions:
        # wires after the module's port list, cells before its end
        wires = [line for line in additions if line.startswith("  wire ")]
        cells = [line for line in additions if not line.startswith("  wire ")]
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(cells) + "\n" + text[end:]
        header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.S | re.M)
        text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
    # flops known once the reset has settled, with the gates in place
    values, _ = design.settle(patched)
    known = sorted(name for kind, name, connections, _ in (design.cells[index] for index in design.flops)
                   if values.get(connections.get("QN") or connections.get("Q"), X) != X)
    Path(args.known).write_text("".join(f"{name}\n" for name in known))
    print(f"reset_xlock: {len(known)} flops known once the reset has settled, listed in {args.known}")
    Path(args.output).write_text(text)
    print(f"reset_xlock: {len(fixes)} flops given a reset gate, {len(unresolved)} left unknown without proof")


if __name__ == "__main__":
    main()
