# Spill buffer occupancy

import bisect
from dataclasses import dataclass, field

import numpy as np

from coder import coefficient_bits
from encoder import band_rows
from lifting import BANDS, LEVEL_SHIFT, scheduled_2d
from packets import HEADER_WORDS

PAGE_WORDS = 31
PAGES = 128


@dataclass
class Occupancy:
    high_water: int
    high_water_time: float
    row_time: float
    slots_high_water: int
    timeline: list = field(default_factory=list)
    precincts: list = field(default_factory=list)

    def fill_at(self, time):
        """Pages in use just after the given time in seconds."""
        times = [moment for moment, _ in self.timeline]
        position = bisect.bisect_right(times, time)
        return self.timeline[position - 1][1] if position else 0


def occupancy(image, pixel_hz=80e6, link_hz=100e6, row_gap=8, packet_gap=1,
              eager=False):
    """Page occupancy of the spill buffer while one frame is coded and sent.

    This is an estimate at row and word granularity, not a cycle-exact model.
    The coefficients of a pair leave the lifting evenly spread over the input
    row in which that pair leaves, and each lane codes them as they come. A
    segment takes its first page with its first coefficient and each further
    page when the first word of that page starts. A page holds 31 data words
    and is freed when the link has sent its last word, which is later than
    the chip frees it by the depth of the link FIFO. A precinct is finished
    at the end of the row that carries its level-2 pair, and holds a slot from
    the start of its opening row to the end of its packet. The reader sends
    the oldest finished precinct at one 16-bit word per link cycle, with
    packet_gap idle cycles between packets. Lane and crossbar latencies and
    status packets are left out. With eager set, a segment that fills its
    last page exactly takes one more page, which is freed with its slot.
    """
    image = np.asarray(image, dtype=np.int64)
    height, width = image.shape
    bands, leave = scheduled_2d(image - LEVEL_SHIFT)
    row_time = (width + row_gap) / pixel_hz
    sample_time = 1.0 / pixel_hz
    events = []
    slot_events = []
    link_free = 0.0
    precincts = []

    for index in range(height // 4):
        segments = []
        finish = 0.0

        # time every coefficient of every segment
        for name in BANDS:
            level = 1 if name.endswith("1") else 2
            rows = bands[name][band_rows(name, index)]
            pairs = range(2 * index, 2 * index + 2) if level == 1 else [index]
            step = 2 if level == 1 else 4
            times = []
            for pair, row in zip(pairs, rows):
                start = leave[level][pair] * row_time
                times.extend(start + step * (column + 1) * sample_time
                             for column in range(len(row)))
            ends = np.cumsum(coefficient_bits(rows.ravel().tolist()))
            length = -(-int(ends[-1]) // 32)
            finish = max(finish, times[-1])

            # allocate pages as words start
            allocations = []
            for page in range(-(-length // PAGE_WORDS)):
                first_bit = 32 * PAGE_WORDS * page
                position = int(np.searchsorted(ends, first_bit, side="right"))
                allocations.append(times[position])
            segments.append((length, allocations, times[-1]))
            events.extend((moment, 1) for moment in allocations)

        # send the packet once finished and the link is free
        total = sum(segment[0] for segment in segments)
        size = HEADER_WORDS + 2 * total + 2
        start = max(finish, link_free)
        end = start + size / link_hz
        link_free = end + packet_gap / link_hz
        precincts.append({"index": index, "finish": finish, "start": start,
                          "end": end, "words": total})
        slot_events.append((leave[1][2 * index] * row_time, 1))
        slot_events.append((end, -1))

        # free each page after its last word has left
        offset = 0
        for length, allocations, done in segments:
            for page in range(len(allocations)):
                last = offset + min(PAGE_WORDS * page + PAGE_WORDS, length) - 1
                events.append((start + (HEADER_WORDS + 2 * last + 2) / link_hz, -1))
            if eager and length % PAGE_WORDS == 0:
                events.append((done, 1))
                events.append((end, -1))
            offset += length

    # sum the events, allocations first at equal times
    events.sort(key=lambda event: (event[0], -event[1]))
    fill = 0
    high_water = 0
    high_water_time = 0.0
    timeline = []
    for moment, change in events:
        fill += change
        timeline.append((moment, fill))
        if fill > high_water:
            high_water = fill
            high_water_time = moment

    # count slots from the opening row to the end of the packet
    slot_events.sort(key=lambda event: (event[0], -event[1]))
    slots = 0
    slots_high_water = 0
    for _, change in slot_events:
        slots += change
        slots_high_water = max(slots_high_water, slots)
    return Occupancy(high_water, high_water_time, row_time, slots_high_water,
                     timeline, precincts)
