#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py: completeness and agreement of the hand-off views
# ----------------------------------------------------------------------------

"""Usage: check_handoff.py FOLDER TECH_LYT [--black-box PATTERN ...]

Fails when a view is missing or empty, when the abstract's pins differ from
the netlist's ports or the GDS's pin labels, or when an SDC names an object
that the netlist does not hold. A cell matching PATTERN may be empty in the
GDS; it is reported as a black box.
"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

TOP = "fbc"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOSED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"
PHYSICAL_MASTERS = ("FILLER*", "DECAP*", "TAPCELL*")

errors = []


def fail(message):
    errors.append(message)
    if len(errors) <= 40:
        print(f"check_handoff: FAIL {message}")


def compare(what, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for label, names in (("lacks", missing), ("has extra", extra)):
        if names:
            shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            fail(f"{what} {label} {len(names)}: {shown}")


# ============================================================================
# Netlist
# ============================================================================

def bits(name, bounds):
    if not bounds:
        return [name]
    high, low = (int(value) for value in bounds)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)][::-1]


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports {name: direction}, instances {name: master}, pins {instance: set}, wires."""
    text = open(path).read()
    body = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module {TOP}")
        return {}, {}, {}, set()
    ports, instances, pins, wires = {}, {}, {}, set()
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            names = bits(unescape(name), (high, low) if high else None)
            if kind == "wire":
                wires.update(names)
            else:
                for bit in names:
                    ports[bit] = kind
            continue
        if statement.startswith("assign "):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement '{statement[:60]}'")
            continue
        master, name, connections = instance.groups()
        name = unescape(name)
        instances[name] = master
        pins[name] = set(re.findall(r"\.(\w+)\s*\(", connections))
    return ports, instances, pins, wires


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    """Outline, pins {name: (direction, use, {layer: [box]})} and obstructions {layer: [box]}."""
    size, pins, obstructions = None, {}, {}
    pin, layer, section = None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = ["INOUT", "SIGNAL", {}]
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            target = pins[pin][2] if section == "pin" else obstructions
            target.setdefault(layer, []).append(box)
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
    return size, pins, obstructions


def check_lef(path, ports, physical_ports):
    size, pins, obstructions = read_lef(path)
    if not size:
        fail(f"{path}: no SIZE")
        return None, pins
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    compare(f"{path} signal pins against the netlist's ports", signal, ports)
    compare(f"{path} pins against the physical netlist's ports", pins, physical_ports)
    for name, (direction, use, shapes) in pins.items():
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        if name in ports and direction.lower() != ports[name]:
            fail(f"{path}: pin {name} is {direction}, the netlist has {ports[name]}")
        for layer, boxes in shapes.items():
            for left, bottom, right, top in boxes:
                if left < 0 or bottom < 0 or right > size[0] or top > size[1]:
                    fail(f"{path}: pin {name} lies outside the outline on {layer}")
    for name, use in SUPPLIES.items():
        if name not in pins:
            continue
        if pins[name][1] != use or set(pins[name][2]) != {SUPPLY_LAYER}:
            fail(f"{path}: supply {name} is not a {use} pin on {SUPPLY_LAYER} only")
    outline = (0.0, 0.0) + size
    for layer in CLOSED_LAYERS:
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, outline)) for box in obstructions.get(layer, [])):
            fail(f"{path}: {layer} is not obstructed over the outline")
    if SUPPLY_LAYER in obstructions:
        fail(f"{path}: {SUPPLY_LAYER} is obstructed over its supply pins")
    return size, pins


# ============================================================================
# Layout
# ============================================================================

def layer_map(lyt):
    text = open(lyt).read()
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(M\d(?:\.LABEL)?) : (\d+)/(\d+)'", text)}


def check_gds(path, lyt, size, pins, masters, black_boxes):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{path}: no top cell {TOP}")
        return
    micron = 1 / layout.dbu
    outline = db.Box(0, 0, round(size[0] * micron), round(size[1] * micron))
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        fail(f"{path}: the layout {top.bbox()} exceeds the outline {outline}")

    for cell in layout.each_cell():
        if not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes) and cell.name in masters:
            print(f"check_handoff: NOTE {path}: {cell.name} has no layout in the kit and is an empty cell;"
                  " its layout must be merged at integration")
        else:
            fail(f"{path}: cell {cell.name} is empty")

    layers = layer_map(lyt)
    by_number = {number: name for name, number in layers.items()}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = by_number.get((info.layer, info.datatype), "")
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((name[:-6], shape.text.trans.disp))
    compare(f"{path} pin labels against the abstract's pins", labels, pins)
    for name, places in labels.items():
        if name not in pins:
            continue
        for layer, point in places:
            boxes = pins[name][2].get(layer, [])
            if not any(db.Box(*(round(value * micron) for value in box)).contains(point) for box in boxes):
                fail(f"{path}: label {name} on {layer} lies on no pin shape of the abstract")

    # The abstract leaves the supply layer open, so it may hold the supply
    # pins only.
    supply_index = layout.find_layer(*layers[SUPPLY_LAYER])
    if supply_index is None:
        fail(f"{path}: no {SUPPLY_LAYER} shapes")
        return
    supply = db.Region(top.begin_shapes_rec(supply_index))
    covered = db.Region()
    for name in SUPPLIES:
        for box in pins.get(name, [None, None, {}])[2].get(SUPPLY_LAYER, []):
            covered.insert(db.Box(*(round(value * micron) for value in box)))
    stray = supply - covered
    if not stray.is_empty():
        fail(f"{path}: {stray.count()} {SUPPLY_LAYER} shapes lie outside the supply pins, e.g. {stray.bbox()}")


# ============================================================================
# Timing model and parasitics
# ============================================================================

def check_liberty(path, corner, ports, clocks):
    text = open(path).read()
    if text.count("{") != text.count("}"):
        fail(f"{path}: unbalanced braces")
    if not re.search(rf'library\s*\(\s*"?{TOP}_{corner}"?\s*\)', text):
        fail(f"{path}: library is not {TOP}_{corner}")
    if not re.search(rf'cell\s*\(\s*"?{TOP}"?\s*\)', text):
        fail(f"{path}: no cell {TOP}")
    compare(f"{path} pins against the netlist's ports", re.findall(r'\bpin\("([^"]+)"\)', text), ports)
    compare(f"{path} supply pins", re.findall(r'\bpg_pin\("([^"]+)"\)', text), SUPPLIES)
    for clock in clocks:
        group = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not group or "min_clock_tree_path" not in group.group(1) or "max_clock_tree_path" not in group.group(1):
            fail(f"{path}: clock pin {clock} has no tree latency")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if f"timing_type : {kind};" not in text:
            fail(f"{path}: no {kind} arc")


def check_spef(path, ports):
    names, found, section = {}, [], None
    with open(path) as spef:
        if f'*DESIGN "{TOP}"' not in spef.read(4096):
            fail(f"{path}: design is not {TOP}")
        spef.seek(0)
        for line in spef:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
                continue
            words = line.split()
            if len(words) < 2:
                continue
            if section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                found.append(names.get(words[0], words[0]).replace("\\", ""))
    compare(f"{path} ports against the netlist's ports", found, ports)


# ============================================================================
# Constraints
# ============================================================================

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_timing_derate", "set_case_analysis", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width",
}


def check_sdc(path, ports, instances, pins, wires, masters):
    text = open(path).read()
    statements, start, pending = [], 1, ""
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statements.append((start, pending + line))
        pending = ""
    clocks = []
    for number, line in statements:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path} line {number}"
        command = line.split()[0]
        if command not in COMMANDS:
            fail(f"{where}: command {command} is not a plain constraint")
            continue
        objects = []
        for kind, names in re.findall(r"\[(get_\w+) \{([^{}]*)\}\]", line):
            objects += [(kind, name) for name in names.split()]
        rest = re.sub(r"\[get_\w+ \{[^{}]*\}\]", "OBJECT", line)
        rest = re.sub(r"\[list(?:\s+OBJECT)+\s*\]", "OBJECT", rest)
        rest = re.sub(r"-pin \{\w+\}", "-pin PIN", rest)
        if "[" in rest or "$" in rest or "{" in rest:
            fail(f"{where}: unparsed expression '{rest[:80]}'")
        for kind, name in objects:
            if kind == "get_ports":
                held = name in ports
            elif kind == "get_cells":
                held = name in instances
            elif kind == "get_pins":
                instance, _, pin = name.rpartition("/")
                held = pin in pins.get(instance, ())
            elif kind == "get_nets":
                held = name in wires or name in ports
            elif kind == "get_clocks":
                held = name in clocks
            elif kind == "get_lib_cells":
                held = name.rpartition("/")[2] in masters
            else:
                fail(f"{where}: unknown object query {kind}")
                continue
            if not held:
                fail(f"{where}: {kind} {name} is not in the netlist")
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", line)
            clocks.append(clock.group(1) if clock else objects[0][1])
        if command == "set_clock_uncertainty" and not objects and line.split()[-1] not in clocks:
            fail(f"{where}: clock {line.split()[-1]} is not defined")
        if command == "set_driving_cell":
            for kind, name in objects:
                if kind == "get_ports" and name in clock_ports(text):
                    fail(f"{where}: clock port {name} has a driving cell")
    if not clocks:
        fail(f"{path}: no clock")
    return clocks


def clock_ports(text):
    return set(re.findall(r"create_clock .*\[get_ports \{(\S+)\}\]", text))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("tech_lyt")
    parser.add_argument("--black-box", action="append", default=[])
    arguments = parser.parse_args()
    folder = arguments.folder

    views = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_physical.v", f"{TOP}.spef"]
    views += [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{mode}.sdc" for mode in MODES]
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    if errors:
        sys.exit(1)
    path = {view: os.path.join(folder, view) for view in views}

    ports, instances, pins, wires = read_netlist(path[f"{TOP}.v"])
    physical_ports, physical_instances, _, _ = read_netlist(path[f"{TOP}_physical.v"])
    masters = set(instances.values())
    compare(f"{path[f'{TOP}_physical.v']} ports", physical_ports, list(ports) + list(SUPPLIES))
    compare(f"{path[f'{TOP}.v']} instances against the physical netlist's logic",
            instances, [name for name, master in physical_instances.items()
                        if not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_MASTERS)])
    if not instances:
        fail(f"{path[f'{TOP}.v']}: no instances")

    size, lef_pins = check_lef(path[f"{TOP}.lef"], ports, physical_ports)
    if size:
        check_gds(path[f"{TOP}.gds"], arguments.tech_lyt, size, lef_pins, masters, arguments.black_box)

    clocks = []
    for mode in MODES:
        clocks = check_sdc(path[f"{TOP}_{mode}.sdc"], ports, instances, pins, wires, masters)
    clock_pins = clock_ports(open(path[f"{TOP}_func.sdc"]).read())
    for corner in CORNERS:
        check_liberty(path[f"{TOP}_{corner}.lib"], corner, ports, clock_pins)
    check_spef(path[f"{TOP}.spef"], ports)

    if errors:
        print(f"check_handoff: {len(errors)} failures")
        sys.exit(1)
    print(f"check_handoff: {len(views)} views agree; {len(ports)} ports, {len(instances)} cells,"
          f" {len(physical_instances) - len(instances)} physical-only cells, clocks {' '.join(clocks)}")
    for view in views:
        print(f"  {os.path.getsize(path[view]):>12,d}  {view}")


main()
