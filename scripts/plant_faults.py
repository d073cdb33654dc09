#!/usr/bin/env python3
import argparse
import copy
import sys
from pathlib import Path

import gen_code as gen

ROOT = Path(__file__).resolve().parent.parent


def failing_rules(code):
    fail, _, _ = gen.check_code(code)
    return {item.split(":")[0] for item in fail.items}


def layers_of(code, column):
    return [l for l in range(gen.LAYERS) if column in code["layer_columns"][l]]


def plant_read_before_write(code):
    # a column late in layer 5 and early in layer 7 is read before layer 5 writes it back
    early, late = 5, 7
    late_columns = code["layer_columns"][late]
    for p5 in range(len(code["layer_columns"][early]) - 1, 30, -1):
        a = code["layer_columns"][early][p5]
        held = layers_of(code, a)
        if any(l in held for l in (early - 1, early + 1, late, late + 1)):
            continue
        for m in held:
            if m in (early, min(held)):
                continue
            for p7 in range(3):
                x = late_columns[p7]
                moved = [l for l in layers_of(code, x) if l != late] + [m]
                if min(moved) != min(layers_of(code, x)) or m in layers_of(code, x):
                    continue
                if any(gen.cyclic_distance(u, v) == 1 for u in moved for v in moved if u != v):
                    continue
                trial = copy.deepcopy(code)
                trial["layer_columns"][late][p7] = a
                trial["layer_columns"][m][trial["layer_columns"][m].index(a)] = x
                for s in range(gen.CIRCULANT):
                    trial["layer_shifts"][late][p7] = s
                    if failing_rules(trial) == {"rule read after write-back"}:
                        return trial, f"column {a} at layer {early} position {p5} and layer {late} position {p7}"
    raise RuntimeError("no place found for the read-before-write fault")


def plant_early_read(code):
    # a bypass pair with the later read moved one position ahead, or the write-back one behind
    lead = gen.bypass_lead(code["weights"])
    columns = code["layer_columns"]
    for x in range(gen.LAYERS):
        y = (x + gen.BYPASS_DISTANCE) % gen.LAYERS
        for p, c in enumerate(columns[x]):
            q = p - lead[x]
            if not 0 <= q < len(columns[y]) or columns[y][q] != c:
                continue
            for layer, a, b in ((y, q, q - 1), (x, p, p + 1)):
                if not 0 <= b < len(columns[layer]):
                    continue
                trial = copy.deepcopy(code)
                for lists in (trial["layer_columns"][layer], trial["layer_shifts"][layer]):
                    lists[a], lists[b] = lists[b], lists[a]
                if failing_rules(trial) == {"rule read after write-back"}:
                    return trial, (f"column {c} at layer {x} position {trial['layer_columns'][x].index(c)} and "
                                   f"layer {y} position {trial['layer_columns'][y].index(c)}, read one cycle early")
    raise RuntimeError("no place found for the early read fault")


def plant_late_output(code):
    # layer 27 writes a column back one cycle before the next iteration reads it in layer 1, which is legal inside
    # a sector, but at the hand-over the output finds no cycle left to read it
    first, last = 1, 27
    weights = code["weights"]
    gap = sum(weights[first:]) + sum(weights[:first]) - sum(weights[first:last]) - 53
    for q in range(len(code["layer_columns"][first])):
        x = code["layer_columns"][first][q]
        p = q + gap - 1
        if p >= weights[last]:
            break
        y = code["layer_columns"][last][p]
        held_x = layers_of(code, x)
        held_y = layers_of(code, y)
        if min(held_x) != first or min(held_y) == last:
            continue
        for m in held_x:
            if m == first or m in held_y or last in held_x:
                continue
            moved_x = [l for l in held_x if l != m] + [last]
            moved_y = [l for l in held_y if l != last] + [m]
            if min(moved_y) != min(held_y):
                continue
            if any(gen.cyclic_distance(u, v) == 1 for s in (moved_x, moved_y) for u in s for v in s if u != v):
                continue
            trial = copy.deepcopy(code)
            trial["layer_columns"][last][p] = x
            trial["layer_columns"][m][trial["layer_columns"][m].index(x)] = y
            for shift in range(gen.CIRCULANT):
                trial["layer_shifts"][last][p] = shift
                rules = failing_rules(trial)
                if rules == {"rule output hand-over"}:
                    return trial, f"column {x} at layer {first} position {q} and layer {last} position {p}"
                if rules != {"rule girth", "rule output hand-over"} and rules != {"rule girth"}:
                    break
    raise RuntimeError("no place found for the late output fault")


def plant_four_cycle(code):
    columns = code["layer_columns"]
    for x in range(gen.LAYERS):
        for y in range(x + 1, gen.LAYERS):
            shared = sorted(set(columns[x]) & set(columns[y]))
            if len(shared) < 2:
                continue
            a, b = shared[:2]
            trial = copy.deepcopy(code)
            shift = trial["layer_shifts"]
            ia, ib = columns[x].index(a), columns[x].index(b)
            ja, jb = columns[y].index(a), columns[y].index(b)
            shift[y][ja] = (shift[x][ia] - shift[x][ib] + shift[y][jb]) % gen.CIRCULANT
            if failing_rules(trial) == {"rule girth"}:
                return trial, f"columns {a} and {b} in layers {x} and {y}"
    raise RuntimeError("no place found for the 4-cycle fault")


def main():
    parser = argparse.ArgumentParser(description="Write code descriptions with planted faults for the checker's own test.")
    parser.add_argument("--output", default=str(ROOT / "tests" / "gen"))
    args = parser.parse_args()
    code, _ = gen.load_description(ROOT / "code" / "ldpc_code.json")
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    plants = (("read_before_write", plant_read_before_write), ("read_one_cycle_early", plant_early_read),
              ("four_cycle", plant_four_cycle), ("late_output", plant_late_output))
    for name, plant in plants:
        bad, where = plant(code)
        data = gen.describe(bad, gen.build_rom(bad))
        data["generated_by"] = f"generated by scripts/plant_faults.py, do not edit (planted fault: {where})"
        (out / f"{name}.json").write_text(gen.dump_json(data))
        print(f"{name}: {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
