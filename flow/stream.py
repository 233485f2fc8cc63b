#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream.py: GDS of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: stream.py TECH_LYT DEF TOP OUT_GDS 'LEF ...' 'GDS ...'")
    tech_file, def_path, top_name, out_path, lefs, gds_files = sys.argv[1:]

    # The technology's LEF paths count from the DEF's folder, so they are
    # given here in full. A wrong path would drop every signal via.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    for path in options.lefdef_config.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"stream.py: missing LEF {path}")

    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top_name).cell_index()

    # Cell views from LEF are cleared and replaced by the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files.split():
        layout.read(path)

    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    # The fakeram macros ship no layout and stay black boxes
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if re.match(r"fakeram", cell.name):
                print(f"stream.py: {cell.name} has no layout in the kit, kept as an empty cell")
            else:
                print(f"stream.py: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream.py: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(1)

    final.write(out_path + ".tmp.gds")
    os.replace(out_path + ".tmp.gds", out_path)
    print(f"stream.py: {out_path} written, {final.cells()} cells")


main()
