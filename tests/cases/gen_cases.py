#!/usr/bin/env python3
"""Write the test cases of both levels into tests/cases/ (fixed seeds, deterministic)."""

import argparse
import json
import math
import random
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import encode  # noqa: E402
from model.driver import PARTITION, find_displacements, random_names, slot_in  # noqa: E402
from model.encode import TokenDeflater, ServerDeflater, frame  # noqa: E402
from model.deflate import (BLOCK_SETUP, DIST_BASE, FIXED_DISTANCE_LENGTHS,  # noqa: E402
                           FIXED_LITERAL_LENGTHS, inflate_message)
from model.hashes import h1, home_row, key, name_tag  # noqa: E402
from model.inflate_model import InflatePartition  # noqa: E402
from model.timing import PARTITION_HOLD_CYCLES  # noqa: E402
from model.merger_run import message_events  # noqa: E402
from model.streams import stream_beats  # noqa: E402

CASES = ROOT / "tests" / "cases"

SYMBOLS = ["btcusdt", "ethusdt", "bnbusdt", "solusdt", "xrpusdt", "adausdt", "dogeusdt",
           "trxusdt", "linkusdt", "maticusdt", "dotusdt", "ltcusdt", "ethbtc", "bnbbtc",
           "solbtc", "arbusdt", "opusdt", "avaxusdt", "atomusdt", "nearusdt"]


# market data

def price(rng, base):
    return "%.8f" % (base * (1 + rng.uniform(-0.002, 0.002)))


def depth_update(rng, stream, first_id, last_id, event_time, levels=3, base=None):
    symbol = stream.split("@")[0].upper()
    base = base if base is not None else rng.choice([0.0024, 1.05, 27.4, 612.0, 3021.5, 67012.0])
    bids = [[price(rng, base), "%.3f" % rng.uniform(0, 50)] for _ in range(rng.randint(0, levels))]
    asks = [[price(rng, base), "%.3f" % rng.uniform(0, 50)] for _ in range(rng.randint(1, levels))]
    body = {"stream": stream,
            "data": {"e": "depthUpdate", "E": event_time, "s": symbol, "U": first_id,
                     "u": last_id, "b": bids, "a": asks}}
    return json.dumps(body, separators=(",", ":")).encode()


def trade(rng, stream, event_time):
    symbol = stream.split("@")[0].upper()
    body = {"stream": stream,
            "data": {"e": "trade", "E": event_time, "s": symbol, "t": rng.randrange(10 ** 9),
                     "p": price(rng, 3021.5), "q": "%.4f" % rng.uniform(0, 5),
                     "T": event_time - 1, "m": rng.choice([True, False])}}
    return json.dumps(body, separators=(",", ":")).encode()


def random_text(rng, size):
    alphabet = b"0123456789.,:[]\"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"
    return bytes(rng.choice(alphabet) for _ in range(size))


# ingress segments

def cut(data, rng, sizes=(64, 1460), gaps=(0, 0), new=0):
    """Cut a byte stream into TCP segments of random sizes and idle gaps."""
    segments = []
    offset = 0
    while offset < len(data):
        size = rng.randint(*sizes)
        segments.append({"gap": rng.randint(*gaps), "data": data[offset:offset + size].hex()})
        offset += size
    if new:
        segments[0]["new"] = 1
    return segments


def segment(data, gap=0, new=0, hole=0, beat_gap=0):
    item = {"gap": gap, "data": bytes(data).hex()}
    if new:
        item["new"] = 1
    if hole:
        item["hole"] = 1
    if beat_gap:
        item["beat_gap"] = beat_gap
    return item


def write_case(level, name, case, root=CASES):
    path = root / level / (name + ".json")
    path.parent.mkdir(parents=True, exist_ok=True)
    case = {"generator": "tests/cases/gen_cases.py", "level": level, "run": name, **case}
    path.write_text(json.dumps(case, indent=1) + "\n")


# dynamic blocks with shaped tables

def shaped_message(history, tokens, **shape):
    """One message of a single dynamic block with given code lengths or HCLEN."""
    writer = encode.BitWriter()
    encode.write_dynamic_block(writer, tokens, **shape)
    history += encode.expand(tokens, bytes(history[-16384:]))
    return frame(encode.sync_flush(writer), rsv1=1)


def shaped_tables(rng):
    history = bytearray()
    seed = random_text(rng, 4200)
    stream = bytearray(frame(TokenDeflater().message([("stored", seed)]), rsv1=1))
    history += seed

    # every distance symbol up to 4096 with a skewed alphabet, so the rare ones get 15-bit codes
    tokens = []
    frequencies = [0] * 30
    for symbol in range(24):
        frequencies[symbol] = 2 ** (23 - symbol)
    for symbol in range(24):
        for _ in range(min(frequencies[symbol], 6)):
            distance = DIST_BASE[symbol] + rng.randrange(2 ** max(0, symbol // 2 - 1))
            tokens.append((rng.randint(3, 12), distance))
            tokens.append(rng.choice(b"abcdef"))
    distance_lengths = encode.huffman_lengths(frequencies, 15)
    assert max(distance_lengths) == 15
    stream += shaped_message(history, tokens, distance_lengths=distance_lengths)

    # the short codes first: twelve 5-bit distance codes, the rest down to 15 bits
    frequencies = [4096] * 12 + [2 ** (11 - i) for i in range(12)] + [0] * 6
    distance_lengths = encode.huffman_lengths(frequencies, 15)
    rng.shuffle(tokens)
    stream += shaped_message(history, tokens, distance_lengths=distance_lengths)

    # a single distance code of one bit, then no distance code at all
    distance_lengths = [0] * 30
    distance_lengths[9] = 1
    tokens = [(rng.randint(3, 40), rng.randint(25, 32)) for _ in range(20)] + list(b"single")
    stream += shaped_message(history, tokens, distance_lengths=distance_lengths)
    text = depth_update(rng, "opusdt@depth", 9100, 9101, 1700000002100)
    stream += shaped_message(history, list(text), distance_lengths=[0] * 30)

    # every HCLEN from the least the lengths need up to 19
    text = depth_update(rng, "opusdt@depth", 9102, 9105, 1700000002101, levels=6)
    for code_count in range(4, 20):
        tokens = encode.tokenize(text, bytes(history))
        try:
            stream += shaped_message(history, tokens, code_count=code_count)
        except AssertionError:
            continue

    # HCLEN 5 to 8: literal lengths drawn only from the first code-length symbols in order
    shapes = {5: {8: 256}, 6: {7: 10, 8: 236}, 7: {7: 10, 8: 234, 9: 4},
              8: {6: 1, 7: 10, 8: 230, 9: 4}}
    for code_count, counts in shapes.items():
        literal_lengths = [0] * 286
        symbols = [256] + list(range(32, 127)) + list(range(0, 32)) + list(range(127, 256))
        for length, count in sorted(counts.items()):
            for _ in range(count):
                literal_lengths[symbols.pop(0)] = length
        usable = [b for b in range(256) if literal_lengths[b]]
        tokens = [rng.choice(usable) for _ in range(60)]
        stream += shaped_message(history, tokens, literal_lengths=literal_lengths,
                                 distance_lengths=[0] * 30, code_count=code_count)
    return cut(bytes(stream), rng, sizes=(100, 900), gaps=(0, 6), new=1)


# hand-written Huffman codes

FIXED_LITERAL_CODES = encode.canonical_codes(FIXED_LITERAL_LENGTHS)
FIXED_DISTANCE_CODES = encode.canonical_codes(FIXED_DISTANCE_LENGTHS)


def fixed_head(writer, text=b""):
    """Header of a fixed block and its literals, without the end-of-block code."""
    writer.bits(0, 1)
    writer.bits(1, 2)
    for byte in text:
        writer.code(FIXED_LITERAL_CODES[byte], FIXED_LITERAL_LENGTHS[byte])


def dynamic_head(writer, literal_lengths, distance_lengths):
    """Header of a dynamic block with the given code lengths, without any code of the block."""
    head = encode.BitWriter()
    encode.write_dynamic_block(head, [], literal_lengths=literal_lengths,
                               distance_lengths=distance_lengths)
    data = head.getvalue()
    for index in range(8 * len(head.out) + head.count - literal_lengths[256]):
        writer.bits(data[index >> 3] >> (index & 7) & 1, 1)


def bad_codes(rng):
    """Connections that each end in a decode error inside a block."""
    segments = []
    garbage = frame(b'{"stream":"xrpusdt@depth","data":{"U":3,"u":4}}')

    def connection(stream):
        segments.extend(cut(bytes(stream), rng, sizes=(16, 400), gaps=(0, 4), new=1))

    # a stored block whose NLEN is not the complement of LEN
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, list(b'{"result":'))
    writer.bits(0, 3)
    writer.align()
    writer.bits(12, 16)
    writer.bits(12, 16)
    connection(frame(writer.getvalue() + b"null,id:77}", rsv1=1) + garbage)

    # codes that no table entry holds: literal/length symbol 286 and distance symbol 30, each
    # after enough literals that a stalled link can fill the token queue first
    text = random_text(rng, 1500)
    writer = encode.BitWriter()
    fixed_head(writer, text)
    writer.code(FIXED_LITERAL_CODES[286], 8)
    connection(frame(writer.getvalue() + b"\x00" * 6, rsv1=1) + garbage)
    writer = encode.BitWriter()
    fixed_head(writer, text)
    writer.code(FIXED_LITERAL_CODES[258], 7)
    writer.code(FIXED_DISTANCE_CODES[30], 5)
    connection(frame(writer.getvalue() + b"\x00" * 6, rsv1=1) + garbage)

    # a distance code outside a single one-bit distance code, and one in a block without any
    frequencies = [0] * 286
    for byte in text:
        frequencies[byte] += 1
    frequencies[256] = frequencies[257] = 1
    literal_lengths = encode.huffman_lengths(frequencies, 15)
    literal_codes = encode.canonical_codes(literal_lengths)
    single = [0] * 30
    single[9] = 1
    for distance_lengths in (single, [0] * 30):
        writer = encode.BitWriter()
        dynamic_head(writer, literal_lengths, distance_lengths)
        for symbol in list(text) + [257]:
            writer.code(literal_codes[symbol], literal_lengths[symbol])
        writer.bits(1, 1)
        connection(frame(writer.getvalue() + b"\x00" * 6, rsv1=1) + garbage)

    # incomplete distance codes other than a single one-bit code
    two = [0] * 30
    two[3] = two[12] = 2
    lone = [0] * 30
    lone[5] = 3
    for distance_lengths in (two, lone):
        writer = encode.BitWriter()
        dynamic_head(writer, literal_lengths, distance_lengths)
        for symbol in list(text) + [256]:
            writer.code(literal_codes[symbol], literal_lengths[symbol])
        connection(frame(encode.sync_flush(writer), rsv1=1) + garbage)
    return segments


def tail_padding(payload, history):
    """Padding bits of the stored block header that ends a payload, or None if the payload does
    not end on such a header."""
    result = inflate_message(payload + encode.SYNC_TAIL, len(history), history)
    if result.error or not result.blocks or result.blocks[-1] != 0:
        return None
    padding = 8 * len(payload) - result.block_starts[-1] - 3
    return padding if 0 <= padding <= 7 else None


def tail_headers(rng):
    """Compressed messages that end on the header of the stored block that the restored tail
    completes, with every padding from 0 to 7 bits, and messages that end elsewhere: a stored
    block with bytes just before the end, empty stored blocks in the middle, a stored block that
    ends in the tail, an empty message, and final blocks. The last one to eight bytes of every
    frame come alone after PARTITION_HOLD_CYCLES, so that the bench times its trailer. Each
    connection cuts its frames at other places."""
    high = bytes(range(0xA0, 0xB0))

    def padded(sender, name, first_id, padding, kinds):
        """A message of the given block kinds whose last block, all literals, gets bytes of 9-bit
        fixed codes until the sync-flush header ends on the wanted padding."""
        text = depth_update(rng, name, first_id, first_id + 1, 1700000009000 + first_id)
        head, rest = text[:len(text) // 2], text[len(text) // 2:-2]
        found = []
        for count in range(len(high)):
            blocks = [(kind, head) for kind in kinds[:-1]]
            blocks.append((kinds[-1], list(rest + b',"x":"' + high[:count] + b'"}}')))
            trial = TokenDeflater()
            trial.history = bytearray(sender.history)
            found.append(tail_padding(trial.message(blocks), bytes(sender.history)))
            if found[-1] == padding:
                return frame(sender.message(blocks), rsv1=1)
        raise ValueError("no message with a padding of %d bits: %s" % (padding, found))

    segments = []
    for connection in range(2):
        sender = TokenDeflater()
        name = ["trxusdt@depth", "linkusdt@depth"][connection]
        base = 81000 + 1000 * connection
        frames = []
        shapes = [["fixed"], ["dynamic", "fixed"], ["stored", "fixed"], ["fixed", "fixed"]]
        for padding in range(8):
            frames.append(padded(sender, name, base + 10 * padding, padding, shapes[padding % 4]))
        frames.append(frame(ServerDeflater().message(b""), rsv1=1))

        # a stored block with bytes just before the end, one to twenty bytes long
        for length in (1, 7, 8, 20):
            text = depth_update(rng, name, base + 100 + length, base + 101 + length,
                                1700000009100)
            blocks = [("fixed", text[:-length]), ("stored", text[-length:])]
            frames.append(frame(sender.message(blocks), rsv1=1))

        # empty stored blocks in the middle of a message, and at its start
        text = depth_update(rng, name, base + 200, base + 201, 1700000009200)
        blocks = [("fixed", text[:30]), ("stored", b""), ("fixed", text[30:])]
        frames.append(frame(sender.message(blocks), rsv1=1))
        text = depth_update(rng, name, base + 202, base + 203, 1700000009201)
        blocks = [("stored", b""), ("dynamic", text[:40]), ("stored", b""), ("stored", b""),
                  ("stored", text[40:])]
        frames.append(frame(sender.message(blocks), rsv1=1))

        # a stored block whose last four bytes are the restored tail, which ends the message as
        # data and not as a header
        text = depth_update(rng, name, base + 204, base + 205, 1700000009202)
        writer = encode.BitWriter()
        encode.write_fixed_block(writer, encode.tokenize(text, bytes(sender.history)))
        encode.write_stored_block(writer, b"ok" + encode.SYNC_TAIL)
        frames.append(frame(writer.getvalue()[:-4], rsv1=1))
        sender.history += text + b"ok" + encode.SYNC_TAIL
        frames.append(frame(depth_update(rng, name, base + 206, base + 207, 1700000009203)))
        frames.append(frame(b"1700000009204", opcode=0x9))
        text = depth_update(rng, name, base + 208, base + 209, 1700000009205)
        frames.append(frame(sender.message([("fixed", text)]), rsv1=1))

        # the connection's last compressed message ends in a final block: a fixed one, and a
        # stored one that is empty and whose header, with BFINAL set, ends on the tail
        text = depth_update(rng, name, base + 300, base + 301, 1700000009300)
        writer = encode.BitWriter()
        if connection == 0:
            encode.write_fixed_block(writer, list(text), last=1)
        else:
            encode.write_fixed_block(writer, list(text))
            writer.bits(1, 1)
            writer.bits(0, 2)
            writer.align()
        frames.append(frame(writer.getvalue(), rsv1=1))
        frames.append(frame(depth_update(rng, name, base + 302, base + 303, 1700000009301)))

        sizes = [(1, 24), (200, 1460)][connection]
        first = len(segments)
        for data in frames:
            last = rng.randint(1, min(8, len(data)))
            segments += cut(data[:-last], rng, sizes=sizes, gaps=(0, 6))
            segments.append(segment(data[-last:], gap=PARTITION_HOLD_CYCLES))
        segments[first]["new"] = 1
    return segments

# inflate runs

def inflate_workload_codes():
    rng = random.Random(101)
    sender = ServerDeflater(level=9, strategy=zlib.Z_HUFFMAN_ONLY)
    stream = bytearray()
    event_time = 1700000000000
    for index in range(4):
        message = depth_update(rng, "btcusdt@depth", 157 + 4 * index, 160 + 4 * index,
                               event_time + index, levels=3)
        stream += frame(sender.message(message), rsv1=1)
    # One long dynamic block of literals keeps the decoder on one code per cycle.
    body = {"stream": "ethusdt@depth@100ms",
            "data": {"e": "depthUpdate", "E": event_time + 9, "s": "ETHUSDT", "U": 900001,
                     "u": 900400, "b": [[price(rng, 3021.5), "%.4f" % rng.uniform(0, 90)]
                                        for _ in range(260)],
                     "a": [[price(rng, 3022.5), "%.4f" % rng.uniform(0, 90)]
                           for _ in range(260)]}}
    long_message = json.dumps(body, separators=(",", ":")).encode()
    stream += frame(sender.message(long_message), rsv1=1)
    segments = cut(bytes(stream), rng, sizes=(1024, 1460))
    segments[0]["new"] = 1
    return {"segments": segments}


def inflate_workload_copies():
    rng = random.Random(102)
    sender = TokenDeflater()
    stream = bytearray()
    seed_text = b"".join(depth_update(rng, "solusdt@depth", 5000 + i, 5001 + i, 1700000000500 + i,
                                      levels=4) for i in range(24))
    stream += frame(sender.message([("fixed", seed_text)]), rsv1=1)
    distances = [300, 512, 777, 1024, 2048, 3000, 4096, 6000, 8192, 12000, 16384, 259, 4000]
    count = 0
    for index in range(4):
        tokens = []
        written = len(sender.history)
        for _ in range(56):
            reachable = [d for d in distances if d <= written]
            tokens.append((258, reachable[count % len(reachable)]))
            count += 1
            written += 258
        kind = "fixed" if index % 2 == 0 else "dynamic"
        stream += frame(sender.message([(kind, tokens)]), rsv1=1)
    segments = cut(bytes(stream), rng, sizes=(512, 1460))
    segments[0]["new"] = 1
    return {"segments": segments}


def inflate_blocks():
    rng = random.Random(103)
    stream = bytearray()

    # zlib's own dynamic blocks with context takeover
    server = ServerDeflater(level=6)
    for index in range(6):
        message = depth_update(rng, "bnbusdt@depth", 2000 + 3 * index, 2002 + 3 * index,
                               1700000001000 + index)
        stream += frame(server.message(message), rsv1=1)
    stream += frame(ServerDeflater(level=1, strategy=zlib.Z_FIXED).message(b""), rsv1=1)

    # a final block (BFINAL) ends the connection's last compressed message
    message = depth_update(rng, "bnbusdt@depth", 2020, 2021, 1700000001010, levels=30)
    writer = encode.BitWriter()
    encode.write_dynamic_block(writer, encode.tokenize(message), last=1)
    stream += frame(writer.getvalue(), rsv1=1)
    stream += frame(depth_update(rng, "bnbusdt@depth", 2022, 2023, 1700000001011))
    first = cut(bytes(stream), rng, sizes=(40, 300), gaps=(0, 3), new=1)

    # one block type per message, then all three in one message
    sender = TokenDeflater()
    stream = bytearray()
    early = depth_update(rng, "xrpusdt@depth", 70001, 70009, 1700000002000, levels=5)
    stream += frame(sender.message([("stored", early)]), rsv1=1)
    message = depth_update(rng, "xrpusdt@depth", 70010, 70012, 1700000002001)
    stream += frame(sender.message([("fixed", message)]), rsv1=1)
    message = depth_update(rng, "xrpusdt@depth", 70013, 70020, 1700000002002, levels=6)
    stream += frame(sender.message([("dynamic", message)]), rsv1=1)
    parts = [depth_update(rng, "xrpusdt@depth", 70021 + i, 70021 + i, 1700000002003)
             for i in range(3)]
    blocks = [("stored", parts[0][:60]), ("fixed", parts[0][60:]), ("dynamic", parts[1]),
              ("stored", parts[2][:7]), ("fixed", parts[2][7:])]
    stream += frame(sender.message(blocks), rsv1=1)

    # an uncompressed message does not enter the window
    stream += frame(depth_update(rng, "xrpusdt@depth", 70030, 70031, 1700000002010))
    stream += frame(b"", opcode=1)

    # fill the window, then copy from the early message at distances near 16384
    filler_index = 0
    while len(sender.history) < 16384 + 3000:
        text = random_text(rng, 1500)
        kind = ["stored", "fixed", "dynamic"][filler_index % 3]
        content = text if kind == "stored" else list(text)
        stream += frame(sender.message([(kind, content)]), rsv1=1)
        filler_index += 1
    target = len(sender.history)
    opening = b'{"stream":"xrpusdt@depth","data":{"e":"depthUpdate","U":70040,"u":70041,"x":"'
    tokens = encode.tokenize(opening, bytes(sender.history))
    position = target + len(encode.expand(tokens, bytes(sender.history)))
    tokens.append((200, 16384))
    tokens.append((100, 16383))
    tokens.append((3, 16384))
    tokens.append((258, 16300))
    tokens += [b for b in b'"}}']
    stream += frame(sender.message([("dynamic", tokens)]), rsv1=1)
    assert position > 16384

    # a final fixed block with bytes behind it, which are skipped
    message = depth_update(rng, "xrpusdt@depth", 70042, 70043, 1700000002011, levels=30)
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, list(message), last=1)
    stream += frame(writer.getvalue() + random_text(rng, 12), rsv1=1)
    second = cut(bytes(stream), rng, sizes=(200, 1460), gaps=(0, 20), new=1)

    # dynamic headers that arrive a byte or two at a time, so the header decoder waits for bits
    server = ServerDeflater(level=6)
    stream = bytearray()
    for index in range(2):
        message = depth_update(rng, "xrpusdt@depth", 70050 + index, 70051 + index,
                               1700000002020 + index)
        stream += frame(server.message(message), rsv1=1)
    writer = encode.BitWriter()
    encode.write_stored_block(writer, b'{"result":null,"id":70052}', last=1)
    stream += frame(writer.getvalue(), rsv1=1)
    stream += frame(b"1700000002022", opcode=0x9)
    slow = cut(bytes(stream), rng, sizes=(1, 2), gaps=(3, 9), new=1)
    return {"segments": first + second + shaped_tables(random.Random(113)) + slow
            + bad_codes(random.Random(114)) + tail_headers(random.Random(115))}


def inflate_copies():
    rng = random.Random(104)
    sender = TokenDeflater()
    stream = bytearray()
    seed_text = depth_update(rng, "dogeusdt@depth", 881000, 881003, 1700000003000, levels=12)
    seed_text += random_text(rng, 1200 - len(seed_text))
    stream += frame(sender.message([("stored", seed_text)]), rsv1=1)
    distances = [1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 31, 32, 33, 48, 63, 64, 65, 96, 127, 128,
                 129, 255, 256, 257, 258, 259, 288, 320, 511, 512, 513, 1000, 1024, 1200]
    tokens = []
    length = 3
    index = 0
    message_index = 0
    while length <= 258:
        tokens.append(rng.choice(b"abcdefgh"))
        tokens.append((length, distances[index % len(distances)]))
        index += 1
        length += 1
        if len(tokens) >= 64 or length > 258:
            kind = "fixed" if message_index % 2 == 0 else "dynamic"
            stream += frame(sender.message([(kind, tokens)]), rsv1=1)
            tokens = []
            message_index += 1
    # a long copy at each distance, 288 and 320 among them
    for group in range(0, len(distances), 12):
        tokens = [(258, distance) for distance in distances[group:group + 12]]
        stream += frame(sender.message([("fixed", tokens)]), rsv1=1)
    tokens = [(258, 288), (258, 320), (255, 288), (257, 320), (258, 288)]
    stream += frame(sender.message([("dynamic", tokens)]), rsv1=1)
    segments = cut(bytes(stream), rng, sizes=(300, 1460), gaps=(0, 8), new=1)

    # a copy error with the copy engine busy and tokens behind it, then more compressed
    # messages on the same connection, which must not be decoded
    sender = TokenDeflater()
    stream = bytearray(frame(sender.message([("fixed", b"abcdefgh" * 4)]), rsv1=1))
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, [(258, 1)] * 6 + [(10, 2000)] + list(random_text(rng, 40)))
    stream += frame(encode.sync_flush(writer), rsv1=1)
    stream += frame(b'{"result":null,"id":8}')
    for index in range(2):
        message = depth_update(rng, "dogeusdt@depth", 881004 + index, 881004 + index,
                               1700000003001 + index, levels=8)
        stream += frame(sender.message([("fixed", list(message))]), rsv1=1)
    segments += cut(bytes(stream), rng, sizes=(300, 1460), gaps=(0, 8), new=1)
    return {"segments": segments}


def control_bursts():
    """Several control frames inside one fragmented message, on a new connection."""
    text = b'{"stream":"abc","data":{"U":1,"u":2}}'
    stream = bytearray()

    # two pings in a row, the second kept
    stream += frame(text[:10], opcode=1, fin=0)
    stream += frame(b"one", opcode=0x9)
    stream += frame(b"four", opcode=0x9)
    stream += frame(text[10:], opcode=0, fin=1)

    # ping, a fragment, then a pong that is dropped and a ping that replaces the first
    server = ServerDeflater()
    payload = server.message(b'{"stream":"abc","data":{"U":3,"u":4}}')
    stream += frame(payload[:6], opcode=1, fin=0, rsv1=1)
    stream += frame(b"first", opcode=0x9, mask=b"\x0f\x1e\x2d\x3c")
    stream += frame(payload[6:12], opcode=0, fin=0)
    stream += frame(b"", opcode=0xA)
    stream += frame(b"latest", opcode=0x9)
    stream += frame(payload[12:], opcode=0, fin=1)

    # a pong that a close replaces, and a ping after the close that is dropped
    stream += frame(text[:4], opcode=1, fin=0)
    stream += frame(b"beat", opcode=0xA)
    stream += frame(b"\x03\xe8", opcode=0x8)
    stream += frame(text[4:20], opcode=0, fin=0)
    stream += frame(b"late", opcode=0x9)
    stream += frame(text[20:], opcode=0, fin=1)
    return [segment(stream, new=1)]


def inflate_control(bursts=True):
    rng = random.Random(105)
    server = ServerDeflater()
    stream = bytearray()
    stream += frame(server.message(depth_update(rng, "adausdt@depth", 41, 45, 1700000004000)),
                    rsv1=1)
    stream += frame(b"1700000004001", opcode=0x9)
    stream += frame(server.message(depth_update(rng, "adausdt@depth", 46, 50, 1700000004002)),
                    rsv1=1)
    stream += frame(b"", opcode=0x9)
    stream += frame(b"keepalive", opcode=0xA)

    # ping inside a fragmented compressed message
    payload = server.message(depth_update(rng, "adausdt@depth", 51, 60, 1700000004003, levels=8))
    half = len(payload) // 2
    stream += frame(payload[:half], opcode=1, fin=0, rsv1=1)
    stream += frame(b"1700000004004", opcode=0x9, mask=b"\x11\x22\x33\x44")
    stream += frame(payload[half:], opcode=0, fin=1)

    # pong inside a fragmented uncompressed message
    text = depth_update(rng, "adausdt@depth", 61, 61, 1700000004005)
    stream += frame(text[:20], opcode=1, fin=0)
    stream += frame(text[20:50], opcode=0, fin=0)
    stream += frame(bytes(range(125)), opcode=0xA)
    stream += frame(text[50:], opcode=0, fin=1)

    # held frames of whole words: an empty ping and a pong of 16 bytes
    payload = server.message(depth_update(rng, "adausdt@depth", 65, 66, 1700000004007))
    stream += frame(payload[:5], opcode=1, fin=0, rsv1=1)
    stream += frame(b"", opcode=0x9)
    stream += frame(payload[5:], opcode=0, fin=1)
    text = depth_update(rng, "adausdt@depth", 67, 67, 1700000004008)
    stream += frame(text[:40], opcode=1, fin=0)
    stream += frame(b"1700000004008000", opcode=0xA, mask=b"\x5a\x01\xc3\x7e")
    stream += frame(text[40:], opcode=0, fin=1)

    stream += frame(server.message(depth_update(rng, "adausdt@depth", 62, 64, 1700000004006)),
                    rsv1=1)
    stream += frame(b"\x03\xe8normal closure", opcode=0x8)
    segments = cut(bytes(stream), rng, sizes=(8, 200), gaps=(0, 5), new=1)
    if bursts:
        segments += control_bursts()
    return {"segments": segments}


def inflate_malformed():
    rng = random.Random(106)
    segments = []
    garbage = frame(b'{"stream":"ltcusdt@depth","data":{"U":1,"u":2}}')

    def connection(stream):
        segments.extend(cut(bytes(stream), rng, sizes=(16, 400), gaps=(0, 4), new=1))

    # bad block type after a good block in the same message
    sender = TokenDeflater()
    good = depth_update(rng, "ltcusdt@depth", 300, 302, 1700000005000)
    stream = frame(sender.message([("fixed", good)]), rsv1=1)
    writer = encode.BitWriter()
    writer.bits(0, 1)
    writer.bits(3, 2)
    writer.bits(0x5A5A, 16)
    stream += frame(writer.getvalue() + b"\x00" * 6, rsv1=1) + garbage
    connection(stream)

    # dynamic header with an over-subscribed literal/length code
    sender = TokenDeflater()
    good = depth_update(rng, "ltcusdt@depth", 303, 305, 1700000005001)
    stream = frame(sender.message([("dynamic", good)]), rsv1=1)
    writer = encode.BitWriter()
    encode.write_dynamic_block(writer, [b for b in b"result:null,id:17"])
    corrupt = bytearray(writer.getvalue())
    corrupt[3] ^= 0xFF
    corrupt[4] ^= 0x0F
    stream += frame(bytes(corrupt) + b"\x00\x00", rsv1=1) + garbage
    connection(stream)

    # a copy from before the connection began
    sender = TokenDeflater()
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, [b for b in b'{"result":null}'] + [(10, 40)])
    stream = frame(encode.sync_flush(writer), rsv1=1) + garbage
    connection(stream)

    # a copy further back than the 16 KB window
    sender = TokenDeflater()
    stream = bytearray()
    while len(sender.history) < 17000:
        text = random_text(rng, 2000)
        stream += frame(sender.message([("stored", text)]), rsv1=1)
    message = depth_update(rng, "ltcusdt@depth", 306, 307, 1700000005002)
    stream += frame(sender.message([("fixed", message)]), rsv1=1)
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, [b for b in b'{"id":'] + [(4, 16385)])
    stream += frame(encode.sync_flush(writer), rsv1=1) + garbage
    connection(stream)

    # RSV2 on a continuation frame
    server = ServerDeflater()
    payload = server.message(depth_update(rng, "ltcusdt@depth", 308, 309, 1700000005003))
    stream = frame(payload, rsv1=1)
    stream += frame(b'{"id":1,', opcode=1, fin=0)
    stream += frame(b'"result":null}', opcode=0, fin=1, rsv2=1) + garbage
    connection(stream)

    # a new data frame inside a fragmented message
    stream = frame(b'{"id":2,', opcode=1, fin=0)
    stream += frame(b'{"id":3}', opcode=1, fin=1) + garbage
    connection(stream)

    # a control frame over 125 bytes inside a fragmented message
    stream = frame(b'{"id":4,', opcode=2, fin=0)
    stream += frame(bytes(126), opcode=0x9) + garbage
    connection(stream)

    # a frame with a reserved opcode between messages
    server = ServerDeflater()
    stream = frame(server.message(depth_update(rng, "ltcusdt@depth", 320, 321, 1700000005010)),
                   rsv1=1)
    stream += frame(b'{"id":6}', opcode=0x3) + garbage
    connection(stream)

    # RSV1 on a ping between messages, and on the continuation of a compressed message
    server = ServerDeflater()
    stream = frame(server.message(depth_update(rng, "ltcusdt@depth", 322, 323, 1700000005011)),
                   rsv1=1)
    stream += frame(b"1700000005012", opcode=0x9, rsv1=1) + garbage
    connection(stream)
    server = ServerDeflater()
    payload = server.message(depth_update(rng, "ltcusdt@depth", 324, 325, 1700000005013))
    stream = frame(payload[:20], opcode=1, fin=0, rsv1=1)
    stream += frame(payload[20:], opcode=0, fin=1, rsv1=1) + garbage
    connection(stream)

    # recovery
    server = ServerDeflater()
    stream = frame(server.message(depth_update(rng, "ltcusdt@depth", 310, 312, 1700000005004)),
                   rsv1=1)
    connection(stream)
    return {"segments": segments}


def inflate_newconn():
    rng = random.Random(107)
    segments = []

    # bytes before the first tuser[0] are dropped
    server = ServerDeflater()
    stray = frame(server.message(depth_update(rng, "trxusdt@depth", 1, 2, 1700000006000)), rsv1=1)
    segments.append(segment(stray))

    server = ServerDeflater()
    stream = bytearray()
    for index in range(3):
        stream += frame(server.message(depth_update(rng, "trxusdt@depth", 10 + index, 10 + index,
                                                    1700000006001 + index)), rsv1=1)
    long_message = depth_update(rng, "trxusdt@depth", 20, 29, 1700000006005, levels=40)
    payload = server.message(long_message)
    stream += frame(payload, rsv1=1)[:len(payload) // 2]
    segments += cut(bytes(stream), rng, sizes=(64, 512), new=1)

    # new connection mid-message, hole marks on its first beats
    server = ServerDeflater()
    stream = bytearray()
    for index in range(3):
        stream += frame(server.message(depth_update(rng, "trxusdt@depth", 30 + index, 30 + index,
                                                    1700000006010 + index)), rsv1=1)
    chunks = cut(bytes(stream), rng, sizes=(64, 512), new=1)
    chunks[0]["hole"] = 1
    segments += chunks

    # new connection between messages, then one in an uncompressed fragmented message
    server = ServerDeflater()
    stream = frame(server.message(depth_update(rng, "trxusdt@depth", 40, 41, 1700000006020)),
                   rsv1=1)
    text = depth_update(rng, "trxusdt@depth", 42, 43, 1700000006021)
    stream += frame(text[:30], opcode=1, fin=0) + frame(text[30:60], opcode=0, fin=0)
    segments += cut(bytes(stream), rng, sizes=(64, 512), new=1)

    # the window starts empty again, and the first message of the connection is fixed Huffman
    server = ServerDeflater(strategy=zlib.Z_FIXED)
    stream = bytearray()
    for index in range(3):
        stream += frame(server.message(depth_update(rng, "trxusdt@depth", 50 + index, 50 + index,
                                                    1700000006030 + index)), rsv1=1)
    segments += cut(bytes(stream), rng, sizes=(64, 512), gaps=(0, 30), new=1)
    return {"segments": segments}


def long_headers():
    """Frames of 65,536 bytes, the least with a 64-bit length, whose headers end in a third beat:
    an unmasked header from byte 7 of a beat, masked ones from bytes 3 to 7, and masked ones that
    start a segment of 1 byte followed by one of 1 to 4 bytes. A short frame follows each."""
    rng = random.Random(109)
    segments = []
    key = b"\x6b\x21\xd4\x90"

    def long_frame(mask=None):
        return frame(random_text(rng, 65536), mask=mask)

    segments.append(segment(frame(b"short") + long_frame() + frame(b"end")))
    for start in range(3, 8):
        segments.append(segment(frame(bytes(start - 2)) + long_frame(key) + frame(b"end")))
    for second in range(1, 5):
        stream = long_frame(key) + frame(b"end")
        segments += [segment(stream[:1]), segment(stream[1:1 + second]),
                     segment(stream[1 + second:])]
    return segments


def inflate_fragments_masked(long_frames=True):
    rng = random.Random(108)
    server = ServerDeflater()
    stream = bytearray()
    for index in range(12):
        message = depth_update(rng, rng.choice(SYMBOLS) + "@depth", 7000 + 5 * index,
                               7004 + 5 * index, 1700000007000 + index, levels=rng.randint(1, 30))
        payload = server.message(message)
        mask = bytes(rng.randrange(256) for _ in range(4)) if index % 3 else None
        if index % 4 == 0:
            stream += frame(payload, rsv1=1, mask=mask)
            continue
        cuts = sorted(rng.sample(range(1, len(payload)), min(len(payload) - 1, index % 4 + 1)))
        pieces = [payload[a:b] for a, b in zip([0] + cuts, cuts + [len(payload)])]
        for number, piece in enumerate(pieces):
            stream += frame(piece, opcode=0 if number else 1, fin=int(number == len(pieces) - 1),
                            rsv1=int(number == 0), mask=mask)
    # uncompressed binary message with an empty continuation and a 16-bit length
    text = depth_update(rng, "ethbtc@depth@100ms", 8000, 8010, 1700000007100, levels=20)
    stream += frame(text[:140], opcode=2, fin=0, mask=b"\xa5\x5a\x0f\xf0")
    stream += frame(b"", opcode=0, fin=0)
    stream += frame(text[140:], opcode=0, fin=1, mask=b"\x01\x02\x03\x04")
    long_text = b"".join(depth_update(rng, "ethbtc@depth@100ms", 8011 + i, 8011 + i,
                                      1700000007101 + i, levels=10) for i in range(30))
    stream += frame(server.message(long_text), rsv1=1, mask=b"\xde\xad\xbe\xef")

    # names of 254, 255 and 300 bytes and identifiers of 19 and 20 digits, as bare fields
    # without the JSON object, because a JSON reader would take them as valid
    for length, first_id, last_id in ((254, 10 ** 18, 10 ** 19 - 1), (255, 7, 10 ** 19),
                                      (300, 10 ** 19, 8)):
        name = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz@") for _ in range(length))
        text = b'"stream":"%s","e":"depthUpdate","U":%d,"u":%d' % (name, first_id, last_id)
        stream += frame(server.message(text), rsv1=1)
        stream += frame(text, opcode=1)

    # a message that ends in a quote before one that starts with the rest of a key
    for rest in (b'U":4242,"u":4243}', b'stream":"ethbtc@depth","U":1,"u":2}'):
        stream += frame(b'{"e":"ping","s":"', opcode=1)
        stream += frame(rest, opcode=1)
        stream += frame(server.message(b'{"e":"ping","s":"'), rsv1=1)
        stream += frame(server.message(rest), rsv1=1)
    segments = cut(bytes(stream), rng, sizes=(1, 96), gaps=(0, 2), new=1)
    for item in segments[1::5]:
        item["beat_gap"] = 1
    if long_frames:
        segments += long_headers()
    return {"segments": segments}


def inflate_early_copy():
    """The early copy frame alone on a new connection, for the reset run's resets around the
    cycle in which the copy engine reports it."""
    return {"segments": [segment(early_copy_frame(), new=1)]}


INFLATE_RUNS = {
    "workload_codes": inflate_workload_codes,
    "workload_copies": inflate_workload_copies,
    "blocks": inflate_blocks,
    "copies": inflate_copies,
    "control": inflate_control,
    "malformed": inflate_malformed,
    "newconn": inflate_newconn,
    "fragments_masked": inflate_fragments_masked,
    "early_copy": inflate_early_copy,
}


# feed_merger runs

PARTNER_DELAY = 1200
PACING = 3 / 2
TRAILER_MARGIN = 200
LEAD = 500
INSTRUMENT_SPACING = 6000


class Sender:
    """One ingress connection of the top, with frames placed at chosen cycles."""

    def __init__(self):
        self.deflater = ServerDeflater(strategy=zlib.Z_FIXED)
        self.segments = []
        self.free = 0
        self.history = bytearray()
        self.decoded = 0

    def raw(self, time, data, new=False, pieces=None):
        """Send bytes as one or more segments; returns the cycle of the last beat.

        pieces lists (bytes, idle cycles before the piece, idle cycles between its beats);
        the first piece's own gap is replaced by the wait until time.
        """
        pieces = pieces or [(data, 0, 0)]
        first = max(time, self.free)
        last = self.free - 1
        for number, (piece, gap, beat_gap) in enumerate(pieces):
            if number == 0:
                gap = first - self.free
            self.segments.append(segment(piece, gap=gap, new=(new or not self.segments)
                                         and number == 0, beat_gap=beat_gap))
            beats = (len(piece) + 7) // 8
            last += 1 + gap + (beats - 1) * (1 + beat_gap)
        self.free = last + 1
        return last

    def send(self, time, text, compressed=True, stall=0):
        """Send one message; returns the cycle of its last beat.

        A compressed message waits after its first two beats while the partition builds the
        block's code tables, and its other beats come no faster than it decodes them, because
        a refused beat would push every later beat of the connection back.
        """
        if not compressed:
            last = self.raw(time, frame(text))
            self.decoded = last + TRAILER_MARGIN
            return last
        payload = self.deflater.message(text)
        data = frame(payload, rsv1=1)
        result = inflate_message(payload + encode.SYNC_TAIL, len(self.history), self.history)
        if sum(1 for b in result.blocks if b) != 1:
            raise RuntimeError("a merger case message must hold one Huffman block")
        self.history += text
        head, rest = data[:16], data[16:]
        decode = result.cycles() - BLOCK_SETUP
        beat_gap = max(0, math.ceil(PACING * decode / max(1, (len(rest) + 7) // 8)) - 1)
        pieces = [(head, 0, 0), (rest, BLOCK_SETUP, beat_gap)]
        if stall:
            pieces = [(head, 0, 0), (rest[:48], BLOCK_SETUP, beat_gap),
                      (rest[48:], stall, beat_gap)]
        last = self.raw(time, data, pieces=pieces)
        self.decoded = last + TRAILER_MARGIN
        return last

    def restart(self):
        self.deflater = ServerDeflater(strategy=zlib.Z_FIXED)
        self.history = bytearray()

    def control(self, time, payload, opcode=0x9):
        return self.raw(time, frame(payload, opcode=opcode))


def small_update(rng, name, first_id, last_id, event_time):
    return depth_update(rng, name, first_id, last_id, event_time, levels=1)


def event_clock(rng):
    return 1700001000000 + rng.randrange(10 ** 6)


def play(senders, plan):
    """Send planned (time, connection, text[, compressed]) messages in time order."""
    for time, connection, text, *compressed in sorted(plan, key=lambda item: item[:2]):
        senders[connection].send(time, text, *compressed)


def noise(rng, plan, connections, start, end, count, unknown_names):
    """Trades, unknown names and pings: their verdicts do not depend on any order."""
    for _ in range(count):
        time = rng.randrange(start, end)
        connection = rng.choice(connections)
        choice = rng.random()
        if choice < 0.4:
            text = trade(rng, rng.choice(SYMBOLS) + "@trade", event_clock(rng))
        elif choice < 0.8:
            text = small_update(rng, rng.choice(unknown_names), 10, 12, event_clock(rng))
        else:
            plan.append((time, connection, None))
            continue
        plan.append((time, connection, text))


def play_with_pings(rng, senders, plan):
    for time, connection, text in sorted(plan, key=lambda item: (item[0], item[1])):
        if text is None:
            senders[connection].control(time, b"%d" % event_clock(rng))
        else:
            senders[connection].send(time, text, compressed=b'"U":' not in text)


def feed_pattern(rng, plan, name, pair, last, time, end):
    """Updates of one instrument on a redundant pair until end; returns the last identifier."""
    first_connection, second_connection = pair
    while time < end:
        primary, partner = rng.choice([(first_connection, second_connection),
                                       (second_connection, first_connection)])
        choice = rng.random()
        if choice < 0.15:
            gap = (last + 1, last + 1 + rng.randint(0, 3))
            after = (gap[1] + 1, gap[1] + 1 + rng.randint(0, 3))
            plan.append((time, primary, small_update(rng, name, *after, event_clock(rng))))
            plan.append((time + PARTNER_DELAY, partner, small_update(rng, name, *gap,
                                                                     event_clock(rng))))
            plan.append((time + 2 * PARTNER_DELAY, partner,
                         small_update(rng, name, *after, event_clock(rng))))
            last = after[1]
            time += INSTRUMENT_SPACING + PARTNER_DELAY
        elif choice < 0.25:
            gap = (last + 1, last + 1 + rng.randint(0, 3))
            after = (gap[1] + 1, gap[1] + 2)
            plan.append((time, primary, small_update(rng, name, *after, event_clock(rng))))
            plan.append((time + PARTNER_DELAY, partner,
                         small_update(rng, name, *after, event_clock(rng))))
            plan.append((time + 2 * PARTNER_DELAY, partner,
                         small_update(rng, name, *gap, event_clock(rng))))
            plan.append((time + 3 * PARTNER_DELAY, primary,
                         small_update(rng, name, *gap, event_clock(rng))))
            last = after[1]
            time += INSTRUMENT_SPACING + 2 * PARTNER_DELAY
        else:
            if choice < 0.4:
                first_id = last - rng.randint(0, 2)
            else:
                first_id = last + 1
            update = (first_id, last + rng.randint(1, 5))
            text = small_update(rng, name, *update, event_clock(rng))
            plan.append((time, primary, text))
            plan.append((time + PARTNER_DELAY, partner, text))
            last = update[1]
            time += INSTRUMENT_SPACING
    return last


def synced_setup(names, base):
    """Host steps that register, arm and snapshot every name before the start."""
    steps = [{"op": "ids"}, {"op": "names", "books": {str(b): n for b, n in names.items()}}]
    snapshots = {}
    for book, book_names in names.items():
        for index, name in enumerate(book_names):
            snapshots[(book, name)] = base[book] + 1000 * index
            steps.append({"op": "arm", "book": book, "name": name})
            steps.append({"op": "snapshot", "book": book, "name": name,
                          "id": snapshots[(book, name)]})
    return steps, snapshots


def streams(senders):
    return [sender.segments for sender in senders]


# Directed latency traffic after the workload's busy part. A walk over r park records keeps the
# sequencer for about 4 cycles a record, so the next message waits that long and then
# LATENCY_LEAD more, which lets its descriptor leave with nothing else in flight. Most fill
# messages wait only FILL_LEAD, which still clears the descriptor before the next last beat and
# is longer than the bench's hold of a last beat, so that every fill is measured.
# Instruments change connection or meet a host operation only after ORDER_LEAD, beyond the
# vectors' ordering margin.
LATENCY_LEAD = 150
FILL_LEAD = 100
ORDER_LEAD = 800
WALK_CYCLES = 4


def fill_update(name, first_id, last_id):
    return b'{"stream":"%s","data":{"U":%d,"u":%d}}' % (name.encode(), first_id, last_id)


class Directed:
    """Messages placed one after another, each after the last one's walk has ended."""

    def __init__(self, rng, senders, time):
        self.rng = rng
        self.senders = senders
        self.time = time

    def send(self, connection, name, first_id, last_id, compressed=False, walk=0,
             lead=LATENCY_LEAD, short=False):
        if short:
            text = fill_update(name, first_id, last_id)
        else:
            text = small_update(self.rng, name, first_id, last_id, event_clock(self.rng))
        last = self.senders[connection].send(self.time, text, compressed)
        self.time = last + WALK_CYCLES * walk + lead
        return last

    def pause(self, cycles=ORDER_LEAD):
        self.time += cycles
        return self.time


def sweep_synced(directed, connection, name, last, compressed):
    """Walks of 0 to 4 records on a SYNCED instrument at L = last: apply, stale and trimmed
    with no records, then for k = 1 to 4 the parking of k gaps, a duplicate of each record
    and an apply that releases all k."""
    send = directed.send
    send(connection, name, last + 1, last + 10, compressed)
    send(connection, name, last + 1, last + 10, compressed)
    send(connection, name, last + 5, last + 20, compressed)
    last += 20
    for count in range(1, 5):
        for index in range(count):
            send(connection, name, last + 11 + 10 * index, last + 20 + 10 * index, compressed)
        for index in range(count - 1, -1, -1):
            send(connection, name, last + 11 + 10 * index, last + 20 + 10 * index, compressed)
        send(connection, name, last + 1, last + 10, compressed, walk=count)
        last += 10 + 10 * count
    return last


def home_collision(directed, name, last):
    """A SYNCED instrument at L = last parks A, then B whose home row is A's, so B parks in
    another row. The partner's copy of B finds A at its home row and parks too. The apply of
    L+1 then releases A and B and drops the copy."""
    tag = key(name_tag(name), 0)
    first = last + 2
    split = next(v for v in range(first + 1, first + 4096)
                 if home_row(tag, v + 1) == home_row(tag, first))
    send = directed.send
    send(0, name, first, split)
    send(0, name, split + 1, split + 10)
    directed.pause()
    send(1, name, split + 1, split + 10)
    send(1, name, split + 1, split + 10, compressed=True)
    directed.pause()
    send(0, name, last + 1, last + 1, walk=4)


def latency_walks(rng, senders, host, names, time):
    """Directed traffic for the latency of every verdict against the records its instrument holds,
    in compressed and uncompressed messages; returns the cycle after the last message."""
    directed = Directed(rng, senders, time)
    send = directed.send

    # The instrument of the specification's example: three records parked from connection 0,
    # then a duplicate of the third and a new gap from connection 1, then an apply that
    # releases all four
    x = names["x"]
    send(0, x, 1011, 1020)
    send(0, x, 1021, 1030)
    send(0, x, 1031, 1040)
    directed.pause()
    send(1, x, 1031, 1040, compressed=True)
    send(1, x, 1041, 1050, compressed=True)
    directed.pause()
    send(0, x, 1001, 1010, walk=4)
    directed.pause()

    # Depths 0 to 4 on SYNCED instruments, one uncompressed and one compressed
    last = sweep_synced(directed, 0, names["synced_plain"], 3000, False)
    directed.pause()
    home_collision(directed, names["synced_plain"], last)
    directed.pause()
    sweep_synced(directed, 1, names["synced_compressed"], 4000, True)
    directed.pause()

    # Unknown names and a ping
    send(0, names["unknown"], 10, 12)
    send(1, names["unknown"], 10, 12, compressed=True)
    directed.time = senders[0].control(directed.time, b"%d" % event_clock(rng)) + LATENCY_LEAD
    directed.pause()

    # An ARMED instrument parks four updates, sees a duplicate of the fourth, and with the
    # snapshot limit lowered to four resynchronizes on the fifth, dropping the four records
    z = names["armed"]
    for index in range(4):
        send(2, z, 101 + 10 * index, 110 + 10 * index, compressed=index % 2 == 1)
    send(2, z, 131, 140)
    send(2, z, 131, 140, compressed=True)
    host.append({"op": "at", "time": directed.pause()})
    host.append({"op": "write", "address": 0x0010, "data": 4})
    directed.pause()
    send(2, z, 141, 150, walk=4)
    send(2, z, 151, 160, compressed=True)
    host.append({"op": "at", "time": directed.pause()})
    host.append({"op": "write", "address": 0x0010, "data": 192})
    directed.pause()

    # The most records that one instrument can hold: 192 while ARMED (the snapshot limit),
    # then 256 once SYNCED (the whole park buffer of book 1). A few fills, compressed ones
    # among them, and the walks over every record wait LATENCY_LEAD. Each fill is one
    # identifier from a multiple of 256, so that every record has a home row of its own and
    # the duplicates of the last one are recognized.
    w = names["deep"]
    limit, records, base = 192, 256, 2048

    def fill(index):
        measured = index in (0, 1, 2, 3, 64, 128) or index >= limit - 2 and index < limit \
            or index >= records - 2
        compressed = measured and index % 2 == 1
        send(2, w, base + index, base + index, compressed,
             lead=LATENCY_LEAD if measured or index + 1 in (64, 128, limit - 2, records - 2)
             else FILL_LEAD, short=not compressed)

    for index in range(limit):
        fill(index)
    last_record = base + limit - 1
    send(2, w, last_record, last_record)
    send(2, w, last_record, last_record, compressed=True)
    host.append({"op": "at", "time": directed.pause()})
    host.append({"op": "snapshot", "book": 1, "name": w, "id": base - 11})
    directed.pause(WALK_CYCLES * limit + ORDER_LEAD)
    for index in range(limit, records):
        fill(index)
    last_record = base + records - 1
    send(2, w, last_record, last_record)
    send(2, w, last_record, last_record, compressed=True)
    send(2, w, base - 10, base - 1, compressed=True, walk=records)
    return directed.pause()


def merger_workload():
    rng = random.Random(201)
    all_names = random_names(rng, 20)
    names = {0: all_names[:6], 1: all_names[6:12]}
    unknown = all_names[12:]
    host, snapshots = synced_setup(names, {0: 1000, 1: 500000})
    host.append({"op": "start"})
    plan = []
    end = 20000
    for book in (0, 1):
        pair = (2 * book, 2 * book + 1)
        for index, name in enumerate(names[book]):
            feed_pattern(rng, plan, name, pair, snapshots[(book, name)], 100 + 577 * index, end)
    noise(rng, plan, [0, 1, 2, 3], 0, end, 24, unknown)
    senders = [Sender() for _ in range(4)]
    play_with_pings(rng, senders, plan)

    # The directed instruments are registered with the others, and set up before the start
    extra = [n for n in random_names(random.Random(2010), 10) if n not in all_names]
    directed = dict(zip(["x", "synced_plain", "synced_compressed", "armed", "deep"], extra))
    directed["unknown"] = unknown[0]
    host[1]["books"] = {"0": names[0] + extra[:3], "1": names[1] + extra[3:5]}
    setup = [{"op": "arm", "book": 0, "name": directed["x"]},
             {"op": "snapshot", "book": 0, "name": directed["x"], "id": 1000}]
    for name, last in (("synced_plain", 3000), ("synced_compressed", 4000)):
        setup += [{"op": "arm", "book": 0, "name": directed[name]},
                  {"op": "snapshot", "book": 0, "name": directed[name], "id": last}]
    setup += [{"op": "arm", "book": 1, "name": directed["armed"]},
              {"op": "arm", "book": 1, "name": directed["deep"]}]
    start = host.index({"op": "start"})
    host[start:start] = setup
    walks_end = latency_walks(rng, senders, host, directed, end + 6000)
    host.append({"op": "at", "time": walks_end})
    host.append({"op": "counters"})
    return {"streams": streams(senders), "host": host}


def merger_stall():
    rng = random.Random(202)
    all_names = random_names(rng, 10)
    names = {0: all_names[:4], 1: all_names[4:8]}
    host, snapshots = synced_setup(names, {0: 3000, 1: 90000})
    host.append({"op": "start"})
    senders = [Sender() for _ in range(4)]
    plan = []
    for book in (0, 1):
        for index, name in enumerate(names[book]):
            feed_pattern(rng, plan, name, (2 * book, 2 * book + 1), snapshots[(book, name)],
                         150 + 400 * index, 18500 if book == 0 else 26000)
    # Connection 0 stops for 20,000 cycles inside a long message, while its partner and the
    # other book carry on; everything it sends afterwards is stale.
    stalled_name = names[0][0]
    early = sorted(item for item in plan if item[1] == 0 and item[0] < 2000)
    late = sorted(item for item in plan if item[1] == 0 and item[0] >= 2000)
    plan = [item for item in plan if item[1] != 0]
    play(senders, plan)
    for time, _, text in early:
        senders[0].send(time, text)
    long_text = depth_update(rng, stalled_name, 1, 2, event_clock(rng), levels=40)
    resume = senders[0].send(2500, long_text, stall=20000)
    for time, _, text in late:
        senders[0].send(max(time, resume + 1), text)
    host.append({"op": "at", "time": 30000})
    host.append({"op": "counters"})
    return {"streams": streams(senders), "host": host}


def short_names(rng, count):
    """Names of at most 12 bytes, so that the host writes three tag words per insert."""
    names = set()
    while len(names) < count:
        base = "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(2, 3)))
        name = base + rng.choice(["usdt", "btc", "eth", "bnb"]) + "@depth"
        if len(name) <= 12:
            names.add(name)
    return sorted(names)


def merger_names1024():
    rng = random.Random(203)
    all_names = short_names(rng, 1024)
    names = {0: all_names[:512], 1: all_names[512:]}
    host = [{"op": "ids"}, {"op": "names", "books": {"0": names[0], "1": names[1]}},
            {"op": "start"}]
    senders = [Sender() for _ in range(4)]
    order = [(book, name) for book in (0, 1) for name in names[book]]
    rng.shuffle(order)
    for index, (book, name) in enumerate(order):
        connection = 2 * book + (index & 1)
        first_id = rng.randrange(1, 10 ** 9)
        senders[connection].send(0, small_update(rng, name, first_id, first_id + 3,
                                                 event_clock(rng)), compressed=index % 16 == 0)
    host.append({"op": "counters"})
    return {"streams": streams(senders), "host": host}


def merger_snapshot_race():
    rng = random.Random(204)
    all_names = random_names(rng, 6)
    race, early, spread, late = all_names[:4]
    names = {0: [race, early, spread, late], 1: [race]}
    host = [{"op": "ids"}, {"op": "names", "books": {"0": names[0], "1": names[1]}}]
    for book, name in [(0, race), (0, early), (0, spread), (1, race)]:
        host.append({"op": "arm", "book": book, "name": name})
    host.append({"op": "start"})
    plan = []

    def update(time, connection, name, first_id, last_id):
        plan.append((time - LEAD, connection, small_update(rng, name, first_id, last_id,
                                                           event_clock(rng))))

    # race: both copies park (the second as a duplicate) before the snapshot exists
    for book in (0, 1):
        a, b = 2 * book, 2 * book + 1
        offset = 300 * book
        update(500 + offset, a, race, 1026, 1040)
        update(1400 + offset, b, race, 1026, 1040)
        update(2300 + offset, a, race, 1041, 1055)
        update(3200 + offset, b, race, 1041, 1055)
        update(7000 + offset, a, race, 1056, 1060)
        update(7900 + offset, b, race, 1056, 1060)
    host += [{"op": "at", "time": 5000},
             {"op": "snapshot", "book": 0, "name": race, "id": 1030},
             {"op": "at", "time": 5600},
             {"op": "snapshot", "book": 1, "name": race, "id": 1030}]

    # early: the snapshot comes first, so the spanning update applies trimmed as a message
    host += [{"op": "at", "time": 6200},
             {"op": "snapshot", "book": 0, "name": early, "id": 1030}]
    update(8000, 1, early, 1026, 1040)
    update(8900, 0, early, 1026, 1040)
    update(9800, 0, early, 1041, 1055)
    update(10700, 1, early, 1041, 1055)

    # spread: one parked update ends below S and drops, one waits for the partner's fill
    update(1000, 0, spread, 1000, 1010)
    update(1900, 0, spread, 1100, 1110)
    host += [{"op": "at", "time": 10500},
             {"op": "snapshot", "book": 0, "name": spread, "id": 1020}]
    update(12000, 1, spread, 1021, 1099)
    update(12900, 0, spread, 1021, 1099)
    update(13800, 1, spread, 1100, 1110)

    # late: not armed yet, then armed, parks, and is released by its snapshot
    update(800, 0, late, 500, 510)
    host += [{"op": "at", "time": 11500}, {"op": "arm", "book": 0, "name": late}]
    update(13000, 0, late, 511, 520)
    update(13900, 1, late, 511, 520)
    host += [{"op": "at", "time": 15000},
             {"op": "snapshot", "book": 0, "name": late, "id": 515}]
    update(16500, 1, late, 521, 530)
    update(17400, 0, late, 521, 530)

    senders = [Sender() for _ in range(4)]
    play(senders, plan)
    host += [{"op": "at", "time": 19000}, {"op": "counters"}]
    return {"streams": streams(senders), "host": host}


def bucket_names(rng, book, count, exclude):
    """count names of one book that share an h1 bucket."""
    pool = [n for n in random_names(rng, 3000) if n not in exclude]
    buckets = {}
    for name in pool:
        group = buckets.setdefault(h1(key(name_tag(name), book)), [])
        group.append(name)
        if len(group) == count:
            return group
    raise RuntimeError("no bucket with %d names" % count)


def merger_hostops():
    rng = random.Random(205)
    all_names = random_names(rng, 30)
    plain = all_names[:12]
    crowd = bucket_names(rng, 0, 9, set(all_names))
    names = {0: plain + crowd, 1: all_names[12:16]}
    stranger = all_names[20]
    removed, parked, mover, armed, toggled = plain[:5]
    host = [{"op": "ids"},
            {"op": "read", "address": 0x0004},
            {"op": "read", "address": 0x000C},
            {"op": "read", "address": 0x0010},
            {"op": "names", "books": {"0": names[0], "1": names[1]}},
            {"op": "read", "address": 0x0400 + 4 * h1(key(name_tag(mover), 0))},
            {"op": "insert", "book": 0, "name": removed},
            {"op": "remove", "book": 0, "name": stranger},
            {"op": "arm", "book": 1, "name": stranger},
            {"op": "snapshot", "book": 0, "name": stranger, "id": 5}]
    for name in (removed, parked, mover, toggled):
        host += [{"op": "arm", "book": 0, "name": name},
                 {"op": "snapshot", "book": 0, "name": name, "id": 100}]
    host.append({"op": "start"})
    plan = []

    def update(time, connection, name, first_id, last_id):
        # A compressed message ends about LEAD cycles after its first beat.
        plan.append((time - LEAD, connection, small_update(rng, name, first_id, last_id,
                                                           event_clock(rng))))

    # remove under traffic, then insert again
    update(300, 0, removed, 101, 102)
    host += [{"op": "at", "time": 1500}, {"op": "remove", "book": 0, "name": removed}]
    update(2600, 1, removed, 103, 104)
    host += [{"op": "at", "time": 3600}, {"op": "insert", "book": 0, "name": removed}]
    update(4700, 0, removed, 105, 106)

    # arm and snapshot under traffic
    update(900, 2, armed, 40, 45)
    host += [{"op": "at", "time": 5000}, {"op": "arm", "book": 0, "name": armed}]
    update(6000, 0, armed, 46, 50)
    update(6900, 1, armed, 46, 50)
    host += [{"op": "at", "time": 8000},
             {"op": "snapshot", "book": 0, "name": armed, "id": 47}]

    # merger disabled for a while
    update(1100, 0, toggled, 101, 101)
    host += [{"op": "at", "time": 9500}, {"op": "enable", "value": 0}]
    update(11000, 1, toggled, 102, 102)
    update(11100, 2, names[1][0], 1, 1)
    host += [{"op": "at", "time": 12000}, {"op": "enable", "value": 1},
             {"op": "read", "address": 0x0004}]
    update(13500, 0, toggled, 102, 103)
    update(14400, 1, toggled, 102, 103)

    # a parked update blocks the move of its bucket, and the remove drops it
    update(500, 0, parked, 105, 106)
    host += [{"op": "at", "time": 15500},
             {"op": "move", "bucket": h1(key(name_tag(parked), 0))},
             {"op": "at", "time": 18000},
             {"op": "remove", "book": 0, "name": parked}]
    update(22000, 1, parked, 101, 106)

    # a bucket moves under traffic, after a move that would take a used slot
    update(700, 1, mover, 101, 101)
    update(6000, 2, mover, 1, 2)
    update(7000, 0, mover, 102, 103)
    host += [{"op": "at", "time": 21000},
             {"op": "move", "bucket": h1(key(name_tag(mover), 0)), "refuse": True},
             {"op": "at", "time": 24500},
             {"op": "move", "bucket": h1(key(name_tag(mover), 0))},
             {"op": "read", "address": 0x0400 + 4 * h1(key(name_tag(mover), 0))}]
    update(33000, 1, mover, 104, 105)
    update(33900, 0, mover, 104, 105)

    # nine names in one bucket refuse the move, and the mover's bucket then moves onto the slot
    # that the refused move gave its fifth name
    host += [{"op": "at", "time": 28000},
             {"op": "move", "bucket": h1(key(name_tag(crowd[0]), 0))},
             {"op": "at", "time": 29000},
             {"op": "move", "bucket": h1(key(name_tag(mover), 0)), "onto": 4},
             {"op": "read", "address": 0x0400 + 4 * h1(key(name_tag(mover), 0))}]
    for index, name in enumerate(crowd):
        plan.append((2000 + 97 * index, index & 1, small_update(rng, name, 7, 9, event_clock(rng)),
                     False))
        plan.append((30000 + 97 * index, index & 1,
                     small_update(rng, name, 10, 12, event_clock(rng)), False))

    senders = [Sender() for _ in range(4)]
    play(senders, plan)
    host += [{"op": "at", "time": 37000}, {"op": "counters"}]
    return {"streams": streams(senders), "host": host}


def merger_control():
    rng = random.Random(206)
    all_names = random_names(rng, 8)
    names = {0: all_names[:2], 1: all_names[2:4]}
    host, snapshots = synced_setup(names, {0: 10, 1: 20})
    host.append({"op": "start"})
    senders = [Sender() for _ in range(4)]
    for connection in range(4):
        sender = senders[connection]
        book = connection >> 1
        name = names[book][connection & 1]
        last = snapshots[(book, name)]
        time = 200 + 50 * connection
        sender.send(time, small_update(rng, name, last + 1, last + 2, event_clock(rng)))
        sender.control(time + 400, b"%d" % event_clock(rng))
        sender.control(time + 500, b"", opcode=0xA)
        sender.send(time + 800, trade(rng, name.split("@")[0] + "@trade", event_clock(rng)))
        sender.send(time + 1200, b'{"result":null,"id":%d}' % connection)
        sender.send(time + 1600, small_update(rng, all_names[5], 1, 2, event_clock(rng)))
        # ping inside a fragmented message
        payload = sender.deflater.message(small_update(rng, name, last + 3, last + 4,
                                                       event_clock(rng)))
        fragments = frame(payload[:9], opcode=1, fin=0, rsv1=1)
        fragments += frame(b"inside", opcode=0x9)
        fragments += frame(payload[9:], opcode=0, fin=1)
        sender.raw(time + 2000, fragments)
        # a new connection after a header and one payload byte: aborted with no bytes
        payload = sender.deflater.message(small_update(rng, name, last + 5, last + 6,
                                                       event_clock(rng)))
        sender.raw(time + 2600, frame(payload, rsv1=1)[:3])
        sender.restart()
        text = small_update(rng, name, last + 5, last + 6, event_clock(rng))
        sender.raw(time + 3000, frame(sender.deflater.message(text), rsv1=1), new=True)
        sender.control(time + 3600, b"\x03\xe8", opcode=0x8)
    return {"streams": streams(senders), "host": host + [{"op": "at", "time": 7000},
                                                           {"op": "counters"}]}


def merger_park_full_timeout():
    rng = random.Random(207)
    all_names = random_names(rng, 48)
    filled = all_names[:32]
    timed = all_names[32:36]
    armed = all_names[36:39]
    names = {0: filled + timed, 1: armed}
    host = [{"op": "ids"}, {"op": "write", "address": 0x000C, "data": 100000},
            {"op": "write", "address": 0x0010, "data": 8},
            {"op": "names", "books": {"0": names[0], "1": names[1]}}]
    for name in filled + timed:
        host += [{"op": "arm", "book": 0, "name": name},
                 {"op": "snapshot", "book": 0, "name": name, "id": 100}]
    for name in armed:
        host.append({"op": "arm", "book": 1, "name": name})
    host.append({"op": "start"})
    senders = [Sender() for _ in range(4)]

    # 256 gapped updates fill book 0's park buffer; the next one resyncs its instrument
    time = 100
    for identifier in range(103, 111):
        for name in filled:
            time = senders[0].send(time, small_update(rng, name, identifier, identifier,
                                                      event_clock(rng)), compressed=False) + 40
    for name, identifier in ((filled[31], 111), (filled[0], 111), (filled[1], 112)):
        time = senders[0].send(time, small_update(rng, name, identifier, identifier,
                                                  event_clock(rng)), compressed=False)
    fill_end = senders[0].decoded

    # the partner fills the gap of half of them, which releases their records
    time = fill_end + 1500
    for name in filled[:16]:
        time = senders[1].send(time, small_update(rng, name, 101, 102, event_clock(rng))) + 1
    release_end = senders[1].decoded

    # gapped updates that time out one by one
    host += [{"op": "at", "time": release_end + 600},
             {"op": "write", "address": 0x000C, "data": 3000}]
    # A partner copy whose home row is taken parks as well, so the spacing keeps every
    # deadline at least 900 cycles from every arrival.
    start = release_end + 2000
    spacing, partner = 3900, 1800
    for index, name in enumerate(timed):
        senders[index & 1].send(start + spacing * index, small_update(rng, name, 105, 106,
                                                                     event_clock(rng)))
        senders[1 - (index & 1)].send(start + spacing * index + partner,
                                      small_update(rng, name, 105, 106, event_clock(rng)))
    after = start + 4 * spacing + 3000 + 1500
    for index, name in enumerate(timed):
        senders[0].send(after + 700 * index, small_update(rng, name, 101, 104,
                                                          event_clock(rng)))

    # book 1: two gaps park on connection 3 and time out, so the resync names connection 3's
    # record on tid 2 and the drops follow on tid 3
    host += [{"op": "at", "time": after},
             {"op": "arm", "book": 1, "name": armed[0]},
             {"op": "snapshot", "book": 1, "name": armed[0], "id": 100}]
    senders[3].send(after + 1200, fill_update(armed[0], 103, 104), compressed=False)
    senders[3].send(after + 1800, fill_update(armed[0], 106, 109), compressed=False)

    # one of them is armed again, parks and is released by a snapshot
    rearm = after + 4 * 700 + 800
    host += [{"op": "at", "time": rearm}, {"op": "arm", "book": 0, "name": timed[0]}]
    senders[1].send(rearm + 1200, small_update(rng, timed[0], 200, 210, event_clock(rng)))
    host += [{"op": "at", "time": rearm + 2400},
             {"op": "snapshot", "book": 0, "name": timed[0], "id": 199}]
    senders[0].send(rearm + 3600, small_update(rng, timed[0], 211, 212, event_clock(rng)))

    # book 1: armed instruments may hold eight records together
    time = 300
    plan = [(armed[0], range(1, 10)), (armed[1], range(1, 6)), (armed[2], range(1, 5))]
    for name, identifiers in plan:
        for identifier in identifiers:
            time = senders[2].send(time, small_update(rng, name, 10 * identifier,
                                                      10 * identifier + 5,
                                                      event_clock(rng))) + 40
    host += [{"op": "at", "time": rearm + 6000}, {"op": "counters"}]
    return {"streams": streams(senders), "host": host}


def merger_books():
    rng = random.Random(208)
    all_names = random_names(rng, 12)
    shared = all_names[:6]
    only = all_names[6:8]
    names = {0: shared + only, 1: list(shared)}
    host, snapshots = synced_setup(names, {0: 1000, 1: 5000})
    host.append({"op": "start"})
    plan = []
    for book in (0, 1):
        pair = (2 * book, 2 * book + 1)
        for index, name in enumerate(shared):
            feed_pattern(rng, plan, name, pair, snapshots[(book, name)],
                         100 + 577 * index + 200 * book, 10000)
    # names of book 0 only, sent on book 1, and book 0's identifiers on book 1
    for index, name in enumerate(only):
        plan.append((15000 + 600 * index, 2 + (index & 1),
                     small_update(rng, name, 1, 2, event_clock(rng))))
    for index, name in enumerate(shared[:4]):
        first_id = snapshots[(0, name)] - 5
        plan.append((17000 + 900 * index, 2, small_update(rng, name, first_id, first_id + 2,
                                                          event_clock(rng))))
    senders = [Sender() for _ in range(4)]
    play(senders, plan)
    host += [{"op": "at", "time": 22000}, {"op": "counters"}]
    return {"streams": streams(senders), "host": host}


def whole_messages(segments):
    """A prefix of a partition stream that ends between messages and holds no abort with bytes on
    the egress, which the top's vectors cannot fix. The partition runs add error cases over time,
    so the top takes them only as far as this."""
    after = [segment(frame(b"{}"), new=1)]

    def clean(count):
        messages = InflatePartition().run(stream_beats(segments[:count] + after))
        return not any(m.aborted and m.partial for m in messages)

    count = len(segments)
    while count > 0 and not clean(count):
        count -= 1
    return segments[:count]


def early_errors(rng):
    """Errors that a partition finds before a message's first byte, each after a good message
    and followed by a new connection."""
    garbage = frame(b'{"stream":"ltcusdt@depth","data":{"U":1,"u":2}}')
    writer = encode.BitWriter()
    writer.bits(0, 1)
    writer.bits(3, 2)
    writer.bits(0x5A5A, 16)
    reserved_block = writer.getvalue() + b"\x00" * 6
    errors = [frame(reserved_block, rsv1=1),
              frame(b'{"id":1}', rsv2=1),
              frame(bytes(126), opcode=0x9),
              frame(b"x", opcode=0x3)]
    segments = []
    for index, error in enumerate(errors):
        server = ServerDeflater()
        good = frame(server.message(depth_update(rng, "ltcusdt@depth", 400 + 2 * index,
                                                 401 + 2 * index, 1700000008000 + index)), rsv1=1)
        segments += cut(good + error + garbage, rng, sizes=(16, 200), gaps=(0, 4), new=1)
    # a copy as the first token of a connection, which reaches before its first byte, with a
    # long copy right behind it that the copy engine must drop as well
    segments += cut(early_copy_frame() + garbage, rng, sizes=(16, 200), new=1)
    return segments


def early_copy_frame():
    """A fixed block whose first token copies from before the connection's first byte, with a
    long copy right behind it, then literals, in a compressed frame."""
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, [(3, 1), (258, 1)] + list(b'{"id":5}'))
    return frame(encode.sync_flush(writer), rsv1=1)


def continued_copies():
    """One message of copies at one distance of 16 bytes or more, each right after the one
    before, so that the copy engine takes the first bytes of the next copy into the last chunk of
    the one before."""
    text = b"0123456789abcdefghijklmnopqrstuvwxyzABCD"
    tokens = list(text) + [(258, len(text)), (258, len(text)), (100, len(text))] + list(b"EF")
    payload = TokenDeflater().message([("fixed", tokens)])
    return [segment(frame(payload, rsv1=1), new=1)]


def long_identifiers(rng):
    """Updates whose U and u have 16 to 19 digits, with the last digit of U on every lane of a
    copy-width word."""
    server = ServerDeflater()
    stream = bytearray()
    for index in range(40):
        if index < 32:
            first_id = int("9" * (16 + index % 4))
        else:
            first_id = rng.randrange(10 ** rng.randint(15, 18), 10 ** 19 - 100)
        name = rng.choice(SYMBOLS[7:]) + "@depth"
        text = (b'{"stream":"%s","data":{"e":"depthUpdate","x":"%s","U":%d,"u":%d}}'
                % (name.encode(), b"p" * index, first_id, first_id))
        if index % 3:
            stream += frame(server.message(text), rsv1=1)
        else:
            stream += frame(text)
    return cut(bytes(stream), rng, sizes=(64, 600), gaps=(0, 4), new=1)


def identifier_lanes(rng):
    """Updates whose U ends on each lane of the field extractor's item, with 16 or more digits
    counted there and an 8 or 9 as the sixteenth digit from the end, which takes bit 63 of the
    extractor's shift. The copy engine hands out a literal as an item of one byte and a copy at
    16 bytes or more back in items of up to 16 bytes from the copy's start, so the last digits of
    U come as one copy of the digits of E."""
    messages = bytearray()
    for lane in range(16):
        copied = lane + 1 if lane >= 2 else lane + 17
        count = max(copied, 16 + lane % 4)
        digits = [rng.choice("123456789")] + [rng.choice("0123456789") for _ in range(count - 1)]
        digits[count - 16] = rng.choice("89")
        number = "".join(digits).encode()
        name = rng.choice(SYMBOLS[7:]) + "@depth"
        head = b'{"stream":"%s","data":{"e":"depthUpdate","E":' % name.encode()
        middle = b',"s":"X","U":'
        tail = b',"u":%s}}' % number
        text = head + number + middle + number + tail
        distance = len(number) + len(middle)
        tokens = list(head + number + middle + number[:count - copied])
        tokens += [(copied, distance)] + list(tail)
        assert encode.expand(tokens) == text
        messages += frame(TokenDeflater().message([("fixed", tokens)]), rsv1=1)
    return cut(bytes(messages), rng, sizes=(64, 600), gaps=(0, 4), new=1)


def merger_streams():
    rng = random.Random(211)
    # each snapshot just below the name's first update in the streams
    snapshots = {0: {"adausdt@depth": 40},
                 1: {"dogeusdt@depth": 880999, "ethbtc@depth@100ms": 7999,
                     "ethusdt@depth@100ms": 900000, "ltcusdt@depth": 399}}
    host = [{"op": "ids"},
            {"op": "names", "books": {str(b): list(n) for b, n in snapshots.items()}}]
    for book, book_snapshots in snapshots.items():
        for name, identifier in book_snapshots.items():
            host += [{"op": "arm", "book": book, "name": name},
                     {"op": "snapshot", "book": book, "name": name, "id": identifier}]
    host.append({"op": "start"})
    blocks = whole_messages(inflate_blocks()["segments"])
    copies = whole_messages(inflate_copies()["segments"])
    # without the partition's framing series: the top's frames pass the same unwrapper, and its
    # bench is over its time already
    connections = [copies + blocks + long_identifiers(rng) + identifier_lanes(random.Random(212)),
                   blocks + whole_messages(inflate_control(bursts=False)["segments"]),
                   copies + continued_copies() + early_errors(rng),
                   whole_messages(inflate_workload_codes()["segments"]
                                  + inflate_fragments_masked(long_frames=False)["segments"])]
    end = 0
    for connection, segments in enumerate(connections):
        beats = stream_beats(segments)
        events = message_events(connection, beats, InflatePartition().run(beats))
        end = max([end] + [event.window[1] for event in events])
    host += [{"op": "at", "time": end + 1000}, {"op": "counters"}]
    return {"streams": connections, "host": host}


def fixed_update(name, first_id, last_id):
    """An update whose length depends only on the name and the digits of its identifiers."""
    return (b'{"stream":"%s","data":{"e":"depthUpdate","E":1700001000000,"s":"X","U":%d,"u":%d,'
            b'"b":[],"a":[["1.00000000","2.000"]]}}' % (name.encode(), first_id, last_id))


def table_slots(names):
    keys = [key(name_tag(n), book) for book, book_names in names.items() for n in book_names]
    table = find_displacements(keys)
    return table, {k: slot_in(table, k) for k in keys}


# The races run holds the egress for this window (start, cycles after op 4), and moves a bucket
# this soon after one of its names parks
RACES_HOLD = (20000, 3100)
MOVE_AFTER_PARK = 11200


def merger_races():
    rng = random.Random(209)
    pool = random_names(rng, 40)
    same_slot, fill, move = pool[:3]
    book0 = [same_slot, fill, move] + pool[5:20]
    held = "gxusdt"
    # a name in bucket 173, whose entry a read of its own address must leave alone
    read_back = next(n for n in random_names(random.Random(212), 3000)
                     if n not in pool and h1(key(name_tag(n), 0)) == 173)
    crowd = bucket_names(random.Random(213), 1, 7, set(pool))
    names = {0: book0 + [held, read_back], 1: pool[20:24] + crowd}
    table, slots = table_slots(names)

    # two names of book 0 with equal lengths whose slots share a bank
    def slot(name, book=0):
        return slots[key(name_tag(name), book)]

    banked = [(d, e) for i, d in enumerate(pool[5:20]) for e in pool[6 + i:20]
              if len(d) == len(e) and slot(d) >> 8 == slot(e) >> 8]
    first_banked, second_banked = banked[0]

    # an unregistered name of the same length on the slot of same_slot
    stranger = next(n for n in random_names(random.Random(210), 30000)
                    if n not in pool and len(n) == len(same_slot)
                    and slot_in(table, key(name_tag(n), 0)) == slot(same_slot))
    ordered_stale, ordered_release = names[1][:2]

    host = [{"op": "ids"}, {"op": "names", "books": {"0": names[0], "1": names[1]}}]
    snapshots = {same_slot: 0, fill: 1000, first_banked: 200, second_banked: 300, move: 500,
                 held: 0, read_back: 10}
    for name, identifier in snapshots.items():
        host += [{"op": "arm", "book": 0, "name": name},
                 {"op": "snapshot", "book": 0, "name": name, "id": identifier}]
    for name in (ordered_stale, ordered_release):
        host += [{"op": "arm", "book": 1, "name": name},
                 {"op": "snapshot", "book": 1, "name": name, "id": 0}]
    for name in crowd:
        host += [{"op": "arm", "book": 1, "name": name},
                 {"op": "snapshot", "book": 1, "name": name, "id": 50}]
    host.append({"op": "start"})
    senders = [Sender() for _ in range(4)]

    def send(time, connection, name, first_id, last_id):
        senders[connection].send(time, fixed_update(name, first_id, last_id), compressed=False)

    # M3: a message and one of an unregistered name on its slot in consecutive cycles
    send(200, 0, same_slot, 1, 1)
    send(200, 1, stranger, 5, 6)
    send(1500, 1, same_slot, 2, 2)

    # M1 on book 1: apply before stale, and apply before release
    send(1000, 2, ordered_stale, 1, 2)
    send(2500, 3, ordered_stale, 1, 2)
    senders[3].send(4000, b'{"stream":"%s","U":3,"u":4}' % ordered_release.encode(),
                    compressed=False)
    send(5500, 2, ordered_release, 1, 2)

    # M4: a gapped and a stale update of one instrument, then two instruments of one bank.
    # Two gapped updates would leave the park records in an order that depends on the race.
    send(3000, 0, fill, 1003, 1004)
    send(3000, 1, fill, 1000, 1000)
    send(4500, 0, fill, 1001, 1002)
    send(6000, 0, first_banked, 201, 202)
    send(6000, 1, second_banked, 301, 302)

    # the displacement entry of bucket 173 read twice, then used
    host += [{"op": "at", "time": 6500},
             {"op": "read", "address": 0x0400 + 4 * 173},
             {"op": "read", "address": 0x0400 + 4 * 173}]
    send(8500, 1, read_back, 11, 12)

    # M3: REMOVE, then INSERT of the unregistered name on the freed slot
    host += [{"op": "at", "time": 7500},
             {"op": "remove", "book": 0, "name": same_slot},
             {"op": "insert", "book": 0, "name": stranger}]
    send(9500, 0, stranger, 7, 8)
    send(9500, 1, same_slot, 3, 3)

    # M5: a parked update refuses the move of its bucket, which moves once the gap is filled
    bucket = h1(key(name_tag(move), 0))
    send(10500, 0, move, 503, 504)
    host += [{"op": "at", "time": MOVE_AFTER_PARK},
             {"op": "move", "bucket": bucket},
             {"op": "read", "address": 0x0400 + 4 * bucket}]
    send(13000, 1, move, 501, 502)
    host += [{"op": "at", "time": 14500},
             {"op": "move", "bucket": bucket},
             {"op": "read", "address": 0x0400 + 4 * bucket}]
    send(18000, 0, move, 505, 505)

    # a bucket of seven names moves, and every name is found on its new slot
    for index, name in enumerate(crowd):
        send(7000 + 200 * index, 2 + (index & 1), name, 51, 52)
    host += [{"op": "at", "time": 16000},
             {"op": "move", "bucket": h1(key(name_tag(crowd[0]), 1))}]
    for index, name in enumerate(crowd):
        send(RACES_HOLD[0] + 4000 + 200 * index, 2 + (index & 1), name, 53, 54)

    # M2: the apply waits in the held egress while the host removes, inserts, arms and
    # snapshots its instrument
    short = b'{"stream":"%s","U":1,"u":2}' % held.encode()
    assert len(short) <= 32
    senders[0].send(RACES_HOLD[0] + 100, short, compressed=False)
    host += [{"op": "at", "time": RACES_HOLD[0] + 900},
             {"op": "remove", "book": 0, "name": held},
             {"op": "insert", "book": 0, "name": held},
             {"op": "arm", "book": 0, "name": held},
             {"op": "snapshot", "book": 0, "name": held, "id": 2}]
    send(RACES_HOLD[0] + 9000, 1, held, 3, 4)
    host += [{"op": "at", "time": RACES_HOLD[0] + 11000}, {"op": "counters"}]
    return {"streams": streams(senders), "host": host,
            "plusargs": "+test=races +hold_from=%d +hold_cycles=%d" % RACES_HOLD}


# The long_message run sends exactly LONG_BYTES through connection 0, so that partition 0's BYTES
# counter ends with bit 21 set. At one copy width a cycle (COPY_BYTES = 16) the copy engine
# needs LONG_BYTES / LONG_COPY_BYTES cycles for them, and the script waits that long before it
# polls for the last message.
LONG_BYTES = 1 << 21
LONG_COPY_BYTES = 16
PARTITION_MESSAGES = 0x03
PARTITION_BYTES = 0x05


def copies(count, distance):
    """Copies of up to 258 bytes, none shorter than 3, that repeat count bytes at distance."""
    tokens = []
    while count:
        length = min(258, count)
        if count - length in (1, 2):
            length -= 3
        tokens.append((length, distance))
        count -= length
    return tokens


def long_update(rng, name, first_id, last_id, event_time, size, levels):
    """A depth update of exactly size bytes, and its tokens. The head and one block of levels
    are literals, the bids then repeat the block in copies of up to 258 bytes at its distance,
    and the asks' last quantity is padded with zeros, one literal and a copy at distance 1."""
    symbol = name.split("@")[0].upper()
    head = (b'{"stream":"%s","data":{"e":"depthUpdate","E":%d,"s":"%s","U":%d,"u":%d,"b":['
            % (name.encode(), event_time, symbol.encode(), first_id, last_id))
    block = b"".join(b'["%s","%s"],' % (price(rng, 67012.0).encode(),
                                        ("%.3f" % rng.uniform(0, 50)).encode())
                     for _ in range(levels))
    last_bid = b'["%s","%s"]],"a":[["%s","1.' % (price(rng, 67000.0).encode(),
                                                  ("%.3f" % rng.uniform(0, 50)).encode(),
                                                  price(rng, 67024.0).encode())
    end = b'"]]}}'
    room = size - len(head) - len(last_bid) - len(end)
    repeats = (room - 4) // len(block)
    pad = room - repeats * len(block)
    assert repeats >= 1 and 4 <= pad < len(block) + 4
    tokens = (list(head + block) + copies((repeats - 1) * len(block), len(block))
              + list(last_bid) + [ord("0")] + copies(pad - 1, 1) + list(end))
    text = head + block * repeats + last_bid + b"0" * pad + end
    assert len(text) == size and encode.expand(tokens) == text
    json.loads(text)
    return text, tokens


def merger_long_message():
    """Connection 0 sends 2 MiB in highly compressed updates of one instrument, the other three
    connections one short message each. The script waits for the copy engine's least time, polls
    partition 0's MESSAGES for the last message, and reads every partition's MESSAGES and BYTES
    for the counts sent."""
    rng = random.Random(214)
    name = "btcusdt@depth"
    host, snapshots = synced_setup({0: [name]}, {0: 7000})
    host.append({"op": "start"})

    # Every message costs the copy engine a few hundred cycles for its block's tables and its
    # literals, so there are only eight: 65,535 bytes, the longest length field, 65,536, the
    # shortest that saturates, and six of about 320 KB. Their blocks of 1 to 23 levels put the
    # copies' distance in the forward register, in the slots and in the banks.
    sizes = [65535, 65536]
    rest = LONG_BYTES - sum(sizes)
    for count in range(6, 0, -1):
        size = rest // count + (rng.randint(-20000, 20000) if count > 1 else 0)
        sizes.append(size)
        rest -= size
    levels = rng.sample([1, 2, 3, 5, 8, 11, 16, 23], len(sizes))
    deflater = TokenDeflater()
    stream = bytearray()
    texts = [[] for _ in range(4)]
    last = snapshots[(0, name)]
    for index, size in enumerate(sizes):
        text, tokens = long_update(rng, name, last + 1, last + 3, 1700003000000 + index, size,
                                   levels[index])
        stream += frame(deflater.message([("fixed", tokens)]), rsv1=1)
        texts[0].append(text)
        last += 3
    senders = [Sender() for _ in range(4)]
    senders[0].segments = cut(bytes(stream), rng, sizes=(1024, 1460), new=1)
    texts[1].append(small_update(rng, "ethusdt@depth", 10, 12, event_clock(rng)))
    senders[1].send(100, texts[1][-1])
    texts[2].append(trade(rng, "solusdt@trade", event_clock(rng)))
    senders[2].send(100, texts[2][-1], compressed=False)
    texts[3].append(b"%d" % event_clock(rng))
    senders[3].control(100, texts[3][-1])

    counts = []
    for connection, sender in enumerate(senders):
        messages = InflatePartition().run(stream_beats(sender.segments))
        assert [m.data for m in messages] == texts[connection]
        counts.append((len(messages), sum(len(m.data) for m in messages)))
    assert counts[0][1] == LONG_BYTES

    def register(connection, word):
        return PARTITION + 0x400 * connection + 4 * word

    host.append({"op": "at", "time": LONG_BYTES // LONG_COPY_BYTES})
    host.append({"op": "poll", "address": register(0, PARTITION_MESSAGES), "data": counts[0][0]})
    for connection, (messages, data_bytes) in enumerate(counts):
        host += [{"op": "check", "address": register(connection, PARTITION_MESSAGES),
                  "data": messages},
                 {"op": "check", "address": register(connection, PARTITION_BYTES),
                  "data": data_bytes}]
    return {"streams": streams(senders), "host": host, "end_wait": False}


def merger_early_copy():
    """Connection 0 opens with the early copy frame and nothing else, so that the copy engine
    finds the copy reaching too far a fixed number of cycles after the stream starts. The resets
    run plays it from its first beat and resets the top after each number of cycles up to past
    that point, and reads partition 0's STATUS after each reset."""
    streams = [[segment(early_copy_frame(), new=1)], [], [], []]
    return {"streams": streams, "host": [{"op": "start"}]}


MERGER_RUNS = {
    "workload": merger_workload,
    "stall": merger_stall,
    "names1024": merger_names1024,
    "snapshot_race": merger_snapshot_race,
    "hostops": merger_hostops,
    "control": merger_control,
    "park_full_timeout": merger_park_full_timeout,
    "books": merger_books,
    "races": merger_races,
    "streams": merger_streams,
    "long_message": merger_long_message,
    "early_copy": merger_early_copy,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    for level, runs in (("inflate", INFLATE_RUNS), ("feed_merger", MERGER_RUNS)):
        for name, build in runs.items():
            if not arguments.runs or name in arguments.runs:
                write_case(level, name, build(), arguments.out)


if __name__ == "__main__":
    main()
