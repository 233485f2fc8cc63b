#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_summary.py: standard-cell count and area after synthesis
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

MACROS = ("fakeram7_",)
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")


def liberty_area(cell):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", cell + ".lib")
    match = re.search(r"\barea\s*:\s*([\d.]+)", open(path).read())
    if not match:
        sys.exit(f"synth_summary.py: no area in {path}")
    return float(match.group(1))


def main():
    text = open(sys.argv[1]).read()
    start = text.find("\n{")
    if start < 0:
        sys.exit("synth_summary.py: no JSON in the report")
    stat = json.loads(text[start:])
    design = stat.get("design") or next(iter(stat["modules"].values()))
    by_type = design.get("num_cells_by_type")
    if not by_type:
        sys.exit("synth_summary.py: no cell list in the report")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    macros = sum(n for cell, n in by_type.items() if cell.startswith(MACROS))
    cells = sum(n for cell, n in by_type.items() if not cell.startswith(MACROS))
    flops = sum(n for cell, n in by_type.items() if cell.startswith(SEQUENTIAL))
    gates = by_type.get("ICGx1_ASAP7_75t_L", 0)
    buffers = sum(n for cell, n in by_type.items() if cell.startswith(("BUF", "HB")))
    total_area = design.get("area")
    if total_area is None:
        sys.exit("synth_summary.py: no area in the report")
    # Liberty areas of the macros differ from their outlines: take the LEF's
    liberty_macro_area = 0.0
    outline_area = 0.0
    for cell, n in by_type.items():
        if cell.startswith(MACROS):
            lef = open(os.path.join(lef_dir, cell + ".lef")).read()
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
            outline_area += n * width * height
            liberty_macro_area += n * liberty_area(cell)
    print(f"standard_cells  {cells}")
    print(f"flops           {flops}")
    print(f"clock_gates     {gates}")
    print(f"buffers         {buffers}")
    print(f"macros          {macros}")
    print(f"cell_area_um2   {total_area - liberty_macro_area:.1f}")
    print(f"macro_area_um2  {outline_area:.1f}")


main()
