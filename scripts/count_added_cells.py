#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

PLATFORM_LEF_DIR = "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
MACRO_LEFS = "fakeram*.lef"

# cause of each name, first match wins
# Each pattern was tied to its command by the step logs of run r20: the counts that the logs print
# (RSZ-0038, RSZ-0040, RSZ-0032, CTS-0018) against the numbered names that each command left.
CAUSES = [
    ("placer", r"rebuffer\d+", "global_placement -timing_driven, buffers of its own repair passes"),
    ("rebuffer", r"rebuffer\d+", "repair_timing -setup, buffering"),
    ("remap", r"remap\d+", "repair_timing -setup, rebuilt cones of logic"),
    ("design", r"load_slew\d+", "repair_design (slew, load, fanout), and the last pass of repair_timing"),
    ("hold", r"hold\d+", "repair_timing -hold, and the hold passes inside repair_timing -setup"),
    ("tree", r"clkbuf_\S+", "clock_tree_synthesis"),
    ("trunk", r"clk_trunk_\d+|clk_tap|clk_sram_root|clk_sram_delay_\d+", "clock trunk and SRAM branch of the cts script"),
    ("tie", r"\S+_\d+", "repair_design, copies of tie cells (RSZ-9912); TIEHI and TIELO only"),
]
BUFFER_CAUSES = {"placer", "rebuffer", "design", "hold"}
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|DECAP_|WELLTAP_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLCELL)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
NUMBER = re.compile(r"(\d+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.port_nets = {}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def port_names(declaration):
    match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    kind, msb, lsb, rest = match.groups()
    names = []
    for base in (unescape(word.strip()) for word in rest.split(",") if word.strip()):
        if msb is None:
            names.append(base)
        else:
            low, high = sorted((int(msb), int(lsb)))
            names.extend("%s[%d]" % (base, bit) for bit in range(low, high + 1))
    return kind, names


def read_verilog(path):
    design = Design(path)
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
            if not statement:
                continue
            first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            kind, names = port_names(statement)
            (design.inputs if kind == "input" else design.outputs).update(names)
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise ValueError("%s: unparsed statement: %s" % (path, statement[:120]))
            design.port_nets[unescape(match.group(1))] = unescape(match.group(2))
            continue
        if first in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("%s: unparsed statement: %s" % (path, statement[:120]))
        master, name, body = match.groups()
        name = unescape(name)
        design.masters[name] = master
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [word.strip() for word in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit and not re.match(r"\d+'", bit):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = unescape(bit)
            elif net and not re.match(r"\d+'", net):
                pins[pin] = unescape(net)
        design.pins[name] = pins
    for port in design.inputs | design.outputs:
        design.port_nets.setdefault(port, port)
    return design


def def_name(token):
    return token.replace("\\", "")


def read_def(path, wanted_wires=None):
    design = Design(path)
    design.places = {}
    design.port_places = {}
    design.wires = {}
    design.dbu = 1000.0
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            read_def_statement(design, section, statement, wanted_wires)
            statement = []
    return design


def read_def_statement(design, section, words, wanted_wires):
    if words[0] != "-":
        return
    name = def_name(words[1])
    if section == "COMPONENTS":
        design.masters[name] = words[2]
        design.pins[name] = {}
        if "(" in words:
            at = words.index("(")
            design.places[name] = (int(words[at + 1]), int(words[at + 2]))
    elif section == "PINS":
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        (design.inputs if direction == "INPUT" else design.outputs).add(name)
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                design.port_places[name] = (int(words[at + 2]), int(words[at + 3]))
    elif section == "NETS":
        position = 2
        while position < len(words) and words[position] == "(":
            owner, pin = words[position + 1], words[position + 2]
            if owner == "PIN":
                design.port_nets[def_name(pin)] = name
            elif owner in design.pins or def_name(owner) in design.pins:
                design.pins[def_name(owner)][pin] = name
            position += 4
        if wanted_wires is not None and name in wanted_wires:
            design.wires[name] = wire_lengths(words[position:], design.dbu)


def wire_lengths(words, dbu):
    lengths = collections.Counter()
    layer = None
    last = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[position + 1]
            last = None
            position += 2
            continue
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if layer is not None and len(values) >= 2:
                x = last[0] if values[0] == "*" and last else int(values[0]) if values[0] != "*" else None
                y = last[1] if values[1] == "*" and last else int(values[1]) if values[1] != "*" else None
                if last is not None and x is not None and y is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            position = close + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            # patches and virtual jumps carry no wire length
            close = words.index(")", position + 2) if word == "RECT" else words.index(")", position)
            position = close + 1
            continue
        if word == "+" and position + 1 < len(words) and words[position + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        position += 1
    return lengths


def read_cell_list(path):
    design = Design(path)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError("%s:%d: expected a name and a master" % (path, number))
            design.masters[words[0]] = words[1]
            design.pins[words[0]] = {}
    return design


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".cells"):
        return read_cell_list(path)
    return read_verilog(path)


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (path, float(words[1]) * float(words[3].rstrip(";")))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def cause_of(name, master):
    for cause, pattern, _ in CAUSES:
        if cause == "tie":
            if TIE_MASTER.match(master) and re.fullmatch(pattern, name):
                return cause
        elif re.fullmatch(pattern, name):
            return cause
    return None


def name_number(name):
    match = NUMBER.search(name)
    return int(match.group(1)) if match else None


def classify(added, design, allowed):
    causes = {}
    unknown = collections.Counter()
    for name in added:
        master = design.masters[name]
        cause = cause_of(name, master)
        if cause is None:
            prefix = re.sub(r"\d+", "#", name)
            if any(re.fullmatch(pattern, name) for pattern in allowed):
                cause = "listed"
            else:
                unknown[prefix] += 1
                cause = "unknown"
        causes[name] = cause

    # The placer's own repair names its buffers as repair_timing does, and only the order of the
    # numbers tells them apart: within a step it runs before the first repair_design, whose first
    # buffer or tie copy bounds its numbers.
    firsts = [name_number(name) for name, cause in causes.items() if cause in ("design", "tie")]
    firsts = [number for number in firsts if number is not None]
    if firsts:
        bound = min(firsts)
        for name, cause in causes.items():
            if cause == "placer" and name_number(name) >= bound:
                causes[name] = "rebuffer"
    else:
        for name, cause in causes.items():
            if cause == "placer":
                causes[name] = "rebuffer"
    return causes, unknown


class Graph:
    def __init__(self, design, outputs):
        self.design = design
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.load_pins = collections.defaultdict(list)
        self.inputs_of = collections.defaultdict(list)
        self.output_ports = collections.defaultdict(list)
        self.input_port = {}
        for port, net in design.port_nets.items():
            if port in design.outputs:
                self.output_ports[net].append(port)
            else:
                self.input_port[net] = port
        for name, pins in design.pins.items():
            master = design.masters.get(name, "")
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
                    self.load_pins[net].append((name, pin))
                    self.inputs_of[name].append(net)

    def is_buffer(self, name):
        return bool(BUFFER_MASTER.match(self.design.masters.get(name, "")))

    def root(self, name, memo):
        path = []
        current = name
        while True:
            if current in memo:
                net = memo[current]
                break
            path.append(current)
            inputs = self.inputs_of.get(current, [])
            net = inputs[0] if inputs else None
            upstream = self.driver.get(net) if net else None
            if upstream is None or not self.is_buffer(upstream) or upstream in path:
                break
            current = upstream
        for visited in path:
            memo[visited] = net
        return net

    def sinks(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if self.is_buffer(load):
                    stack.extend(net for net in self.design.pins[load].values() if self.driver.get(net) == load)
                else:
                    found.append(load)
            found.extend("PIN " + port for port in self.output_ports.get(current, []))
        return found, seen


def top_unit(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def label_units(graph):
    # Cells without a hierarchical name (synthesis's _N_ cells, new logic) take the unit of the
    # nearest named cell in their fanout, else in their fanin.
    design = graph.design
    unit = {}
    queue = collections.deque()
    for name in sorted(design.pins):
        label = top_unit(name)
        if label and cause_of(name, design.masters.get(name, "")) != "tie":
            unit[name] = label
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in graph.inputs_of.get(name, []):
            upstream = graph.driver.get(net)
            if upstream is not None and upstream not in unit:
                unit[upstream] = unit[name]
                queue.append(upstream)
    # logic that feeds output ports alone
    for net, ports in sorted(graph.output_ports.items()):
        driver = graph.driver.get(net)
        if driver is not None and driver not in unit:
            unit[driver] = "port " + re.sub(r"\[\d+\]$", "", ports[0])
            queue.append(driver)
    while queue:
        name = queue.popleft()
        for net in graph.inputs_of.get(name, []):
            upstream = graph.driver.get(net)
            if upstream is not None and upstream not in unit:
                unit[upstream] = unit[name]
                queue.append(upstream)
    queue.extend(sorted(unit))
    while queue:
        name = queue.popleft()
        for net in design.pins.get(name, {}).values():
            if graph.driver.get(net) != name:
                continue
            for load in graph.loads.get(net, []):
                if load not in unit:
                    unit[load] = unit[name]
                    queue.append(load)
    return unit


def root_unit(graph, net, units):
    driver = graph.driver.get(net)
    if driver is None:
        if net in graph.input_port:
            return "port " + re.sub(r"\[\d+\]$", "", graph.input_port[net]), "port"
        return "undriven", "none"
    named = top_unit(driver)
    if named and cause_of(driver, graph.design.masters.get(driver, "")) != "tie":
        return named, "name"
    if driver in units:
        return units[driver], "nearest"
    return "unresolved", "none"


def cell_area(master, sizes, missing):
    if master in sizes:
        return sizes[master][1]
    missing[master] += 1
    return 0.0


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).rjust(width) if re.match(r"[-+]?\d", str(value)) else str(value).ljust(width)
                               for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def net_table(selection, roots, trees, graph, units, cause, placed, failures):
    rows = []
    layers = set()
    together = collections.Counter()
    for net in selection:
        buffers = roots[net]
        sinks, nets = trees[net]
        driver = graph.driver.get(net)
        kinds = collections.Counter(cause[name] for name in buffers)
        row = [net, root_unit(graph, net, units)[0], driver or "port", len(buffers),
               " ".join("%s %d" % item for item in kinds.most_common()), len(sinks)]
        if placed:
            points = [placed.places.get(driver) if driver else placed.port_places.get(net)]
            points += [placed.port_places.get(sink[4:]) if sink.startswith("PIN ") else placed.places.get(sink) for sink in sinks]
            points = [point for point in points if point]
            hpwl = (max(x for x, _ in points) - min(x for x, _ in points)
                    + max(y for _, y in points) - min(y for _, y in points)) / placed.dbu
            routed = collections.Counter()
            for tree_net in nets:
                if tree_net in placed.wires:
                    routed.update(placed.wires[tree_net])
                else:
                    failures.append("net %s of the tree of %s has no wiring in the routed DEF" % (tree_net, net))
            layers.update(routed)
            together.update(routed)
            row += ["%.0f" % hpwl, "%.0f" % sum(routed.values()), routed]
        rows.append(row)
    headers = ["root net", "unit", "driver", "buffers", "by cause", "fanout"]
    if placed:
        layer_names = sorted(layers, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        headers += ["hpwl um", "routed um"] + ["%s %%" % layer for layer in layer_names]
        rows.append(["all listed", "", "", sum(len(roots[net]) for net in selection), "", "", "",
                     "%.0f" % sum(together.values()), together])
        for row in rows:
            routed = row.pop()
            total = sum(routed.values()) or 1.0
            row += ["%.0f" % (100.0 * routed[layer] / total) for layer in layer_names]
    return table(headers, rows)


def main():
    parser = argparse.ArgumentParser(description="count the cells that placement and repair added, by cause, stage and unit")
    parser.add_argument("netlists", nargs="+", help="netlists (.v), DEFs or cell lists (.cells: name and master a line) in stage order, "
                        "the first one the reference and the last one a netlist or DEF")
    parser.add_argument("--labels", help="comma-separated stage names, one a netlist")
    parser.add_argument("--lef", nargs="*", help="cell LEFs (default: the kit's R, L and SL LEFs under $FLOW_HOME)")
    parser.add_argument("--allow", action="append", default=[], help="regular expression of a name to count as 'listed'")
    parser.add_argument("--routed-def", help="routed DEF, for places and wiring of the most buffered nets")
    parser.add_argument("--top", type=int, default=20, help="most buffered nets to list")
    parser.add_argument("--long-fanout", type=int, default=4, help="most loads of a net counted as long rather than wide")
    parser.add_argument("--sample-unit", action="append", default=[], help="also list the long nets that this unit drives")
    parser.add_argument("--runs", action="store_true", help="print each step's names in numbered order, as runs of one cause")
    args = parser.parse_args()

    if len(args.netlists) < 2:
        parser.error("two netlists or more are needed")
    if args.netlists[-1].endswith(".cells"):
        parser.error("the last netlist needs its connections: give a .v or .def")
    labels = args.labels.split(",") if args.labels else [os.path.basename(os.path.dirname(path)) or path for path in args.netlists]
    if len(labels) != len(args.netlists):
        parser.error("%d labels for %d netlists" % (len(labels), len(args.netlists)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, PLATFORM_LEF_DIR)
    cell_lefs = args.lef or [os.path.join(lef_dir, name) for name in CELL_LEFS]
    for path in cell_lefs + args.netlists:
        if not os.path.isfile(path):
            sys.exit("missing file: %s" % path)
    sizes, outputs = read_lefs(cell_lefs)
    macro_sizes, macro_outputs = read_lefs(sorted(glob.glob(os.path.join(lef_dir, MACRO_LEFS))))
    outputs.update(macro_outputs)
    if not sizes:
        sys.exit("no cell sizes in %s" % " ".join(cell_lefs))

    designs = []
    for path in args.netlists:
        design = read_design(path)
        if not design.masters:
            sys.exit("%s: no cells" % path)
        designs.append(design)
        print("read %s: %d cells" % (path, len(design.masters)))

    missing = collections.Counter()
    failures = []
    kinds = [cause for cause, _, _ in CAUSES] + ["listed", "unknown"]

    # each step: cells added by cause, and cells removed by where they came from
    origin = {name: labels[0] for name in designs[0].masters}
    cause = {}
    steps = []
    for index in range(1, len(designs)):
        before, after = designs[index - 1], designs[index]
        added = [name for name in after.masters if name not in before.masters
                 and not PHYSICAL_NAME.match(name) and not PHYSICAL_MASTER.match(after.masters[name])]
        physical = sum(1 for name in after.masters if name not in before.masters) - len(added)
        removed = [name for name in before.masters if name not in after.masters]
        step_causes, unknown = classify(added, after, args.allow)
        for name, kind in step_causes.items():
            cause[name] = kind
            origin[name] = labels[index]
        for prefix, count in unknown.most_common():
            failures.append("%s: %d cells with the unknown name %s" % (labels[index], count, prefix))
        removed_by = collections.Counter(cause.get(name, "reference") for name in removed
                                         if not PHYSICAL_MASTER.match(before.masters[name]))
        step_area = sum(cell_area(master, sizes, missing) for name, master in after.masters.items()
                        if not PHYSICAL_MASTER.match(master) and master not in macro_sizes)
        steps.append((labels[index], collections.Counter(step_causes.values()), physical, removed_by, step_area))
        if args.runs:
            print("\n%s: added names in numbered order" % labels[index])
            runs = []
            for number, name in sorted((name_number(name), name) for name in added if name_number(name) is not None):
                kind = step_causes[name]
                if runs and runs[-1][0] == kind:
                    runs[-1][2] = number
                    runs[-1][3] += 1
                else:
                    runs.append([kind, number, number, 1])
            for kind, first, last, count in runs:
                print("  %-9s %7d to %7d  %6d cells" % (kind, first, last, count))

    print("\nCells added and removed in each step (fill, taps and end caps left out)\n")
    used = [kind for kind in kinds if any(step[1][kind] for step in steps)]
    rows = []
    for label, counts, physical, removed_by, step_area in steps:
        rows.append([label] + [counts[kind] for kind in used] + [sum(counts.values()), sum(removed_by.values()), physical,
                                                                "%.1f" % step_area])
    rows.append(["all steps"] + [sum(step[1][kind] for step in steps) for kind in used]
                + [sum(sum(step[1].values()) for step in steps), sum(sum(step[3].values()) for step in steps),
                   sum(step[2] for step in steps), ""])
    print(table(["step"] + used + ["added", "removed", "physical", "area um2"], rows))
    print("\nRemoved cells by where they came from\n")
    sources = sorted({kind for step in steps for kind in step[3]})
    print(table(["step"] + sources, [[label] + [removed_by[kind] for kind in sources] for label, _, _, removed_by, _ in steps]))

    # the last netlist against the first: survivors by cause and step, and area
    first, last = designs[0], designs[-1]
    logic = lambda design: [name for name, master in design.masters.items()
                            if not PHYSICAL_MASTER.match(master) and master not in macro_sizes]
    survivors = [name for name in logic(last) if name not in first.masters]
    reference_area = sum(cell_area(first.masters[name], sizes, missing) for name in logic(first))
    kept = [name for name in logic(first) if name in last.masters]
    kept_before = sum(cell_area(first.masters[name], sizes, missing) for name in kept)
    removed_area = reference_area - kept_before
    last_area = sum(cell_area(last.masters[name], sizes, missing) for name in logic(last))

    print("\nCells of %s not in %s, by cause and by the step that added them\n" % (labels[-1], labels[0]))
    used = [kind for kind in kinds if any(cause.get(name) == kind for name in survivors)]
    stage_labels = labels[1:]
    rows = []
    area_by_cause = collections.Counter()
    for kind in used:
        names = [name for name in survivors if cause.get(name) == kind]
        area = sum(cell_area(last.masters[name], sizes, missing) for name in names)
        area_by_cause[kind] = area
        by_stage = collections.Counter(origin[name] for name in names)
        rows.append([kind] + [by_stage[label] for label in stage_labels] + [len(names), "%.1f" % area,
                     "%.1f" % (100.0 * area / reference_area)])
    rows.append(["all"] + [sum(1 for name in survivors if origin[name] == label) for label in stage_labels]
                + [len(survivors), "%.1f" % sum(area_by_cause.values()), "%.1f" % (100.0 * sum(area_by_cause.values()) / reference_area)])
    print(table(["cause"] + stage_labels + ["cells", "area um2", "% of ref"], rows))
    print("\nTheir area in um2, by cause and by the step that added them\n")
    rows = []
    for kind in used:
        by_stage = collections.Counter()
        for name in survivors:
            if cause.get(name) == kind:
                by_stage[origin[name]] += cell_area(last.masters[name], sizes, missing)
        rows.append([kind] + ["%.1f" % by_stage[label] for label in stage_labels] + ["%.1f" % sum(by_stage.values())])
    print(table(["cause"] + stage_labels + ["all"], rows))

    print("\nStandard-cell area (LEF sizes; macros, fill and taps left out)\n")
    rows = [
        ["%s cells" % labels[0], len(logic(first)), "%.1f" % reference_area],
        ["removed from them", len(logic(first)) - len(kept), "%.1f" % -removed_area],
    ]
    for index in range(1, len(designs)):
        before, after = designs[index - 1], designs[index]
        change = sum(cell_area(after.masters[name], sizes, missing) - cell_area(before.masters[name], sizes, missing)
                     for name in kept if name in before.masters and name in after.masters
                     and before.masters[name] != after.masters[name])
        rows.append(["masters changed by %s" % labels[index], "", "%.1f" % change])
    rows += [
        ["added, all causes", len(survivors), "%.1f" % sum(area_by_cause.values())],
        ["%s cells" % labels[-1], len(logic(last)), "%.1f (%+.1f %%)" % (last_area, 100.0 * (last_area / reference_area - 1))],
    ]
    print(table(["", "cells", "area um2"], rows))
    print("\nCause names\n")
    print(table(["cause", "names", "command"], [[kind, pattern, command] for kind, pattern, command in CAUSES]))

    # units: where each surviving buffer chain starts
    graph = Graph(last, outputs)
    units = label_units(graph)
    memo = {}
    by_unit = collections.defaultdict(collections.Counter)
    methods = collections.Counter()
    roots = collections.defaultdict(list)
    for name in survivors:
        net = None
        if graph.is_buffer(name):
            net = graph.root(name, memo)
            unit, method = root_unit(graph, net, units) if net else ("unconnected", "none")
        else:
            unit = units.get(name, "unresolved")
            method = "own" if name in units else "none"
        by_unit[unit][cause[name]] += 1
        methods[method] += 1
        if cause[name] in BUFFER_CAUSES and net:
            roots[net].append(name)
    used = [kind for kind in kinds if any(counts[kind] for counts in by_unit.values())]
    print("\nAdded cells of %s by the unit that drives the root of their chain\n" % labels[-1])
    rows = [[unit] + [counts[kind] for kind in used] + [sum(counts.values())]
            for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))]
    print(table(["unit"] + used + ["all"], rows))
    print("\nroot driver found by: " + ", ".join("%s %d" % item for item in methods.most_common())
          + " (name: the driver's own name; nearest: the nearest named cell in the driver's fanout, else fanin;"
          + " own: the same for a new cell that is no buffer)")
    if methods["none"]:
        failures.append("%d added cells have no root driver or unit" % methods["none"])

    # what the hold buffers pad: the pins at the end of their chains
    ends = collections.Counter()
    for name in survivors:
        if cause[name] != "hold":
            continue
        for pin_net in last.pins[name].values():
            if graph.driver.get(pin_net) != name:
                continue
            for load, pin in graph.load_pins.get(pin_net, []):
                if cause.get(load) != "hold":
                    ends["%s pin %s" % ("buffer" if graph.is_buffer(load) else "sequential" if re.match(r"^(SDF|DFF|ICG|ASYNC)", last.masters[load]) else "macro" if last.masters[load] in macro_sizes else "logic", re.sub(r"\[\d+\]$", "", pin))] += 1
            ends.update("output port" for _ in graph.output_ports.get(pin_net, []))
    print("\nLoads of the last hold buffer of each chain\n")
    print(table(["load", "count"], [[kind, count] for kind, count in ends.most_common()]))

    # the most buffered nets, and among them the long ones, which have few loads
    trees = {net: graph.sinks(net) for net in roots}
    most = sorted(roots, key=lambda net: (-len(roots[net]), net))[:args.top]
    long_nets_all = sorted((net for net in roots if len(trees[net][0]) <= args.long_fanout),
                           key=lambda net: (-len(roots[net]), net))
    long_nets = long_nets_all[:args.top]
    placed = None
    if args.routed_def:
        wanted = set()
        for net in long_nets_all if args.sample_unit else most + long_nets:
            wanted.update(trees[net][1])
        wanted.update(*(trees[net][1] for net in most))
        placed = read_def(args.routed_def, wanted)
    selections = [("the most added buffers", most),
                  ("the most added buffers and %d loads or fewer" % args.long_fanout, long_nets)]
    for unit in args.sample_unit:
        sample = [net for net in long_nets_all if root_unit(graph, net, units)[0] == unit][:args.top]
        if not sample:
            failures.append("no buffered net with %d loads or fewer is driven from %s" % (args.long_fanout, unit))
        selections.append(("the most added buffers and %d loads or fewer, driven from %s" % (args.long_fanout, unit), sample))
    for title, selection in selections:
        print("\nNets with %s in %s (fanout: loads behind the whole tree)\n" % (title, labels[-1]))
        print(net_table(selection, roots, trees, graph, units, cause, placed, failures))

    if missing:
        failures.append("no LEF size for: " + ", ".join("%s (%d)" % item for item in missing.most_common()))
    if failures:
        print("\nFAILED")
        for failure in failures:
            print("  " + failure)
        return 1
    print("\nall added cells have a known cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
