#!/usr/bin/env python3
# Lifting bench vectors

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.lifting import forward_2d, forward_level  # noqa: E402

KIND_SAMPLE = 0
KIND_START = 1
KIND_TRUNCATE = 2
KIND_END = 3

ROW_GAP = 8

# Each frame is (width, height, data, truncate), where truncate is the number
# of samples delivered before the truncate token, or None for a full frame.
CASES = {
    "w64h4": {"timing": "dense", "frames": [(64, 4, "noise", None)]},
    "w64h8": {"timing": "gaps", "frames": [(64, 8, "noise", None)]},
    "w80h12": {"timing": "gaps", "frames": [(80, 12, "extreme", None)]},
    "w1024h8": {"timing": "dense", "frames": [(1024, 8, "noise", None)]},
    "w64h24": {"timing": "dense", "frames": [(64, 24, "noise", None)]},
    "w1024h24": {"timing": "dense", "frames": [(1024, 24, "noise", None)]},
    "w64h4096": {"timing": "dense", "frames": [(64, 4096, "noise", None)]},
    "widths": {"timing": "dense", "frames": [
        (64, 8, "noise", None),
        (1024, 4, "noise", None),
        (80, 12, "extreme", None),
        (128, 4, "noise", None),
        (1008, 8, "extreme", None),
    ]},
    "truncate": {"timing": "dense", "frames": [
        (64, 24, "noise", 13 * 64 + 37),
        (96, 8, "noise", None),
        (64, 8, "noise", 7 * 64 + 40),
        (64, 8, "noise", 2 * 64 + 5),
        (64, 4, "noise", 0),
        (80, 12, "extreme", None),
    ]},
    "gaps": {"timing": "gaps", "frames": [
        (128, 16, "noise", None),
        (64, 12, "extreme", 10 * 64 + 63),
        (64, 4, "extreme", None),
    ]},
}


def frame_data(rng, width, height, kind):
    """Signed samples after the level shift."""
    if kind == "noise":
        return rng.integers(-8192, 8192, size=(height, width))

    # Alternate the extremes, with some noise, to reach every width limit
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    checker = np.where((rows + cols) % 2 == 0, 8191, -8192)
    noise = rng.integers(-8192, 8192, size=(height, width))
    pick = rng.random(size=(height, width)) < 0.15
    return np.where(pick, noise, checker)


def leave_index(pair, pairs, length):
    """Sample (or LL1 coefficient) in a run that lets pair leave."""
    return 2 * pair + 2 if pair < pairs - 1 else length - 1


def frame_events(width, height, data, truncate):
    """Level-1 and level-2 coefficient events in output order."""
    bands = forward_2d(data)
    ll1 = forward_level(data)[0]
    ll1_rows = height // 2
    half = width // 2
    quarter = width // 4
    delivered = width * height if truncate is None else truncate

    level1 = []
    for k in range(ll1_rows):
        row = leave_index(k, ll1_rows, height)
        for n in range(half):
            trigger = row * width + leave_index(n, half, width)
            if trigger < delivered:
                level1.append((trigger, k, n))
    level1.sort()
    emitted_ll1 = {(k, n) for _, k, n in level1}

    # The LL1 stream reaches level 2 in the order that level 1 emits it
    ll1_order = {(k, n): i for i, (_, k, n) in enumerate(level1)}
    level2 = []
    for m in range(height // 4):
        k = leave_index(m, ll1_rows // 2, ll1_rows)
        for n in range(quarter):
            source = (k, leave_index(n, quarter, half))
            if source in emitted_ll1:
                level2.append((ll1_order[source], m, n))
    level2.sort()

    l1 = []
    for _, k, n in level1:
        last = k == ll1_rows - 1
        l1.append((k, n, last, int(ll1[k, n]), int(bands["HL1"][k, n]),
                   int(bands["LH1"][k, n]), int(bands["HH1"][k, n])))
    l2 = []
    for _, m, n in level2:
        last = m == height // 4 - 1
        l2.append((m, n, last, int(bands["LL2"][m, n]), int(bands["HL2"][m, n]),
                   int(bands["LH2"][m, n]), int(bands["HH2"][m, n])))
    return l1, l2


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def stimulus_word(valid, kind, sample, col, row, width, height, frame_no, end=False):
    word = int(end) << 80
    word |= int(valid) << 79
    word |= kind << 77
    word |= unsigned(sample, 14) << 63
    word |= unsigned(col, 10) << 53
    word |= unsigned(row, 12) << 41
    word |= unsigned(width, 11) << 30
    word |= unsigned(height, 13) << 17
    word |= unsigned(frame_no, 16) << 1
    return word


def token_word(kind, width, height, frame_no, top):
    word = 2 << top
    word |= kind << (top - 2)
    word |= unsigned(width, 11) << (top - 13)
    word |= unsigned(height, 13) << (top - 26)
    word |= unsigned(frame_no, 16) << (top - 42)
    return word


def l1_word(k, n, last, ll, hl, lh, hh):
    word = 1 << 86
    word |= k << 75
    word |= n << 66
    word |= int(last) << 65
    word |= unsigned(ll, 16) << 48
    word |= unsigned(hl, 16) << 32
    word |= unsigned(lh, 16) << 16
    word |= unsigned(hh, 16)
    return word


def l2_word(m, n, last, ll, hl, lh, hh):
    word = 1 << 94
    word |= m << 84
    word |= n << 76
    word |= int(last) << 75
    word |= unsigned(ll, 18) << 54
    word |= unsigned(hl, 18) << 36
    word |= unsigned(lh, 18) << 18
    word |= unsigned(hh, 18)
    return word


def build_case(name, seed, corrupt):
    case = CASES[name]
    rng = np.random.default_rng(seed)
    gaps = random.Random(seed)
    dense = case["timing"] == "dense"
    stimulus = []
    expect_l1 = []
    expect_l2 = []
    coefficients = 0

    def idle(count):
        for _ in range(count):
            stimulus.append(stimulus_word(0, gaps.randrange(4), gaps.randrange(1 << 14),
                                          gaps.randrange(1 << 10), gaps.randrange(1 << 12),
                                          gaps.randrange(1 << 11), gaps.randrange(1 << 13),
                                          gaps.randrange(1 << 16)))

    def token(kind, width=None, height=None, frame_no=None):
        # Only a start token carries the settings; others carry noise there
        if kind != KIND_START:
            width = gaps.randrange(1 << 11)
            height = gaps.randrange(1 << 13)
            frame_no = gaps.randrange(1 << 16)
        stimulus.append(stimulus_word(1, kind, gaps.randrange(1 << 14), gaps.randrange(1 << 10),
                                      gaps.randrange(1 << 12), width, height, frame_no))

    idle(4)
    for number, (width, height, kind, truncate) in enumerate(case["frames"]):
        frame_no = (seed * 7 + number * 4099) & 0xFFFF
        data = frame_data(rng, width, height, kind)
        l1, l2 = frame_events(width, height, data, truncate)
        end_kind = KIND_END if truncate is None else KIND_TRUNCATE

        # Expected streams, tokens in order with the coefficients
        expect_l1.append(token_word(KIND_START, width, height, frame_no, 86))
        expect_l1.extend(l1_word(*event) for event in l1)
        expect_l1.append(token_word(end_kind, 0, 0, 0, 86))
        expect_l2.append(token_word(KIND_START, width, height, frame_no, 94))
        expect_l2.extend(l2_word(*event) for event in l2)
        expect_l2.append(token_word(end_kind, 0, 0, 0, 94))
        coefficients += len(l1) + len(l2)

        # Samples in raster order, cut at the truncation point
        token(KIND_START, width, height, frame_no)
        if not dense:
            idle(gaps.randrange(3))
        delivered = 0
        limit = width * height if truncate is None else truncate
        for row in range(height):
            if delivered >= limit:
                break
            for col in range(width):
                if delivered >= limit:
                    break
                stimulus.append(stimulus_word(1, KIND_SAMPLE, int(data[row, col]), col, row,
                                              gaps.randrange(1 << 11), gaps.randrange(1 << 13),
                                              gaps.randrange(1 << 16)))
                delivered += 1
                if not dense and gaps.random() < 0.3:
                    idle(gaps.randrange(1, 3))
            if delivered < limit:
                idle(ROW_GAP if dense else ROW_GAP + gaps.randrange(6))
        token(end_kind)
        if not dense:
            idle(gaps.randrange(4))

    idle(8)
    stimulus.append(stimulus_word(0, 0, 0, 0, 0, 0, 0, 0, end=True))
    expect_l1.append(3 << 86)
    expect_l2.append(3 << 94)

    # Spoil one expected level-1 coefficient to see the bench fail
    if corrupt:
        for index, word in enumerate(expect_l1):
            if word >> 86 == 1:
                expect_l1[index] = word ^ 1
                break

    return stimulus, expect_l1, expect_l2, coefficients


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write lifting bench vectors")
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected coefficient")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        stimulus, expect_l1, expect_l2, coefficients = build_case(name, args.seed, args.corrupt)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "stimulus.hex"), stimulus, 21)
        write_hex(os.path.join(folder, "expect_l1.hex"), expect_l1, 22)
        write_hex(os.path.join(folder, "expect_l2.hex"), expect_l2, 24)
        print(f"vectors {name}: {len(stimulus)} cycles, {coefficients} coefficient events")


if __name__ == "__main__":
    main()
