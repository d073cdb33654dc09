#!/usr/bin/env python3
import argparse
import re
import sys

MAX_SLVT_SHARE = 25.0
MAX_HOLD_AREA_SHARE = 7.0

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def read_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        master = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="hold a layout netlist to the SLVT share and the hold-buffer area")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = slvt = 0
    area = hold_area = 0.0
    hold_buffers = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            master, name = match.groups()
            if master not in sizes:
                sys.exit(f"check_cells: {master} is in no LEF file given")
            cells += 1
            area += sizes[master]
            if master.endswith("_SL"):
                slvt += 1
            if HOLD_BUFFER.match(name):
                hold_buffers += 1
                hold_area += sizes[master]
    if not cells:
        sys.exit(f"check_cells: no standard cells in {args.netlist}")

    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / area
    print(f"cells {cells}, cell area {area:.1f} um2")
    print(f"SLVT cells {slvt}, {slvt_share:.2f}% of cells (at most {MAX_SLVT_SHARE}%)")
    print(f"hold buffers {hold_buffers}, {hold_area:.1f} um2, {hold_share:.2f}% of cell area "
          f"(under {MAX_HOLD_AREA_SHARE}%)")
    failed = False
    if slvt_share > MAX_SLVT_SHARE:
        print("FAIL SLVT share")
        failed = True
    if hold_share >= MAX_HOLD_AREA_SHARE:
        print("FAIL hold-buffer area")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
