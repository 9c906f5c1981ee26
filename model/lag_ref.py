#!/usr/bin/env python3
# ===========================================================================
# lag_ref.py - reference model of the aggregation engine
# ===========================================================================

import argparse
import random
import sys

TABLE_SIZE = 512
MAX_FRAME = 1536
SEQ_SPACE = 4096

KIND_PLAIN = 0
KIND_COMPRESSED = 1
KIND_INSTALL = 2
KIND_IDLE = 3
KIND_DROPPED = 3

STACKED_TYPES = (0x8100, 0x88A8, 0x9100)


# ===========================================================================
# Checks
# ===========================================================================

def crc9(data):
    """Table index of 16 hash bytes, polynomial x^9 + x^4 + 1."""
    register = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((register >> 8) & 1) ^ ((byte >> bit) & 1)
            register = (register << 1) & 0x1FF
            if feedback:
                register ^= 0x011
    return register


def crc7(bits, count):
    """CRC-7, polynomial x^7 + x^3 + 1, over count bits taken from the top."""
    register = 0
    for position in range(count - 1, -1, -1):
        feedback = ((register >> 6) & 1) ^ ((bits >> position) & 1)
        register = (register << 1) & 0x7F
        if feedback:
            register ^= 0x09
    return register


def header_word(seq, first, last, kind, restart, length):
    upper = ((seq % SEQ_SPACE) << 13) | (first << 12) | (last << 11) | (kind << 9) | (restart << 8) | length
    return (upper << 7) | crc7(upper, 25)


def header_fields(word):
    return {
        "seq": (word >> 20) & 0xFFF,
        "first": (word >> 19) & 1,
        "last": (word >> 18) & 1,
        "kind": (word >> 16) & 3,
        "restart": (word >> 15) & 1,
        "length": (word >> 7) & 0xFF,
        "check": word & 0x7F,
    }


def header_accepted(word):
    fields = header_fields(word)
    if crc7(word >> 7, 25) != fields["check"]:
        return False
    if fields["kind"] == KIND_IDLE:
        return fields["length"] == 0
    return 1 <= fields["length"] <= 128


def later(number, expected):
    return 1 <= (number - expected) % SEQ_SPACE <= 2047


# ===========================================================================
# Headers and contexts
# ===========================================================================

def eligible(frame):
    if len(frame) < 18:
        return False
    if frame[12] != 0x81 or frame[13] != 0x00:
        return False
    return (frame[16] << 8 | frame[17]) not in STACKED_TYPES


def hash_bytes(frame):
    return bytes(frame[0:12]) + bytes([frame[14] & 0x0F, frame[15]]) + bytes(frame[16:18])


def header_key(frame):
    """DA, SA, VID and EtherType, the fields that an entry holds."""
    return (bytes(frame[0:6]), bytes(frame[6:12]), (frame[14] & 0x0F) << 8 | frame[15], frame[16] << 8 | frame[17])


def context_id(pcp_dei, generation, index):
    return (pcp_dei << 12) | (generation << 9) | index


class Compressor:
    """Transmit context table and frame encoding."""

    def __init__(self):
        self.valid = [False] * TABLE_SIZE
        self.generation = [0] * TABLE_SIZE
        self.key = [None] * TABLE_SIZE

    def refresh(self, index):
        self.valid[index] = False

    def encode(self, frame):
        """(kind, context ID, carried bytes), or None for a discarded frame."""
        frame = bytes(frame)
        if len(frame) > MAX_FRAME or len(frame) == 0:
            return None
        if not eligible(frame):
            return KIND_PLAIN, None, frame
        index = crc9(hash_bytes(frame))
        key = header_key(frame)
        pcp_dei = frame[14] >> 4
        if self.valid[index] and self.key[index] == key:
            ident = context_id(pcp_dei, self.generation[index], index)
            return KIND_COMPRESSED, ident, ident.to_bytes(2, "big") + frame[18:]
        self.valid[index] = True
        self.generation[index] = (self.generation[index] + 1) % 8
        self.key[index] = key
        ident = context_id(pcp_dei, self.generation[index], index)
        return KIND_INSTALL, ident, ident.to_bytes(2, "big") + frame


class Restorer:
    """Receive context table and frame reassembly."""

    def __init__(self):
        self.valid = [False] * TABLE_SIZE
        self.entry = [None] * TABLE_SIZE
        self.open = None
        self.frames = []
        self.context_misses = 0

    def restart(self):
        self.valid = [False] * TABLE_SIZE
        self.close()

    def close(self):
        if self.open is not None:
            self.frames.append(("cut", bytes(self.open["data"])))
            self.open = None

    def skip(self):
        self.close()

    def segment(self, first, last, kind, payload):
        if first:
            self.close()
            self.open = {"kind": kind, "data": bytearray()}
        elif self.open is None:
            return
        self.open["data"] += payload
        if last:
            self.finish()

    def finish(self):
        kind, data = self.open["kind"], bytes(self.open["data"])
        self.open = None
        if kind == KIND_PLAIN:
            self.frames.append(("frame", data))
            return
        ident = data[0] << 8 | data[1]
        pcp_dei, generation, index = ident >> 12, (ident >> 9) & 7, ident & 0x1FF
        if kind == KIND_INSTALL:
            frame = data[2:]
            self.valid[index] = True
            self.entry[index] = (generation, header_key(frame))
            self.frames.append(("frame", frame))
            return
        if not self.valid[index] or self.entry[index][0] != generation:
            self.context_misses += 1
            return
        da, sa, vid, ethertype = self.entry[index][1]
        tci = (pcp_dei << 12) | vid
        header = da + sa + bytes([0x81, 0x00, tci >> 8, tci & 0xFF, ethertype >> 8, ethertype & 0xFF])
        self.frames.append(("frame", header + data[2:]))


# ===========================================================================
# Segments
# ===========================================================================

def effective_code(code, weight=255, override=None):
    if override is not None:
        code = override
    return (code * (weight + 1)) >> 8


def segment_size(code):
    return 8 * max(2, (code + 1) // 16)


def cut(carried, kind, sizes):
    """Segments (first, last, kind, payload) of one frame, with sizes yielding S(C) per segment."""
    segments = []
    offset = 0
    while offset < len(carried):
        size = next(sizes)
        payload = carried[offset:offset + size]
        segments.append((offset == 0, offset + size >= len(carried), kind, payload))
        offset += size
    return segments


def payload_words(payload):
    padded = bytes(payload) + bytes(-len(payload) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def segment_words(seq, segment, restart=0):
    first, last, kind, payload = segment
    return [header_word(seq, int(first), int(last), kind, restart, len(payload))] + payload_words(payload)


def loopback(frames, codes, seed=0):
    """Frames through a compressor, segments dealt to carriers, an in-order receiver."""
    compressor = Compressor()
    restorer = Restorer()
    pick = random.Random(seed)
    seq = 0
    for frame in frames:
        encoded = compressor.encode(frame)
        if encoded is None:
            continue
        kind, _, carried = encoded

        def sizes():
            while True:
                yield segment_size(codes[pick.randrange(len(codes))])

        for segment in cut(carried, kind, sizes()):
            words = segment_words(seq, segment)
            fields = header_fields(words[0])
            assert header_accepted(words[0])
            data = b"".join(word.to_bytes(4, "little") for word in words[1:])[:fields["length"]]
            restorer.segment(fields["first"], fields["last"], fields["kind"], data)
            seq += 1
    return restorer.frames


# ===========================================================================
# Test frames
# ===========================================================================

def mac(value):
    return value.to_bytes(6, "big")


def tagged(da, sa, pcp_dei, vid, ethertype, length, pick):
    header = mac(da) + mac(sa) + bytes([0x81, 0x00, (pcp_dei << 4) | (vid >> 8), vid & 0xFF])
    header += ethertype.to_bytes(2, "big")
    return header + bytes(pick.randrange(256) for _ in range(length - 18))


def untagged(da, sa, ethertype, length, pick):
    header = mac(da) + mac(sa) + ethertype.to_bytes(2, "big")
    return (header + bytes(pick.randrange(256) for _ in range(max(0, length - 14))))[:length]


def colliding_flows(pick, count):
    """Tagged headers that share one table index."""
    seen = {}
    while True:
        flow = (0x02AA00000000 | pick.randrange(1 << 24), 0x02BB00000000 | pick.randrange(1 << 24), pick.randrange(4096), 0x0800)
        frame = tagged(flow[0], flow[1], 0, flow[2], flow[3], 18, pick)
        index = crc9(hash_bytes(frame))
        seen.setdefault(index, []).append(flow)
        if len(seen[index]) == count:
            return seen[index]


def vector_frames(seed):
    pick = random.Random(seed)
    flows = [(0x020000000100 + n, 0x020000000200 + n, pick.randrange(1, 4095), 0x0800 if n % 3 else 0x86DD)
             for n in range(6)]
    flows += colliding_flows(pick, 2)
    sizes = [64, 65, 81, 128, 129, 256, 511, 1000, 1500, 1518, 1522]
    frames = []

    def flow_frame(flow, length):
        da, sa, vid, ethertype = flow
        frames.append(tagged(da, sa, pick.randrange(16), vid, ethertype, length, pick))

    for number in range(28):
        flow_frame(flows[number % len(flows)], sizes[number % len(sizes)] if number < 22 else pick.randrange(64, 1523))
    for number in range(6):
        flow_frame(flows[6 + number % 2], 64 + 17 * number)
    frames.append(untagged(0x0A0000000001, 0x0A0000000002, 0x0800, 64, pick))
    frames.append(untagged(0x0A0000000001, 0x0A0000000002, 0x88F7, 1522, pick))
    for inner in STACKED_TYPES:
        frames.append(tagged(0x0B0000000001, 0x0B0000000002, 5, 100, inner, 96, pick))
    frames.append(untagged(0x0C0000000001, 0x0C0000000002, 0x88A8, 200, pick))
    for length in (1, 7, 17, 18, 40):
        frames.append(tagged(0x0D0000000001, 0x0D0000000002, 3, 7, 0x0800, max(length, 18), pick)[:length])
    frames.append(untagged(0x0E0000000001, 0x0E0000000002, 0x0800, 1536, pick))
    frames.append(untagged(0x0E0000000001, 0x0E0000000002, 0x0800, 1537, pick))
    for number in range(4):
        flow_frame(flows[number], 64)
    return frames


# ===========================================================================
# Vector files
# ===========================================================================

def words64(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def write_checks(path, command, count, seed):
    pick = random.Random(seed)
    lines = [f"// {command}"]
    singles = [bytes(15) + bytes([1]), bytes([0x80]) + bytes(15), bytes(16), bytes([0xFF] * 16)]
    for number in range(count):
        data = singles[number] if number < len(singles) else bytes(pick.randrange(256) for _ in range(16))
        word = header_word(pick.randrange(4096), pick.randrange(2), pick.randrange(2), pick.randrange(4),
                           pick.randrange(2), pick.randrange(256))
        value = (int.from_bytes(data, "big") << 48) | (crc9(data) << 32) | word
        lines.append(f"{value:044x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_frames(path, command, seed):
    """Per frame: a record word, an ID word, the input, the carried bytes and the code-255 headers."""
    compressor = Compressor()
    restorer = Restorer()
    lines = [f"// {command}"]
    seq = 0
    frames = vector_frames(seed)
    for frame in frames:
        encoded = compressor.encode(frame)
        kind, ident, carried = encoded if encoded else (KIND_DROPPED, 0, b"")
        segments = cut(carried, kind, iter(lambda: 128, None)) if encoded else []
        lines.append(f"f1{kind:02x}{len(frame):04x}{len(carried):04x}{len(segments):02x}00")
        lines.append(f"{ident or 0:04x}{0:012x}")
        lines += [f"{word:016x}" for word in words64(frame)]
        lines += [f"{word:016x}" for word in words64(carried)]
        for segment in segments:
            words = segment_words(seq, segment)
            lines.append(f"{0:08x}{words[0]:08x}")
            restorer.segment(*segment[:3], segment[3])
            seq += 1
    lines.append(f"f2{len(frames):014x}")
    expected = [frame for frame in frames if len(frame) <= MAX_FRAME]
    if [data for what, data in restorer.frames] != expected:
        raise SystemExit("lag_ref: the frame vectors do not survive the loopback")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===========================================================================
# Self-test
# ===========================================================================

def selftest():
    passed = failed = 0

    def check(name, condition):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}")

    check("crc9 single bit", crc9(bytes(15) + bytes([1])) == 0x011)
    check("crc9 zero", crc9(bytes(16)) == 0)
    check("crc7 single bit", crc7(1, 25) == 0x09)
    word = header_word(4095, 1, 1, KIND_INSTALL, 1, 128)
    check("header fields", header_fields(word) == {"seq": 4095, "first": 1, "last": 1, "kind": 2, "restart": 1,
                                                    "length": 128, "check": word & 0x7F})
    check("header accepted", header_accepted(word))
    check("header bit error", not header_accepted(word ^ (1 << 21)))
    check("idle length", not header_accepted(header_word(5, 0, 0, KIND_IDLE, 0, 4)))
    check("length zero", not header_accepted(header_word(5, 1, 1, KIND_PLAIN, 0, 0)))
    check("segment sizes", [segment_size(code) for code in (0, 16, 32, 47, 64, 128, 200, 255)]
          == [16, 16, 16, 24, 32, 64, 96, 128])
    check("effective code", effective_code(255) == 255 and effective_code(200, 127) == 100
          and effective_code(10, 255, 255) == 255)
    check("later", later(1, 0) and later(2047, 0) and not later(2048, 0) and not later(0, 0) and later(3, 4090))
    frames = vector_frames(1)
    for codes in ([255], [255, 128, 64, 32], [16]):
        out = loopback(frames, codes)
        check(f"loopback {codes}", [data for _, data in out] == [f for f in frames if len(f) <= MAX_FRAME])
    compressor = Compressor()
    first = compressor.encode(frames[0])
    second = compressor.encode(frames[0])
    check("install then hit", first[0] == KIND_INSTALL and second[0] == KIND_COMPRESSED and len(second[2]) == len(frames[0]) - 16)
    compressor.refresh(first[1] & 0x1FF)
    third = compressor.encode(frames[0])
    check("refresh reinstalls", third[0] == KIND_INSTALL and (third[1] >> 9) & 7 == 2)
    restorer = Restorer()
    restorer.segment(1, 1, KIND_COMPRESSED, second[2])
    check("context miss", restorer.context_misses == 1 and not restorer.frames)
    restorer.segment(1, 0, KIND_PLAIN, frames[0][:32])
    restorer.skip()
    check("cut frame", restorer.frames == [("cut", frames[0][:32])])
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the aggregation engine.")
    commands = parser.add_subparsers(dest="command", required=True)
    checks = commands.add_parser("checks", help="CRC-9 and CRC-7 vectors")
    checks.add_argument("out")
    checks.add_argument("--count", type=int, default=64)
    checks.add_argument("--seed", type=int, default=1)
    frames = commands.add_parser("frames", help="frames with their carried bytes and headers")
    frames.add_argument("out")
    frames.add_argument("--seed", type=int, default=1)
    commands.add_parser("selftest", help="internal checks")
    arguments = parser.parse_args()

    command = "python3 model/lag_ref.py " + " ".join(sys.argv[1:])
    if arguments.command == "checks":
        write_checks(arguments.out, command, arguments.count, arguments.seed)
    elif arguments.command == "frames":
        write_frames(arguments.out, command, arguments.seed)
    else:
        sys.exit(0 if selftest() else 1)


if __name__ == "__main__":
    main()
