#!/usr/bin/env python3
"""Functional-mode scan proofs of one level, and netlists broken on purpose to show that they fail."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SUCCESS = "SAT proof finished - no model found: SUCCESS!"
STATE_SUFFIX = re.compile(r"\.(IQN|IQ|enable_latched)\w*_scan_proof_state_state\.(clock|next|set|reset|state)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def instances(text):
    """Cell type of every instance in a flat netlist."""
    return [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) != "module"]


def port_bits(text, direction):
    bits = 0
    for width, _ in re.findall(rf"^\s*{direction}\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        if width:
            msb, lsb = (int(number) for number in re.findall(r"\d+", width))
            bits += abs(msb - lsb) + 1
        else:
            bits += 1
    return bits


def module_name(path):
    """The first module a netlist declares: a routed partition's file is final.v."""
    with open(path) as handle:
        match = re.search(r"module\s+(\S+?)\s*\(", handle.read())
    if not match:
        raise SystemExit(f"no module in {path}")
    return match.group(1)


def census(netlist, macros, blocks):
    """What the proof must cut: registers, clock gates, macros and partitions, and the output bits."""
    with open(netlist) as handle:
        text = handle.read()
    cells = instances(text)
    macro_names = {os.path.splitext(os.path.basename(path))[0] for path in macros}
    block_names = {module_name(path) for path in blocks}
    return {
        "registers": sum(1 for cell in cells if re.match(r"(SDFH|DFF)", cell)),
        "latches": sum(1 for cell in cells if re.match(r"(DHL|DLL)", cell)),
        "clock gates": sum(1 for cell in cells if cell.startswith("ICG")),
        "macros": sum(1 for cell in cells if cell in macro_names),
        "partitions": sum(1 for cell in cells if cell in block_names),
        "output bits": port_bits(text, "output"),
    }


def read_count(path):
    with open(path) as handle:
        match = re.match(r"\s*(\d+) objects", handle.read())
    if not match:
        raise ValueError(f"no count in {path}")
    return int(match.group(1))


def differing(path):
    """Compared signals that differ between the two copies in a counterexample."""
    with open(path) as handle:
        signals = json.load(handle)["signal"]
    names = []
    for signal in signals:
        if signal["name"].startswith("cmp_") and signal.get("wave", "")[:1] == "0":
            name = signal["name"][4:]
            state = STATE_SUFFIX.search(name)
            names.append(f"{name[:state.start()]} ({state.group(2)})" if state else name)
    return names


def prove_command(arguments):
    level = arguments.level
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for name in ("result.txt", "counterexample.json", "cut.txt", "compared.txt", "scan_out.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    for path in [arguments.netlist] + arguments.block:
        if not os.path.isfile(path):
            with open(os.path.join(out, "result.txt"), "w") as handle:
                handle.write(f"scan-proof {level}: FAIL, no netlist {path}\n")
            print(f"scan-proof {level}: FAIL, no netlist {path}")
            return 1

    environment = dict(os.environ)
    environment.update({
        "PROOF_LEVEL": level,
        "PROOF_OUT": out,
        "PROOF_NETLIST": arguments.netlist,
        "PROOF_BLOCKS": " ".join(arguments.block),
        "PROOF_MACROS": " ".join(arguments.macro),
        "PROOF_LIBERTY": " ".join(arguments.liberty),
        "PROOF_CLOCK_GATES": arguments.clock_gates,
        "PROOF_CASE_ZERO": " ".join(arguments.case_zero),
        "PROOF_TIMEOUT": str(arguments.timeout),
    })
    log = os.path.join(out, "yosys.log")
    start = time.monotonic()
    try:
        status = subprocess.run([arguments.yosys, "-q", "-l", log, "-c", os.path.join(HERE, "prove.tcl")],
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=arguments.wall).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start

    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = [f"scan-proof {level} on {arguments.netlist}",
             f"case analysis: {', '.join(port + ' = 0' for port in arguments.case_zero) or 'none'}"]
    verdict = None
    if status is None:
        verdict = f"FAIL, yosys stopped after {arguments.wall} s"
    elif "TIMEOUT" in text:
        verdict = f"FAIL, a SAT call ran past {arguments.timeout} s (undecided)"
    elif status != 0:
        counterexample = os.path.join(out, "counterexample.json")
        if "proof did fail" in text and os.path.exists(counterexample):
            names = differing(counterexample)
            lines += [f"depends on scan_in: {name}" for name in names]
            verdict = f"FAIL, scan_in reaches {len(names)} of the compared signals in the counterexample"
        else:
            errors = [line for line in text.splitlines() if "ERROR:" in line]
            steps = re.findall(r"^scan-proof step: (.*)$", text, re.M)
            lines.append(f"stopped in step: {steps[-1] if steps else 'reading the design'}")
            verdict = f"FAIL, yosys: {errors[-1] if errors else f'exit {status}'}"

    if verdict is None:
        counts = census(arguments.netlist, arguments.macro, arguments.block)
        expected = sum(counts[kind] for kind in ("registers", "latches", "clock gates", "macros", "partitions"))
        cut = read_count(os.path.join(out, "cut.txt"))
        proofs = text.count(SUCCESS)
        exposed = read_count(os.path.join(out, "inputs_after.txt")) - read_count(os.path.join(out, "inputs_before.txt"))
        with open(os.path.join(out, "scan_out.txt")) as handle:
            sources = handle.read().split("\n")
        # each scan_out bit that the case analysis holds low is one more SAT proof
        low = sum(1 for source in sources if source.endswith(" low"))
        lines += [f"cut points: {cut} ({', '.join(f'{counts[kind]} {kind}' for kind in counts if kind != 'output bits')})",
                  f"compared: {read_count(os.path.join(out, 'compared.txt'))} signals, "
                  f"with {counts['output bits']} output bits",
                  f"undriven nets shared by both copies: {exposed}",
                  f"SAT proofs passed: {proofs}"]
        for source in filter(None, sources):
            bit, name = source.split(" ", 1)
            state = STATE_SUFFIX.search(name)
            lines.append(f"source of {bit}: {name[:state.start()] if state else name}")
        if cut != expected:
            verdict = f"FAIL, {cut} cut points for {expected} storage cells, macros and partitions"
        elif proofs != 1 + counts["partitions"] + low:
            verdict = f"FAIL, {proofs} SAT proofs passed, {1 + counts['partitions'] + low} expected"
        else:
            verdict = "proved"

    lines.append(f"scan-proof {level}: {verdict} ({seconds:.0f} s)")
    with open(os.path.join(out, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:] if verdict != "proved" else [lines[-1]]))
    return 0 if verdict == "proved" else 1


def break_command(arguments):
    """Copy of a netlist with scan_in[0] ORed into the D input of its first scan flop, or with
    scan_out[0] gated by rst_n."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "register":
        cell = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
        if not cell:
            sys.exit(f"scan_proof.py: no scan flop in {arguments.netlist}")
        pin = re.compile(r"\.D\(([^()]*)\)").search(text, cell.end(), text.index(";", cell.end()))
        if not pin:
            sys.exit(f"scan_proof.py: {cell.group(1)} has no D connection")
        start, end = pin.span(1)
        added = f"OR2x2_ASAP7_75t_R scan_proof_break (.A({pin.group(1).strip()} ),\n    .B(scan_in[0]),\n    .Y(scan_proof_net));"
        message = f"scan_in[0] ORed into the D input of {cell.group(1).lstrip(chr(92))}"
    else:
        pin = re.search(r"\.Y\(scan_out\[0\]\)", text)
        if not pin:
            sys.exit(f"scan_proof.py: no cell drives scan_out[0] in {arguments.netlist}")
        start, end = pin.start() + 3, pin.end() - 1
        added = "AND2x2_ASAP7_75t_R scan_proof_break (.A(scan_proof_net),\n    .B(rst_n),\n    .Y(scan_out[0]));"
        message = "scan_out[0] gated by rst_n"

    text = text[:start] + "scan_proof_net" + text[end:]
    header = text.index(";") + 1
    text = text[:header] + "\n wire scan_proof_net;" + text[header:]
    closing = text.rindex("endmodule")
    text = text[:closing] + f" {added}\n" + text[closing:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(message)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prove = commands.add_parser("prove", help="prove that no register, macro input or output depends on scan_in")
    prove.add_argument("--level", required=True)
    prove.add_argument("--netlist", required=True)
    prove.add_argument("--block", action="append", default=[], help="a partition's netlist, kept as a blackbox")
    prove.add_argument("--macro", action="append", default=[])
    prove.add_argument("--liberty", action="append", default=[])
    prove.add_argument("--clock-gates", required=True)
    prove.add_argument("--case-zero", action="append", default=[], help="an input held low by case analysis")
    prove.add_argument("--out", required=True)
    prove.add_argument("--timeout", type=int, default=300, help="seconds for one SAT call")
    prove.add_argument("--wall", type=int, default=900, help="seconds for the whole yosys run")
    prove.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    broken = commands.add_parser("break", help="write a copy of a netlist that one of the proofs must reject")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--mode", choices=("register", "scan-out"), required=True)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return prove_command(arguments) if arguments.command == "prove" else break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
