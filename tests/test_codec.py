import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import nairn_codec as codec  # noqa: E402
import gen_lane_cases as cases  # noqa: E402


def words(values, size):
    return cases.join_elements(values, size)


def applicable(line, bdi_configs=codec.BDI_CONFIGS):
    return {enc: size for size, enc, _ in codec.candidates(line, bdi_configs)}


def round_trip(test, line, bdi_configs=codec.BDI_CONFIGS):
    enc, size, payload = codec.encode(line, bdi_configs)
    test.assertEqual(len(payload), size)
    beats = codec.to_beats(size, payload)
    test.assertEqual(len(beats), 1 if size <= 32 else 2)
    test.assertEqual(int.from_bytes(payload, "little") >> (8 * size), 0)
    lasts = [False] * (len(beats) - 1) + [True]
    decoded, err = codec.decode(enc, size, beats, lasts, bdi_configs)
    test.assertFalse(err)
    test.assertEqual(decoded, line)
    return enc, size


class RoundTrip(unittest.TestCase):
    def test_every_encoding(self):
        rng = random.Random(1)
        for enc in codec.built_encodings():
            for _ in range(40):
                line = cases.make_line(rng, enc)
                self.assertEqual(round_trip(self, line)[0], enc)
        for enc in codec.ENC_NAMES:
            for _ in range(10):
                line = cases.make_line(rng, enc, bdi_configs=6)
                self.assertEqual(round_trip(self, line, 6)[0], enc)

    def test_random_lines(self):
        rng = random.Random(2)
        for _ in range(400):
            values = [rng.choice([0, 1, -1, rng.randrange(256), rng.randrange(1 << 32)]) for _ in range(16)]
            round_trip(self, words(values, 4))
            round_trip(self, cases.make_raw(rng))

    def test_fewer_bdi_configs(self):
        rng = random.Random(3)
        for bdi_configs in (3, 4, 5):
            for enc in codec.BDI_SHAPES:
                for _ in range(10):
                    line = cases.make_line(rng, enc, bdi_configs=6)
                    chosen, _ = round_trip(self, line, bdi_configs)
                    self.assertLessEqual(chosen if chosen != codec.ENC_FPC else 0, 2 + bdi_configs)


class Choice(unittest.TestCase):
    def test_zero_line(self):
        enc, size, payload = codec.encode(bytes(64))
        self.assertEqual((enc, size, payload), (codec.ENC_ZERO, 0, b""))
        self.assertEqual(codec.to_beats(size, payload), [0])

    def test_repeated_value(self):
        line = (0x0123456789ABCDEF).to_bytes(8, "little") * 8
        enc, size, payload = codec.encode(line)
        self.assertEqual((enc, size, payload), (codec.ENC_REP, 8, line[:8]))

    def test_fpc_incompressible_is_70_bytes(self):
        rng = random.Random(4)
        for _ in range(50):
            line = words([rng.randrange(1 << 32) | 0x80800000 for _ in range(16)], 4)
            self.assertEqual(len(codec.encode_fpc(line)), 70)
            self.assertEqual(codec.encode(line)[:2], (codec.ENC_RAW, 64))

    def test_fpc_64_ties_to_raw(self):
        line = cases.make_fpc_sized(random.Random(5), 64)
        self.assertEqual(applicable(line)[codec.ENC_FPC], 64)
        self.assertEqual(codec.encode(line)[0], codec.ENC_RAW)

    def test_fpc_63_is_chosen(self):
        line = cases.make_fpc_sized(random.Random(6), 63)
        self.assertEqual(codec.encode(line)[:2], (codec.ENC_FPC, 63))

    def test_b4d2_ties_with_b2d1(self):
        line = cases.make_tie_b4d2_b2d1(random.Random(7), 6)
        found = applicable(line, 6)
        self.assertEqual(found[codec.ENC_B4D2], 38)
        self.assertEqual(found[codec.ENC_B2D1], 38)
        self.assertEqual(codec.encode(line, 6)[:2], (codec.ENC_B4D2, 38))

    def test_b2d1_alone(self):
        halves = [0x4000 + (index * 37) % 120 - 60 for index in range(32)]
        halves[3] = 0x0012
        line = words(halves, 2)
        found = applicable(line, 6)
        self.assertNotIn(codec.ENC_B4D2, found)
        self.assertEqual(codec.encode(line, 6)[:2], (codec.ENC_B2D1, 38))

    def test_b4d2_beats_b8d4(self):
        low = 0x00123456
        high = low + 0x100
        elements = [high << 32 | low, high << 32 | 5]
        elements += [high << 32 | (low + delta) for delta in (0x2000, -0x3000, 0x150, -0x7, 0x2FFF, -0x1234)]
        line = words(elements, 8)
        found = applicable(line, 6)
        self.assertEqual(found[codec.ENC_B8D4], 41)
        self.assertNotIn(codec.ENC_B8D2, found)
        self.assertEqual(codec.encode(line, 6)[:2], (codec.ENC_B4D2, 38))

    def test_smallest_wins(self):
        rng = random.Random(8)
        for _ in range(300):
            line = cases.MAKERS[rng.choice(list(cases.MAKERS))](rng)
            found = codec.candidates(line)
            enc, size, _ = codec.encode(line)
            best = min(item[0] for item in found)
            self.assertEqual(size, best)
            self.assertEqual(enc, min(item[1] for item in found if item[0] == best))


class Bdi(unittest.TestCase):
    def test_base_after_immediates(self):
        base = 0x1234567800
        line = words([7, base, base - 0x80, base + 0x7F, -2, base + 5, 3, base - 1], 8)
        enc, size, payload = codec.encode(line)
        self.assertEqual((enc, size), (codec.ENC_B8D1, 17))
        self.assertEqual(int.from_bytes(payload[:8], "little"), base)
        self.assertEqual(payload[8], 0b10101110)
        self.assertEqual(payload[9:], bytes([7, 0, 0x80, 0x7F, 0xFE, 5, 3, 0xFF]))

    def test_every_element_immediate(self):
        line = words([5, -3, 0x7F, -0x80, 0, 1, -1, 0x10], 8)
        payload = codec.encode_bdi(line, 8, 1)
        self.assertEqual(payload[:9], bytes(9))
        self.assertEqual(codec.decode_bdi(payload, 8, 1), line)

    def test_delta_wraps_modulo_base(self):
        line = words([0xFFFFFFFF00000000 + index for index in range(8)], 8)
        payload = codec.encode_bdi(line, 8, 1)
        self.assertIsNotNone(payload)
        self.assertEqual(codec.decode_bdi(payload, 8, 1), line)
        near_top = words([0xFFFFFFFFFFFFFF00 - 0x100, 0x7F - 0x100 + 0xFFFFFFFFFFFFFF00] * 4, 8)
        self.assertIsNotNone(codec.encode_bdi(near_top, 8, 1))

    def test_delta_out_of_range(self):
        base = 0x40000000
        self.assertIsNone(codec.encode_bdi(words([base, base + 0x80] + [base] * 14, 4), 4, 1))
        self.assertIsNotNone(codec.encode_bdi(words([base, base + 0x7F] + [base - 0x80] * 14, 4), 4, 1))


class Fpc(unittest.TestCase):
    def test_word_classes(self):
        table = {
            0x00000000: codec.FPC_ZERO,
            0x00000007: codec.FPC_SEXT4,
            0xFFFFFFF8: codec.FPC_SEXT4,
            0xFFFFFFFF: codec.FPC_SEXT4,
            0x00000008: codec.FPC_SEXT8,
            0xFFFFFF80: codec.FPC_SEXT8,
            0x00000080: codec.FPC_SEXT16,
            0xFFFF8000: codec.FPC_SEXT16,
            0x00007FFF: codec.FPC_SEXT16,
            0x12340000: codec.FPC_HIGH16,
            0xFFFF0000: codec.FPC_HIGH16,
            0x00010000: codec.FPC_HIGH16,
            0x00050005: codec.FPC_TWO8,
            0x0000FF80: codec.FPC_TWO8,
            0x80808080: codec.FPC_REPBYTE,
            0x01010101: codec.FPC_REPBYTE,
            0x00FF00FF: codec.FPC_RAW,
            0x7FFF0000: codec.FPC_HIGH16,
            0x7FFF8000: codec.FPC_RAW,
            0x7FFF8001: codec.FPC_RAW,
        }
        for word, prefix in table.items():
            self.assertEqual(codec.fpc_classify(word)[0], prefix, hex(word))
            got_prefix, _, field = codec.fpc_classify(word)
            self.assertEqual(codec.fpc_expand(got_prefix, field), word, hex(word))

    def test_layout(self):
        line = words([0x00000005, 0x00000000, 0x12340000, 0x00050003] + [0] * 12, 4)
        payload = codec.encode_fpc(line)
        bits = int.from_bytes(payload, "little")
        self.assertEqual(bits & 0xFFF, codec.FPC_SEXT4 | codec.FPC_HIGH16 << 6 | codec.FPC_TWO8 << 9)
        self.assertEqual(bits >> 48, 0x5 | 0x1234 << 4 | 0x0503 << 20)
        self.assertEqual(len(payload), (48 + 36 + 7) // 8)

    def test_sizes(self):
        self.assertEqual(len(codec.encode_fpc(bytes(64))), 6)
        self.assertEqual(len(codec.encode_fpc(b"\x01\x00\x00\x00" * 16)), 14)


class Reader(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(9)

    def assert_error(self, enc, size, beats, lasts, bdi_configs=codec.BDI_CONFIGS):
        line, err = codec.decode(enc, size, beats, lasts, bdi_configs)
        self.assertTrue(err, (enc, size, len(beats), lasts))
        self.assertEqual(line, bytes(64))

    def test_every_malformed_kind(self):
        for kind in cases.MALFORMED_KINDS:
            for _ in range(30):
                self.assert_error(*cases.malformed_read(self.rng, kind))

    def test_unbuilt_bdi(self):
        line = cases.make_line(self.rng, codec.ENC_B4D1, bdi_configs=6)
        enc, size, payload = codec.encode(line, 6)
        beats = codec.to_beats(size, payload)
        self.assertFalse(codec.decode(enc, size, beats, [True], 6)[1])
        self.assertFalse(codec.decode(enc, size, beats, [True], 4)[1])
        self.assert_error(enc, size, beats, [True], bdi_configs=3)

    def test_fpc_size_bounds(self):
        beats = codec.to_beats(6, codec.encode_fpc(bytes(64)))
        self.assertEqual(codec.decode(codec.ENC_FPC, 6, beats, [True]), (bytes(64), False))
        self.assert_error(codec.ENC_FPC, 5, beats, [True])
        self.assert_error(codec.ENC_FPC, 71, beats + [0], [False, True])

    def test_fpc_header_past_size(self):
        line = words([0x80000001 + index for index in range(16)], 4)
        payload = codec.encode_fpc(line)
        self.assertEqual(len(payload), 70)
        beats = codec.to_beats(64, payload[:64])
        self.assert_error(codec.ENC_FPC, 64, beats, [False, True])
        self.assert_error(codec.ENC_FPC, 70, beats, [False, True])

    def test_fpc_size_above_need(self):
        line = cases.make_line(self.rng, codec.ENC_FPC)
        _, size, payload = codec.encode(line)
        for slack in (1, 7, 70 - size):
            bigger = size + slack
            beats = codec.to_beats(bigger, payload + bytes(slack))
            lasts = [False] * (len(beats) - 1) + [True]
            self.assertEqual(codec.decode(codec.ENC_FPC, bigger, beats, lasts), (line, False))

    def test_bits_above_size_ignored(self):
        for enc in codec.built_encodings():
            enc, size, beats, lasts = cases.valid_read(self.rng, enc, dirty=True)
            line, err = codec.decode(enc, size, beats, lasts)
            self.assertFalse(err)
            clean = [beat & ((1 << max(0, min(256, 8 * size - 256 * index))) - 1) for index, beat in enumerate(beats)]
            self.assertEqual(codec.decode(enc, size, clean, lasts), (line, False))

    def test_beat_count_rules(self):
        line = cases.make_line(self.rng, codec.ENC_RAW)
        beats = codec.to_beats(64, line)
        self.assert_error(codec.ENC_RAW, 64, beats[:1], [True])
        self.assert_error(codec.ENC_RAW, 64, beats, [False, False])
        with self.assertRaises(ValueError):
            codec.decode(codec.ENC_RAW, 64, beats, [True, True])
        self.assert_error(codec.ENC_ZERO, 0, [0, 0], [False, True])
        self.assertEqual(codec.decode(codec.ENC_ZERO, 0, [0], [True]), (bytes(64), False))

    def test_split_lines(self):
        lines, rest = codec.split_lines([(1, True), (2, False), (3, False), (4, False), (5, True), (6, False)])
        self.assertEqual([[beat for beat, _ in line] for line in lines], [[1], [2, 3], [4, 5]])
        self.assertEqual(rest, [(6, False)])


class CaseFiles(unittest.TestCase):
    def test_records_decode(self):
        for name, width in (("lane_rd.hex", 1056), ("lane_bad.hex", 1056)):
            with open(os.path.join(cases.CASE_DIR, name)) as handle:
                records = [int(text, 16) for text in handle.read().split("\n") if text and not text.startswith("//")]
            for value in records:
                self.assertEqual(value >> (width - 8), cases.RECORD_MARK)
                flags = (value >> 1040) & 0xF
                enc = (value >> 1032) & 0xFF
                size = (value >> 1024) & 0xFF
                beats = [(value >> 512) & ((1 << 256) - 1), (value >> 768) & ((1 << 256) - 1)]
                lasts = [bool(flags & 1)] + ([bool(flags & 4)] if flags & 2 else [])
                line, err = codec.decode(enc, size, beats[:len(lasts)], lasts)
                self.assertEqual(err, bool(flags & 8))
                self.assertEqual(int.from_bytes(line, "little"), value & ((1 << 512) - 1))

    def test_written_lines_cover_every_encoding(self):
        with open(os.path.join(cases.CASE_DIR, "lane_wr.hex")) as handle:
            records = [int(text, 16) for text in handle.read().split("\n") if text and not text.startswith("//")]
        self.assertEqual(len(records), cases.WR_CASES)
        seen = set()
        for value in records:
            line = (value & ((1 << 512) - 1)).to_bytes(64, "little")
            enc, size, payload = codec.encode(line)
            beats = codec.to_beats(size, payload) + [0]
            self.assertEqual((value >> 1032) & 0xFF, enc)
            self.assertEqual((value >> 1024) & 0xFF, size)
            self.assertEqual((value >> 512) & ((1 << 512) - 1), beats[1] << 256 | beats[0])
            seen.add(enc)
        self.assertEqual(seen, set(codec.built_encodings()))


if __name__ == "__main__":
    unittest.main()
