#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL")
SUFFIX = re.compile(r"(_ASAP7_75t)_R\b")


def main():
    parser = argparse.ArgumentParser(
        description="Write the LVT and SLVT copies of the kit's RVT cell models, which the kit does not ship, "
        "and list every model file for the netlist simulations.")
    parser.add_argument("kit_dir", help="the kit's verilog/stdcell folder")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit_dir)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    kinds = {path.name.split("_")[1] for path in sources if path.name != "empty.v"}
    if missing or not {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} <= kinds:
        print(f"FAIL kit cell models missing in {kit}: {missing or sorted(kinds)}")
        return 1

    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    listed = [str(path) for path in sources]
    for flavour in FLAVOURS:
        for path in sources:
            # only the cell names change, so each cell behaves exactly as its RVT model
            text, count = SUFFIX.subn(rf"\1_{flavour}", path.read_text())
            if not count:
                print(f"FAIL no RVT cell names in {path}")
                return 1
            copy = out / f"{path.stem}_{flavour}.v"
            copy.write_text(text)
            listed.append(str(copy))
    (out / "cells.f").write_text("\n".join(listed) + "\n")
    print(f"{len(sources)} kit model files, {len(listed) - len(sources)} copies in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
