#!/usr/bin/env python3
"""Write the partition's resend-hole cases into tests/cases/eco/ (fixed seeds, deterministic)."""

import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from gen_cases import depth_update, random_text, segment, write_case  # noqa: E402
from model import encode  # noqa: E402
from model.encode import ServerDeflater, TokenDeflater, frame  # noqa: E402

CASES = HERE / "eco"
BEAT_BYTES = 8

# Idle cycles before a marked beat that must find the partition drained, and the hole after a
# mark that the bench's CODES samples can see
DRAIN_CYCLES = 1000
SHORT_HOLE = 120
LONG_HOLE = 300


def marked_segments(data, marks, rng, new=1, sizes=(40, 600), pauses=None):
    """Cut one connection's bytes into segments so that each mark gets a beat of its own.

    marks maps a byte offset to (gap before the marked beat, gap after it). The marked beat holds
    the eight bytes from that offset, and the next beat starts a segment with the gap after.
    pauses maps a byte offset to the gap before the segment that starts there.
    """
    pauses = pauses or {}
    offsets = sorted(marks)
    for first, second in zip(offsets, offsets[1:]):
        if second - first < 2 * BEAT_BYTES:
            raise ValueError("marks at %d and %d would fall on consecutive beats" % (first, second))
    segments = []
    offset = 0
    pending_gap = 0
    while offset < len(data):
        if offset in marks:
            before, after = marks[offset]
            segments.append(segment(data[offset:offset + BEAT_BYTES], gap=before, hole=1))
            pending_gap = after
            offset += BEAT_BYTES
            continue
        cuts = [cut for cut in offsets + list(pauses) if cut > offset]
        size = min([rng.randint(*sizes)] + [cut - offset for cut in cuts])
        segments.append(segment(data[offset:offset + size], gap=pauses.get(offset, pending_gap)))
        pending_gap = 0
        offset += size
    if new:
        segments[0]["new"] = 1
    return segments


def bit_offset(writer):
    return 8 * len(writer.out) + writer.count


class Connection:
    """Frames of one connection, with the stream offsets that the marks need."""

    def __init__(self):
        self.stream = bytearray()
        self.marks = {}
        self.pauses = {}

    def add(self, payload, **frame_options):
        """Append a frame and return the stream offset of its payload's first byte."""
        data = frame(payload, **frame_options)
        start = len(self.stream) + len(data) - len(payload)
        self.stream += data
        return start

    def mark(self, offset, before=0, after=SHORT_HOLE):
        self.marks[offset] = (before, after)

    def segments(self, rng):
        return marked_segments(bytes(self.stream), self.marks, rng, pauses=self.pauses)


def holes():
    rng = random.Random(201)
    first = Connection()
    sender = TokenDeflater()

    # a mark on the connection's first beat, with tuser[0]
    first.mark(0, after=SHORT_HOLE)
    seed = depth_update(rng, "ethusdt@depth", 800, 802, 1700000010000, levels=8)
    first.add(sender.message([("fixed", seed)]), rsv1=1)

    # in a stored block, with the decoder close behind the ingress
    text = random_text(rng, 700)
    start = first.add(sender.message([("stored", text)]), rsv1=1)
    first.mark(start + 300)

    # during literals of a fixed block
    text = random_text(rng, 900)
    start = first.add(sender.message([("fixed", list(text))]), rsv1=1)
    first.mark(start + 600)

    # during long copies, which keep the copy engine busy and the token queue full
    tokens = list(b"0123456789") + [(258, rng.choice([10, 300, 777, 1500, 2000])) for _ in range(60)]
    start = first.add(sender.message([("fixed", tokens)]), rsv1=1)
    first.mark(start + 100)

    # while the table builder works: after a drain, the header and three beats after it come at
    # once, and the marked beat 200 cycles later, when the code lengths have been read
    first.pauses[len(first.stream)] = DRAIN_CYCLES
    text = random_text(rng, 400)
    writer = encode.BitWriter()
    tokens = encode.tokenize(text, bytes(sender.history))
    encode.write_dynamic_block(writer, tokens)
    sender.history += encode.expand(tokens, bytes(sender.history))
    payload = encode.sync_flush(writer)
    start = first.add(payload, rsv1=1)
    header_bytes = dynamic_header_bytes(tokens)
    first.mark(start + header_bytes + 3 * BEAT_BYTES, before=200)

    # at the end of a block: after a drain, the mark on the beat that makes the end-of-block
    # code the loop's next code, so that the stop holds the loop there
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, list(random_text(rng, 300)))
    end_of_block = bit_offset(writer) - 7
    encode.write_fixed_block(writer, list(random_text(rng, 200)))
    start = first.add(encode.sync_flush(writer), rsv1=1)
    first.mark(start + (end_of_block + 20 + 7) // 8, before=DRAIN_CYCLES, after=LONG_HOLE)

    # on the last beat of a compressed message, after a drain
    server = ServerDeflater()
    first.add(server.message(depth_update(rng, "ethusdt@depth", 803, 805, 1700000010001)), rsv1=1)
    message = depth_update(rng, "ethusdt@depth", 806, 809, 1700000010002, levels=12)
    first.add(server.message(message), rsv1=1)
    first.mark(len(first.stream) - BEAT_BYTES, before=DRAIN_CYCLES, after=LONG_HOLE)

    # on the last beat of an uncompressed message
    first.add(depth_update(rng, "ethusdt@depth", 810, 811, 1700000010003))
    first.mark(len(first.stream) - BEAT_BYTES)

    # zlib's own messages with marks behind one another, some with long holes for the reset
    for index in range(6):
        message = depth_update(rng, "ethusdt@depth", 812 + 2 * index, 813 + 2 * index,
                               1700000010004 + index, levels=20)
        start = first.add(server.message(message), rsv1=1)
        first.mark(start + 40, after=LONG_HOLE if index % 2 else SHORT_HOLE)

    # a message left open, cut by a new connection whose first beat is marked
    message = depth_update(rng, "ethusdt@depth", 830, 839, 1700000010020, levels=30)
    payload = server.message(message)
    start = first.add(payload, rsv1=1)
    first.stream = first.stream[:start + len(payload) // 2]
    segments = first.segments(rng)

    second = Connection()
    server = ServerDeflater()
    second.mark(0, after=SHORT_HOLE)
    for index in range(3):
        message = depth_update(rng, "ethusdt@depth", 840 + index, 840 + index,
                               1700000010030 + index, levels=6)
        start = second.add(server.message(message), rsv1=1)
        second.mark(start + 16, after=LONG_HOLE)
    segments += second.segments(rng)
    return {"segments": segments}


def dynamic_header_bytes(tokens):
    """Bytes of a dynamic block's header, up to its first code, for these tokens."""
    header = encode.BitWriter()
    encode.write_dynamic_block(header, tokens)
    whole = bit_offset(header)
    body = encode.BitWriter()
    literal_lengths, distance_lengths = encode.block_code_lengths(tokens)
    encode._write_tokens(body, tokens, literal_lengths, distance_lengths)
    return (whole - bit_offset(body)) // 8


def holes_workload():
    """The workload_codes stream with marks: one on its first beat, and in the long block some
    with the next beat at once, while the ingress waits on the decoder, and some with holes."""
    segments = gen_cases.inflate_workload_codes()["segments"]
    rng = random.Random(202)
    beats = [(index, offset) for index, item in enumerate(segments)
             for offset in range(0, len(item["data"]) // 2, BEAT_BYTES)]
    marks = {(0, 0): (0, SHORT_HOLE)}
    for number in range(1, 14):
        beat = beats[len(beats) // 6 + (len(beats) - len(beats) // 6) * number // 14]
        marks[beat] = (0, 0 if number % 2 else rng.randint(60, 250))
    return {"segments": split_marked(segments, marks)}


def split_marked(segments, marks):
    """Mark beats of existing segments, given as (segment, byte offset): each marked beat becomes
    a segment of its own, so every beat keeps its bytes."""
    result = []
    for index, item in enumerate(segments):
        data = bytes.fromhex(item["data"])
        cuts = sorted(offset for (number, offset), _ in marks.items() if number == index)
        offset = 0
        gap = item.get("gap", 0)
        first = True
        for cut in cuts:
            if cut > offset:
                result.append(segment(data[offset:cut], gap=gap, new=item.get("new", 0) and first))
                first = False
                gap = 0
            before, after = marks[(index, cut)]
            result.append(segment(data[cut:cut + BEAT_BYTES], gap=before or gap, hole=1,
                                  new=item.get("new", 0) and first))
            first = False
            gap = after
            offset = cut + BEAT_BYTES
        if offset < len(data):
            result.append(segment(data[offset:], gap=gap, new=item.get("new", 0) and first))
    return result


RUNS = {"holes": holes, "holes_workload": holes_workload}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    for name, build in RUNS.items():
        if not arguments.runs or name in arguments.runs:
            case = build()
            case["generator"] = "tests/cases/gen_hole_cases.py"
            write_case("inflate", name, case, arguments.out)


if __name__ == "__main__":
    main()
