#!/usr/bin/env python3
"""Expected link words for the output framer testbench."""

import random
import sys
import zlib
from pathlib import Path

# Settings and buffer state that the bench drives as constants
WIDTH = 1024
HEIGHT = 24
ALARM_THRESHOLD = 8
CLEAR_THRESHOLD = 16
FILL_LEVEL = 0x25
HIGH_WATER = 0x5A

# Error flag bits
SEGMENT_CUT = 1 << 0
PRECINCT_DROPPED = 1 << 1
TRUNCATED = 1 << 2
BAD_PACKET = 1 << 4
LANE_OVERRUN = 1 << 5


def crc_words(words):
    data = b"".join(word.to_bytes(2, "little") for word in words)
    crc = zlib.crc32(data)
    return [crc & 0xFFFF, crc >> 16]


def make_precinct(rng, frame_no, index, max_length, truncated=False, lengths=None):
    if lengths is None:
        lengths = [rng.randint(0, max_length) for _ in range(7)]
    cuts = [rng.random() < 0.2 for _ in range(7)]
    words = 0 if truncated else sum(lengths)
    data = [rng.getrandbits(32) for _ in range(words)]
    return {
        "frame_no": frame_no,
        "index": index,
        "truncated": truncated,
        "lengths": lengths,
        "cuts": cuts,
        "data": data,
        "width": rng.randrange(64, 1025, 16),
        "height": rng.randrange(4, 4097, 4),
    }


def record_words(precinct):
    words = [
        precinct["frame_no"],
        (precinct["truncated"] << 15) | precinct["index"],
        precinct["width"],
        precinct["height"],
    ]
    words += [(cut << 15) | length for cut, length in zip(precinct["cuts"], precinct["lengths"])]
    return words + precinct["data"]


def precinct_packet(precinct):
    words = [0xE7D1, precinct["frame_no"], (precinct["truncated"] << 15) | precinct["index"],
             precinct["width"], precinct["height"]]
    for cut, length in zip(precinct["cuts"], precinct["lengths"]):
        words.append(0 if precinct["truncated"] else (cut << 15) | length)
    for word in precinct["data"]:
        words += [word & 0xFFFF, word >> 16]
    return words + crc_words(words)


def status_packet(frame_no, flags, lost, dropped, cause):
    words = [0xE7D2, frame_no, WIDTH, HEIGHT, ALARM_THRESHOLD, CLEAR_THRESHOLD,
             FILL_LEVEL, HIGH_WATER, flags, lost & 0xFFFF, lost >> 16, dropped, cause]
    return words + crc_words(words)


def marker_packet(frame_no, index, count):
    words = [0xE7D3, frame_no, index, count]
    return words + crc_words(words)


def main():
    # Write into the given folder; --break flips one CRC word to show a failure
    folder = Path(sys.argv[1])
    broken = "--break" in sys.argv
    rng = random.Random(20240611)

    # Precincts in the order the bench sends them
    precincts = [
        make_precinct(rng, 0, 0, 20),
        make_precinct(rng, 0, 1, 20, truncated=True),
        make_precinct(rng, 0, 2, 0, lengths=[0] * 7),
        make_precinct(rng, 0, 3, 0, lengths=[0, 0, 0, 1, 0, 0, 0]),
        make_precinct(rng, 1, 0, 60),
        make_precinct(rng, 1, 1, 60),
        make_precinct(rng, 2, 5, 0, lengths=[80, 90, 100, 110, 60, 70, 90]),
        make_precinct(rng, 2, 6, 30),
        make_precinct(rng, 3, 1023, 0, lengths=[100] * 7),
        make_precinct(rng, 0, 0, 25),
    ]
    precincts += [make_precinct(rng, 4, index, 40) for index in range(5)]

    packets = [precinct_packet(precinct) for precinct in precincts[:7]]

    # Drops, events and a request during precinct 6
    packets.append(marker_packet(9, 3, 2))
    packets.append(status_packet(9, SEGMENT_CUT | PRECINCT_DROPPED | TRUNCATED | LANE_OVERRUN,
                                 0x123 + 4 * 1024 + 4 * 64, 2, 3))
    packets.append(precinct_packet(precincts[7]))

    # Clear with an event in the same cycle
    packets.append(status_packet(9, BAD_PACKET, 0x50, 0, 2))

    # Saturation during a stalled link
    packets.append(precinct_packet(precincts[8]))
    packets.append(marker_packet(11, 0, 0xFFFF))
    packets.append(status_packet(9, BAD_PACKET | PRECINCT_DROPPED, 0xFFFFFFFF, 0xFFFF, 2))

    # After a reset with the link clock stopped
    packets.append(precinct_packet(precincts[9]))
    packets.append(status_packet(0, 0, 0, 0, 2))

    # Random drops around the last precincts; the bench checks markers itself
    packets += [precinct_packet(precinct) for precinct in precincts[10:]]

    if broken:
        packets[0][-2] ^= 0x0001

    # Mark the last word of each packet in bit 16
    stream = []
    for packet in packets:
        stream += [word for word in packet[:-1]] + [packet[-1] | 0x10000]
    records = []
    for precinct in precincts:
        records += record_words(precinct)

    (folder / "expected.hex").write_text("".join(f"{word:05x}\n" for word in [len(stream)] + stream))
    (folder / "precincts.hex").write_text("".join(f"{word:08x}\n" for word in [len(precincts)] + records))
    print(f"gen_expected: {len(precincts)} precincts, {len(packets)} packets, {len(stream)} link words"
          + (", one CRC word flipped" if broken else ""))


if __name__ == "__main__":
    main()
