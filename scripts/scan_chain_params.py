#!/usr/bin/env python3
import argparse
import sys

CHAINS = 32
HEADER = ["chain", "flops", "clock"]


def expected_clock(chain):
    return "apb_clk" if chain == CHAINS - 1 else "clk"


def read_report(path):
    """Chain lengths and clocks of the stitch report, or the reasons it can't be used."""
    errors = []
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        return chains, [f"{path}: header is not {' '.join(HEADER)}"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            errors.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        chain, flops, clock = int(fields[0]), int(fields[1]), fields[2]
        if chain >= CHAINS or chain in chains:
            errors.append(f"{path}:{number}: chain {chain} out of range or repeated")
        elif flops == 0:
            errors.append(f"{path}:{number}: chain {chain} is empty")
        elif clock != expected_clock(chain):
            errors.append(f"{path}:{number}: chain {chain} on {clock}, not {expected_clock(chain)}")
        chains[chain] = (flops, clock)
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        errors.append(f"{path}: no row for chains {missing}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain report and write it as testbench parameters.")
    parser.add_argument("report", help="tab-separated chain, flops, clock")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include")
    args = parser.parse_args()
    try:
        chains, errors = read_report(args.report)
    except OSError as error:
        chains, errors = {}, [str(error)]
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    flops = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
    on_apb_clk = ", ".join("1" if chains[chain][1] == "apb_clk" else "0" for chain in range(CHAINS))
    with open(args.output, "w") as include:
        include.write(f"// written by scripts/scan_chain_params.py from {args.report}\n")
        include.write(f"localparam int CHAIN_FLOPS [{CHAINS}] = '{{{flops}}};\n")
        include.write(f"localparam bit CHAIN_ON_APB_CLK [{CHAINS}] = '{{{on_apb_clk}}};\n")
    total = sum(length for length, _ in chains.values())
    print(f"{CHAINS} chains, {total} flops, longest {max(length for length, _ in chains.values())}, "
          f"parameters {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
