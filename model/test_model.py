#!/usr/bin/env python3
import argparse
import sys
import time

import numpy as np

from ldpc_encoder import Encoder, channel
from ldpc_model import COLUMNS, LANES, MAGNITUDE_LIMIT, decode, sat8


def literal_decode(code, prior, iterations, offset):
    # one lane and one position at a time, as the fixed-point rules are written
    prior = prior.tolist()
    posterior = [[0] * LANES for _ in range(COLUMNS)]
    minima = {}
    signs = {}
    for n in range(iterations):
        for l, (cols, shifts, first) in enumerate(code.layers):
            w = len(cols)
            for j in range(LANES):
                q = []
                min1, min2, index, parity = MAGNITUDE_LIMIT, MAGNITUDE_LIMIT, 0, 0
                for k in range(w):
                    c, lane = int(cols[k]), (j + int(shifts[k])) % LANES
                    value = prior[c][lane] if n == 0 and first[k] else posterior[c][lane]
                    r_old = 0
                    if n > 0:
                        old1, old2, old_index = minima[(l, j)]
                        magnitude = max((old2 if k == old_index else old1) - offset, 0)
                        r_old = -magnitude if signs[(l, j, k)] else magnitude
                    qk = max(min(value - r_old, 127), -127)
                    m = min(abs(qk), MAGNITUDE_LIMIT)
                    if m < min1:
                        min2, min1, index = min1, m, k
                    elif m < min2:
                        min2 = m
                    parity ^= int(qk < 0)
                    q.append(qk)
                for k in range(w):
                    c, lane = int(cols[k]), (j + int(shifts[k])) % LANES
                    sign = parity ^ int(q[k] < 0)
                    magnitude = max((min2 if k == index else min1) - offset, 0)
                    r_new = -magnitude if sign else magnitude
                    posterior[c][lane] = max(min(q[k] + r_new, 127), -127)
                    signs[(l, j, k)] = sign
                minima[(l, j)] = (min1, min2, index)
    return np.array(posterior)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model and encoder.")
    parser.add_argument("--ebn0", type=float, default=4.5, help="Eb/N0 in dB of the correction test")
    args = parser.parse_args()
    began = time.time()
    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")

    encoder = Encoder()
    code = encoder.code
    rng = np.random.default_rng(1)

    # encoder
    words = [encoder.random_codeword(rng) for _ in range(3)]
    check("encoder gives codewords", all(encoder.is_codeword(w) for w in words),
          f"rank {encoder.rank}, rate {encoder.rate:.4f}")
    broken = words[0].copy()
    broken[100, 7] ^= 1
    check("syndrome sees a flipped bit", not encoder.is_codeword(broken))

    # vectorised model against the literal rules
    prior = channel(words[1], 4.0, encoder.rate, rng, 2)
    fast = decode(code, prior, 2, offset=2).posterior
    slow = literal_decode(code, prior, 2, offset=2)
    check("model equals literal rules, noisy, 2 iterations, offset 2", np.array_equal(fast, slow),
          f"{int((fast != slow).sum())} values differ")
    rails = np.where(rng.random((COLUMNS, LANES)) < 0.5, -32, 31)
    fast = decode(code, rails, 1, offset=0).posterior
    slow = literal_decode(code, rails, 1, offset=0)
    check("model equals literal rules, rails, 1 iteration, offset 0", np.array_equal(fast, slow),
          f"{int((fast != slow).sum())} values differ")

    # correction
    word = words[2]
    prior = channel(word, args.ebn0, encoder.rate, rng, 2)
    before = int(((prior < 0) != word).sum())
    after = int((decode(code, prior, 8, 1).hard_decision() != word).sum())
    check(f"noisy codeword corrected at {args.ebn0} dB", after == 0 and before > 0,
          f"{before} channel errors, {after} after 8 iterations")

    zero = np.zeros((COLUMNS, LANES), dtype=np.uint8)
    sector = decode(code, np.full((COLUMNS, LANES), 6), 8, 1)
    check("all-zero word stays zero", not sector.hard_decision().any() and sector.posterior.min() >= 6)
    prior = channel(zero, args.ebn0, encoder.rate, rng, 2)
    check(f"noisy all-zero word decodes to zero at {args.ebn0} dB", not decode(code, prior, 8, 1).hard_decision().any())

    # window port arithmetic
    prior = channel(words[0], 4.25, encoder.rate, rng, 2)
    plain = decode(code, prior, 3, 1).posterior
    chosen = rng.integers(0, COLUMNS, 60)
    seen = []

    def same_llr(sector, n, l):
        if n < 2 and l % 3 == 0:
            c = int(chosen[(n * 28 + l) % len(chosen)])
            if not sector.touched[c]:
                seen.append(not sector.extrinsic(c).any())
            sector.refresh(c, sector.prior[c].copy())

    refreshed = decode(code, prior, 3, 1, hook=same_llr).posterior
    check("refresh with unchanged LLRs changes nothing", np.array_equal(plain, refreshed))
    check("extrinsic is zero before the first touch", len(seen) > 0 and all(seen), f"{len(seen)} untouched columns read")

    late = max(range(COLUMNS), key=lambda c: code.column_layers[c][0])
    new = rng.integers(-32, 32, LANES)

    def early_refresh(sector, n, l):
        if n == 0 and l == 0:
            sector.refresh(late, new)

    moved = prior.copy()
    moved[late] = new
    check(f"refresh before the first touch acts as a new prior (column {late})",
          np.array_equal(decode(code, prior, 2, 1, hook=early_refresh).posterior, decode(code, moved, 2, 1).posterior))

    column_state = decode(code, prior, 1, 1)
    c = 5
    expected = sat8(column_state.posterior[c] + new - column_state.prior[c])
    column_state.refresh(c, new)
    check("refresh of a touched column", np.array_equal(column_state.posterior[c], expected)
          and np.array_equal(column_state.prior[c], new)
          and np.array_equal(column_state.extrinsic(c), sat8(expected - new)))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed ({time.time() - began:.1f} s)")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
