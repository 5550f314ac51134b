# Reversible 5/3 lifting

import numpy as np

LEVEL_SHIFT = 8192
BANDS = ("LL2", "HL2", "LH2", "HH2", "HL1", "LH1", "HH1")


def lift(x, axis=-1):
    """Split x along axis into low-pass s and high-pass d."""
    x = np.moveaxis(np.asarray(x, dtype=np.int64), axis, 0)
    even = x[0::2]
    odd = x[1::2]

    # predict, with x[N] = x[N-2]
    right = np.concatenate([even[1:], even[-1:]])
    d = odd - even // 2 - right // 2

    # update, with d[-1] = d[0]
    left = np.concatenate([d[:1], d[:-1]])
    s = even + (left + 1) // 4 + (d + 1) // 4

    return np.moveaxis(s, 0, axis), np.moveaxis(d, 0, axis)


def unlift(s, d, axis=-1):
    """Rebuild x from s and d along axis."""
    s = np.moveaxis(np.asarray(s, dtype=np.int64), axis, 0)
    d = np.moveaxis(np.asarray(d, dtype=np.int64), axis, 0)

    # undo update
    left = np.concatenate([d[:1], d[:-1]])
    even = s - (left + 1) // 4 - (d + 1) // 4

    # undo predict
    right = np.concatenate([even[1:], even[-1:]])
    odd = d + even // 2 + right // 2

    # interleave
    x = np.empty((2 * even.shape[0],) + even.shape[1:], dtype=np.int64)
    x[0::2] = even
    x[1::2] = odd
    return np.moveaxis(x, 0, axis)


def forward_level(block):
    """One level: rows, then columns. Returns LL, HL, LH, HH."""
    low, high = lift(block, axis=1)
    ll, lh = lift(low, axis=0)
    hl, hh = lift(high, axis=0)
    return ll, hl, lh, hh


def inverse_level(ll, hl, lh, hh):
    low = unlift(ll, lh, axis=0)
    high = unlift(hl, hh, axis=0)
    return unlift(low, high, axis=1)


def forward_2d(frame):
    """Two-level transform of a signed H x W frame into the seven subbands."""
    ll1, hl1, lh1, hh1 = forward_level(frame)
    ll2, hl2, lh2, hh2 = forward_level(ll1)
    return {"LL2": ll2, "HL2": hl2, "LH2": lh2, "HH2": hh2,
            "HL1": hl1, "LH1": lh1, "HH1": hh1}


def inverse_2d(bands):
    ll1 = inverse_level(bands["LL2"], bands["HL2"], bands["LH2"], bands["HH2"])
    return inverse_level(ll1, bands["HL1"], bands["LH1"], bands["HH1"])


class VerticalPass:
    """Vertical lifting one row at a time, with two stored words per column.

    Store 0 holds a, store 1 holds the raw even row or r. push() returns
    (pair, s, d) in the row where that pair leaves, otherwise None.
    """

    def __init__(self, width, height):
        self.height = height
        self.store0 = np.zeros(width, dtype=np.int64)
        self.store1 = np.zeros(width, dtype=np.int64)
        self.row = 0

    def push(self, x):
        x = np.asarray(x, dtype=np.int64)
        row = self.row
        self.row += 1
        pair = (row - 1) // 2

        # store first row
        if row == 0:
            self.store0 = x.copy()
            self.store1 = x.copy()
            return None

        # close the last pair from the raw x[H-2]
        # The mirror term needs x[H-2], so store 1 must not be replaced by r
        # on the last row. The first pair (H = 2) also takes its term twice.
        if row == self.height - 1:
            raw = self.store1
            d = x - raw // 2 - raw // 2
            term = (d + 1) // 4
            s = self.store0 + term
            if pair == 0:
                s = s + term
            return pair, s, d

        # keep r on odd rows
        if row % 2 == 1:
            self.store1 = x - self.store1 // 2
            return None

        # emit pair on even rows
        d = self.store1 - x // 2
        term = (d + 1) // 4
        s = self.store0 + term
        if pair == 0:
            s = s + term
        self.store0 = x + term
        self.store1 = x.copy()
        return pair, s, d


def scheduled_2d(frame):
    """Two-level transform row by row as the lifting units run it.

    Returns the subbands and, for each level and pair, the input row in which
    that pair leaves the lifting.
    """
    frame = np.asarray(frame, dtype=np.int64)
    height, width = frame.shape
    half = width // 2
    quarter = width // 4
    level1 = VerticalPass(width, height)
    level2 = VerticalPass(half, height // 2)
    rows = {name: [] for name in BANDS}
    ll1_rows = []
    leave = {1: [], 2: []}

    for index, samples in enumerate(frame):

        # run level 1
        low, high = lift(samples)
        out = level1.push(np.concatenate([low, high]))
        if out is None:
            continue
        _, s, d = out
        ll1_rows.append(s[:half])
        rows["HL1"].append(s[half:])
        rows["LH1"].append(d[:half])
        rows["HH1"].append(d[half:])
        leave[1].append(index)

        # run level 2 on the new LL1 row
        low2, high2 = lift(s[:half])
        out2 = level2.push(np.concatenate([low2, high2]))
        if out2 is None:
            continue
        _, s2, d2 = out2
        rows["LL2"].append(s2[:quarter])
        rows["HL2"].append(s2[quarter:])
        rows["LH2"].append(d2[:quarter])
        rows["HH2"].append(d2[quarter:])
        leave[2].append(index)

    bands = {name: np.array(rows[name]) for name in BANDS}
    return bands, leave
