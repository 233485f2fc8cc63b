#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gating.py: share of flip-flops behind a clock gate
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

GATED_MIN = 0.90

FLOP = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
BLOCK_GATE = re.compile(r"^u_block_gate\.")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*;\s*$", re.S)
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;")
SKIP = re.compile(r"^\s*(module|endmodule|wire|output|inout|//)")


def fail(message):
    print(f"check_gating: {message}")
    print("FAIL")
    sys.exit(1)


def net_name(text):
    text = re.sub(r"\s+", "", text)
    return text.lstrip("\\")


def netlist_from_database(database, folder):
    netlist = os.path.join(folder, os.path.basename(database).replace(".odb", ".v"))
    script = os.path.join(folder, "write_netlist.tcl")
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    with open(script, "w") as handle:
        handle.write(f"source {settings}\nread_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not write a netlist from {database}")
    return netlist


def read_netlist(path):
    cells = {}
    drivers = {}
    inputs = set()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        statement += ";"
        if SKIP.match(statement):
            for line in statement.splitlines():
                match = PORT.match(line)
                if match:
                    inputs.add(net_name(match.group(3)))
            continue
        match = PORT.match(statement)
        if match:
            inputs.add(net_name(match.group(3)))
            continue
        match = ASSIGN.match(statement)
        if match:
            drivers[net_name(match.group(1))] = ("assign", net_name(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"netlist statement not understood: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net_name(net)
        name = net_name(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers, inputs


def clock_source(net, cells, drivers, inputs):
    """The port or cell at the root of a clock net, and the gates passed on the way."""
    gates = []
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return ("port" if net in inputs else "undriven", net, gates)
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        cell, pins = cells[name]
        if GATE.match(cell) and pin == "GCLK" and "CLK" in pins:
            gates.append(name)
            net = pins["CLK"]
            continue
        if PASS_THROUGH.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return ("logic", f"{cell} {name}", gates)
    fail(f"clock path of {net} does not end")


def top_instance(name):
    head = re.split(r"\.", name, maxsplit=1)
    return head[0] if len(head) > 1 else "fbc"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/checks", help="folder for a netlist written from a database")
    options = parser.parse_args()

    if not os.path.exists(options.design):
        fail(f"missing input {options.design}")
    path = options.design
    if path.endswith(".odb"):
        folder = os.path.join(options.work, "gating")
        os.makedirs(folder, exist_ok=True)
        path = netlist_from_database(os.path.abspath(path), folder)

    cells, drivers, inputs = read_netlist(path)

    # The block gate and its copies stop the whole tree at idle, and every
    # flop but the free branch sits behind them. They say nothing of how the
    # flops are gated by activity, so the target counts a flop as gated only
    # behind a leaf or engine gate. The share behind any gate is reported too.
    flops = 0
    gated = 0
    any_gate = 0
    ungated = collections.Counter()
    sources = collections.Counter()
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        flops += 1
        if "CLK" not in pins:
            fail(f"flop {name} has no clock connection")
        kind, source, gates = clock_source(pins["CLK"], cells, drivers, inputs)
        if gates:
            any_gate += 1
        if any(not BLOCK_GATE.match(gate) for gate in gates):
            gated += 1
            continue
        ungated[top_instance(name)] += 1
        behind = "block gate, " if gates else ""
        sources[f"{behind}{kind} {source}"] += 1
    if flops == 0:
        fail(f"no flip-flops in {path}")
    gate_cells = [name for name, (cell, _) in cells.items() if GATE.match(cell)]
    block_copies = sum(1 for name in gate_cells if BLOCK_GATE.match(name))

    share = gated / flops
    print(f"check_gating: {path}, {len(gate_cells)} clock gates, {block_copies} of them block gate copies")
    print(f"FIGURE gating_flops {flops}")
    print(f"FIGURE gating_gated_flops {gated}")
    print(f"FIGURE gating_gated_pct {100 * share:.2f}")
    print(f"FIGURE gating_any_gate_flops {any_gate}")
    print(f"FIGURE gating_any_gate_pct {100 * any_gate / flops:.2f}")

    print(f"{'Ungated':>8}  Instance (no leaf or engine gate)")
    for instance, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:>8}  {instance}")
    print(f"{'Ungated':>8}  Clock source")
    for source, count in sorted(sources.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:>8}  {source}")

    if share < GATED_MIN:
        print(f"check_gating: {100 * share:.2f}% of flops behind a leaf or engine gate, under {100 * GATED_MIN:.0f}%")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
