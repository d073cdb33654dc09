#!/usr/bin/env python3
"""Draw the floorplan of a placed DEF as a small PNG, with the standard cells coloured by unit."""
import argparse
import re
import struct
import sys
import time
import zlib

import numpy as np

TRUNK = ("clk_trunk_0", "clk_trunk_1", "clk_trunk_ring", "clk_trunk_2", "clk_trunk_3", "clk_tap")
CLOCK_PORT = "clk"
GLOBAL_PORTS = {"clk", "apb_clk", "scan_en", "test_mode", "rst_n", "apb_rst_n"}
LARGEST_NET = 32
PASSES = 20
# true where the orientation turns the cell by 90 degrees
ORIENTATIONS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP", "COVER"}
# clock-tree buffers carry the name of the net they drive, which can be hierarchical
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clk_trunk|clk_tap|clk_sram)")
CLOCK_NET_NAME = re.compile(r"^clk")
CLOCK_TREE = "clock tree"
UNIT_NAME = re.compile(r"^([^./]+)[./]")
PORT_SHAPE = re.compile(r"\+\s*LAYER\s+\S+\s*(?:\+\s*\w+\s+\S+\s*)?"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# The clock tree is drawn near black, so the units keep to light or saturated colours.
PALETTE = ("#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#f2b701", "#b2006e", "#006d5b", "#aec7e8")
OTHER_COLOUR = "#7b4173"
NEUTRAL_COLOUR = "#a8a8a8"
MACRO_FILL = "#dfe6ee"
MACRO_BORDER = "#6d7f94"
DIE_FILL = "#ffffff"
DIE_BORDER = "#303030"
CANVAS = "#f2f2f2"
TRUNK_LINE = "#000000"
TRUNK_HALO = "#ffffff"
TRUNK_MARKER = "#ffe600"
PORT_MARKER = "#ff00ff"
CLOCK_TREE_COLOUR = "#26262e"
NEUTRAL = "no unit"
OTHER = "other units"


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def rgb(colour):
    return np.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], dtype=np.float64)


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        master = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    classes[master] = ()
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master:
                    master = None
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    try:
                        sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                    except ValueError:
                        fail(f"{path}: unreadable SIZE of {master}: {line.strip()}")
                elif words[0] == "CLASS" and not classes[master]:
                    classes[master] = tuple(word for word in words[1:] if word != ";")
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files given")
    return sizes, classes


def statements(lines, end):
    pending = []
    for line in lines:
        text = line.strip()
        if text.endswith(";"):
            if pending:
                pending.append(text)
                text = " ".join(pending)
                pending = []
            yield text
        elif text.startswith(end) and not pending:
            return
        elif text:
            pending.append(text)
    fail(f"no '{end}' line")


def unit_of(name):
    plain = name.replace("\\", "")
    if CLOCK_TREE_NAME.match(plain):
        return CLOCK_TREE
    match = UNIT_NAME.match(plain)
    return match.group(1) if match else None


def read_def(path, sizes, classes):
    design = {"units": None, "die": None, "pin": None, "cells": [], "macros": [], "trunk": {},
              "index": {}, "owners": [], "members": [], "sizes": [], "dropped": {},
              "skipped": 0, "unplaced": [], "components": False, "pins": False, "nets": False}
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    fail(f"{path}: unreadable UNITS: {line.strip()}")
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) < 4 or len(numbers) % 2:
                    fail(f"{path}: unreadable DIEAREA: {line.strip()}")
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                if len(design["die"]) == 2:
                    (x0, y0), (x1, y1) = design["die"]
                    design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif keyword == "COMPONENTS":
                read_components(path, statements(source, "END COMPONENTS"), design, sizes, classes)
                design["components"] = True
            elif keyword == "PINS":
                read_pins(path, statements(source, "END PINS"), design)
                design["pins"] = True
            elif keyword == "SPECIALNETS":
                for line in source:
                    if line.startswith("END SPECIALNETS"):
                        break
            elif keyword == "NETS":
                if not design["components"]:
                    fail(f"{path}: NETS come before COMPONENTS")
                read_nets(path, source, design)
                design["nets"] = True
            if design["components"] and design["pins"] and design["nets"]:
                break

    if design["units"] is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if design["die"] is None:
        fail(f"{path}: no DIEAREA")
    if not design["components"]:
        fail(f"{path}: no COMPONENTS section")
    if not design["pins"]:
        fail(f"{path}: no PINS section")
    if not design["nets"]:
        fail(f"{path}: no NETS section, so cells cannot be assigned to units by connectivity")
    if design["pin"] is None:
        fail(f"{path}: no placed pin {CLOCK_PORT}")
    missing = [name for name in TRUNK if name not in design["trunk"]]
    if len(missing) == len(TRUNK):
        fail(f"{path}: no clock trunk instance ({', '.join(TRUNK)})")
    if missing:
        fail(f"{path}: clock trunk instance(s) {', '.join(missing)} not among the placed components")
    return design


def read_components(path, section, design, sizes, classes):
    if design["units"] is None:
        fail(f"{path}: COMPONENTS come before UNITS DISTANCE MICRONS")
    scale = design["units"]
    physical = {master: bool(PHYSICAL_MASTER.match(master) or PHYSICAL_CLASSES.intersection(classes.get(master, ())))
                for master in sizes}
    for statement in section:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unreadable component: {statement[:120]}")
        name, master = words[1], words[2]
        if master not in sizes:
            fail(f"{path}: component {name} has master {master}, which has no SIZE in the LEF files given")
        match = PLACEMENT.search(words[3] if len(words) > 3 else "")
        if match and match.group(4) not in ORIENTATIONS:
            fail(f"{path}: component {name} has orientation {match.group(4)}")
        if physical[master]:
            design["skipped"] += 1
            continue
        if not match:
            design["unplaced"].append(name)
            continue
        orientation = match.group(4)
        width, height = (round(size * scale) for size in sizes[master])
        if ORIENTATIONS[orientation]:
            width, height = height, width
        x, y = int(match.group(2)), int(match.group(3))
        box = (x, y, x + width, y + height)
        number = len(design["owners"])
        design["index"][name] = number
        design["owners"].append(unit_of(name))
        if classes.get(master, ())[:1] == ("BLOCK",):
            design["macros"].append(box)
        elif name in TRUNK:
            design["trunk"][name] = box
        else:
            design["cells"].append((number, box))


def read_pins(path, section, design):
    for statement in section:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: unreadable pin: {statement[:120]}")
        if words[1].replace("\\", "") != CLOCK_PORT or design["pin"] is not None:
            continue
        match = PLACEMENT.search(statement)
        if not match:
            fail(f"{path}: pin {CLOCK_PORT} is not placed")
        orientation = match.group(4)
        if orientation not in ORIENTATIONS:
            fail(f"{path}: pin {CLOCK_PORT} has orientation {orientation}")
        x, y = int(match.group(2)), int(match.group(3))

        # centre of the first port shape, turned by the pin's orientation
        shape = PORT_SHAPE.search(statement)
        offset_x = offset_y = 0.0
        if shape:
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            offset_x, offset_y = (x0 + x1) / 2, (y0 + y1) / 2
        turned = {"N": (offset_x, offset_y), "S": (-offset_x, -offset_y), "E": (offset_y, -offset_x),
                  "W": (-offset_y, offset_x), "FN": (-offset_x, offset_y), "FS": (offset_x, -offset_y),
                  "FE": (offset_y, offset_x), "FW": (-offset_y, -offset_x)}[orientation]
        design["pin"] = (x + turned[0], y + turned[1])


def read_nets(path, lines, design):
    index, owners = design["index"], design["owners"]
    members, sizes = design["members"], design["sizes"]
    dropped = design["dropped"] = {"clock": 0, "port": 0, "large": 0}
    connections = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if connections is None:
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                fail(f"{path}: unreadable net: {line.strip()[:120]}")
            name = words[1]
            connections = []
            words = words[2:]

        # connection list, up to the first routing statement
        stop = next((place for place, word in enumerate(words) if word == "+" or word == ";"), None)
        if stop is None:
            connections += words
            continue
        connections += words[:stop]
        if not words[-1].endswith(";"):
            for line in lines:
                if ";" in line:
                    break

        pins = []
        place = 0
        try:
            while True:
                place = connections.index("(", place) + 3
                pins.append((connections[place - 2], connections[place - 1]))
        except ValueError:
            pass
        except IndexError:
            fail(f"{path}: unreadable connections of net {name}")
        connections = None

        if len(pins) > LARGEST_NET:
            dropped["large"] += 1
            continue
        if any(instance == "PIN" and pin.replace("\\", "") in GLOBAL_PORTS for instance, pin in pins):
            dropped["port"] += 1
            continue
        numbers = {index[instance] for instance, _ in pins if instance in index}
        clock_pins = sum(pin.upper() == "CLK" for _, pin in pins)
        if (CLOCK_NET_NAME.match(name.replace("\\", "")) or 2 * clock_pins > len(pins)
                or any(owners[number] == CLOCK_TREE for number in numbers)):
            dropped["clock"] += 1
            continue
        if len(numbers) > 1:
            members += numbers
            sizes.append(len(numbers))
    fail(f"{path}: no 'END NETS' line")


def assign_units(owners, members, sizes):
    units = sorted({owner for owner in owners if owner not in (None, CLOCK_TREE)})
    if not units or not sizes:
        return list(owners), 0, True
    count, total = len(units), len(owners)
    place = {unit: number for number, unit in enumerate(units)}
    labels = np.array([place.get(owner, -1) for owner in owners])
    free = np.array([owner is None for owner in owners])

    # every ordered pair of distinct cells on a net, kept once for a cell without a unit
    members = np.asarray(members, dtype=np.int64)
    sizes = np.asarray(sizes, dtype=np.int64)
    span = np.repeat(sizes, sizes)
    start = np.repeat(np.cumsum(sizes) - sizes, sizes)
    left = np.repeat(members, span)
    offset = np.arange(len(left)) - np.repeat(np.cumsum(span) - span, span)
    right = members[np.repeat(start, span) + offset]
    keep = (left != right) & free[left]
    left, right = np.divmod(np.unique(left[keep] * total + right[keep]), total)

    # A cell keeps the unit from the first pass that reaches it, because voting again on every pass leaves
    # about a thousand cells flipping between two units. argmax takes the first of equal counts, so ties go
    # to the unit first in name order.
    passes = 0
    while True:
        votes = labels[right]
        cast = (votes >= 0) & (labels[left] < 0)
        tally = np.bincount(left[cast] * count + votes[cast], minlength=total * count).reshape(total, count)
        reached = tally.max(axis=1) > 0
        if not reached.any() or passes == PASSES:
            break
        labels = np.where(reached, tally.argmax(axis=1), labels)
        passes += 1
    result = [units[label] if label >= 0 else owner for label, owner in zip(labels.tolist(), owners)]
    return result, passes, not reached.any()


def group_units(cells):
    named, assigned = {}, {}
    for unit, _, connected in cells:
        counts = assigned if connected else named
        counts[unit] = counts.get(unit, 0) + 1
    clock = named.pop(CLOCK_TREE, 0)
    neutral = named.pop(None, 0)
    total = {unit: named.get(unit, 0) + assigned.get(unit, 0) for unit in set(named) | set(assigned)}
    ranked = sorted(total, key=lambda unit: (-total[unit], unit))
    if len(ranked) > len(PALETTE) + 1:
        shown, folded = ranked[:len(PALETTE)], ranked[len(PALETTE):]
    else:
        shown, folded = ranked, []
    colours = PALETTE + (OTHER_COLOUR,)
    groups = [(unit, colours[index], named.get(unit, 0), assigned.get(unit, 0), [unit])
              for index, unit in enumerate(shown)]
    if folded:
        groups.append((OTHER, OTHER_COLOUR, sum(named.get(unit, 0) for unit in folded),
                       sum(assigned.get(unit, 0) for unit in folded), folded))
    groups.append((CLOCK_TREE, CLOCK_TREE_COLOUR, clock, None, [CLOCK_TREE]))
    groups.append((NEUTRAL, NEUTRAL_COLOUR, neutral, None, [None]))
    return groups


class Canvas:
    def __init__(self, die, width, height, margin):
        xs = [point[0] for point in die]
        ys = [point[1] for point in die]
        self.left, self.top = min(xs), max(ys)
        span_x, span_y = max(xs) - self.left, self.top - min(ys)
        self.scale = min((width - 2 * margin) / span_x, (height - 2 * margin) / span_y)
        self.origin_x = (width - span_x * self.scale) / 2
        self.origin_y = (height - span_y * self.scale) / 2
        self.width, self.height = width, height
        self.image = np.tile(rgb(CANVAS), (height, width, 1))

    def column(self, x):
        return self.origin_x + (np.asarray(x, dtype=np.float64) - self.left) * self.scale

    def row(self, y):
        return self.origin_y + (self.top - np.asarray(y, dtype=np.float64)) * self.scale

    def coverage(self, boxes, classes, count):
        # Every box puts signed weights at its corners, each split between the two pixels either side of
        # the edge, so sums along both axes give the exact share of each pixel that each class covers.
        boxes = np.asarray(boxes, dtype=np.float64).reshape(-1, 4)
        classes = np.asarray(classes, dtype=np.int64)
        columns = np.clip(np.stack([self.column(boxes[:, 0]), self.column(boxes[:, 2])]), 0, self.width)
        rows = np.clip(np.stack([self.row(boxes[:, 3]), self.row(boxes[:, 1])]), 0, self.height)
        stride_row = self.width + 2
        stride_class = (self.height + 2) * stride_row
        indices = []
        weights = []
        for row_edge, row_sign in ((rows[0], 1.0), (rows[1], -1.0)):
            for row_index, row_weight in edge_impulses(row_edge):
                for column_edge, column_sign in ((columns[0], 1.0), (columns[1], -1.0)):
                    for column_index, column_weight in edge_impulses(column_edge):
                        indices.append(classes * stride_class + row_index * stride_row + column_index)
                        weights.append(row_sign * column_sign * row_weight * column_weight)
        total = np.bincount(np.concatenate(indices), np.concatenate(weights), minlength=count * stride_class)
        grid = total.reshape(count, self.height + 2, stride_row).cumsum(axis=2).cumsum(axis=1)
        return np.clip(grid[:, :self.height, :self.width], 0.0, None)

    def rectangle(self, box, fill, border=None, thickness=2):
        x0, y0, x1, y1 = box
        left = int(round(float(self.column(x0))))
        right = max(left + 1, int(round(float(self.column(x1)))))
        top = int(round(float(self.row(y1))))
        bottom = max(top + 1, int(round(float(self.row(y0)))))
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width), min(bottom, self.height)
        if fill is not None:
            self.image[top:bottom, left:right] = rgb(fill)
        if border is not None:
            colour = rgb(border)
            self.image[top:top + thickness, left:right] = colour
            self.image[max(bottom - thickness, top):bottom, left:right] = colour
            self.image[top:bottom, left:left + thickness] = colour
            self.image[top:bottom, max(right - thickness, left):right] = colour

    def segment(self, start, end, radius, colour):
        (x0, y0), (x1, y1) = start, end
        left = max(int(min(x0, x1) - radius - 1), 0)
        right = min(int(max(x0, x1) + radius + 2), self.width)
        top = max(int(min(y0, y1) - radius - 1), 0)
        bottom = min(int(max(y0, y1) + radius + 2), self.height)
        rows, columns = np.mgrid[top:bottom, left:right] + 0.5
        dx, dy = x1 - x0, y1 - y0
        length = dx * dx + dy * dy
        along = np.zeros_like(rows)
        if length:
            along = np.clip(((columns - x0) * dx + (rows - y0) * dy) / length, 0, 1)
        distance = np.hypot(columns - (x0 + along * dx), rows - (y0 + along * dy))
        self.image[top:bottom, left:right][distance <= radius] = rgb(colour)

    def marker(self, centre, half, fill, border):
        x, y = centre
        outer = (int(round(x - half - 1)), int(round(y - half - 1)), int(round(x + half + 2)), int(round(y + half + 2)))
        inner = (int(round(x - half)), int(round(y - half)), int(round(x + half + 1)), int(round(y + half + 1)))
        for (left, top, right, bottom), colour in ((outer, border), (inner, fill)):
            self.image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = rgb(colour)

    def png(self, path):
        pixels = np.clip(np.rint(self.image), 0, 255).astype(np.uint8)
        raw = np.concatenate([np.zeros((self.height, 1), dtype=np.uint8), pixels.reshape(self.height, -1)], axis=1)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = zlib.compress(raw.tobytes(), 9)
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", data) + chunk(b"IEND", b""))


def edge_impulses(edge):
    whole = np.floor(edge)
    fraction = edge - whole
    whole = whole.astype(np.int64)
    return ((whole, 1.0 - fraction), (whole + 1, fraction))


def draw(design, cells, groups, width, height):
    canvas = Canvas(design["die"], width, height, margin=8)

    # die
    die = design["die"]
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    canvas.rectangle((min(xs), min(ys), max(xs), max(ys)), DIE_FILL)

    # standard cells
    index = {}
    for number, (_, _, _, _, members) in enumerate(groups):
        for unit in members:
            index[unit] = number
    classes = [index[unit] for unit, _, _ in cells]
    boxes = [box for _, box, _ in cells]
    coverage = canvas.coverage(boxes, classes, len(groups))
    total = coverage.sum(axis=0)
    colours = np.stack([rgb(colour) for _, colour, _, _, _ in groups])
    mean = np.einsum("chw,ck->hwk", coverage, colours) / np.maximum(total, 1e-9)[:, :, None]
    # Opacity goes by the square root of the covered share, because a pixel spans two rows and sparse
    # logic would otherwise fade into the background.
    opacity = np.clip(total, 0.0, 1.0)[:, :, None] ** 0.5
    canvas.image = canvas.image * (1.0 - opacity) + mean * opacity

    # macros and die edge
    for box in design["macros"]:
        canvas.rectangle(box, MACRO_FILL, MACRO_BORDER)
    corners = [(float(canvas.column(x)), float(canvas.row(y))) for x, y in die]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        canvas.segment(start, end, 1.0, DIE_BORDER)

    # clock trunk from the pin
    points = [design["pin"]] + [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                                for box in (design["trunk"][name] for name in TRUNK)]
    points = [(float(canvas.column(x)), float(canvas.row(y))) for x, y in points]
    for radius, colour in ((3.5, TRUNK_HALO), (2.0, TRUNK_LINE)):
        for start, end in zip(points, points[1:]):
            canvas.segment(start, end, radius, colour)
    for point in points[1:]:
        canvas.marker(point, 4, TRUNK_MARKER, TRUNK_LINE)
    canvas.marker(points[0], 5, PORT_MARKER, TRUNK_LINE)
    return canvas


def write_legend(path, groups, design, source, passes, converged):
    rows = []
    for unit, colour, named, assigned, members in groups:
        if unit == CLOCK_TREE:
            label = "clock tree (``clkbuf``, ``clkload`` and ``clk_sram`` buffers)"
        elif unit == OTHER:
            label = f"{unit} ({', '.join(f'``{member}``' for member in members)})"
        elif unit == NEUTRAL:
            label = unit
        else:
            label = f"``{unit}``"
        if assigned is None:
            rows.append((colour, label, "", "", named))
        else:
            rows.append((colour, label, named, assigned, named + assigned))
    rows.append((MACRO_FILL, "SRAM macros (``fakeram``)", "", "", len(design["macros"])))
    rows.append((TRUNK_MARKER, "clock trunk (" + ", ".join(f"``{name}``" for name in TRUNK) + ")", "", "",
                 len(TRUNK)))
    rows.append((PORT_MARKER, f"port ``{CLOCK_PORT}``", "", "", 1))

    ports = sorted(GLOBAL_PORTS)
    ports = ", ".join(ports[:-1]) + " and " + ports[-1]
    counted = f"{passes} pass" if passes == 1 else f"{passes} passes"
    stopped = f"converged after {counted}" if converged else f"was stopped after {counted}"
    lines = [f".. generated by scripts/floorplan_picture.py from {source}", "",
             ".. A cell is named into a unit when its instance name begins with the unit (u_lanes.).",
             "   Every other cell is assigned by connectivity. It takes the unit most common among the",
             "   cells with a unit that it shares a net with, and ties go to the unit first in name order.",
             "   This is repeated in passes, so that chains of buffers and gates take the unit of the",
             "   nearest named cells, and a cell keeps the unit from the first pass that reaches it.",
             f"   The assignment {stopped}. Left out were clock nets (named clk, connected",
             f"   to the clock tree, or mostly CLK pins), nets of more than {LARGEST_NET} pins and the nets",
             f"   of ports {ports}.",
             "   Clock-tree buffers are never assigned to a unit.",
             "", ".. list-table:: Colours of the floorplan picture", "   :header-rows: 1",
             "   :widths: 12 52 12 12 12", "",
             "   * - Colour", "     - Unit", "     - Named", "     - By connectivity", "     - Cells"]
    for colour, label, named, assigned, total in rows:
        lines += [f"   * - ``{colour}``", f"     - {label}", f"     - {named}", f"     - {assigned}", f"     - {total}"]
    with open(path, "w") as legend:
        legend.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="draw the floorplan of a placed DEF, cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--legend")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--height", type=int, default=640)
    args = parser.parse_args()
    start = time.monotonic()

    sizes, classes = read_lefs(args.lef)
    design = read_def(args.def_file, sizes, classes)
    read = time.monotonic()
    owners, passes, converged = assign_units(design["owners"], design["members"], design["sizes"])
    cells = [(owners[number], box, owners[number] != design["owners"][number]) for number, box in design["cells"]]
    groups = group_units(cells)
    canvas = draw(design, cells, groups, args.width, args.height)
    canvas.png(args.output)
    if args.legend:
        write_legend(args.legend, groups, design, args.def_file, passes, converged)

    placed = len(cells) + len(design["trunk"])
    named = sum(group[2] for group in groups[:-2])
    assigned = sum(group[3] for group in groups[:-2])
    units = sum(len(group[4]) for group in groups[:-2])
    neutral = groups[-1][2]
    dropped = design["dropped"]
    print(f"{args.def_file}: {placed} standard cells, {named} named into {units} units, {assigned} assigned "
          f"by connectivity, {groups[-2][2]} in the clock tree, {neutral} without a unit "
          f"({100 * neutral / max(placed, 1):.1f} %)")
    print(f"{len(design['sizes'])} nets voted in {passes} pass" + ("" if passes == 1 else "es")
          + ("" if converged else " without converging")
          + f", {dropped['clock']} clock nets, {dropped['port']} port nets and {dropped['large']} nets of more "
          f"than {LARGEST_NET} pins left out")
    print(f"{len(design['macros'])} macros, {design['skipped']} physical cells skipped")
    if design["unplaced"]:
        shown = ", ".join(design["unplaced"][:5])
        print(f"{len(design['unplaced'])} components not placed, so not drawn: {shown}"
              + (" ..." if len(design["unplaced"]) > 5 else ""))
    outside = [box for _, box in design["cells"] if not inside(box, design["die"])]
    outside += [box for box in design["macros"] if not inside(box, design["die"])]
    if outside:
        print(f"{len(outside)} cells or macros reach outside the die and are cut at its edge")
    print(f"wrote {args.output} ({canvas.width} x {canvas.height}, {canvas.scale * design['units']:.3f} "
          f"pixels per um) in {time.monotonic() - start:.1f} s, of which {read - start:.1f} s reading")
    return 0


def inside(box, die):
    xs = [point[0] for point in die]
    ys = [point[1] for point in die]
    return min(xs) <= box[0] and box[2] <= max(xs) and min(ys) <= box[1] and box[3] <= max(ys)


if __name__ == "__main__":
    sys.exit(main())
