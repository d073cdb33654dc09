import json
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CODE_FILE = ROOT / "code" / "ldpc_code.json"

LANES = 128
COLUMNS = 288
LAYERS = 28
COLUMN_WEIGHT = 4
MAGNITUDE_LIMIT = 31
LANE = np.arange(LANES)


def sat8(x):
    return np.clip(x, -127, 127)


class Code:
    def __init__(self, path=CODE_FILE):
        self.path = Path(path)
        data = json.loads(self.path.read_text())
        fields = data["schedule_fields"]
        rows = np.array(data["schedule"], dtype=np.int64)
        field = {name: rows[:, i] for i, name in enumerate(fields)}
        self.column = field["column"]
        self.shift = field["shift"]
        self.layer = field["layer"]
        self.position = field["position"]
        self.first_touch = field["first_touch"].astype(bool)
        self.last_touch = field["last_touch"].astype(bool)
        self.layers = []
        for l in range(LAYERS):
            idx = np.flatnonzero(self.layer == l)
            self.layers.append((self.column[idx], self.shift[idx], self.first_touch[idx]))
        self.weights = [len(c) for c, _, _ in self.layers]
        self.column_layers = [self.layer[self.column == c].tolist() for c in range(COLUMNS)]

    def syndrome(self, word):
        word = np.asarray(word).reshape(COLUMNS, LANES)
        out = np.zeros((LAYERS, LANES), dtype=np.uint8)
        for l, (cols, shifts, _) in enumerate(self.layers):
            out[l] = np.bitwise_xor.reduce(word[cols[:, None], (LANE[None, :] + shifts[:, None]) % LANES], axis=0)
        return out


class Sector:
    def __init__(self, code, prior):
        self.code = code
        self.prior = np.array(prior, dtype=np.int64).reshape(COLUMNS, LANES)
        if self.prior.min() < -32 or self.prior.max() > 31:
            raise ValueError("priors must lie in -32..31")
        self.posterior = np.zeros((COLUMNS, LANES), dtype=np.int64)
        self.touched = np.zeros(COLUMNS, dtype=bool)
        self.saturated_q = 0
        self.saturated_l = 0

    # window port arithmetic
    def extrinsic(self, column):
        if not self.touched[column]:
            return np.zeros(LANES, dtype=np.int64)
        return sat8(self.posterior[column] - self.prior[column])

    def refresh(self, column, llr):
        llr = np.asarray(llr, dtype=np.int64)
        if self.touched[column]:
            self.posterior[column] = sat8(self.posterior[column] + llr - self.prior[column])
        self.prior[column] = llr

    def hard_decision(self):
        return (self.posterior < 0).astype(np.uint8)


def decode(code, prior, iterations, offset=1, hook=None, snapshots=False):
    sector = Sector(code, prior)
    minima = [None] * LAYERS
    signs = [None] * LAYERS
    snaps = np.zeros((COLUMNS, COLUMN_WEIGHT, LANES), dtype=np.int64) if snapshots else None
    updates = np.zeros(COLUMNS, dtype=np.int64)

    for n in range(iterations):
        for l, (cols, shifts, first) in enumerate(code.layers):
            w = len(cols)
            k = np.arange(w)[:, None]
            lanes = (LANE[None, :] + shifts[:, None]) % LANES
            value = sector.posterior[cols[:, None], lanes]
            if n == 0:
                value = np.where(first[:, None], sector.prior[cols[:, None], lanes], value)
                r_old = np.zeros((w, LANES), dtype=np.int64)
            else:
                min1, min2, index = minima[l]
                magnitude = np.maximum(np.where(k == index[None, :], min2[None, :], min1[None, :]) - offset, 0)
                r_old = np.where(signs[l], -magnitude, magnitude)

            raw = value - r_old
            q = sat8(raw)
            sector.saturated_q += int((raw != q).sum())
            m = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
            negative = q < 0
            index = np.argmin(m, axis=0)
            min1 = m[index, LANE]
            rest = m.copy()
            rest[index, LANE] = MAGNITUDE_LIMIT + 1
            min2 = np.minimum(rest.min(axis=0), MAGNITUDE_LIMIT)
            parity = np.bitwise_xor.reduce(negative, axis=0)

            sign = negative ^ parity[None, :]
            magnitude = np.maximum(np.where(k == index[None, :], min2[None, :], min1[None, :]) - offset, 0)
            r_new = np.where(sign, -magnitude, magnitude)
            raw = q + r_new
            new = sat8(raw)
            sector.saturated_l += int((raw != new).sum())

            sector.posterior[cols[:, None], lanes] = new
            minima[l] = (min1, min2, index)
            signs[l] = sign
            if n == 0:
                sector.touched[cols] = True
                if snapshots:
                    snaps[cols, updates[cols]] = sector.posterior[cols]
                    updates[cols] += 1
            if hook is not None:
                hook(sector, n, l)

    if snapshots:
        return sector, snaps
    return sector
