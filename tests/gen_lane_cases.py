#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import nairn_codec as codec  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
WR_CASES = 512
RD_CASES = 512
BAD_CASES = 128
RECORD_MARK = 0x5A

# Written lines cycle through every encoding so that a stretch of traffic
# carries all of them.
ENCODING_ORDER = [
    codec.ENC_RAW, codec.ENC_B8D1, codec.ENC_FPC, codec.ENC_ZERO, codec.ENC_B4D2, codec.ENC_FPC,
    codec.ENC_B8D2, codec.ENC_REP, codec.ENC_B2D1, codec.ENC_FPC, codec.ENC_B4D1, codec.ENC_B8D4,
]
ENCODING_ORDER = [enc for enc in ENCODING_ORDER if enc in codec.built_encodings()]


# LINE MAKERS
def random_signed(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def join_elements(values, size):
    return b"".join((value & ((1 << (8 * size)) - 1)).to_bytes(size, "little") for value in values)


def make_raw(rng):
    return bytes(rng.randrange(256) for _ in range(codec.LINE_BYTES))


def make_zero(rng):
    return bytes(codec.LINE_BYTES)


def make_rep(rng):
    word = rng.randrange(1, 1 << 64)
    return word.to_bytes(8, "little") * 8


def make_bdi(rng, base_bytes, delta_bytes, immediate_share=None):
    """Base plus deltas of the full delta width, some elements immediates."""
    base_bits = 8 * base_bytes
    delta_bits = 8 * delta_bytes
    count = codec.LINE_BYTES // base_bytes
    share = rng.choice([0.0, 0.1, 0.3, 0.6]) if immediate_share is None else immediate_share
    base = rng.randrange(1 << (base_bits - 2), 1 << base_bits)
    values = []
    for _ in range(count):
        if rng.random() < share:
            values.append(random_signed(rng, delta_bits))
        else:
            values.append(base + random_signed(rng, delta_bits))
    return join_elements(values, base_bytes)


def make_fpc_word(rng, prefix):
    if prefix == codec.FPC_ZERO:
        return 0
    if prefix == codec.FPC_SEXT4:
        return random_signed(rng, 4) & 0xFFFFFFFF
    if prefix == codec.FPC_SEXT8:
        return random_signed(rng, 8) & 0xFFFFFFFF
    if prefix == codec.FPC_SEXT16:
        return random_signed(rng, 16) & 0xFFFFFFFF
    if prefix == codec.FPC_HIGH16:
        return rng.randrange(1, 1 << 16) << 16
    if prefix == codec.FPC_TWO8:
        return (random_signed(rng, 8) & 0xFFFF) << 16 | (random_signed(rng, 8) & 0xFFFF)
    if prefix == codec.FPC_REPBYTE:
        return rng.randrange(256) * 0x01010101
    if rng.random() < 0.5:
        return make_near_miss(rng)
    return rng.randrange(1 << 32)


def make_near_miss(rng):
    """A word one field away from a pattern, which FPC must send uncompressed."""
    kind = rng.randrange(5)
    if kind == 0:
        return rng.randrange(0x0100, 0xFF00) << 16 | (random_signed(rng, 8) & 0xFFFF)
    if kind == 1:
        return (random_signed(rng, 8) & 0xFFFF) << 16 | rng.randrange(0x0100, 0xFF00)
    if kind == 2:
        return rng.choice([rng.randrange(0x8000, 0x10000), rng.randrange(0xFFFF0000 - 0x7FFF, 0xFFFF8000)])
    if kind == 3:
        byte = rng.randrange(256)
        word = byte * 0x01010101
        return word ^ (rng.randrange(1, 256) << (8 * rng.randrange(4)))
    return rng.randrange(1, 1 << 16) << 16 | rng.randrange(1, 1 << 16)


def make_fpc(rng, raw_words=None):
    raw_words = rng.randrange(0, 12) if raw_words is None else raw_words
    prefixes = [codec.FPC_RAW] * raw_words
    prefixes += [rng.randrange(7) for _ in range(codec.FPC_WORDS - raw_words)]
    rng.shuffle(prefixes)
    return join_elements([make_fpc_word(rng, prefix) for prefix in prefixes], 4)


MAKERS = {
    codec.ENC_RAW: make_raw,
    codec.ENC_ZERO: make_zero,
    codec.ENC_REP: make_rep,
    codec.ENC_FPC: make_fpc,
}
for _enc, (_base, _delta) in codec.BDI_SHAPES.items():
    MAKERS[_enc] = lambda rng, base=_base, delta=_delta: make_bdi(rng, base, delta)


def make_line(rng, enc, tries=2000, bdi_configs=codec.BDI_CONFIGS):
    """A random line that the writer sends with encoding enc."""
    for _ in range(tries):
        line = MAKERS[enc](rng)
        if codec.encode(line, bdi_configs)[0] == enc:
            return line
    raise RuntimeError(f"no line found for encoding {enc}")


def make_tie_b4d2_b2d1(rng, bdi_configs=codec.BDI_CONFIGS):
    """B4D2 and B2D1 both apply at 38 bytes, nothing smaller does."""
    for _ in range(2000):
        high = rng.randrange(0x2000, 0x6000)
        halves = []
        for index in range(16):
            halves.append(rng.randrange(1, 100) if index % 5 == 3 else high + rng.randrange(-60, 60))
            halves.append(high)
        line = join_elements(halves, 2)
        found = {enc for _, enc, _ in codec.candidates(line, bdi_configs)}
        if codec.encode(line, bdi_configs)[0] == codec.ENC_B4D2 and codec.ENC_B2D1 in found:
            return line
    raise RuntimeError("no B4D2 and B2D1 tie found")


def make_fpc_sized(rng, size):
    """An FPC line of the given size, with random raw words elsewhere."""
    data_bits = 8 * size - codec.FPC_HEADER_BITS
    for _ in range(2000):
        raw_words = min(data_bits // 32, codec.FPC_WORDS)
        rest = data_bits - 32 * raw_words
        prefixes = [codec.FPC_RAW] * raw_words
        for width, prefix in ((16, codec.FPC_SEXT16), (8, codec.FPC_SEXT8), (4, codec.FPC_SEXT4)):
            while rest >= width and len(prefixes) < codec.FPC_WORDS:
                prefixes.append(prefix)
                rest -= width
        prefixes += [codec.FPC_ZERO] * (codec.FPC_WORDS - len(prefixes))
        rng.shuffle(prefixes)
        line = join_elements([make_fpc_word(rng, prefix) for prefix in prefixes], 4)
        payload = codec.encode_fpc(line)
        if len(payload) == size and not any(enc > codec.ENC_RAW for _, enc, _ in codec.candidates(line)
                                            if enc != codec.ENC_FPC):
            return line
    raise RuntimeError(f"no FPC line of {size} bytes found")


def special_lines(rng):
    """Lines at the edges of the size comparison and of BDI base choice."""
    lines = []
    if codec.ENC_B2D1 in codec.built_encodings():
        lines.append(make_tie_b4d2_b2d1(rng))
    lines += [
        make_fpc_sized(rng, 64),
        make_fpc_sized(rng, 63),
        make_fpc_sized(rng, 33),
        make_fpc_sized(rng, 32),
        join_elements([rng.randrange(1 << 32) | 0x80000000 for _ in range(16)], 4),
        join_elements([5, -3, 0x7F, -0x80, 0, 1, -1, 0x10], 8),
        join_elements([7, 0x123456789A, 0x1234567880, 0x12345678FF, -2, 0x1234567800, 3, 0x1234567811], 8),
        join_elements([0xFFFFFFFF00000000 + index for index in range(8)], 8),
        join_elements([0xFFFF0000, 0x00010000, 0x00050005, 0x0000FF80, 0x80808080, 0x00000080,
                       0xFFFFFFF8, 0x00000007, 0x00000008, 0xFFFFFF80, 0x12340000, 0x00FF00FF,
                       0x7FFF8000, 0xFFFF8000, 0x00007FFF, 0x01010101], 4),
    ]
    return lines


# CASE RECORDS
def write_record(line):
    enc, size, payload = codec.encode(line)
    beats = codec.to_beats(size, payload) + [0]
    value = RECORD_MARK << 1040 | enc << 1032 | size << 1024
    value |= beats[1] << 768 | beats[0] << 512 | int.from_bytes(line, "little")
    return value, enc


def read_record(enc, size, beats, lasts, extra_bits=0):
    line, err = codec.decode(enc, size, beats, lasts)
    flags = err << 3 | (lasts[-1] if len(lasts) == 2 else 0) << 2 | (len(beats) == 2) << 1 | lasts[0]
    both = beats + [0] if len(beats) == 1 else beats
    value = RECORD_MARK << 1048 | flags << 1040 | enc << 1032 | size << 1024
    value |= both[1] << 768 | both[0] << 512 | int.from_bytes(line, "little")
    return value, err


def garbage_above(rng, size, beats):
    """Fill payload bits at and above 8 * size, which the reader ignores."""
    filled = []
    for index, beat in enumerate(beats):
        low = max(0, min(codec.BEAT_BITS, 8 * size - codec.BEAT_BITS * index))
        noise = rng.randrange(1 << codec.BEAT_BITS) >> low << low
        filled.append(beat | noise)
    return filled


def valid_read(rng, enc, dirty=False, fpc_slack=0):
    line = make_line(rng, enc)
    _, size, payload = codec.encode(line)
    if enc == codec.ENC_FPC and fpc_slack:
        size = min(codec.FPC_SIZE_MAX, size + fpc_slack)
        payload = payload + bytes(size - len(payload))
    beats = codec.to_beats(size, payload)
    if dirty:
        beats = garbage_above(rng, size, beats)
    lasts = [False] * (len(beats) - 1) + [True]
    return enc, size, beats, lasts


def malformed_read(rng, kind):
    enc, size, beats, lasts = valid_read(rng, rng.choice(ENCODING_ORDER))
    if kind == "enc":
        enc = rng.randrange(10, 16)
    elif kind == "extra_beat":
        while len(beats) != 1:
            enc, size, beats, lasts = valid_read(rng, rng.choice(ENCODING_ORDER))
        beats = beats + [rng.randrange(1 << 256)]
        lasts = [False, True]
    elif kind == "missing_beat":
        while len(beats) != 2:
            enc, size, beats, lasts = valid_read(rng, rng.choice(ENCODING_ORDER))
        beats = beats[:1]
        lasts = [True]
    elif kind == "no_last":
        if len(beats) == 1:
            beats = beats + [rng.randrange(1 << 256)]
        lasts = [False, False]
    elif kind == "size":
        if enc == codec.ENC_FPC:
            choices = [0, 1, 5] if len(beats) == 1 else [71, 100, 127]
        else:
            choices = [value for value in range(128)
                       if value != codec.FIXED_SIZE[enc] and codec.beat_count(value) == len(beats)]
        size = rng.choice(choices)
    elif kind == "fpc_overrun":
        payload = codec.encode_fpc(make_fpc(rng, raw_words=rng.randrange(14, 17)))
        while len(payload) <= 2 * codec.BEAT_BYTES:
            payload = codec.encode_fpc(make_fpc(rng, raw_words=16))
        enc = codec.ENC_FPC
        size = rng.randrange(len(payload), codec.FPC_SIZE_MAX + 1)
        beats = codec.to_beats(2 * codec.BEAT_BYTES, payload[:2 * codec.BEAT_BYTES])
        lasts = [False, True]
    elif kind == "fpc_short":
        payload = codec.encode_fpc(make_fpc(rng, raw_words=rng.randrange(9, 16)))
        enc = codec.ENC_FPC
        size = rng.randrange(codec.FPC_SIZE_MIN, min(len(payload), 2 * codec.BEAT_BYTES + 1))
        beats = codec.to_beats(size, payload[:size])
        lasts = [False] * (len(beats) - 1) + [True]
    return enc, size, beats, lasts


MALFORMED_KINDS = ["enc", "extra_beat", "missing_beat", "no_last", "size", "fpc_short", "fpc_overrun"]


# FILES
def write_hex(name, records, width_bits, note):
    path = os.path.join(CASE_DIR, name)
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/gen_lane_cases.py, do not edit. {note}\n")
        for value in records:
            handle.write(f"{value:0{digits}x}\n")


def main():
    os.makedirs(CASE_DIR, exist_ok=True)

    rng = random.Random(0x11AE)
    lines = special_lines(rng)
    while len(lines) < WR_CASES:
        lines.append(make_line(rng, ENCODING_ORDER[len(lines) % len(ENCODING_ORDER)]))
    records = [write_record(line)[0] for line in lines]
    write_hex("lane_wr.hex", records, 1048,
              "Fields: mark[1047:1040] enc[1039:1032] size[1031:1024] beat1[1023:768] beat0[767:512] line[511:0].")

    rng = random.Random(0x2EAD)
    records = []
    for index in range(RD_CASES):
        enc = ENCODING_ORDER[index % len(ENCODING_ORDER)]
        slack = rng.choice([0, 0, 0, 1, 7, codec.FPC_SIZE_MAX]) if enc == codec.ENC_FPC else 0
        records.append(read_record(*valid_read(rng, enc, dirty=index % 3 == 2, fpc_slack=slack))[0])
    write_hex("lane_rd.hex", records, 1056,
              "Fields: mark[1055:1048] flags[1043:1040] (err, last1, two beats, last0) enc[1039:1032] "
              "size[1031:1024] beat1[1023:768] beat0[767:512] expected line[511:0].")

    rng = random.Random(0xBAD0)
    records = []
    for index in range(BAD_CASES):
        value, err = read_record(*malformed_read(rng, MALFORMED_KINDS[index % len(MALFORMED_KINDS)]))
        assert err
        records.append(value)
    write_hex("lane_bad.hex", records, 1056, "Malformed lines, with the fields of lane_rd.hex.")


if __name__ == "__main__":
    main()
