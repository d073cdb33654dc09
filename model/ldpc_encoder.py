import hashlib
from pathlib import Path

import numpy as np

from ldpc_model import COLUMNS, LANE, LANES, LAYERS, Code

ROOT = Path(__file__).resolve().parent.parent
CACHE = ROOT / "build" / "gen"
BITS = COLUMNS * LANES
WORDS = BITS // 64
QUANT_MIN = -32
QUANT_MAX = 31


def parity_check_rows(code):
    rows = np.zeros((LAYERS * LANES, WORDS), dtype=np.uint64)
    for l, (cols, shifts, _) in enumerate(code.layers):
        bit = cols[:, None] * LANES + (LANE[None, :] + shifts[:, None]) % LANES
        row = l * LANES + np.broadcast_to(LANE[None, :], bit.shape)
        np.bitwise_or.at(rows, (row.ravel(), bit.ravel() // 64),
                         np.left_shift(np.uint64(1), (bit.ravel() % 64).astype(np.uint64)))
    return rows


def reduce_rows(rows):
    # gf(2) elimination to reduced row echelon form, pivots in increasing column order
    rows = rows.copy()
    count = len(rows)
    pivots = []
    r = 0
    for j in range(BITS):
        if r == count:
            break
        word, bit = j // 64, np.uint64(j % 64)
        hits = np.flatnonzero((rows[r:, word] >> bit) & np.uint64(1)) + r
        if len(hits) == 0:
            continue
        p = hits[0]
        if p != r:
            rows[[r, p]] = rows[[p, r]]
        others = hits[1:]
        if len(others):
            rows[others, word:] ^= rows[r, word:]
        pivots.append(j)
        r += 1
    rows = rows[:r]
    for i in range(r - 1, -1, -1):
        word, bit = pivots[i] // 64, np.uint64(pivots[i] % 64)
        hits = np.flatnonzero((rows[:i, word] >> bit) & np.uint64(1))
        if len(hits):
            rows[hits, word:] ^= rows[i, word:]
    return rows, np.array(pivots, dtype=np.int64)


class Encoder:
    def __init__(self, code=None, cache=CACHE):
        self.code = code or Code()
        digest = hashlib.sha256(self.code.path.read_bytes()).hexdigest()[:16]
        path = Path(cache) / f"encoder_{digest}.npz"
        if path.exists():
            data = np.load(path)
            rows, pivots = data["rows"], data["pivots"]
        else:
            rows, pivots = reduce_rows(parity_check_rows(self.code))
            path.parent.mkdir(parents=True, exist_ok=True)
            np.savez_compressed(path, rows=rows, pivots=pivots)
        self.pivots = pivots
        self.rank = len(pivots)
        mask = np.ones(BITS, dtype=bool)
        mask[pivots] = False
        self.info = np.flatnonzero(mask)
        clear = np.zeros(WORDS, dtype=np.uint64)
        np.bitwise_or.at(clear, pivots // 64, np.left_shift(np.uint64(1), (pivots % 64).astype(np.uint64)))
        self.rows = rows & ~clear[None, :]

    @property
    def dimension(self):
        return BITS - self.rank

    @property
    def rate(self):
        return self.dimension / BITS

    def encode(self, message):
        message = np.asarray(message, dtype=np.uint8)
        word = np.zeros(BITS, dtype=np.uint8)
        word[self.info] = message
        packed = np.packbits(word, bitorder="little").view(np.uint64)
        word[self.pivots] = np.bitwise_count(self.rows & packed[None, :]).sum(axis=1) & 1
        return word.reshape(COLUMNS, LANES)

    def random_codeword(self, rng):
        return self.encode(rng.integers(0, 2, self.dimension, dtype=np.uint8))

    def is_codeword(self, word):
        return not self.code.syndrome(word).any()


def channel(word, ebn0_db, rate, rng, scale):
    sigma = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
    received = 1.0 - 2.0 * np.asarray(word, dtype=np.float64) + sigma * rng.standard_normal(np.shape(word))
    return quantise(2.0 * received / sigma ** 2, scale)


def quantise(llr, scale):
    return np.clip(np.rint(llr * scale), QUANT_MIN, QUANT_MAX).astype(np.int64)
