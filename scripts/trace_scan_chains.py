#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 32
CLOCK_PORTS = ("clk", "apb_clk")

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|1'b[01]|[\w$]+(?:\[\d+\])?)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b")
PASS_CELL = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"(INV|CKINV)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Instances as (cell, name, pins) and assigns as {left: right} of the single module in path."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body_start = text.find(");")
    if not text.lstrip().startswith("module") or body_start < 0:
        raise NetlistError(f"{path}: no module header")
    instances = []
    assigns = {}
    ended = False
    for statement in text[body_start + 2:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            if statement != "endmodule" or ended:
                raise NetlistError(f"{path}: more than one module")
            ended = True
            continue
        if ended:
            raise NetlistError(f"{path}: text after endmodule: {statement[:80]}")
        if DECLARATION.match(statement):
            continue
        match = ASSIGN.fullmatch(statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if PIN.sub("", body).replace(",", "").strip():
            raise NetlistError(f"{path}: unparsed pins of {name}: {body[:120]}")
        instances.append((cell, name, pins))
    if not ended:
        raise NetlistError(f"{path}: no endmodule")
    return instances, assigns


def build_graph(instances, assigns):
    # loads of each net: (instance index, pin); drivers only where the traces need them
    loads = {}
    drivers = {}
    for index, (cell, _name, pins) in enumerate(instances):
        if cell.startswith("SDF"):
            loads.setdefault(pins.get("SI"), []).append((index, "SI"))
        elif PASS_CELL.match(cell):
            loads.setdefault(pins.get("A"), []).append((index, "A"))
            drivers[pins.get("Y")] = (index, "A")
        elif cell.startswith("ICG"):
            drivers[pins.get("GCLK")] = (index, "CLK")
    aliases = {}
    for left, right in assigns.items():
        aliases.setdefault(right, []).append(left)
        drivers[left] = (None, right)
    return loads, drivers, aliases


def next_stage(net, index, instances, loads, aliases):
    """The scan flop or scan_out port that net reaches through buffers, and the inverters on the way."""
    reached = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            raise NetlistError(f"chain {index}: buffer loop at net {current}")
        seen.add(current)
        if current == f"scan_out[{index}]":
            reached.append(("port", inversions))
        for left in aliases.get(current, []):
            queue.append((left, inversions))
        for load, _pin in loads.get(current, []):
            cell, _name, pins = instances[load]
            if cell.startswith("SDF"):
                reached.append((load, inversions))
            elif pins.get("Y"):
                queue.append((pins["Y"], inversions + bool(INVERTING.match(cell))))
    if len(reached) != 1:
        names = ["scan_out" if stage == "port" else instances[stage][1] for stage, _ in reached]
        raise NetlistError(f"chain {index}: net {net} reaches {len(reached)} scan inputs {names[:4]}, not one")
    return reached[0]


def clock_root(net, instances, drivers):
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        index, source = drivers[net]
        net = source if index is None else instances[index][2].get(source)
    return net


def trace(path):
    instances, assigns = read_netlist(path)
    loads, drivers, aliases = build_graph(instances, assigns)
    scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))
    chains = []
    on_chains = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            stage, inverted = next_stage(net, index, instances, loads, aliases)
            inversions += inverted
            if stage == "port":
                break
            if stage in on_chains:
                raise NetlistError(f"chain {index}: {instances[stage][1]} is on a chain already")
            on_chains.add(stage)
            flops.append(stage)
            net = instances[stage][2].get("QN")
        if not flops:
            raise NetlistError(f"chain {index}: scan_in reaches scan_out without a flop")
        roots = {clock_root(instances[flop][2].get("CLK"), instances, drivers) for flop in flops}
        if len(roots) != 1 or None in roots:
            raise NetlistError(f"chain {index}: clocked from {sorted(map(str, roots))}")
        chains.append((index, [instances[flop][1] for flop in flops], roots.pop(), inversions))
    return chains, scan_flops, len(on_chains)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="chain report (tsv)")
    args = parser.parse_args()
    try:
        chains, scan_flops, stitched = trace(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    with open(args.output, "w") as report:
        report.write("chain\tflops\tclock\n")
        for index, flops, clock, _ in chains:
            report.write(f"{index}\t{len(flops)}\t{clock}\n")
    for index, flops, clock, inversions in chains:
        print(f"chain {index}: {len(flops)} flops on {clock}, {inversions} inverters between stages, "
              f"last {flops[-1]}")
    print(f"{stitched} of {scan_flops} scan flops on the {CHAINS} chains, report {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
