# Reference model tests

import random
import unittest

import numpy as np

from buffer import PAGES, occupancy
from coder import (CodeError, coefficient_bits, decode_segment, delta_code,
                   encode_segment, zigzag)
from decode import DecodeError, check_lossless, decode_stream
from encoder import (FLAG_BAD_PACKET, FLAG_DISCARDED, FLAG_LINK_STALL,
                     FLAG_TRUNCATED, STALL_LIMIT, Config, Frame, LinkStall,
                     finish_row, frame_bands, frame_packets, open_row, run,
                     stall_sets_flag)
from gen_cases import EDGE_COLUMNS, edge_pair, rate_image, workload_image
from lifting import (BANDS, LEVEL_SHIFT, VerticalPass, forward_2d, forward_level,
                     inverse_2d, lift, scheduled_2d, unlift)
from packets import (PacketError, config_packet, crc32_words, marker_packet,
                     parse_stream, precinct_packet, status_packet)

FULL_SCALE = 16383


def signed_noise(rng, height, width):
    return rng.integers(0, FULL_SCALE + 1, size=(height, width)) - LEVEL_SHIFT


def extreme_frame(rng, height, width):
    return rng.choice([0, FULL_SCALE], size=(height, width)) - LEVEL_SHIFT


def bits_of(value, length):
    return [(value >> i) & 1 for i in range(length)]


def pack_bits(bits):
    words = [0] * (-(-len(bits) // 32))
    for position, bit in enumerate(bits):
        words[position // 32] |= bit << (position % 32)
    return words


class LiftingTest(unittest.TestCase):

    def test_one_dimension_reversible(self):
        rng = np.random.default_rng(1)
        for length in (2, 4, 6, 32, 512, 1024):
            for _ in range(50):
                x = rng.integers(-(1 << 16), 1 << 16, size=length)
                s, d = lift(x)
                self.assertTrue(np.array_equal(unlift(s, d), x))

    def test_two_dimensions_reversible(self):
        rng = np.random.default_rng(2)
        for height in (4, 8, 12, 24, 64):
            for width in (64, 80, 1024):
                for frame in (signed_noise(rng, height, width),
                              extreme_frame(rng, height, width)):
                    bands = forward_2d(frame)
                    self.assertTrue(np.array_equal(inverse_2d(bands), frame))

    def test_schedule_equals_formula(self):
        rng = np.random.default_rng(3)
        checked = 0
        for height in (4, 8, 12, 24):
            for width in (64, 80, 1024):
                repeats = 4 if width == 1024 else 25
                for repeat in range(repeats):
                    if repeat % 2:
                        frame = extreme_frame(rng, height, width)
                    else:
                        frame = signed_noise(rng, height, width)
                    direct = forward_2d(frame)
                    scheduled, _ = scheduled_2d(frame)
                    for name in BANDS:
                        self.assertTrue(np.array_equal(direct[name], scheduled[name]),
                                        f"{name} at {width} x {height}")
                    checked += 1
        print(f"\n  schedule matched the formula on {checked} frames", flush=True)

    def test_bottom_edge_columns(self):
        columns = np.array(EDGE_COLUMNS).T
        expected_s = [[66, 62], [21, 20]]
        expected_d = [[-68, -76], [-53, -54]]

        # check the direct formula by hand
        s, d = lift(columns, axis=0)
        self.assertEqual(s.tolist(), expected_s)
        self.assertEqual(d.tolist(), expected_d)

        # show that a and r after row 3 cannot tell the columns apart
        a = columns[2] + (d[0] + 1) // 4
        r = columns[3] - columns[2] // 2
        self.assertEqual(a[0], a[1])
        self.assertEqual(r[0], r[1])

        # run the row schedule with its last-row step
        vertical = VerticalPass(2, 4)
        outputs = [vertical.push(row) for row in columns]
        self.assertIsNone(outputs[0])
        self.assertIsNone(outputs[1])
        for pair, out in enumerate(outputs[2:]):
            self.assertEqual(out[0], pair)
            self.assertEqual(out[1].tolist(), expected_s[pair])
            self.assertEqual(out[2].tolist(), expected_d[pair])

    def test_edge_columns_in_edge_frames(self):
        rng = np.random.default_rng(5)
        for height in (4, 8, 24):
            image, other = edge_pair(rng, 64, height)
            self.assertTrue(np.array_equal(image[:-1], other[:-1]))
            self.assertFalse(np.array_equal(image[-1], other[-1]))
            low, _ = lift(image - LEVEL_SHIFT)
            self.assertEqual(low[-4:, 3].tolist(), list(EDGE_COLUMNS[0]))
            self.assertEqual(low[-4:, 11].tolist(), list(EDGE_COLUMNS[1]))

    def test_pairs_leave_in_stated_rows(self):
        rng = np.random.default_rng(6)
        for height in (4, 8, 12, 24):
            _, leave = scheduled_2d(signed_noise(rng, height, 64))
            pairs = height // 2
            self.assertEqual(leave[1], [2 * k + 2 for k in range(pairs - 1)] + [height - 1])
            level2 = [leave[1][2 * m + 2] if 2 * m + 2 < pairs else height - 1
                      for m in range(height // 4)]
            self.assertEqual(leave[2], level2)

            # precinct open and finish rows
            for index in range(height // 4):
                rows = leave[1][2 * index:2 * index + 2] + [leave[2][index]]
                self.assertEqual(min(rows), open_row(index))
                self.assertEqual(max(rows), finish_row(index, height))

    def test_coefficient_widths(self):
        rng = np.random.default_rng(7)
        limits = {1: 1 << 15, 2: 1 << 17}
        for height, width in ((4, 64), (24, 1024), (8, 80)):
            frames = [extreme_frame(rng, height, width) for _ in range(20)]
            checker = (np.indices((height, width)).sum(axis=0) % 2) * FULL_SCALE
            frames.append(checker - LEVEL_SHIFT)
            frames.append(FULL_SCALE - checker - LEVEL_SHIFT)
            for frame in frames:
                low, high = lift(frame)
                self.assertLess(np.abs(np.concatenate([low, high])).max(), 1 << 14)
                bands = forward_2d(frame)
                for name in BANDS:
                    level = 1 if name.endswith("1") else 2
                    values = bands[name]
                    self.assertGreaterEqual(values.min(), -limits[level], name)
                    self.assertLess(values.max(), limits[level], name)

                # check the row store words, 16 bits at level 1 and 24 at level 2
                ll1 = forward_level(frame)[0]
                for rows, bits in ((np.concatenate(lift(frame), axis=1), 16),
                                   (np.concatenate(lift(ll1), axis=1), 24)):
                    vertical = VerticalPass(rows.shape[1], rows.shape[0])
                    for row in rows:
                        vertical.push(row)
                        for store in (vertical.store0, vertical.store1):
                            self.assertLess(np.abs(store).max(), 1 << (bits - 1))


class CoderTest(unittest.TestCase):

    def test_delta_code_table(self):
        table = {
            0: [0],
            1: [1, 0, 0],
            2: [1, 0, 1],
            3: [1, 1, 0, 0, 0],
            4: [1, 1, 0, 1, 0],
            6: [1, 1, 0, 1, 1],
            7: [1, 1, 1, 0, 0, 0, 0, 0],
            8: [1, 1, 1, 1, 0, 0, 0, 0],
            36: [1, 1, 1, 1, 0, 1, 1, 1],
        }
        for z, bits in table.items():
            value, length = delta_code(z)
            self.assertEqual(bits_of(value, length), bits, f"z = {z}")
        self.assertEqual([zigzag(delta) for delta in (0, 1, -1, 2, -2, 18, -18)],
                         [0, 2, 1, 4, 3, 36, 35])
        with self.assertRaises(CodeError):
            delta_code(37)

    def test_hand_coded_segment(self):
        # group (1, -2, 0, 3): count 2, delta +2, z = 4
        bits = [1, 1, 0, 1, 0]
        bits += [1, 0, 0] + [0, 1, 1] + [0, 0] + [1, 1, 0]
        # group of zeros: count 0, delta -2, z = 3
        bits += [1, 1, 0, 0, 0]
        coefficients = [1, -2, 0, 3, 0, 0, 0, 0]
        self.assertEqual(encode_segment(coefficients), pack_bits(bits))
        self.assertEqual(encode_segment(coefficients), [0x0003662B])
        self.assertEqual(decode_segment([0x0003662B], 8), coefficients)
        self.assertEqual(sum(coefficient_bits(coefficients)), len(bits))

    def test_random_round_trip(self):
        rng = random.Random(8)
        for _ in range(400):
            count = 4 * rng.randint(1, 256)
            coefficients = []
            for _ in range(count // 4):
                size = rng.randint(0, 18)
                top = (1 << size) - 1 if size < 18 else 1 << 17
                coefficients.extend(rng.randint(-top, top) for _ in range(4))
            words = encode_segment(coefficients)
            self.assertEqual(len(words), -(-sum(coefficient_bits(coefficients)) // 32))
            self.assertEqual(decode_segment(words, count), coefficients)

    def test_extreme_groups(self):
        cases = [
            [0] * 64,
            [-131072, 131071, 0, 1] * 4,
            [131072, 0, 0, 0, 0, 0, 0, 0, -131072, 0, 0, 0, 0, 0, 0, 0],
            [0, 0, 0, 1] + [-131072] * 4 + [0] * 4 + [1, 1, 1, 1],
            [-1] * 16,
        ]
        for coefficients in cases:
            words = encode_segment(coefficients)
            self.assertEqual(decode_segment(words, len(coefficients)), coefficients)
        self.assertEqual(encode_segment([0] * 64), [0x0000])
        with self.assertRaises(CodeError):
            encode_segment([262144, 0, 0, 0])

    def test_decoder_rejects_damage(self):
        coefficients = [5, -7, 0, 2] * 16
        words = encode_segment(coefficients)
        with self.assertRaises(CodeError):
            decode_segment(words + [0], len(coefficients))
        with self.assertRaises(CodeError):
            decode_segment(words[:-1], len(coefficients))
        with self.assertRaises(CodeError):
            decode_segment(words[:-1] + [words[-1] | 0x80000000], len(coefficients))


class PacketTest(unittest.TestCase):

    def test_crc_known_value(self):
        # "12345678" as four words, low byte first
        self.assertEqual(crc32_words([0x3231, 0x3433, 0x3635, 0x3837]), 0x9AE0DAAF)
        self.assertEqual(crc32_words([]), 0)

    def test_config_packet(self):
        words = config_packet(64, 24)
        self.assertEqual(words[:7], [0x1E51, 64, 24, 8, 16, 0, 0])
        check = 0x3FFF
        for word in words[:7]:
            check ^= word
        self.assertEqual(words[7], check)

    def test_round_trip(self):
        rng = random.Random(9)
        segments = [[rng.getrandbits(32) for _ in range(rng.randint(1, 40))]
                    for _ in range(7)]
        cuts = [False, True, False, False, False, False, True]
        stream = precinct_packet(70000, 5, 1024, 24, segments, cuts=cuts)
        stream += precinct_packet(3, 9, 64, 40, None, truncated=True)
        stream += status_packet(3, 64, 40, 8, 16, 12, 107, 0x14, 0x12345, 2, 3)
        stream += marker_packet(3, 11, 4)
        packets = parse_stream(stream)
        self.assertEqual([packet["kind"] for packet in packets],
                         ["precinct", "precinct", "status", "marker"])
        first, truncated, status, marker = packets
        self.assertEqual((first["frame"], first["index"], first["width"], first["height"]),
                         (70000 & 0xFFFF, 5, 1024, 24))
        self.assertEqual(first["segments"], segments)
        self.assertEqual(first["cuts"], cuts)
        self.assertFalse(first["truncated"])
        self.assertEqual(len(first["words"]), 12 + 2 * sum(map(len, segments)) + 2)
        self.assertTrue(truncated["truncated"])
        self.assertEqual(truncated["lengths"], [0] * 7)
        self.assertEqual(len(truncated["words"]), 14)
        self.assertEqual(truncated["words"][2], 0x8009)
        self.assertEqual((status["lost"], status["high_water"], status["cause"]),
                         (0x12345, 107, 3))
        self.assertEqual(len(status["words"]), 15)
        self.assertEqual((marker["index"], marker["count"]), (11, 4))
        self.assertEqual(len(marker["words"]), 6)

    def test_status_release_field(self):
        fields = (3, 64, 40, 8, 16, 12, 107, 0x14, 0x12345, 2)

        # Check word 12 of each release for every cause
        for cause in range(4):
            earlier = status_packet(*fields, cause)
            self.assertEqual(earlier[12], cause)
            self.assertEqual(status_packet(*fields, cause, release="1.0"), earlier)
            self.assertEqual(status_packet(*fields, cause, release="1.1"), earlier)
            for release, field in (("1.2", 0x12), ("2.0", 0x20)):
                current = status_packet(*fields, cause, release=release)
                self.assertEqual(current[12], field << 8 | cause)
                self.assertEqual(current[:12], earlier[:12])
                self.assertNotEqual(current[13:], earlier[13:])

        # Parse the field back and keep the cause apart from it
        status, = parse_stream(status_packet(*fields, 2, release="1.2"))
        self.assertEqual((status["release"], status["cause"]), (0x12, 2))
        status, = parse_stream(status_packet(*fields, 3, release="2.0"))
        self.assertEqual((status["release"], status["cause"]), (0x20, 3))
        status, = parse_stream(status_packet(*fields, 1))
        self.assertEqual((status["release"], status["cause"]), (0, 1))

        # Reject an unknown release and stray bits below the field
        with self.assertRaises(PacketError):
            status_packet(*fields, 1, release="1.3")
        words = status_packet(*fields, 1, release="1.2")[:13]
        words[12] |= 0x0004
        crc = crc32_words(words)
        with self.assertRaises(PacketError):
            parse_stream(words + [crc & 0xFFFF, crc >> 16])

    def test_corrupted_packet_rejected(self):
        good = precinct_packet(1, 0, 64, 4, [[0x12345678]] * 7)
        parse_stream(good)
        for position in (1, 3, 12, 20, len(good) - 1):
            bad = list(good)
            bad[position] ^= 0x0100
            with self.assertRaises(PacketError, msg=f"word {position}"):
                parse_stream(bad)
        with self.assertRaises(PacketError):
            parse_stream(good[:-1])
        with self.assertRaises(PacketError):
            parse_stream([0xE7D0] + good[1:])


class EncoderTest(unittest.TestCase):

    def test_frames_decode_to_pixels(self):
        rng = np.random.default_rng(10)
        for width in (64, 1024):
            for height in (4, 8, 24):
                image = rng.integers(0, FULL_SCALE + 1, size=(height, width))
                smooth = np.clip(np.add.outer(np.arange(height) * 40,
                                              np.arange(width) * 9), 0, FULL_SCALE)
                images = [image, smooth]
                words = frame_packets(image, 0) + frame_packets(smooth, 1)
                words = [word for packet in words for word in packet]
                self.assertEqual(check_lossless(words, images), 2)
                print(f"\n  {width} x {height}: {len(words)} link words decoded",
                      end="", flush=True)
        print(flush=True)

    def test_wrong_image_detected(self):
        rng = np.random.default_rng(11)
        image = rng.integers(0, FULL_SCALE + 1, size=(8, 64))
        words = [word for packet in frame_packets(image, 0) for word in packet]
        changed = image.copy()
        changed[7, 63] ^= 1
        with self.assertRaises(DecodeError):
            check_lossless(words, [changed])

    def test_cut_frame(self):
        rng = np.random.default_rng(12)
        first = rng.integers(0, FULL_SCALE + 1, size=(24, 64))
        second = rng.integers(0, FULL_SCALE + 1, size=(24, 64))
        reference = frame_packets(first, 0)
        for filler in range(3):
            rows = [list(row) for row in first[:13]]
            result = run([Config(64, 24), Frame(rows), Frame([list(row) for row in second])])
            cut, full = result.frames
            packets = parse_stream([word for packet in cut.packets for word in packet])
            self.assertEqual([(packet["index"], packet["truncated"]) for packet in packets],
                             [(0, False), (1, False), (2, True)])
            self.assertEqual(cut.packets[:2], reference[:2])
            self.assertEqual(full.packets, frame_packets(second, 1))
            self.assertEqual((result.flags, result.lost), (FLAG_TRUNCATED, 11 * 64))
            first[13:] = rng.integers(0, FULL_SCALE + 1, size=(11, 64))
        decoded = decode_stream(result.words())
        self.assertIsNone(decoded[0][1])
        self.assertTrue(np.array_equal(decoded[1][1], second))

    def test_short_long_and_extra_rows(self):
        rng = np.random.default_rng(13)
        image = rng.integers(0, FULL_SCALE + 1, size=(24, 64))
        rows = [list(row) for row in image]

        # short row 6 leaves precincts 0 and 1 truncated
        short = [list(row) for row in rows]
        short[6] = short[6][:60]
        result = run([Config(64, 24), Frame(short)])
        packets = parse_stream(result.words())
        self.assertEqual([(packet["index"], packet["truncated"]) for packet in packets],
                         [(0, True), (1, True)])
        self.assertEqual((result.flags, result.lost), (FLAG_TRUNCATED, 18 * 64))

        # long row 6 loses its tail only
        long = [list(row) for row in rows]
        long[6] = long[6] + [1, 2, 3, 4, 5, 6]
        result = run([Config(64, 24), Frame(long)])
        self.assertEqual(result.frames[0].packets, frame_packets(image, 0))
        self.assertEqual((result.flags, result.lost), (FLAG_DISCARDED, 6))

        # rows beyond H are dropped
        result = run([Config(64, 24), Frame(rows + rows[:3])])
        self.assertEqual(result.frames[0].packets, frame_packets(image, 0))
        self.assertEqual((result.flags, result.lost), (FLAG_DISCARDED, 3 * 64))

    def test_settings_apply_at_frame_start(self):
        rng = np.random.default_rng(14)
        first = rng.integers(0, FULL_SCALE + 1, size=(8, 1024))
        second = rng.integers(0, FULL_SCALE + 1, size=(8, 64))
        rows = [list(row) for row in first]
        rows.insert(4, Config(64, 8))
        result = run([Config(1024, 8), Frame(rows), Config(72, 8),
                      Frame([list(row) for row in second])])
        packets = parse_stream(result.words())
        self.assertEqual([(packet["frame"], packet["width"], packet["height"])
                          for packet in packets],
                         [(0, 1024, 8), (0, 1024, 8), (1, 64, 8), (1, 64, 8)])
        self.assertEqual(result.flags, FLAG_BAD_PACKET)
        self.assertEqual(check_lossless(result.words(), [first, second]), 2)

    def test_link_stall_flag(self):
        rng = np.random.default_rng(15)
        image = rng.integers(0, FULL_SCALE + 1, size=(8, 64))
        rows = [list(row) for row in image]
        clear = Config(apply=False, clear_flags=True)

        # check the limit on both sides
        self.assertEqual(STALL_LIMIT, 65536)
        self.assertFalse(stall_sets_flag(0))
        self.assertFalse(stall_sets_flag(STALL_LIMIT - 1))
        self.assertTrue(stall_sets_flag(STALL_LIMIT))
        self.assertTrue(stall_sets_flag(10 * STALL_LIMIT))
        result = run([Config(64, 8), LinkStall(STALL_LIMIT - 1), Frame(rows)])
        self.assertEqual(result.flags, 0)

        # stall between rows sets the flag and changes no packet
        stalled = rows[:3] + [LinkStall(STALL_LIMIT)] + rows[3:]
        result = run([Config(64, 8), Frame(stalled)])
        self.assertEqual(result.flags, FLAG_LINK_STALL)
        self.assertEqual(result.frames[0].packets, frame_packets(image, 0))

        # keep it beside another flag until a clear after the stall
        result = run([Config(64, 8), Frame(rows[:5]), LinkStall(STALL_LIMIT + 7)])
        self.assertEqual((result.flags, result.lost), (FLAG_TRUNCATED | FLAG_LINK_STALL, 3 * 64))
        result = run([Config(64, 8), LinkStall(STALL_LIMIT), Frame(rows[:5]), clear])
        self.assertEqual((result.flags, result.lost), (0, 0))

        # a clear during the stall clears the other flags only
        result = run([Config(64, 8), Frame(rows[:5]), clear, LinkStall(2 * STALL_LIMIT)])
        self.assertEqual((result.flags, result.lost), (FLAG_LINK_STALL, 0))
        print(f"\n  link_stall from {STALL_LIMIT} refused cycles", flush=True)

    def test_coded_rates(self):
        workload = frame_packets(workload_image(), 0)
        rate = frame_packets(rate_image(), 0)
        samples = 1024 * 24
        noise_bits = 32 * sum(len(packet) - 14 for packet in workload) / 2 / samples
        rate_bits = 32 * sum(len(packet) - 14 for packet in rate) / 2 / samples
        print(f"\n  workload {noise_bits:.2f} and rate image {rate_bits:.2f} bits per sample",
              flush=True)
        self.assertAlmostEqual(noise_bits, 15.0, delta=0.5)
        self.assertLess(rate_bits, 12.0)

    def test_subbands_hold_precinct_rows(self):
        image = np.arange(8 * 64).reshape(8, 64) % (FULL_SCALE + 1)
        bands = frame_bands(image)
        self.assertEqual(bands["HL1"].shape, (4, 32))
        self.assertEqual(bands["LL2"].shape, (2, 16))


class BufferTest(unittest.TestCase):

    def test_workload_high_water(self):
        result = occupancy(workload_image())
        print(f"\n  workload high-water mark {result.high_water} pages", flush=True)
        self.assertGreater(result.high_water, 90)
        self.assertLessEqual(result.high_water, PAGES - 8)
        self.assertEqual(result.timeline[-1][1], 0)
        self.assertGreater(result.high_water_time, 23 * result.row_time)

    def test_faster_input_fills_more(self):
        image = workload_image()
        self.assertGreater(occupancy(image, pixel_hz=115e6).high_water,
                           occupancy(image).high_water)


if __name__ == "__main__":
    unittest.main()
