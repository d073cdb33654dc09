#!/usr/bin/env python3
import csv
import sys

MAX_INSERTION_PS = 380.0
MAX_SKEW_PS = 60.0
CORNERS = ("slow", "fast")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_clock.py CLOCK_ARRIVALS.tsv")
    times = {}
    with open(sys.argv[1], newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            # a sink's insertion delay is the midpoint of its early and late arrival, which takes out the derates
            middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            times.setdefault(row["corner"], []).append((middle, float(row["late_ps"]), row["pin"]))

    failed = False
    for corner in CORNERS:
        sinks = sorted(times.get(corner, []))
        if not sinks:
            print(f"FAIL {corner}: no clock sinks in {sys.argv[1]}")
            failed = True
            continue
        first, last = sinks[0], sinks[-1]
        skew = last[0] - first[0]
        srams = [sink for sink in sinks if sink[2].endswith("/clk")]
        print(f"{corner}: {len(sinks)} sinks ({len(srams)} SRAM), insertion {first[0]:.1f} to {last[0]:.1f} ps "
              f"(late {max(sink[1] for sink in sinks):.1f}), skew {skew:.1f} ps")
        print(f"  earliest {first[2]}, latest {last[2]}")
        if last[0] > MAX_INSERTION_PS:
            print(f"FAIL {corner}: insertion {last[0]:.1f} ps over {MAX_INSERTION_PS:.0f} ps")
            failed = True
        if skew > MAX_SKEW_PS:
            print(f"FAIL {corner}: skew {skew:.1f} ps over {MAX_SKEW_PS:.0f} ps")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
