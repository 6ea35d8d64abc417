import os
import re

LINE_BYTES = 64
BEAT_BITS = 256
BEAT_BYTES = BEAT_BITS // 8


def _package_bdi_configs():
    # The number of BDI configurations is set once, in the RTL package.
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nairn_pkg.sv")
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+BDI_CONFIGS\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise RuntimeError("BDI_CONFIGS not found in rtl/nairn_pkg.sv")
    return int(found.group(1))


BDI_CONFIGS = _package_bdi_configs()

# ENCODING IDS
ENC_RAW = 0
ENC_ZERO = 1
ENC_REP = 2
ENC_B8D1 = 3
ENC_B8D2 = 4
ENC_B8D4 = 5
ENC_B4D1 = 6
ENC_B4D2 = 7
ENC_B2D1 = 8
ENC_FPC = 9

BDI_SHAPES = {            # id: (base bytes, delta bytes)
    ENC_B8D1: (8, 1),
    ENC_B8D2: (8, 2),
    ENC_B8D4: (8, 4),
    ENC_B4D1: (4, 1),
    ENC_B4D2: (4, 2),
    ENC_B2D1: (2, 1),
}

ENC_NAMES = {
    ENC_RAW: "raw",
    ENC_ZERO: "zero",
    ENC_REP: "rep",
    ENC_B8D1: "b8d1",
    ENC_B8D2: "b8d2",
    ENC_B8D4: "b8d4",
    ENC_B4D1: "b4d1",
    ENC_B4D2: "b4d2",
    ENC_B2D1: "b2d1",
    ENC_FPC: "fpc",
}

# FPC PREFIXES
FPC_ZERO = 0b000
FPC_SEXT4 = 0b001
FPC_SEXT8 = 0b010
FPC_SEXT16 = 0b011
FPC_HIGH16 = 0b100
FPC_TWO8 = 0b101
FPC_REPBYTE = 0b110
FPC_RAW = 0b111

FPC_DATA_BITS = {
    FPC_ZERO: 0,
    FPC_SEXT4: 4,
    FPC_SEXT8: 8,
    FPC_SEXT16: 16,
    FPC_HIGH16: 16,
    FPC_TWO8: 16,
    FPC_REPBYTE: 8,
    FPC_RAW: 32,
}

FPC_WORDS = 16
FPC_HEADER_BITS = 48
FPC_SIZE_MIN = 6
FPC_SIZE_MAX = 70


def bdi_size(base_bytes, delta_bytes):
    count = LINE_BYTES // base_bytes
    return base_bytes + (count + 7) // 8 + count * delta_bytes


FIXED_SIZE = {ENC_RAW: 64, ENC_ZERO: 0, ENC_REP: 8}
FIXED_SIZE.update({enc: bdi_size(*shape) for enc, shape in BDI_SHAPES.items()})


def built_encodings(bdi_configs=BDI_CONFIGS):
    return [ENC_RAW, ENC_ZERO, ENC_REP] + list(range(ENC_B8D1, ENC_B8D1 + bdi_configs)) + [ENC_FPC]


def beat_count(size):
    return 1 if size <= BEAT_BYTES else 2


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, from_bits, to_bits):
    """True when value (to_bits wide) equals its low from_bits sign-extended."""
    return sign_extend(value, from_bits) & ((1 << to_bits) - 1) == value


def line_elements(line, size):
    return [int.from_bytes(line[i:i + size], "little") for i in range(0, len(line), size)]


# RAW, ZERO AND REPEATED VALUE
def encode_zero(line):
    return b"" if not any(line) else None


def encode_rep(line):
    words = line_elements(line, 8)
    return line[:8] if all(word == words[0] for word in words) else None


# BDI
def encode_bdi(line, base_bytes, delta_bytes):
    base_bits = 8 * base_bytes
    delta_bits = 8 * delta_bytes
    elements = line_elements(line, base_bytes)
    immediate = [fits(value, delta_bits, base_bits) for value in elements]
    base = next((value for value, small in zip(elements, immediate) if not small), 0)

    mask = 0
    deltas = []
    for index, value in enumerate(elements):
        if immediate[index]:
            deltas.append(value & ((1 << delta_bits) - 1))
            continue
        delta = (value - base) & ((1 << base_bits) - 1)
        if not fits(delta, delta_bits, base_bits):
            return None
        mask |= 1 << index
        deltas.append(delta & ((1 << delta_bits) - 1))

    mask_bytes = (len(elements) + 7) // 8
    payload = base.to_bytes(base_bytes, "little") + mask.to_bytes(mask_bytes, "little")
    payload += b"".join(delta.to_bytes(delta_bytes, "little") for delta in deltas)
    return payload


def decode_bdi(payload, base_bytes, delta_bytes):
    base_bits = 8 * base_bytes
    delta_bits = 8 * delta_bytes
    count = LINE_BYTES // base_bytes
    mask_bytes = (count + 7) // 8
    base = int.from_bytes(payload[:base_bytes], "little")
    mask = int.from_bytes(payload[base_bytes:base_bytes + mask_bytes], "little")
    first_delta = base_bytes + mask_bytes

    line = b""
    for index in range(count):
        start = first_delta + index * delta_bytes
        delta = sign_extend(int.from_bytes(payload[start:start + delta_bytes], "little"), delta_bits)
        value = base + delta if (mask >> index) & 1 else delta
        line += (value & ((1 << base_bits) - 1)).to_bytes(base_bytes, "little")
    return line


# FPC
def fpc_classify(word):
    """Return (prefix, data bits, data field) of a 32-bit word."""
    low_half = word & 0xFFFF
    high_half = word >> 16
    candidates = []
    if word == 0:
        candidates.append((FPC_ZERO, 0))
    if fits(word, 4, 32):
        candidates.append((FPC_SEXT4, word & 0xF))
    if fits(word, 8, 32):
        candidates.append((FPC_SEXT8, word & 0xFF))
    if fits(word, 16, 32):
        candidates.append((FPC_SEXT16, low_half))
    if low_half == 0:
        candidates.append((FPC_HIGH16, high_half))
    if fits(low_half, 8, 16) and fits(high_half, 8, 16):
        candidates.append((FPC_TWO8, ((word >> 16) & 0xFF) << 8 | (word & 0xFF)))
    if word == (word & 0xFF) * 0x01010101:
        candidates.append((FPC_REPBYTE, word & 0xFF))
    candidates.append((FPC_RAW, word))
    prefix, field = min(candidates, key=lambda item: (FPC_DATA_BITS[item[0]], item[0]))
    return prefix, FPC_DATA_BITS[prefix], field


def fpc_expand(prefix, field):
    if prefix == FPC_ZERO:
        return 0
    if prefix == FPC_SEXT4:
        return sign_extend(field, 4) & 0xFFFFFFFF
    if prefix == FPC_SEXT8:
        return sign_extend(field, 8) & 0xFFFFFFFF
    if prefix == FPC_SEXT16:
        return sign_extend(field, 16) & 0xFFFFFFFF
    if prefix == FPC_HIGH16:
        return (field & 0xFFFF) << 16
    if prefix == FPC_TWO8:
        low = sign_extend(field & 0xFF, 8) & 0xFFFF
        high = sign_extend(field >> 8, 8) & 0xFFFF
        return high << 16 | low
    if prefix == FPC_REPBYTE:
        return (field & 0xFF) * 0x01010101
    return field & 0xFFFFFFFF


def fpc_needed_size(header):
    total = sum(FPC_DATA_BITS[(header >> (3 * i)) & 7] for i in range(FPC_WORDS))
    return (FPC_HEADER_BITS + total + 7) // 8


def encode_fpc(line):
    header = 0
    data = 0
    position = 0
    for index, word in enumerate(line_elements(line, 4)):
        prefix, bits, field = fpc_classify(word)
        header |= prefix << (3 * index)
        data |= field << position
        position += bits
    size = (FPC_HEADER_BITS + position + 7) // 8
    bits = header | data << FPC_HEADER_BITS
    return bits.to_bytes(size, "little")


def decode_fpc(payload):
    bits = int.from_bytes(payload, "little")
    header = bits & ((1 << FPC_HEADER_BITS) - 1)
    position = FPC_HEADER_BITS
    line = b""
    for index in range(FPC_WORDS):
        prefix = (header >> (3 * index)) & 7
        width = FPC_DATA_BITS[prefix]
        field = (bits >> position) & ((1 << width) - 1)
        position += width
        line += fpc_expand(prefix, field).to_bytes(4, "little")
    return line


# WRITER
def candidates(line, bdi_configs=BDI_CONFIGS):
    """Every built encoding that applies, as (size, id, payload)."""
    assert len(line) == LINE_BYTES
    found = [(64, ENC_RAW, bytes(line))]
    payload = encode_zero(line)
    if payload is not None:
        found.append((0, ENC_ZERO, payload))
    payload = encode_rep(line)
    if payload is not None:
        found.append((8, ENC_REP, payload))
    for enc in range(ENC_B8D1, ENC_B8D1 + bdi_configs):
        payload = encode_bdi(line, *BDI_SHAPES[enc])
        if payload is not None:
            found.append((len(payload), enc, payload))
    payload = encode_fpc(line)
    found.append((len(payload), ENC_FPC, payload))
    return found


def encode(line, bdi_configs=BDI_CONFIGS):
    size, enc, payload = min(candidates(line, bdi_configs), key=lambda item: (item[0], item[1]))
    return enc, size, payload


def to_beats(size, payload):
    assert len(payload) == size
    assert not any(payload[2 * BEAT_BYTES:]), "payload bits past the second beat"
    value = int.from_bytes(payload, "little")
    mask = (1 << BEAT_BITS) - 1
    return [(value >> (BEAT_BITS * i)) & mask for i in range(beat_count(size))]


# READER
def malformed(enc, size, lasts, header=None, bdi_configs=BDI_CONFIGS):
    """Return the number of the first malformed-line rule that holds, else 0."""
    if enc not in built_encodings(bdi_configs):
        return 1
    if len(lasts) != beat_count(size) or not lasts[-1]:
        return 2
    if enc == ENC_FPC:
        if not FPC_SIZE_MIN <= size <= FPC_SIZE_MAX:
            return 3
        # An FPC size of 65 to 70 passes rule 3, but only 64 bytes can arrive. A header that
        # needs more than the two beats carry is taken as malformed under rule 4.
        if fpc_needed_size(header) > min(size, 2 * BEAT_BYTES):
            return 4
    elif size != FIXED_SIZE[enc]:
        return 3
    return 0


def decode(enc, size, beats, lasts, bdi_configs=BDI_CONFIGS):
    """Decode one line as it arrived; beats and lasts hold its one or two beats."""
    if len(beats) not in (1, 2) or len(beats) != len(lasts):
        raise ValueError("a line has one or two beats")
    if len(beats) == 1 and not lasts[0]:
        raise ValueError("a line of one beat ends with last high")
    if len(beats) == 2 and lasts[0]:
        raise ValueError("a line ends at its first beat when that beat has last high")

    bits = 0
    for index, beat in enumerate(beats):
        bits |= (beat & ((1 << BEAT_BITS) - 1)) << (BEAT_BITS * index)
    header = bits & ((1 << FPC_HEADER_BITS) - 1)
    if malformed(enc, size, lasts, header, bdi_configs):
        return bytes(LINE_BYTES), True

    payload = (bits & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
    if enc == ENC_RAW:
        return payload, False
    if enc == ENC_ZERO:
        return bytes(LINE_BYTES), False
    if enc == ENC_REP:
        return payload * 8, False
    if enc == ENC_FPC:
        return decode_fpc(payload), False
    return decode_bdi(payload, *BDI_SHAPES[enc]), False


def split_lines(beats):
    """Cut a stream of (beat, last) into lines: a line ends at last or at its second beat."""
    lines = []
    current = []
    for beat, last in beats:
        current.append((beat, last))
        if last or len(current) == 2:
            lines.append(current)
            current = []
    return lines, current


if __name__ == "__main__":
    import sys

    text = sys.argv[1] if len(sys.argv) > 1 else "00" * LINE_BYTES
    enc, size, payload = encode(bytes.fromhex(text))
    print(f"enc {enc} ({ENC_NAMES[enc]}) size {size}")
    for index, beat in enumerate(to_beats(size, payload)):
        print(f"beat {index} {beat:064x}")
