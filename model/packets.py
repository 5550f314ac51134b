# Link packets

import zlib

SYNC_PRECINCT = 0xE7D1
SYNC_STATUS = 0xE7D2
SYNC_MARKER = 0xE7D3
HEADER_WORDS = 12
STATUS_WORDS = 15
MARKER_WORDS = 6
CONFIG_KEY = 0x1E5

# Release field of status word 12, major in bits 15:12 and minor in 11:8
RELEASE_FIELDS = {"1.0": 0x00, "1.1": 0x00, "1.2": 0x12, "2.0": 0x20}


class PacketError(ValueError):
    pass


def crc32_words(words):
    """CRC-32 of IEEE 802.3 over 16-bit words taken low byte first."""
    data = b"".join((word & 0xFFFF).to_bytes(2, "little") for word in words)
    return zlib.crc32(data) & 0xFFFFFFFF


def seal(words):
    """Append the CRC, low half first."""
    crc = crc32_words(words)
    return list(words) + [crc & 0xFFFF, crc >> 16]


def precinct_packet(frame_number, index, width, height, segments,
                    truncated=False, cuts=(False,) * 7):
    """Precinct packet from seven segments of 32-bit words (LL2 first)."""
    if truncated:
        segments = [[] for _ in range(7)]
    words = [SYNC_PRECINCT,
             frame_number & 0xFFFF,
             (0x8000 if truncated else 0) | (index & 0x3FF),
             width,
             height]
    for segment, cut in zip(segments, cuts):
        if len(segment) > 0xFFF:
            raise PacketError("segment longer than 4,095 words")
        words.append((0x8000 if cut else 0) | len(segment))

    # split each data word, low half first
    for segment in segments:
        for word in segment:
            words.append(word & 0xFFFF)
            words.append((word >> 16) & 0xFFFF)
    return seal(words)


def status_packet(frame_number, width, height, alarm, clear, fill, high_water,
                  flags, lost, dropped, cause, release="1.1"):
    """Status packet of a chip of the given release, "1.0", "1.1", "1.2" or "2.0".

    Releases 1.2 and 2.0 put their release field (0x12, 0x20) into the high
    byte of word 12. Releases 1.0 and 1.1 leave that byte zero.
    """
    if release not in RELEASE_FIELDS:
        raise PacketError(f"no release {release}")
    lost = min(lost, 0xFFFFFFFF)
    words = [SYNC_STATUS, frame_number & 0xFFFF, width, height, alarm, clear,
             fill, high_water, flags, lost & 0xFFFF, lost >> 16,
             min(dropped, 0xFFFF), RELEASE_FIELDS[release] << 8 | cause]
    return seal(words)


def marker_packet(frame_number, index, count):
    words = [SYNC_MARKER, frame_number & 0xFFFF, index, min(count, 0xFFFF)]
    return seal(words)


def config_packet(width=1024, height=24, alarm=8, clear=16, apply=True,
                  clear_flags=False, status=False):
    """The eight 14-bit words of a configuration packet on the pixel bus."""
    command = CONFIG_KEY << 4
    command |= (1 if apply else 0) | (2 if clear_flags else 0) | (4 if status else 0)
    words = [command, width, height, alarm, clear, 0, 0]
    check = 0x3FFF
    for word in words:
        check ^= word
    return words + [check]


def _check_crc(words):
    expected = crc32_words(words[:-2])
    received = words[-2] | words[-1] << 16
    if expected != received:
        raise PacketError(f"CRC {received:08x}, expected {expected:08x}")


def parse_stream(words):
    """Split a stream of 16-bit link words into packets and check every CRC.

    Returns a list of dicts with a "kind" of precinct, status or marker.
    """
    words = [int(word) & 0xFFFF for word in words]
    packets = []
    position = 0
    while position < len(words):
        sync = words[position]

        # size the packet from its sync word and header
        if sync == SYNC_PRECINCT:
            if position + HEADER_WORDS > len(words):
                raise PacketError("stream ends inside a precinct header")
            lengths = [word & 0xFFF for word in words[position + 5:position + 12]]
            size = HEADER_WORDS + 2 * sum(lengths) + 2
        elif sync == SYNC_STATUS:
            size = STATUS_WORDS
        elif sync == SYNC_MARKER:
            size = MARKER_WORDS
        else:
            raise PacketError(f"word {position}: {sync:04x} is not a sync word")
        if position + size > len(words):
            raise PacketError(f"word {position}: stream ends inside a packet")
        packet = words[position:position + size]
        _check_crc(packet)
        position += size

        # decode fields
        if sync == SYNC_PRECINCT:
            segments = []
            offset = HEADER_WORDS
            for length in lengths:
                halves = packet[offset:offset + 2 * length]
                segments.append([halves[2 * i] | halves[2 * i + 1] << 16
                                 for i in range(length)])
                offset += 2 * length
            truncated = bool(packet[2] & 0x8000)
            if packet[2] & 0x7C00 or any(word & 0x7000 for word in packet[5:12]):
                raise PacketError("precinct header has stray bits")
            if truncated and any(lengths):
                raise PacketError("truncated precinct carries data")
            packets.append({
                "kind": "precinct",
                "frame": packet[1],
                "index": packet[2] & 0x3FF,
                "truncated": truncated,
                "width": packet[3],
                "height": packet[4],
                "lengths": lengths,
                "cuts": [bool(word & 0x8000) for word in packet[5:12]],
                "segments": segments,
                "words": packet,
            })
        elif sync == SYNC_STATUS:
            if packet[12] & 0x00FC:
                raise PacketError("status word 12 has stray bits")
            packets.append({
                "kind": "status",
                "frame": packet[1],
                "width": packet[2],
                "height": packet[3],
                "alarm": packet[4],
                "clear": packet[5],
                "fill": packet[6],
                "high_water": packet[7],
                "flags": packet[8],
                "lost": packet[9] | packet[10] << 16,
                "dropped": packet[11],
                "cause": packet[12] & 0x3,
                "release": packet[12] >> 8,
                "words": packet,
            })
        else:
            packets.append({
                "kind": "marker",
                "frame": packet[1],
                "index": packet[2],
                "count": packet[3],
                "words": packet,
            })
    return packets
