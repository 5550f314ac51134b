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
EARLY = 6
TEST_END = 9
FILE_END = 0

# Subbands of lane 0 at four lanes, HL1 and LL2, by context
CONTEXT_BANDS = (4, 0)
CONTEXTS = len(CONTEXT_BANDS)

COEF_LIMIT = 1 << 17

WORD_BITS = 32
PAGE_WORDS = 31

# Committed sets for the sign-off runs, each with its own seed
CASE_SETS = (("mixed", 1), ("offsets", 2))


class Test:
    def __init__(self, name, ready=100, grant_delay=0, done_delay=0,
                 valid=100, reset_at=0, rate=0):
        self.name = name
        self.ready = ready
        self.grant_delay = grant_delay
        self.done_delay = done_delay
        self.valid = valid
        self.reset_at = reset_at
        self.rate = rate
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


def segment_bits(groups):
    return sum(coefficient_bits([value for group in groups for value in group]))


def sized_segment(rng, words, high_bits=18):
    """Random groups that code to exactly the given number of words."""
    while True:
        groups = []
        while segment_bits(groups) < WORD_BITS * (words - 1) - 100:
            groups.append(random_group(rng, rng.randint(0, high_bits)))

        # Close in with small groups
        while segment_bits(groups) <= WORD_BITS * (words - 1):
            groups.append(random_group(rng, rng.randint(0, 3)))
        if segment_bits(groups) <= WORD_BITS * words:
            return groups


def flush_early_segment(rng, pages):
    """A segment whose last coefficient fills word 30 of a page and spills over."""
    boundary = WORD_BITS * PAGE_WORDS * pages
    while True:
        groups = []
        while segment_bits(groups) < boundary - 140:
            groups.append(random_group(rng, rng.randint(6, 18)))
        while segment_bits(groups) < boundary - 60:
            groups.append(random_group(rng, rng.randint(0, 3)))
        for _ in range(200):
            last = random_group(rng, 18)
            bits = coefficient_bits([value for group in groups + [last] for value in group])
            before = sum(bits[:-1])
            if before < boundary < sum(bits):
                return groups + [last]


def jump_segment(rng):
    """Groups whose first coefficient needs 16 to 18 bits, between small counts."""
    groups = []
    for index in range(90):
        count = (16, 17, 18, 0, 18, 1, 16, 9)[index % 8]
        group = random_group(rng, count)
        if count:
            magnitude = rng.randrange(1 << (count - 1), 1 << count)
            group[0] = -magnitude if rng.random() < 0.5 else magnitude
            group[0] = max(-COEF_LIMIT, min(COEF_LIMIT - 1, group[0]))
        groups.append(group)
    return groups


def early_pages(coefficients, closed):
    """Pages whose successor the lane must ask for while word 30 goes out.

    Word n enters the lane's queue in the step of the coefficient after the
    one that completes it, or in the flush after the last coefficient. The
    lane asks early when that step is not the last of its group and more bits
    are certain. A closed segment never flushes, so its last full word is
    never written.
    """
    if not coefficients:
        return []
    bits = coefficient_bits(coefficients)
    cumulative = []
    total = 0
    for size in bits:
        total += size
        cumulative.append(total)
    groups = len(coefficients) // 4
    pages = []
    word = PAGE_WORDS - 1
    while True:
        boundary = WORD_BITS * (word + 1)
        completing = next((j for j, value in enumerate(cumulative) if value >= boundary), None)
        if completing is None:
            return pages
        left = cumulative[completing] - boundary
        pushing = completing + 1
        if pushing < len(coefficients):
            group_last = not closed and pushing // 4 == groups - 1
            early = pushing % 4 != 3 and (left != 0 or bits[pushing] != 0 or not group_last)
        elif closed:
            return pages
        else:
            early = left != 0
        if early:
            pages.append(word // PAGE_WORDS)
        word += PAGE_WORDS


class Lane:
    """Orders tokens of the lane's contexts the way a dispatcher would."""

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
        early = early_pages(coefficients, closed)
        self.test.reports.append(
            (int(closed), CONTEXT_BANDS[context], slot, bits, words, early))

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
    """Strict 0, 1, 0, 1 order while both contexts have groups."""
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

    # Both contexts in strict rotation
    test = Test("rotate", ready=75, grant_delay=4, done_delay=4, valid=90)
    lane = Lane(test)
    plan = [
        [(s % 4, random_segment(rng, rng.randint(1, 60), 0, 12), None) for s in range(6)]
        for _ in range(CONTEXTS)
    ]
    rotate_contexts(lane, plan)
    tests.append(test)

    # Segments over several pages, with links
    test = Test("pages", ready=70, grant_delay=6, done_delay=5, valid=95)
    lane = Lane(test)
    plan = [
        [(0, random_segment(rng, 700, 14, 18), None)],
        [(1, random_segment(rng, 400, 10, 16), None),
         (2, random_segment(rng, 250, 0, 18), None)],
    ]
    lane.run(plan, rng)
    tests.append(test)

    # No free page, at a first page and in mid-segment
    test = Test("cut", ready=85, grant_delay=3, done_delay=2)
    lane = Lane(test)
    plan = [
        [(1, random_segment(rng, 200, 12, 16), None),
         (1, random_segment(rng, 30, 4, 10), None),
         (3, random_segment(rng, 10, 0, 8), None)],
        [(2, random_segment(rng, 150, 10, 18), None),
         (2, random_segment(rng, 20, 0, 8), None),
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
         (0, random_segment(rng, 5, 0, 4), None),
         (2, random_segment(rng, 64, 16, 18), 63),
         (2, random_segment(rng, 12, 0, 3), None)],
        [(1, random_segment(rng, 6, 0, 10), 1),
         (1, random_segment(rng, 40, 0, 18), 2),
         (1, random_segment(rng, 3, 18, 18), 3),
         (3, random_segment(rng, 9, 5, 9), 5)],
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
        for _ in range(CONTEXTS):
            segments = []
            for _ in range(rng.randint(3, 8)):
                groups = rng.choice((1, 2, 7, 31, 64, 130, 256))
                low = rng.randint(0, 18)
                high = rng.randint(low, 18)
                close = None
                if rng.random() < 0.2:
                    close = rng.randint(0, groups - 1)
                segments.append((rng.randrange(4), random_segment(rng, groups, low, high), close))
            plan.append(segments)
        lane.run(plan, rng)
        requests = sum(len(report[4]) for report in test.reports) // PAGE_WORDS + 4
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

    # Sparse tokens, so that the lane's clock stops between groups
    test = Test("idle", ready=90, grant_delay=2, done_delay=2, valid=4)
    lane = Lane(test)
    plan = [
        [(s, random_segment(rng, 3, 0, 12), None),
         (s, random_segment(rng, 40, 10, 18), 20),
         (s, random_segment(rng, 70, 12, 18), None),
         (s, random_segment(rng, 3, 0, 4), 0)]
        for s in range(CONTEXTS)
    ]
    lane.run(plan, rng)
    tests.append(test)

    # Rate: one context, one long segment, no back-pressure. The floor of 0.96
    # coefficients per cycle leaves 0.01 below the lane's sustained rate for the
    # segment start and end.
    test = Test("rate", rate=960)
    lane = Lane(test)
    lane.run([[(0, random_segment(rng, 512, 13, 16), None)]], rng)
    tests.append(test)

    return tests


def build_offset_tests(seed):
    rng = random.Random(seed)
    tests = []

    # Segment ends at every word offset of a page, in both contexts
    for name, settings in (("ends", dict(ready=80, grant_delay=3, done_delay=2, valid=90)),
                           ("ends_fast", {})):
        test = Test(name, **settings)
        lane = Lane(test)
        plan = []
        for _ in range(CONTEXTS):
            offsets = list(range(PAGE_WORDS))
            rng.shuffle(offsets)
            plan.append([(rng.randrange(4), sized_segment(rng, PAGE_WORDS * (offset % 3) + offset + 1),
                          None) for offset in offsets])
        lane.run(plan, rng)
        tests.append(test)

    # Early requests made in the flush after the last coefficient
    test = Test("flush", ready=95, grant_delay=1, done_delay=1)
    lane = Lane(test)
    plan = [[(context, flush_early_segment(rng, pages), None) for pages in (1, 2, 1)]
            for context in range(CONTEXTS)]
    lane.run(plan, rng)
    tests.append(test)

    # No free page in each context, at a first page and at a page change
    for context in range(CONTEXTS):
        test = Test(f"cut{context}", ready=rng.choice((70, 100)), grant_delay=rng.randint(0, 4),
                    done_delay=rng.randint(0, 4))
        lane = Lane(test)
        plan = [[] for _ in range(CONTEXTS)]
        plan[context] = [(rng.randrange(4), sized_segment(rng, words), None)
                         for words in (80, 70, 40, 75, 20)]
        lane.run(plan, rng)
        test.none_requests = [0, 2, 6]
        tests.append(test)

    # Large counts at first coefficients and count jumps in both contexts
    test = Test("large", ready=55, grant_delay=7, done_delay=6, valid=65)
    lane = Lane(test)
    plan = [
        [(0, random_segment(rng, 60, 0, 18), None), (2, jump_segment(rng), None),
         (1, random_segment(rng, 120, 16, 18), None)],
        [(1, random_segment(rng, 60, 10, 18), None), (3, jump_segment(rng), None),
         (0, random_segment(rng, 120, 16, 18), None)],
    ]
    lane.run(plan, rng)
    tests.append(test)

    # Closes at random points, several near a page change
    test = Test("closes", ready=85, grant_delay=2, done_delay=3, valid=90)
    lane = Lane(test)
    plan = []
    for _ in range(CONTEXTS):
        segments = []
        for _ in range(10):
            groups = sized_segment(rng, rng.choice((31, 33, 62, 64)))
            close = rng.choice((len(groups) // 2, len(groups) - 1, rng.randrange(len(groups))))
            segments.append((rng.randrange(4), groups, close))
        plan.append(segments)
    lane.run(plan, rng)
    tests.append(test)

    return tests


def write_vectors(tests, path):
    lines = [
        "# Generated by tests/lane/gen_vectors.py from the reference coder in model/coder.py.",
        "# Do not edit. Rebuild with python3 tests/lane/gen_vectors.py --cases tests/cases/lane",
    ]
    for number, test in enumerate(tests):
        lines.append(f"{TEST_START} {number} {test.ready} {test.grant_delay} "
                     f"{test.done_delay} {test.valid} {test.reset_at} {test.rate} "
                     f"{test.name}")
        for request in test.none_requests:
            lines.append(f"{PAGE_NONE} {request}")
        for context, band, slot, first, last, close, group in test.tokens:
            values = " ".join(str(value) for value in group)
            lines.append(f"{TOKEN} {context} {band} {slot} {first} {last} {close} {values}")
        for closed, band, slot, bits, words, early in test.reports:
            lines.append(f"{REPORT} {closed} {band} {slot} {bits} {len(words)} {len(early)}")
            for word in words:
                lines.append(f"{WORD} {word:08x}")
            for page in early:
                lines.append(f"{EARLY} {page}")
        lines.append(f"{TEST_END}")
    lines.append(f"{FILE_END}")
    path.write_text("\n".join(lines) + "\n")


def summary(tests):
    tokens = sum(len(test.tokens) for test in tests)
    words = sum(len(report[4]) for test in tests for report in test.reports)
    early = sum(len(report[5]) for test in tests for report in test.reports)
    ends = {(report[1], (len(report[4]) - 1) % PAGE_WORDS)
            for test in tests for report in test.reports if report[4] and not report[0]}
    large = {token[0] for test in tests for token in test.tokens
             if abs(token[6][0]).bit_length() >= 16}
    return (f"{len(tests)} tests, {tokens} tokens, {words} expected words, "
            f"{early} early page requests, {len(ends)} of {CONTEXTS * PAGE_WORDS} band and end offset pairs, "
            f"first coefficients of 16 bits or more in contexts {sorted(large)}")


def main():
    parser = argparse.ArgumentParser(description="Write coder lane test vectors.")
    parser.add_argument("output", type=Path, nargs="?", help="vector file for one seed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=Path, help="write the committed sets into this folder")
    arguments = parser.parse_args()

    # Write the committed sets
    if arguments.cases:
        arguments.cases.mkdir(parents=True, exist_ok=True)
        for name, seed in CASE_SETS:
            tests = build_tests(seed) if name == "mixed" else build_offset_tests(seed)
            write_vectors(tests, arguments.cases / f"{name}.txt")
            print(f"gen_vectors: {name}: {summary(tests)}")
        return
    if arguments.output is None:
        parser.error("give an output file or --cases")

    tests = build_tests(arguments.seed) + build_offset_tests(arguments.seed)
    write_vectors(tests, arguments.output)
    print(f"gen_vectors: {summary(tests)}")


if __name__ == "__main__":
    main()
