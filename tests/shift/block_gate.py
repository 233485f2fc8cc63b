#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# block_gate.py: probes of the block clock gate copies
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_gating import read_netlist  # noqa: E402

GATE = re.compile(r"^ICG")
BLOCK_GATE = re.compile(r"^u_block_gate\.")


def main():
    if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
        print("block_gate: usage block_gate.py NETLIST")
        return 1
    cells, _, _ = read_netlist(sys.argv[1])

    # Every copy shares the enable of the gate it came from
    named = [name for name, (cell, _) in cells.items() if GATE.match(cell) and BLOCK_GATE.match(name)]
    enables = {cells[name][1].get("ENA") for name in named}
    copies = sorted(name for name, (cell, pins) in cells.items()
                    if GATE.match(cell) and (name in named or pins.get("ENA") in enables))
    if not copies:
        print("block_gate: no clock gate named u_block_gate in the netlist")
        return 1

    print(f"localparam int BLOCK_GATES = {len(copies)};")
    print(f"wire [{len(copies) - 1}:0] block_gclk;")
    for index, name in enumerate(copies):
        print(f"assign block_gclk[{index}] = dut.\\{name} .GCLK;")
    print(f"block_gate: {len(copies)} copies, enable {', '.join(sorted(str(net) for net in enables))}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
