#!/usr/bin/env python3
import csv
import statistics
import sys

MAX_INSERTION_PS = 380.0
MAX_SKEW_PS = 60.0
# A0's tree gives B0, which may not change it, 5 ps below B0's limit of 90 ps
CLOCK_SLEW_PS = 85.0
CORNERS = ("slow", "fast")

# budgets of each sink's path at the slow corner, summing to 355 ps with 25 ps kept for routing
BUDGETS_PS = {
    "tap_ps": 120.0,
    "to_gate_ps": 110.0,
    "gate_ps": 15.0,
    "behind_ps": 110.0,
}
UNGATED_BEHIND_PS = 235.0
FIELDS = ("corner", "sink", "gate", "levels_to_gate", "levels_behind", "tap_ps", "to_gate_ps", "gate_ps",
          "behind_ps", "total_ps")


def read(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if tuple(reader.fieldnames or ()) != FIELDS:
            sys.exit(f"FAIL {path}: columns {reader.fieldnames}, expected {FIELDS}")
        for line, row in enumerate(reader, start=2):
            try:
                for key in FIELDS[3:]:
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                sys.exit(f"FAIL {path}:{line}: unparsed row {row}")
            rows.append(row)
    return rows


def read_slews(path):
    slews = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                slews[row["corner"]] = (int(row["pins_over_85ps"]), float(row["worst_ps"]), row["worst_pin"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"FAIL {path}: unparsed row {row}")
    return slews


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_segments.py CLOCK_SEGMENTS.tsv CLOCK_SLEWS.tsv")
    rows = read(sys.argv[1])
    slews = read_slews(sys.argv[2])
    failed = False
    for corner in CORNERS:
        sinks = [row for row in rows if row["corner"] == corner]
        if not sinks:
            print(f"FAIL {corner}: no sinks")
            failed = True
            continue
        gated = [row for row in sinks if row["gate"] != "-"]
        free = [row for row in sinks if row["gate"] == "-"]
        first = min(row["total_ps"] for row in sinks)
        latest = max(sinks, key=lambda row: row["total_ps"])
        print(f"{corner}: {len(sinks)} sinks ({len(gated)} gated, {len(free)} ungated), insertion {first:.1f} to "
              f"{latest['total_ps']:.1f} ps, skew {latest['total_ps'] - first:.1f} ps")
        print(f"  latest {latest['sink']}: tap {latest['tap_ps']:.1f}, to gate {latest['to_gate_ps']:.1f}, "
              f"gate {latest['gate_ps']:.1f}, behind {latest['behind_ps']:.1f} ps "
              f"({latest['levels_to_gate']:.0f} levels to the gate, {latest['levels_behind']:.0f} behind)")
        for key, budget in BUDGETS_PS.items():
            group = sinks if key == "tap_ps" else gated
            if not group:
                continue
            values = [row[key] for row in group]
            worst = max(values)
            verdict = ""
            if corner == "slow" and worst > budget:
                verdict = f"  FAIL over the budget of {budget:.0f} ps"
                failed = True
            print(f"  {key[:-3]:8s} median {statistics.median(values):6.1f}, max {worst:6.1f} ps{verdict}")
        if free:
            worst = max(row["behind_ps"] for row in free)
            verdict = ""
            if corner == "slow" and worst > UNGATED_BEHIND_PS:
                verdict = f"  FAIL over the budget of {UNGATED_BEHIND_PS:.0f} ps"
                failed = True
            print(f"  ungated behind the tap max {worst:6.1f} ps{verdict}")
        if corner not in slews:
            print(f"FAIL {corner}: no clock slew reading")
            failed = True
        else:
            count, worst, pin = slews[corner]
            print(f"  clock pins over {CLOCK_SLEW_PS:.0f} ps: {count} (worst {worst:.1f} ps at {pin})")
            if corner == "slow" and count:
                print(f"FAIL {corner}: {count} clock pins over {CLOCK_SLEW_PS:.0f} ps")
                failed = True
        if latest["total_ps"] > MAX_INSERTION_PS:
            print(f"FAIL {corner}: insertion {latest['total_ps']:.1f} ps over {MAX_INSERTION_PS:.0f} ps")
            failed = True
        if latest["total_ps"] - first > MAX_SKEW_PS:
            print(f"FAIL {corner}: skew {latest['total_ps'] - first:.1f} ps over {MAX_SKEW_PS:.0f} ps")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
