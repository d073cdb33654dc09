#!/usr/bin/env python3
"""Compare the hand-off views of a revision with its final layout and its own timing.

The abstract's outline and pin shapes must equal the DEF's, and each sampled port's Liberty arc must give
the block's own timing of that port at the same corner within the tolerance. Every line of the report
is printed too, and the exit status is 1 on any miss or on anything that could not be read.
"""

import argparse
import csv
import re
import sys

TOLERANCE_PS = 2.0
# the constraints' OCV derate, which the top applies to the model's delay arcs; the model's checks hold it
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
TOLERANCE_SHARE = 0.02
SUPPLY_LAYERS = {"M8", "M9"}
LAST_SIGNAL_LAYER = 7


class CheckError(Exception):
    pass


# layout

def read_def(path):
    """Die area and pin shapes of a DEF, in database units and microns."""
    units = None
    die = None
    pins = {}
    with open(path) as source:
        in_pins = False
        statement = []
        for line in source:
            stripped = line.strip()
            if not in_pins:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle: {stripped}")
                    die = numbers
                elif re.match(r"PINS \d+ ;", stripped):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                add_def_pin(path, " ".join(statement), pins)
                statement = []
        else:
            raise CheckError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    shapes = {name: {(layer, tuple(round(value * scale, 4) for value in box)) for layer, box in boxes}
              for name, boxes in pins.items()}
    return [round(value * scale, 4) for value in die], shapes


def add_def_pin(path, text, pins):
    name = re.match(r"-\s+(\S+)", text)
    if not name:
        raise CheckError(f"{path}: unreadable pin statement: {text[:120]}")
    name = name.group(1).replace("\\", "")
    boxes = pins.setdefault(name, [])
    # a pin holds one or more ports, each with its shapes and its placement
    for port in re.split(r"\+\s+PORT\b", text):
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not layers and not placed:
            continue
        if not layers or not placed:
            raise CheckError(f"{path}: pin {name} has a port without shapes or placement: {port[:160]}")
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient != "N":
            raise CheckError(f"{path}: pin {name} is placed {orient}; only N is read")
        for layer, x1, y1, x2, y2 in layers:
            boxes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    if not boxes:
        raise CheckError(f"{path}: pin {name} has no shapes")


def read_lef(path, macro_name):
    size = None
    pins = {}
    obstructions = {}
    with open(path) as source:
        text = source.read()
    macro = re.search(rf"^MACRO\s+{re.escape(macro_name)}\s*$(.*?)^END\s+{re.escape(macro_name)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    body = macro.group(1)
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not found:
        raise CheckError(f"{path}: no SIZE")
    size = (float(found.group(1)), float(found.group(2)))
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[pin.group(1).replace("\\", "")] = lef_shapes(path, pin.group(2))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, box in lef_shapes(path, obs.group(1)):
            obstructions.setdefault(layer, []).append(box)
    return size, pins, obstructions


def lef_shapes(path, text):
    shapes = set()
    layer = None
    for statement in re.finditer(r"\b(LAYER|RECT|POLYGON|VIA)\b([^;]*);", text):
        keyword, words = statement.group(1), statement.group(2).split()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "RECT":
            values = [float(word) for word in words if re.match(r"-?[\d.]+$", word)]
            if layer is None or len(values) != 4:
                raise CheckError(f"{path}: unreadable RECT: {statement.group(0).strip()}")
            shapes.add((layer, tuple(round(value, 4) for value in values)))
        else:
            raise CheckError(f"{path}: {keyword} is not read: {statement.group(0).strip()[:80]}")
    return shapes


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else None


def check_layout(def_path, lef_path, macro_name, report):
    die, def_pins = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, macro_name)
    misses = 0
    width, height = die[2] - die[0], die[3] - die[1]
    same = abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3
    report(f"{'ok  ' if same else 'MISS'} outline: LEF {size[0]} x {size[1]} um, DEF die {width} x {height} um")
    misses += not same
    only_def = sorted(set(def_pins) - set(lef_pins))
    only_lef = sorted(set(lef_pins) - set(def_pins))
    if only_def or only_lef:
        report(f"MISS pins only in the DEF: {only_def[:10]} ({len(only_def)}), only in the LEF: {only_lef[:10]} ({len(only_lef)})")
        misses += 1
    else:
        report(f"ok   pin names: {len(def_pins)} in both")
    # LEF shapes are relative to the die's lower left corner
    shifted = {name: {(layer, (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))
                      for layer, box in shapes} for name, shapes in def_pins.items()}
    differ = [name for name in sorted(set(def_pins) & set(lef_pins)) if shifted[name] != lef_pins[name]]
    if differ:
        name = differ[0]
        report(f"MISS pin shapes differ on {len(differ)} pins, first {name}: DEF {sorted(shifted[name])[:3]}, LEF {sorted(lef_pins[name])[:3]}")
        misses += 1
    else:
        report(f"ok   pin shapes: {sum(len(shapes) for shapes in shifted.values())} equal on their layers")
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in lef_pins.get(supply, set())}
        good = SUPPLY_LAYERS <= layers
        report(f"{'ok  ' if good else 'MISS'} {supply} pin layers: {' '.join(sorted(layers)) or 'none'}")
        misses += not good
    signal_layers = sorted({layer for name, shapes in lef_pins.items() if name not in ("VDD", "VSS") for layer, _ in shapes})
    report(f"info signal pin layers: {' '.join(signal_layers)}")
    high = [layer for layer in obstructions if (layer_number(layer) or 0) > LAST_SIGNAL_LAYER]
    blocked = sorted(layer for layer in obstructions if layer_number(layer) and layer_number(layer) <= LAST_SIGNAL_LAYER)
    missing = [f"M{index}" for index in range(1, LAST_SIGNAL_LAYER + 1) if f"M{index}" not in obstructions]
    report(f"{'ok  ' if not missing else 'MISS'} obstructions on M1 to M{LAST_SIGNAL_LAYER}: {' '.join(blocked)}"
           + (f", missing {' '.join(missing)}" if missing else ""))
    misses += bool(missing)
    report(f"{'ok  ' if not high else 'MISS'} obstructions above M{LAST_SIGNAL_LAYER}: {' '.join(sorted(high)) or 'none'}")
    misses += bool(high)
    return misses


# timing model

def liberty_groups(text):
    """Nested (kind, name, attributes, children) from Liberty text."""
    tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', text)
    stack = [("root", "", {}, [])]
    words = []
    for token in tokens:
        value = token.group(0)
        if value == "\\\n":
            continue
        if value == "{":
            head = " ".join(words)
            found = re.match(r"(\S+)\s*\((.*)\)\s*$", head)
            if not found:
                raise CheckError(f"unreadable group head: {head[:80]}")
            group = (found.group(1), found.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif value == "}":
            stack.pop()
            words = []
        elif value == ";":
            statement = " ".join(words)
            found = re.match(r"(\S+)\s*:\s*(.*)$", statement) or re.match(r"(\S+)\s*\((.*)\)\s*$", statement)
            if found:
                stack[-1][2].setdefault(found.group(1), []).append(found.group(2).strip())
            words = []
        else:
            words.append(value)
    if len(stack) != 1:
        raise CheckError("unbalanced braces")
    return stack[0][3]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def interpolate(indices, values, point):
    """Multilinear interpolation, with linear extrapolation outside the table."""
    if not indices:
        return values[0]
    first, rest = indices[0], indices[1:]
    stride = 1
    for index in rest:
        stride *= len(index)
    if len(first) == 1:
        return interpolate(rest, values[:stride], point[1:])
    upper = 1
    while upper < len(first) - 1 and first[upper] < point[0]:
        upper += 1
    lower = upper - 1
    low = interpolate(rest, values[lower * stride:(lower + 1) * stride], point[1:])
    high = interpolate(rest, values[upper * stride:(upper + 1) * stride], point[1:])
    share = (point[0] - first[lower]) / (first[upper] - first[lower])
    return low + share * (high - low)


def table_value(table, templates, point_of):
    kind, template, attributes, _ = table
    variables = templates.get(template, {})
    indices = []
    point = []
    for position in (1, 2, 3):
        key = f"index_{position}"
        if key not in attributes and key not in variables:
            break
        indices.append(numbers((attributes.get(key) or variables.get(key))[0]))
        variable = variables.get(f"variable_{position}", [None])[0]
        if variable is None:
            raise CheckError(f"template {template} names no variable_{position}")
        point.append(point_of(variable))
    values = numbers(" ".join(attributes.get("values", [])))
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise CheckError(f"{kind} of template {template}: {len(values)} values for {expected} points")
    return interpolate(indices, values, point)


def read_liberty(path, cell_name):
    with open(path) as source:
        groups = liberty_groups(re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S))
    library = [group for group in groups if group[0] == "library"]
    if not library:
        raise CheckError(f"{path}: no library group")
    _, _, attributes, children = library[0]
    unit = attributes.get("time_unit", ['"1ns"'])[0].strip('"')
    scale = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}.get(unit)
    if scale is None:
        raise CheckError(f"{path}: time unit {unit} is not read")
    load_unit = attributes.get("capacitive_load_unit", ["1,ff"])[0].replace(" ", "").lower()
    load_scale = {"1,ff": 1.0, "1,pf": 1000.0}.get(load_unit)
    if load_scale is None:
        raise CheckError(f"{path}: load unit {load_unit} is not read")
    templates = {name: attributes for kind, name, attributes, _ in children if kind.endswith("template")}
    cells = [group for group in children if group[0] == "cell" and group[1] == cell_name]
    if not cells:
        raise CheckError(f"{path}: no cell {cell_name}")
    pins = {}
    for kind, name, attributes, timings in cells[0][3]:
        if kind == "pin":
            pins[name] = timings
        elif kind == "bus":
            for member in timings:
                if member[0] == "pin":
                    pins[member[1]] = member[3]
    return scale, load_scale, templates, pins


def model_figure(pin_groups, templates, scale, load_scale, related, kinds, tables, load_ff, choose):
    values = []
    for kind, _, attributes, children in pin_groups:
        if kind != "timing":
            continue
        if attributes.get("related_pin", [""])[0].strip('"') != related:
            continue
        if attributes.get("timing_type", [""])[0].strip('"') not in kinds:
            continue
        for table in children:
            if table[0] not in tables:
                continue
            def point_of(variable, table=table):
                if "transition" in variable:
                    return 0.0
                if "capacitance" in variable:
                    return load_ff / load_scale
                raise CheckError(f"variable {variable} is not read")
            values.append(table_value(table, templates, point_of) * scale)
    if not values:
        return None
    return choose(values)


def check_timing(corner, liberty_path, ports_path, macro_name, report):
    scale, load_scale, templates, pins = read_liberty(liberty_path, macro_name)
    misses = 0
    with open(ports_path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise CheckError(f"{ports_path}: no ports")
    for row in rows:
        port, clock, side = row["port"], row["clock"], row["side"]
        period = float(row["period_ps"])
        arrival, slack = float(row["arrival_ps"]), float(row["slack_ps"])
        if port not in pins:
            raise CheckError(f"{liberty_path}: no pin {port}")
        if row["direction"] == "input":
            # the model's check at the port equals the block's slack with no delay outside
            if side == "max":
                block = period - slack
                model = model_figure(pins[port], templates, scale, load_scale, clock, {"setup_rising"},
                                     {"rise_constraint", "fall_constraint"}, 0.0, max)
                what = "setup"
            else:
                block = -slack
                model = model_figure(pins[port], templates, scale, load_scale, clock, {"hold_rising"},
                                     {"rise_constraint", "fall_constraint"}, 0.0, max)
                what = "hold"
        else:
            block = arrival
            choose = max if side == "max" else min
            model = model_figure(pins[port], templates, scale, load_scale, clock, {"rising_edge"},
                                 {"cell_rise", "cell_fall"}, 4.0, choose)
            if model is not None:
                model *= LATE_DERATE if side == "max" else EARLY_DERATE
            what = f"clock to output, {side}, derated"
        if model is None:
            report(f"MISS {corner} {port} {what}: the model has no arc from {clock}")
            misses += 1
            continue
        gap = model - block
        good = abs(gap) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block))
        report(f"{'ok  ' if good else 'MISS'} {corner} {port} {what} from {clock}: model {model:.1f} ps, "
               f"block {block:.1f} ps, gap {gap:+.1f} ps ({row['startpoint']} to {row['endpoint']})")
        misses += not good
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--ports", nargs="+", required=True, help="CORNER=FILE of the block's port timing")
    parser.add_argument("--macro", default="ldpc_decoder")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line)
        lines.append(line)

    misses = 0
    try:
        misses += check_layout(arguments.def_path, arguments.lef, arguments.macro, report)
        libraries = dict(item.split("=", 1) for item in arguments.liberty)
        ports = dict(item.split("=", 1) for item in arguments.ports)
        if set(libraries) != set(ports):
            raise CheckError(f"corners of the models {sorted(libraries)} and of the port timing {sorted(ports)} differ")
        for corner in sorted(libraries):
            misses += check_timing(corner, libraries[corner], ports[corner], arguments.macro, report)
    except (CheckError, OSError, ValueError, KeyError) as error:
        report(f"FAIL check could not run: {error}")
        misses += 1
    report(f"{'VIEWS PASS' if not misses else 'VIEWS FAIL'}: {misses} misses")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
