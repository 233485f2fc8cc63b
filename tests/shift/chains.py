#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py: scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_gating import read_netlist  # noqa: E402

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def main():
    if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
        print("chains: usage chains.py NETLIST")
        return 1
    cells, drivers, _ = read_netlist(sys.argv[1])

    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if drivers.get(net) != (name, pin):
                loads[net].append((name, cell, pin))
    aliases = collections.defaultdict(list)
    for net, driver in drivers.items():
        if driver[0] == "assign":
            aliases[driver[1]].append(net)
    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))

    # Next scan input or scan output after a net, through buffers and inverters
    def successors(net, inverted):
        found = []
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for alias in aliases.get(net, []):
                pending.append((alias, inverted))
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for name, cell, pin in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    pending.append((cells[name][1]["Y"], inverted ^ bool(INVERTER.match(cell))))
        return found

    errors = []
    visited = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        end = None
        while True:
            found = successors(net, False)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(str(item[1]) for item in found)
                errors.append(f"chain {chain}: after {length} flops the scan path reaches {what}")
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                end = target
                break
            if target in visited:
                errors.append(f"chain {chain}: {target} is reached twice")
                break
            visited.add(target)
            length += 1
            inversions += 1
            net = cells[target][1]["QN"]
        if end is not None and end != chain:
            errors.append(f"chain {chain}: scan_in[{chain}] reaches scan_out[{end}]")
        print(f"chain {chain} length {length} parity {inversions % 2} end {end}")

    print(f"scan flops {scan_flops} in chains {len(visited)}")
    if len(visited) != scan_flops:
        errors.append(f"{scan_flops - len(visited)} scan flops are in no chain")
    for error in errors:
        print(f"chains: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
