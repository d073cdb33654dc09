#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import trace_scan_chains as trace

NETLIST_FAULTS = ("broken_link", "skipped_flop", "crossed_chains", "wrong_clock", "floating_output",
                  "removed_reset_flop")
REPORT_FAULTS = ("short_report", "wrong_clock_report", "missing_row", "unparsed_line")


def find_statement(text, instance):
    start = text.find(f" {instance} ")
    if start < 0 or text.find(f" {instance} ", start + 1) >= 0:
        sys.exit(f"instance {instance} not found once")
    return start, text.index(";", start) + 1


def set_pin(text, instance, pin, net):
    start, end = find_statement(text, instance)
    statement, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end], count=1)
    if not count:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def pin_net(text, instance, pin):
    start, end = find_statement(text, instance)
    match = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    return match.group(1)


def driver_of(text, net):
    matches = list(re.finditer(rf"\s(\S+)\s+\(\.A\([^()]*\),\s*\.Y\({re.escape(net)}\)\)", text))
    if len(matches) != 1:
        sys.exit(f"{net} has {len(matches)} buffer drivers, not one")
    return matches[0].group(1)


def plant(text, fault, chains):
    flops = {index: names for index, names, _, _ in chains}
    if fault == "broken_link":
        # chain 7 from its 600th flop on sees a constant
        return set_pin(text, flops[7][599], "SI", "1'b0")
    if fault == "skipped_flop":
        # chain 12 leaves out its 600th flop
        return set_pin(text, flops[12][600], "SI", pin_net(text, flops[12][598], "QN"))
    if fault == "crossed_chains":
        # chains 3 and 4 swap their tails after the 600th flop
        third = pin_net(text, flops[3][599], "QN")
        fourth = pin_net(text, flops[4][599], "QN")
        text = set_pin(text, flops[3][600], "SI", fourth)
        return set_pin(text, flops[4][600], "SI", third)
    if fault == "wrong_clock":
        # one flop of chain 31 on a clk leaf
        return set_pin(text, flops[31][60], "CLK", pin_net(text, flops[0][0], "CLK"))
    if fault == "floating_output":
        # dec_valid loses its driver
        return set_pin(text, driver_of(text, "dec_valid"), "Y", "dec_valid_cut")
    if fault == "removed_reset_flop":
        # the port copy of the clk reset synchronizer that forces the first ports low
        start, end = find_statement(text, r"\u_reset_sync.g_port.g_copy[0].u_port")
        line_start = text.rindex("\n", 0, start) + 1
        return text[:line_start] + text[end + 1:]
    sys.exit(f"unknown fault {fault}")


def plant_report(lines, fault):
    if fault == "short_report":
        fields = lines[13].split("\t")
        lines[13] = "\t".join([fields[0], str(int(fields[1]) - 1), fields[2]])
    elif fault == "wrong_clock_report":
        lines[32] = lines[32].replace("apb_clk", "clk")
    elif fault == "missing_row":
        del lines[20]
    elif fault == "unparsed_line":
        lines[5] = lines[5].replace("\t", " ")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write copies of a netlist or a chain report with one planted fault.")
    parser.add_argument("fault", choices=NETLIST_FAULTS + REPORT_FAULTS)
    parser.add_argument("source", help="the netlist, or the chain report for the report faults")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if args.fault in REPORT_FAULTS:
        lines = plant_report(text.splitlines(), args.fault)
        Path(args.output).write_text("\n".join(lines) + "\n")
        return 0
    chains, _, _ = trace.trace(args.source)
    Path(args.output).write_text(plant(text, args.fault, chains))
    print(f"{args.fault}: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
