#!/usr/bin/env python3
# Coder lane test vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.coder import coefficient_bits, encode_segment  # noqa: E402

# Record kinds read by coder_lane_tb.sv
TEST_START = 1
PAGE_NONE = 2
TOKEN = 3
REPORT = 4
WORD = 5
TEST_END = 9
FILE_END = 0

# Subbands of a lane that serves HL1, LL2 and HH2
CONTEXT_BANDS = (4, 0, 3)

COEF_LIMIT = 1 << 17


class Test:
    def __init__(self, name, ready=100, grant_delay=0, done_delay=0,
                 valid=100, reset_at=0, measure=False):
        self.name = name
        self.ready = ready
        self.grant_delay = grant_delay
        self.done_delay = done_delay
        self.valid = valid
        self.reset_at = reset_at
        self.measure = measure
        self.none_requests = []
        self.tokens = []
        self.reports = []


def random_group(rng, bits):
    """Four coefficients whose magnitudes stay below 2**bits."""
    if bits == 0:
        return [0, 0, 0, 0]
    group = []
    for _ in range(4):
        magnitude = rng.randrange(1 << bits)
        if magnitude and rng.random() < 0.5:
            value = -magnitude
        else:
            value = magnitude
        if bits == 18 and rng.random() < 0.1:
            value = -COEF_LIMIT
        group.append(max(-COEF_LIMIT, min(COEF_LIMIT - 1, value)))
    return group


def random_segment(rng, groups, low_bits, high_bits):
    segment = []
    for _ in range(groups):
        segment.append(random_group(rng, rng.randint(low_bits, high_bits)))
    return segment


class Lane:
    """Orders tokens of up to three contexts the way a dispatcher would."""

    def __init__(self, test):
        self.test = test

    def token(self, context, slot, first, last, close, group):
        self.test.tokens.append(
            (context, CONTEXT_BANDS[context], slot, int(first), int(last),
             int(close), group))

    def report(self, context, slot, closed, groups):
        coefficients = [value for group in groups for value in group]
        words = encode_segment(coefficients) if coefficients else []
        bits = sum(coefficient_bits(coefficients)) if coefficients else 0
        self.test.reports.append(
            (int(closed), CONTEXT_BANDS[context], slot, bits, words))

    def run(self, segments, rng):
        """Send segments, a list per context of (slot, groups, close_after), in random order."""
        cursors = [[0, 0] for _ in segments]
        while True:
            open_contexts = [
                c for c, plan in enumerate(segments)
                if cursors[c][0] < len(plan)]
            if not open_contexts:
                return
            self.advance(segments, cursors, rng.choice(open_contexts))

    def advance(self, segments, cursors, context):
        segment_index, group_index = cursors[context]
        slot, groups, close_after = segments[context][segment_index]
        if close_after is not None and group_index == close_after:
            self.token(context, slot, False, False, True, [0, 0, 0, 0])
            self.report(context, slot, True, groups[:close_after])
            cursors[context] = [segment_index + 1, 0]
            return
        first = group_index == 0
        last = group_index == len(groups) - 1
        self.token(context, slot, first, last, False, groups[group_index])
        if last:
            self.report(context, slot, False, groups)
            cursors[context] = [segment_index + 1, 0]
        else:
            cursors[context] = [segment_index, group_index + 1]


def rotate_contexts(lane, segments):
    """Strict 0, 1, 2, 0, 1, 2 order while every context has groups."""
    cursors = [[0, 0] for _ in segments]
    while True:
        moved = False
        for context in range(len(segments)):
            if cursors[context][0] < len(segments[context]):
                lane.advance(segments, cursors, context)
                moved = True
        if not moved:
            return


def build_tests(seed):
    rng = random.Random(seed)
    tests = []

    # Short segments on one context
    test = Test("short")
    lane = Lane(test)
    plan = [[(0, random_segment(rng, n, 0, 6), None) for n in (1, 2, 3, 5, 8)]]
    lane.run(plan, rng)
    tests.append(test)

    # All-zero groups
    test = Test("zeros", ready=60, grant_delay=3, done_delay=3)
    lane = Lane(test)
    plan = [[(1, [[0, 0, 0, 0]] * n, None) for n in (1, 4, 40, 300)]]
    lane.run(plan, rng)
    tests.append(test)

    # Full-scale magnitudes and count jumps of 18
    test = Test("extremes", ready=80, grant_delay=2, done_delay=2)
    lane = Lane(test)
    extreme = []
    for index in range(120):
        if index % 3 == 0:
            extreme.append([-COEF_LIMIT, 0, 0, 0])
        elif index % 3 == 1:
            extreme.append([0, 0, 0, 0])
        else:
            extreme.append([COEF_LIMIT - 1, -COEF_LIMIT, -1, 1])
    plan = [
        [(2, extreme, None), (2, [[-COEF_LIMIT] * 4], None)],
        [(3, random_segment(rng, 90, 17, 18), None)],
    ]
    lane.run(plan, rng)
    tests.append(test)

    # Every count delta from -18 to 18
    test = Test("deltas", ready=90, grant_delay=1)
    lane = Lane(test)
    counts = [0] + list(range(19)) + list(range(18, -1, -1)) + [0, 18, 0, 18, 1, 17, 2]
    groups = []
    for count in counts:
        if count == 0:
            groups.append([0, 0, 0, 0])
        else:
            groups.append([0, -(1 << (count - 1)), 0, rng.randrange(1 << (count - 1))])
    lane.run([[(0, groups, None)]], rng)
    tests.append(test)

    # Three contexts in strict rotation
    test = Test("rotate", ready=75, grant_delay=4, done_delay=4, valid=90)
    lane = Lane(test)
    plan = [
        [(s % 4, random_segment(rng, rng.randint(1, 60), 0, 12), None) for s in range(4)]
        for _ in range(3)
    ]
    rotate_contexts(lane, plan)
    tests.append(test)

    # Segments over several pages, with links
    test = Test("pages", ready=70, grant_delay=6, done_delay=5, valid=95)
    lane = Lane(test)
    plan = [
        [(0, random_segment(rng, 700, 14, 18), None)],
        [(1, random_segment(rng, 400, 10, 16), None)],
        [(2, random_segment(rng, 250, 0, 18), None)],
    ]
    lane.run(plan, rng)
    tests.append(test)

    # No free page, at a first page and in mid-segment
    test = Test("cut", ready=85, grant_delay=3, done_delay=2)
    lane = Lane(test)
    plan = [
        [(1, random_segment(rng, 200, 12, 16), None),
         (1, random_segment(rng, 30, 4, 10), None)],
        [(2, random_segment(rng, 150, 10, 18), None),
         (2, random_segment(rng, 20, 0, 8), None)],
        [(3, random_segment(rng, 10, 0, 8), None),
         (3, random_segment(rng, 120, 12, 18), None)],
    ]
    lane.run(plan, rng)
    test.none_requests = [0, 3, 9, 14]
    tests.append(test)

    # Close tokens at every stage of a segment
    test = Test("close", ready=80, grant_delay=2, done_delay=3, valid=85)
    lane = Lane(test)
    plan = [
        [(0, random_segment(rng, 10, 0, 10), 0),
         (0, random_segment(rng, 80, 12, 18), 47),
         (0, random_segment(rng, 5, 0, 4), None)],
        [(1, random_segment(rng, 6, 0, 10), 1),
         (1, random_segment(rng, 40, 0, 18), 2),
         (1, random_segment(rng, 3, 18, 18), 3)],
        [(2, random_segment(rng, 64, 16, 18), 63),
         (2, random_segment(rng, 12, 0, 3), None),
         (2, random_segment(rng, 9, 5, 9), 5)],
    ]
    lane.run(plan, rng)
    tests.append(test)

    # Random traffic
    for index in range(6):
        test = Test(f"random{index}", ready=rng.choice((50, 70, 90, 100)),
                    grant_delay=rng.randint(0, 8), done_delay=rng.randint(0, 8),
                    valid=rng.choice((40, 80, 100)))
        lane = Lane(test)
        plan = []
        for _ in range(3):
            segments = []
            for _ in range(rng.randint(2, 6)):
                groups = rng.choice((1, 2, 7, 31, 64, 130, 256))
                low = rng.randint(0, 18)
                high = rng.randint(low, 18)
                close = None
                if rng.random() < 0.2:
                    close = rng.randint(0, groups - 1)
                segments.append((rng.randrange(4), random_segment(rng, groups, low, high), close))
            plan.append(segments)
        lane.run(plan, rng)
        requests = sum(len(report[4]) for report in test.reports) // 31 + 4
        if index % 2:
            test.none_requests = sorted(rng.sample(range(requests), 2))
        tests.append(test)

    # Reset in mid-traffic, then a clean restart
    test = Test("reset", ready=70, grant_delay=3, done_delay=3, valid=90, reset_at=400)
    lane = Lane(test)
    plan = [[(0, random_segment(rng, 200, 8, 16), None)],
            [(1, random_segment(rng, 200, 8, 16), None)]]
    lane.run(plan, rng)
    tests.append(test)

    test = Test("restart", ready=90, grant_delay=1, done_delay=1)
    lane = Lane(test)
    lane.run([[(0, random_segment(rng, 20, 0, 12), None)]], rng)
    tests.append(test)

    # Rate: one context, one long segment, no back-pressure
    test = Test("rate", measure=True)
    lane = Lane(test)
    lane.run([[(0, random_segment(rng, 512, 13, 16), None)]], rng)
    tests.append(test)

    return tests


def write_vectors(tests, path):
    lines = []
    for number, test in enumerate(tests):
        lines.append(f"{TEST_START} {number} {test.ready} {test.grant_delay} "
                     f"{test.done_delay} {test.valid} {test.reset_at} {int(test.measure)}")
        for request in test.none_requests:
            lines.append(f"{PAGE_NONE} {request}")
        for context, band, slot, first, last, close, group in test.tokens:
            values = " ".join(str(value) for value in group)
            lines.append(f"{TOKEN} {context} {band} {slot} {first} {last} {close} {values}")
        for closed, band, slot, bits, words in test.reports:
            lines.append(f"{REPORT} {closed} {band} {slot} {bits} {len(words)}")
            for word in words:
                lines.append(f"{WORD} {word:08x}")
        lines.append(f"{TEST_END}")
    lines.append(f"{FILE_END}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write coder lane test vectors.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--names", type=Path, help="write the test names, one a line")
    arguments = parser.parse_args()

    tests = build_tests(arguments.seed)
    write_vectors(tests, arguments.output)
    if arguments.names:
        arguments.names.write_text("".join(f"{test.name}\n" for test in tests))
    tokens = sum(len(test.tokens) for test in tests)
    words = sum(len(report[4]) for test in tests for report in test.reports)
    print(f"gen_vectors: {len(tests)} tests, {tokens} tokens, {words} expected words")


if __name__ == "__main__":
    main()
