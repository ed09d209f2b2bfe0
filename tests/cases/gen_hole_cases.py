#!/usr/bin/env python3
"""Write the resend-hole cases of both levels into tests/cases/eco/ (fixed seeds, deterministic)."""

import argparse
import json
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from gen_cases import (PACING, PARTNER_DELAY, Sender, depth_update, event_clock,  # noqa: E402
                       feed_pattern, play, price, random_text, segment, synced_setup, write_case)
from model import encode  # noqa: E402
from model.deflate import BLOCK_SETUP, inflate_message  # noqa: E402
from model.driver import random_names  # noqa: E402
from model.encode import SYNC_TAIL, ServerDeflater, TokenDeflater, frame  # noqa: E402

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


# Top: marks on both connections of book 0

MARK_BURST_BEATS = 3
PING_AFTER_MARK = 60


def token_bit(tokens, index):
    """Bit offset in a fixed block's payload of the first bit of tokens[index]."""
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, tokens[:index])
    return bit_offset(writer) - 7


def fixed_payload(tokens):
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, tokens)
    return encode.sync_flush(writer)


class MarkedSender(Sender):
    """A connection of the top whose compressed messages are single fixed blocks written from
    token lists, so that a mark can go on the beat that holds a chosen token. Copies reach only
    into their own message, so a message's bytes are the same on either connection."""

    def pieces(self, tokens, mark=None, hole=SHORT_HOLE, burst=MARK_BURST_BEATS):
        """Cut one message as Sender.send does: its first two beats, then the rest paced to the
        decoder after the table set-up. mark is the index of a token, or "last" for the frame's
        last beat. The marked beat comes right after burst beats sent back to back, and the beat
        after it waits hole cycles. Returns the pieces (bytes, gap, beat gap, marked) and the
        message's text."""
        payload = fixed_payload(tokens)
        text = encode.expand(tokens)
        data = frame(payload, rsv1=1)
        result = inflate_message(payload + SYNC_TAIL, len(self.history), self.history)
        if sum(1 for b in result.blocks if b) != 1 or bytes(result.output) != text:
            raise RuntimeError("a marked message must decode to its text in one block")
        decode = result.cycles() - BLOCK_SETUP
        rest_beats = max(1, (len(data) - 16 + BEAT_BYTES - 1) // BEAT_BYTES)
        beat_gap = max(0, math.ceil(PACING * decode / rest_beats) - 1)
        if mark is None:
            return [(data[:16], 0, 0, 0), (data[16:], BLOCK_SETUP, beat_gap, 0)], text

        if mark == "last":
            marked = (len(data) - 1) // BEAT_BYTES * BEAT_BYTES
        else:
            header = len(data) - len(payload)
            marked = (header + token_bit(tokens, mark) // 8) // BEAT_BYTES * BEAT_BYTES
            if marked + 2 * BEAT_BYTES > len(data):
                raise ValueError("mark at token %d falls on the frame's last beats" % mark)
        start = marked - burst * BEAT_BYTES
        if start < 2 * 16:
            raise ValueError("mark at token %s falls in the frame's first beats" % mark)
        pieces = [(data[:16], 0, 0, 0), (data[16:start], BLOCK_SETUP, beat_gap, 0),
                  (data[start:marked], beat_gap, 0, 0),
                  (data[marked:marked + BEAT_BYTES], 0 if burst else beat_gap, 0, 1),
                  (data[marked + BEAT_BYTES:], hole, beat_gap, 0)]
        return [piece for piece in pieces if piece[0]], text

    def schedule(self, time, pieces):
        """Offer cycle of the first beat of each piece when the first is sent at time."""
        first = max(time, self.free)
        starts = []
        last = first - 1
        for number, (piece, gap, between, _) in enumerate(pieces):
            if number == 0:
                gap = 0
            starts.append(last + 1 + gap)
            last += 1 + gap + ((len(piece) + 7) // BEAT_BYTES - 1) * (1 + between)
        return starts, last

    def mark_delay(self, tokens, **options):
        """Cycles from a message's first beat to its marked beat."""
        pieces, _ = self.pieces(tokens, **options)
        starts, _ = self.schedule(0, pieces)
        return next(start for start, piece in zip(starts, pieces) if piece[3]) - starts[0]

    def send_tokens(self, time, tokens, **options):
        """Send one message at time or later; returns the offer cycle of its marked beat."""
        pieces, text = self.pieces(tokens, **options)
        starts, last = self.schedule(time, pieces)
        for number, (piece, gap, between, hole) in enumerate(pieces):
            if number == 0:
                gap = starts[0] - self.free
            self.segments.append(segment(piece, gap=gap, new=not self.segments and number == 0,
                                         hole=hole, beat_gap=between))
        self.history += text
        self.free = last + 1
        self.decoded = last + gen_cases.TRAILER_MARGIN
        marked = [start for start, piece in zip(starts, pieces) if piece[3]]
        return marked[0] if marked else None


def marked_update(rng, name, first_id, last_id, literal_levels=20, repeats=0, short_copies=30):
    """A depth update as tokens: the head and literal_levels levels as literals, then the levels
    repeated in copies of up to 258 bytes, short_copies copies of one level each, and the asks
    as literals. Returns the tokens and the index of the first literal level, of the first long
    copy and of the first short copy."""
    symbol = name.split("@")[0].upper()
    head = (b'{"stream":"%s","data":{"e":"depthUpdate","E":%d,"s":"%s","U":%d,"u":%d,"b":['
            % (name.encode(), event_clock(rng), symbol.encode(), first_id, last_id))
    tokens = list(head)
    text = bytearray(head)
    places = {"literals": len(tokens)}
    levels = []
    for _ in range(literal_levels):
        item = b'["%s","%s"],' % (price(rng, 612.0).encode(),
                                  ("%.3f" % rng.uniform(0, 50)).encode())
        levels.append((len(text), item))
        tokens += list(item)
        text += item
    block = len(text) - len(head)
    places["long"] = len(tokens)
    tokens += gen_cases.copies(repeats * block, block)
    text += text[-block:] * repeats
    places["short"] = len(tokens)
    for _ in range(short_copies):
        start, item = rng.choice(levels)
        tokens.append((len(item), len(text) - start))
        text += item
    tail = b'["%s","1.000"]],"a":[["%s","2.000"]]}}' % (price(rng, 611.0).encode(),
                                                        price(rng, 613.0).encode())
    tokens += list(tail)
    text += tail
    assert encode.expand(tokens) == bytes(text)
    json.loads(bytes(text))
    return tokens, places


def book_holes():
    """Book 0's connections 0 and 1 carry the same updates PARTNER_DELAY apart, each compressed
    as one fixed block, with marks in different places on each connection: in literals, in
    long and in short copies and on a message's last beat. Twice a mark on each connection
    comes two cycles after the other's, so that both partitions of the book stop together.
    Book 1 carries unmarked updates meanwhile."""
    rng = random.Random(215)
    names = random_names(rng, 5)
    names = {0: names[:2], 1: names[2:]}
    first, second = names[0]
    host, snapshots = synced_setup(names, {0: 1000, 1: 2000})
    host.append({"op": "start"})
    senders = [MarkedSender(), MarkedSender(), Sender(), Sender()]
    book = senders[:2]

    def after_both():
        return max(sender.free for sender in book) + PARTNER_DELAY

    # one update, marked in its literals on connection 0 and in its long copies on connection 1
    applied = {name: snapshots[(0, name)] for name in names[0]}
    tokens, places = marked_update(rng, first, applied[first] + 1, applied[first] + 5, repeats=3)
    book[0].send_tokens(200, tokens, mark=places["literals"] + 300, hole=150)
    book[1].send_tokens(200 + PARTNER_DELAY, tokens, mark=places["long"] + 3, hole=200)
    applied[first] += 5

    # one update of each instrument at once, marked two cycles apart: on connection 0 in its
    # short copies, on connection 1 in its literals. The partner copies follow on the other
    # connection, one marked with the decoder waiting for the marked beat's bits.
    first_tokens, places = marked_update(rng, first, applied[first] + 1, applied[first] + 3)
    first_mark = places["short"] + 12
    second_tokens, places = marked_update(rng, second, applied[second] + 1, applied[second] + 4,
                                          literal_levels=24)
    second_mark = places["literals"] + 400
    at = book[0].send_tokens(after_both(), first_tokens, mark=first_mark, hole=120)
    delay = book[1].mark_delay(second_tokens, mark=second_mark, hole=100)
    book[1].send_tokens(at + 2 - delay, second_tokens, mark=second_mark, hole=100)
    time = after_both()
    book[1].send_tokens(time, first_tokens)
    book[0].send_tokens(time, second_tokens, mark=second_mark + 90, burst=0)
    applied[first] += 3
    applied[second] += 4

    # a gap parked from connection 0, then filled from connection 1, both marked in their
    # literals, and the partner copies of both
    last = applied[first]
    gap_tokens, places = marked_update(rng, first, last + 3, last + 6)
    gap_mark = places["literals"] + 200
    fill_tokens, places = marked_update(rng, first, last + 1, last + 2, literal_levels=16)
    fill_mark = places["literals"] + 150
    time = after_both()
    book[0].send_tokens(time, gap_tokens, mark=gap_mark)
    book[1].send_tokens(time + PARTNER_DELAY, fill_tokens, mark=fill_mark)
    time = after_both()
    book[1].send_tokens(time, gap_tokens)
    book[0].send_tokens(time + PARTNER_DELAY, fill_tokens)
    applied[first] += 6

    # the last beat of a compressed message marked on each connection, two cycles apart, and
    # a ping after each that ends the stop
    second_tokens, _ = marked_update(rng, second, applied[second] + 1, applied[second] + 2,
                                     short_copies=10)
    first_tokens, _ = marked_update(rng, first, applied[first] + 1, applied[first] + 1,
                                    literal_levels=12, short_copies=8)
    at = book[0].send_tokens(after_both(), first_tokens, mark="last")
    delay = book[1].mark_delay(second_tokens, mark="last")
    book[1].send_tokens(at + 2 - delay, second_tokens, mark="last")
    for sender in book:
        sender.control(sender.free + PING_AFTER_MARK, b"%d" % event_clock(rng))
    time = after_both()
    book[0].send_tokens(time, second_tokens)
    book[1].send_tokens(time, first_tokens)

    # book 1 all along
    end = max(sender.free for sender in book)
    plan = []
    for index, name in enumerate(names[1]):
        feed_pattern(rng, plan, name, (2, 3), snapshots[(1, name)], 150 + 577 * index, end)
    play(senders, plan)

    end = max(sender.free for sender in senders)
    host += [{"op": "at", "time": end + 4000}, {"op": "counters"}]
    return {"streams": [sender.segments for sender in senders], "host": host}


RUNS = {"holes": holes, "holes_workload": holes_workload}
TOP_RUNS = {"book_holes": book_holes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    for level, runs in (("inflate", RUNS), ("feed_merger", TOP_RUNS)):
        for name, build in runs.items():
            if not arguments.runs or name in arguments.runs:
                case = build()
                case["generator"] = "tests/cases/gen_hole_cases.py"
                write_case(level, name, case, arguments.out)


if __name__ == "__main__":
    main()
