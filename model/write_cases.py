#!/usr/bin/env python3
import argparse
import filecmp
import hashlib
import shutil
import sys
import time
from pathlib import Path

import numpy as np

from ldpc_encoder import Encoder, channel
from ldpc_model import COLUMNS, LANES, decode

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
CHECK_DIR = ROOT / "build" / "gen" / "cases_check"
LLR_SCALE = 2

CASES = {
    "noisy_8it": dict(sectors=4, iterations=8, offset=1, window=2, source="random", ebn0=4.25, seed=11),
    "zero_2it": dict(sectors=2, iterations=2, offset=1, window=2, source="zero", ebn0=4.25, seed=12),
    "rails_1it": dict(sectors=2, iterations=1, offset=1, window=2, source="rails", flip=0.0005, seed=13),
    "noisy_1it": dict(sectors=2, iterations=1, offset=1, window=1, source="random", ebn0=4.25, seed=14, snapshots=True),
    "offset_2it": dict(sectors=1, iterations=2, offset=3, window=2, source="random", ebn0=4.5, seed=15),
}


def lanes_hex(values, bits):
    # lane j at bits (j+1)*bits-1 : j*bits, most significant digit first
    total = 0
    for j, v in enumerate(values.tolist()):
        total |= (int(v) & ((1 << bits) - 1)) << (bits * j)
    return f"{total:0{len(values) * bits // 4}x}"


def sector_input(encoder, settings, rng):
    source = settings["source"]
    if source == "zero":
        word = np.zeros((COLUMNS, LANES), dtype=np.uint8)
    else:
        word = encoder.random_codeword(rng)
    if source == "rails":
        prior = np.where(word == 1, -32, 31)
        flip = rng.random(word.shape) < settings["flip"]
        prior = np.where(flip, np.where(word == 1, 31, -32), prior)
    else:
        prior = channel(word, settings["ebn0"], encoder.rate, rng, LLR_SCALE)
    return word, prior


def write_case(encoder, name, settings, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rng = np.random.default_rng(settings["seed"])
    digest = hashlib.sha256(encoder.code.path.read_bytes()).hexdigest()[:16]

    lines = [f"iterations {settings['iterations']}", f"offset {settings['offset']}",
             f"window {settings['window']}", f"sectors {settings['sectors']}",
             f"source {settings['source']}", f"seed {settings['seed']}", f"llr_scale {LLR_SCALE}",
             f"code {digest}"]
    if "ebn0" in settings:
        lines.append(f"ebn0_db {settings['ebn0']}")
    if "flip" in settings:
        lines.append(f"flip {settings['flip']}")
    if settings.get("snapshots"):
        lines.append("snapshots 1")
    (folder / "case.txt").write_text("\n".join(lines) + "\n")

    for k in range(settings["sectors"]):
        word, prior = sector_input(encoder, settings, rng)
        if settings.get("snapshots"):
            sector, snaps = decode(encoder.code, prior, settings["iterations"], settings["offset"], snapshots=True)
        else:
            sector = decode(encoder.code, prior, settings["iterations"], settings["offset"])
        decided = sector.hard_decision()

        llr = [lanes_hex(prior[c, 32 * q:32 * q + 32], 6) for c in range(COLUMNS) for q in range(4)]
        (folder / f"sector{k}_llr.hex").write_text("\n".join(llr) + "\n")
        (folder / f"sector{k}_dec.hex").write_text("\n".join(lanes_hex(decided[c], 1) for c in range(COLUMNS)) + "\n")
        (folder / f"sector{k}_code.hex").write_text("\n".join(lanes_hex(word[c], 1) for c in range(COLUMNS)) + "\n")
        if settings.get("snapshots"):
            snap = [lanes_hex(snaps[c, u], 8) for c in range(COLUMNS) for u in range(4)]
            (folder / f"sector{k}_snap.hex").write_text("\n".join(snap) + "\n")

        raw = int(((prior < 0) != word).sum())
        left = int((decided != word).sum())
        print(f"{name} sector {k}: channel errors {raw}, decoded errors {left}, "
              f"saturated Q {sector.saturated_q}, saturated L {sector.saturated_l}")


def compare(reference, fresh):
    differences = []
    for folder in sorted(fresh.iterdir()):
        match, mismatch, errors = filecmp.cmpfiles(folder, reference / folder.name,
                                                   [p.name for p in folder.iterdir()], shallow=False)
        differences += [f"{folder.name}/{n}" for n in mismatch + errors]
        if (reference / folder.name).exists():
            extra = {p.name for p in (reference / folder.name).iterdir()} - {p.name for p in folder.iterdir()}
            differences += [f"{folder.name}/{n} (not written)" for n in sorted(extra)]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the model's test vectors.")
    parser.add_argument("--check", action="store_true", help="regenerate into build/ and compare with tests/cases")
    parser.add_argument("--output", default=None)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--reference", default=str(CASES_DIR), help="committed vectors that --check compares with")
    args = parser.parse_args()
    began = time.time()
    out = Path(args.output) if args.output else (CHECK_DIR if args.check else CASES_DIR)
    out.mkdir(parents=True, exist_ok=True)
    encoder = Encoder()
    for name in args.case or CASES:
        write_case(encoder, name, CASES[name], out)
    if args.check:
        differences = compare(Path(args.reference), out)
        for d in differences:
            print(f"DIFFERS {d}")
        if differences:
            print(f"FAILED: {len(differences)} files differ ({time.time() - began:.1f} s)")
            return 1
        print(f"PASSED: vectors match {args.reference} ({time.time() - began:.1f} s)")
    else:
        print(f"written to {out} ({time.time() - began:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
