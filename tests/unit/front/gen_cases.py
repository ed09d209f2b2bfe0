#!/usr/bin/env python3
"""Write the ingress and expected-message files of the decode front's unit tests.

Usage: gen_cases.py OUTPUT_FOLDER

For each case NAME it writes NAME.ingress.hex (the beat count, then one beat a line) and
NAME.expect.hex (the expected code count, then NEWCONN and message records), both for $readmemh.
Compressed payloads come from Python's zlib (raw deflate, Z_SYNC_FLUSH, tail removed as RFC 7692
does); the code count comes from deflate_model.py.
"""

import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(1, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
import deflate_model  # noqa: E402
from model.encode import huffman_lengths  # noqa: E402

GENERATOR = "tests/unit/front/gen_cases.py"
TAIL = b"\x00\x00\xff\xff"
UNCHECKED = 0xFFFFFFFF

OPCODE_TEXT = 1
OPCODE_BINARY = 2
OPCODE_CLOSE = 8
OPCODE_PING = 9
OPCODE_PONG = 10
CONTROL_CODE = {OPCODE_PING: 0, OPCODE_PONG: 1, OPCODE_CLOSE: 2}

END = 0
ABORT = 1
ABORT_DECODE = 0b001
ABORT_STREAM = 0b010
ABORT_NEW_CONNECTION = 0b100


def frame(payload, opcode, fin=True, rsv1=False, rsv2=False, rsv3=False, mask=None, long_form=None):
    header = bytearray()
    header.append((fin << 7) | (rsv1 << 6) | (rsv2 << 5) | (rsv3 << 4) | opcode)
    length = len(payload)
    mask_bit = 0x80 if mask is not None else 0
    form = long_form or (0 if length < 126 else 126 if length < 65536 else 127)
    if form == 0:
        header.append(mask_bit | length)
    elif form == 126:
        header.append(mask_bit | 126)
        header += length.to_bytes(2, "big")
    else:
        header.append(mask_bit | 127)
        header += length.to_bytes(8, "big")
    if mask is not None:
        header += mask
        payload = bytes(b ^ mask[i % 4] for i, b in enumerate(payload))
    return bytes(header) + payload


def json_text(rng, size):
    names = ["btcusdt", "ethusdt", "solusdt", "bnbbtc", "xrpeur", "adausdt"]
    parts = []
    total = 0
    update = rng.randrange(10 ** 9)
    while total < size:
        update += rng.randrange(1, 50)
        bids = ",".join('["%d.%02d","%d.%04d"]' % (rng.randrange(100, 99999), rng.randrange(100),
                                                   rng.randrange(1000), rng.randrange(10000))
                        for _ in range(rng.randrange(1, 6)))
        part = '{"stream":"%s@depth","data":{"e":"depthUpdate","E":%d,"U":%d,"u":%d,"b":[%s]}}' % (
            rng.choice(names), 1700000000000 + update, update, update + rng.randrange(9), bids)
        parts.append(part)
        total += len(part)
    return "".join(parts).encode()[:size]


class Connection:
    """One TCP connection: its byte stream and the messages the front must produce."""

    def __init__(self, rng, level=6, strategy=zlib.Z_DEFAULT_STRATEGY, wbits=-15, mask=False):
        self.rng = rng
        self.stream = bytearray()
        self.events = [("newconn",)]
        self.level = level
        self.strategy = strategy
        self.wbits = wbits
        self.compressor = zlib.compressobj(level, zlib.DEFLATED, wbits, 8, strategy)
        self.history = b""
        self.masked = mask
        self.codes = 0
        self.dead = False

    def mask(self):
        return bytes(self.rng.randrange(256) for _ in range(4)) if self.masked else None

    def compress(self, data, final=False):
        if final:
            payload = self.compressor.compress(data) + self.compressor.flush(zlib.Z_FINISH)
            self.compressor = zlib.compressobj(self.level, zlib.DEFLATED, self.wbits, 8, self.strategy)
            out, codes = deflate_model.inflate(payload + TAIL, self.history)
            # the next message starts a new compressor: the window still holds these bytes
        else:
            payload = self.compressor.compress(data) + self.compressor.flush(zlib.Z_SYNC_FLUSH)
            assert payload.endswith(TAIL)
            payload = payload[:-4]
            out, codes = deflate_model.inflate(payload + TAIL, self.history)
        assert out == data
        self.history += data
        if self.codes != UNCHECKED:
            self.codes += codes
        return payload

    def split(self, payload, fragments):
        if fragments <= 1 or len(payload) < fragments:
            return [payload]
        cuts = sorted(self.rng.sample(range(1, len(payload)), fragments - 1))
        return [payload[a:b] for a, b in zip([0] + cuts, cuts + [len(payload)])]

    def data_frames(self, pieces, opcode, rsv1, long_form=None, inserts=None):
        inserts = inserts or {}
        for i, piece in enumerate(pieces):
            self.stream += frame(piece, opcode if i == 0 else 0, fin=(i == len(pieces) - 1),
                                 rsv1=(rsv1 and i == 0), mask=self.mask(), long_form=long_form)
            if i in inserts and i != len(pieces) - 1:
                self.stream += inserts[i]

    def compressed(self, data, fragments=1, final=False, control_between=None, long_form=None):
        payload = self.compress(data, final)
        pieces = self.split(payload, fragments)
        inserts = {}
        if control_between is not None and len(pieces) > 1:
            opcode, body = control_between
            inserts[0] = frame(body, opcode, mask=self.mask())
        self.data_frames(pieces, OPCODE_BINARY, True, long_form, inserts)
        self.events.append(("message", 0b0000, data, END, 0))
        if inserts:
            self.events.append(("message", (CONTROL_CODE[opcode] << 2) | 0b11, body, END, 0))

    def plain(self, data, fragments=1):
        self.data_frames(self.split(data, fragments) if data else [b""], OPCODE_TEXT, False)
        self.events.append(("message", 0b0001, data, END, 0))

    def control(self, opcode, body):
        self.stream += frame(body, opcode, mask=self.mask())
        self.events.append(("message", (CONTROL_CODE[opcode] << 2) | 0b11, body, END, 0))

    def raw_compressed(self, payload, flags=0b0000, end=ABORT, abort=ABORT_DECODE):
        """A message whose deflate data is given as is (error cases)."""
        self.stream += frame(payload, OPCODE_BINARY, rsv1=True, mask=self.mask())
        self.events.append(("message", flags, b"", end, abort))
        self.codes = UNCHECKED

    def raw_bytes(self, data):
        self.stream += data


class BitWriter:
    """Bits in DEFLATE order: values LSB first, Huffman codes MSB first."""

    def __init__(self):
        self.bits = []

    def value(self, number, count):
        self.bits += [(number >> i) & 1 for i in range(count)]

    def code(self, number, count):
        self.bits += [(number >> (count - 1 - i)) & 1 for i in range(count)]

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def bytes(self):
        self.align()
        return bytes(sum(bit << i for i, bit in enumerate(self.bits[k:k + 8])) for k in range(0, len(self.bits), 8))


def canonical_codes(lengths):
    """Symbol -> (code, length) for a list of code lengths."""
    codes = {}
    code = 0
    for length in range(1, 16):
        for symbol, symbol_length in enumerate(lengths):
            if symbol_length == length:
                codes[symbol] = (code, length)
                code += 1
        code <<= 1
    return codes


def dynamic_block(writer, final, literal_lengths, distance_lengths, code_lengths, sequence, symbols):
    """A dynamic block: header with the given code-length code, the length sequence, then symbols.

    code_lengths: the 19 code-length code lengths. sequence: (symbol, extra value) pairs of the
    code-length code. symbols: ("literal"|"distance", symbol, extra value, extra bits) items.
    """
    writer.value(final, 1)
    writer.value(2, 2)
    writer.value(len(literal_lengths) - 257, 5)
    writer.value(len(distance_lengths) - 1, 5)
    order = deflate_model.CODE_LENGTH_ORDER
    count = max(i for i in range(19) if code_lengths[order[i]]) + 1 if any(code_lengths) else 4
    count = max(count, 4)
    writer.value(count - 4, 4)
    for i in range(count):
        writer.value(code_lengths[order[i]], 3)
    length_codes = canonical_codes(code_lengths)
    for symbol, extra in sequence:
        writer.code(*length_codes[symbol])
        if symbol == 16:
            writer.value(extra, 2)
        elif symbol == 17:
            writer.value(extra, 3)
        elif symbol == 18:
            writer.value(extra, 7)
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)
    for alphabet, symbol, extra, extra_bits in symbols:
        writer.code(*(literal_codes if alphabet == "literal" else distance_codes)[symbol])
        writer.value(extra, extra_bits)


def lengths_sequence(lengths):
    """Code-length symbols for a list of lengths, zero runs as 17/18."""
    sequence = []
    i = 0
    while i < len(lengths):
        if lengths[i] == 0:
            run = 1
            while i + run < len(lengths) and lengths[i + run] == 0 and run < 138:
                run += 1
            if run >= 11:
                sequence.append((18, run - 11))
            elif run >= 3:
                sequence.append((17, run - 3))
            else:
                sequence += [(0, 0)] * run
            i += run
        else:
            sequence.append((lengths[i], 0))
            i += 1
    return sequence


def literal_block(writer, data, runs):
    """A dynamic block of literals only, non-final. runs=False sends every code length as a
    code-length symbol of its own (no 16, 17 or 18), which RFC 1951 section 3.2.7 allows."""
    frequencies = [0] * 257
    for byte in data:
        frequencies[byte] += 1
    frequencies[256] = 1
    literal_lengths = huffman_lengths(frequencies, 15)
    distance_lengths = [1, 1]
    all_lengths = literal_lengths + distance_lengths
    sequence = lengths_sequence(all_lengths) if runs else [(length, 0) for length in all_lengths]
    length_counts = [0] * 19
    for symbol, _ in sequence:
        length_counts[symbol] += 1
    code_lengths = huffman_lengths(length_counts, 7)
    symbols = [("literal", byte, 0, 0) for byte in data] + [("literal", 256, 0, 0)]
    dynamic_block(writer, 0, literal_lengths, distance_lengths, code_lengths, sequence, symbols)


def full_lengths(count, rng):
    """Code lengths of a complete code over count symbols that uses every length from 3 to 15:
    one symbol of each length, then for each further symbol the shortest length that still leaves
    the rest of the code space fillable, in a random order."""
    lengths = list(range(3, 16))
    space = (1 << 15) - sum(1 << (15 - length) for length in lengths)
    for left in range(count - len(lengths), 0, -1):
        length = next(length for length in range(3, 16)
                      if left - 1 <= space - (1 << (15 - length)) <= (left - 1) << 12)
        lengths.append(length)
        space -= 1 << (15 - length)
    assert space == 0 and len(lengths) == count
    rng.shuffle(lengths)
    return lengths


def extra_code(value, bases, extras):
    """(index, extra value, extra bits) of a length or distance; 258 is length symbol 285."""
    index = max(i for i, base in enumerate(bases) if base <= value)
    assert value - bases[index] < (1 << extras[index])
    return index, value - bases[index], extras[index]


def full_header_block(writer, rng):
    """A dynamic block, non-final, with 286 literal/length and 30 distance codes whose 316 code
    lengths are all nonzero (3 to 15 bits) and each sent as a code-length symbol of its own (no
    16, 17 or 18); then 300 literals, 20 copies of length 3 to 258 and distance 1 to 300, and the
    end-of-block code. Returns the block's decoded bytes, given one byte before it in the message."""
    literal_lengths = full_lengths(286, rng)
    distance_lengths = full_lengths(30, rng)
    sequence = [(length, 0) for length in literal_lengths + distance_lengths]
    length_counts = [0] * 19
    for symbol, _ in sequence:
        length_counts[symbol] += 1
    code_lengths = huffman_lengths(length_counts, 7)
    data = bytearray(rng.randrange(256) for _ in range(300))
    symbols = [("literal", byte, 0, 0) for byte in data]
    copy_lengths = [3, 258] + [rng.randint(3, 258) for _ in range(18)]
    distances = [1, 300] + [rng.randint(1, 300) for _ in range(18)]
    for length, distance in zip(copy_lengths, distances):
        index, extra, bits = extra_code(length, deflate_model.LENGTH_BASE,
                                        deflate_model.LENGTH_EXTRA)
        symbols.append(("literal", 257 + index, extra, bits))
        index, extra, bits = extra_code(distance, deflate_model.DISTANCE_BASE,
                                        deflate_model.DISTANCE_EXTRA)
        symbols.append(("distance", index, extra, bits))
        for _ in range(length):
            data.append(data[-distance])
    symbols.append(("literal", 256, 0, 0))
    dynamic_block(writer, 0, literal_lengths, distance_lengths, code_lengths, sequence, symbols)
    return bytes(data)


def sync_tail(writer):
    """The empty stored block of a sync flush, without its 00 00 FF FF (which the sender removes)."""
    writer.value(0, 1)
    writer.value(0, 2)
    return writer.bytes()


def beats(connection, rng, segment_max):
    """Cut a connection's stream into TCP segments and 8-byte beats; tuser[0] on the first."""
    out = []
    data = bytes(connection.stream)
    position = 0
    first = True
    while position < len(data):
        size = rng.randrange(1, segment_max + 1)
        segment = data[position:position + size]
        position += len(segment)
        for offset in range(0, len(segment), 8):
            chunk = segment[offset:offset + 8]
            keep = (1 << len(chunk)) - 1
            out.append((1 if first else 0, keep, int.from_bytes(chunk, "little")))
            first = False
    return out


def write_case(folder, name, connections, rng, segment_max=1500, cut=None):
    """cut: {connection index: byte count} stops that connection's stream early."""
    ingress = []
    expect = []
    codes = 0
    for index, connection in enumerate(connections):
        if cut and index in cut:
            connection.stream = connection.stream[:cut[index]]
        ingress += beats(connection, rng, segment_max)
        for event in connection.events:
            if event[0] == "newconn":
                expect.append(0x6000_0000)
            else:
                _, flags, data, end, abort = event
                expect.append((0x3 << 28) | (flags << 24) | (end << 4) | abort)
                expect.append(len(data) if end == END else 0)
                if end == END:
                    expect += list(data)
        if codes != UNCHECKED:
            codes = UNCHECKED if connection.codes == UNCHECKED else codes + connection.codes
    expect.append(0xF000_0000)
    with open(os.path.join(folder, name + ".ingress.hex"), "w") as handle:
        handle.write("// Generated by %s: beat count, then beats as {tuser[1:0], tkeep[7:0], tdata[63:0]}\n"
                     % GENERATOR)
        handle.write("%020x\n" % len(ingress))
        for user, keep, data in ingress:
            handle.write("%020x\n" % ((user << 72) | (keep << 64) | data))
    with open(os.path.join(folder, name + ".expect.hex"), "w") as handle:
        handle.write("// Generated by %s: code count, then NEWCONN and message records\n" % GENERATOR)
        handle.write("%08x\n" % codes)
        for word in expect:
            handle.write("%08x\n" % word)
    return len(ingress), codes


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    summary = []

    # Fixed Huffman blocks, short messages, context takeover
    rng = random.Random(1)
    connection = Connection(rng, level=6, strategy=zlib.Z_FIXED)
    for size in [0, 1, 5, 40, 200, 700, 1500, 3000]:
        connection.compressed(json_text(rng, size))
    summary.append(("fixed", write_case(folder, "fixed", [connection], rng)))

    # Dynamic blocks, masked and fragmented frames
    rng = random.Random(2)
    connection = Connection(rng, level=6, mask=True)
    for size in [300, 2000, 9000, 120, 25000, 4000]:
        connection.compressed(json_text(rng, size), fragments=rng.randrange(1, 5))
    connection.compressed(bytes(rng.randrange(256) for _ in range(600)))
    summary.append(("dynamic", write_case(folder, "dynamic", [connection], rng)))

    # Huffman-only and run-length strategies give other code shapes
    rng = random.Random(3)
    first = Connection(rng, level=9, strategy=zlib.Z_HUFFMAN_ONLY)
    for size in [100, 5000, 20000]:
        first.compressed(json_text(rng, size))
    second = Connection(rng, level=9, strategy=zlib.Z_RLE, mask=True)
    for size in [100, 5000]:
        second.compressed(json_text(rng, size) + bytes(300) + b"x" * 1000)
    summary.append(("strategies", write_case(folder, "strategies", [first, second], rng)))

    # Stored blocks
    rng = random.Random(4)
    connection = Connection(rng, level=0)
    for size in [0, 1, 7, 8, 64, 1000, 70000]:
        connection.compressed(bytes(rng.randrange(256) for _ in range(size)))
    summary.append(("stored", write_case(folder, "stored", [connection], rng)))

    # One long message for the code rate
    rng = random.Random(5)
    connection = Connection(rng, level=6)
    connection.compressed(json_text(rng, 200000), long_form=127)
    summary.append(("long", write_case(folder, "long", [connection], rng, segment_max=200000)))

    # Uncompressed and control messages, held control frames, final blocks, length forms
    rng = random.Random(6)
    connection = Connection(rng, level=6, mask=True)
    connection.control(OPCODE_PING, b"")
    connection.plain(json_text(rng, 90))
    connection.compressed(json_text(rng, 3000), fragments=3, control_between=(OPCODE_PING, b"p" * 125))
    connection.plain(json_text(rng, 1000), fragments=4)
    connection.control(OPCODE_PONG, b"keepalive")
    connection.compressed(json_text(rng, 500), fragments=2, control_between=(OPCODE_PONG, b""))
    connection.compressed(json_text(rng, 800), final=True)
    connection.compressed(json_text(rng, 800), long_form=126)
    connection.plain(b"")
    connection.compressed(b"", fragments=1)
    connection.compressed(json_text(rng, 5000), fragments=3, control_between=(OPCODE_CLOSE, b"\x03\xe8bye"))
    connection.control(OPCODE_CLOSE, b"\x03\xe8")
    summary.append(("mixed", write_case(folder, "mixed", [connection], rng, segment_max=300)))

    # Errors, each followed by a new connection that must decode normally
    rng = random.Random(7)
    connections = []

    bad_type = Connection(rng)
    bad_type.compressed(json_text(rng, 300))
    bad_type.raw_compressed(bytes([0x07, 0x00]))                      # BTYPE 3
    bad_type.compressed(b"never seen")
    bad_type.events.pop()
    connections.append(bad_type)

    bad_stored = Connection(rng)
    bad_stored.raw_compressed(bytes([0x00, 0x05, 0x00, 0x00, 0x00]) + b"abcde")   # NLEN wrong
    connections.append(bad_stored)

    reserved = Connection(rng, mask=True)
    reserved.compressed(json_text(rng, 200), fragments=2)
    reserved.raw_bytes(frame(b"abc", OPCODE_TEXT, rsv2=True))           # no message open
    connections.append(reserved)

    open_message = Connection(rng)
    payload = open_message.compress(json_text(rng, 3000))
    open_message.codes = UNCHECKED
    first_part, second_part = payload[:len(payload) // 2], payload[len(payload) // 2:]
    open_message.raw_bytes(frame(first_part, OPCODE_BINARY, fin=False, rsv1=True))
    open_message.raw_bytes(frame(second_part, 0, fin=True))
    open_message.raw_bytes(frame(b"", 0, fin=True))                   # continuation, no message
    open_message.events.append(("message", 0b0000, open_message.history, END, 0))
    connections.append(open_message)

    long_control = Connection(rng)
    payload = long_control.compress(json_text(rng, 400))
    long_control.codes = UNCHECKED
    long_control.raw_bytes(frame(payload[:10], OPCODE_BINARY, fin=False, rsv1=True))
    long_control.raw_bytes(frame(b"z" * 126, OPCODE_PING))             # control frame too long
    long_control.events.append(("message", 0b0000, b"", ABORT, ABORT_STREAM))
    connections.append(long_control)

    cut_off = Connection(rng)
    cut_off.compressed(json_text(rng, 500))
    cut_length = len(cut_off.stream) + 300
    cut_off.compressed(json_text(rng, 5000))
    cut_off.events[-1] = ("message", 0b0000, b"", ABORT, ABORT_NEW_CONNECTION)
    cut_off.codes = UNCHECKED
    connections.append(cut_off)

    fragment_open = Connection(rng)
    fragment_open.raw_bytes(frame(b"part", OPCODE_TEXT, fin=False))
    fragment_open.raw_bytes(frame(b"next", OPCODE_TEXT, fin=True))   # data frame while one is open
    fragment_open.events.append(("message", 0b0001, b"", ABORT, ABORT_STREAM))
    connections.append(fragment_open)

    after = Connection(rng, level=6)
    for size in [100, 2000]:
        after.compressed(json_text(rng, size))
    connections.append(after)
    summary.append(("errors", write_case(folder, "errors", connections, rng, segment_max=700,
                                         cut={connections.index(cut_off): cut_length})))

    # Hand-made blocks: the allowed incomplete distance codes, and header errors
    rng = random.Random(8)
    connections = []
    literal = [0] * 257
    literal[ord("a")] = 1
    literal[256] = 2
    literal += [2]                                                   # symbol 257, length 3
    code_lengths = [0] * 19
    for symbol in (0, 1, 2, 18):
        code_lengths[symbol] = 2
    single = Connection(rng)
    writer = BitWriter()
    dynamic_block(writer, 0, literal, [1], code_lengths, lengths_sequence(literal + [1]),
                  [("literal", 97, 0, 0), ("literal", 97, 0, 0), ("literal", 257, 0, 0),
                   ("distance", 0, 0, 0), ("literal", 256, 0, 0)])
    payload = sync_tail(writer)
    assert deflate_model.inflate(payload + TAIL)[0] == b"aaaaa"
    single.stream += frame(payload, OPCODE_BINARY, rsv1=True)
    single.events.append(("message", 0b0000, b"aaaaa", END, 0))
    single.codes += deflate_model.inflate(payload + TAIL)[1]
    connections.append(single)

    empty = Connection(rng)
    literal_only = [0] * 257
    literal_only[ord("b")] = 1
    literal_only[256] = 1
    writer = BitWriter()
    dynamic_block(writer, 0, literal_only, [0], code_lengths, lengths_sequence(literal_only + [0]),
                  [("literal", 98, 0, 0), ("literal", 98, 0, 0), ("literal", 256, 0, 0)])
    payload = sync_tail(writer)
    assert deflate_model.inflate(payload + TAIL)[0] == b"bb"
    empty.stream += frame(payload, OPCODE_BINARY, rsv1=True)
    empty.events.append(("message", 0b0000, b"bb", END, 0))
    empty.codes += deflate_model.inflate(payload + TAIL)[1]
    connections.append(empty)

    def error_connection(payload):
        try:
            deflate_model.inflate(payload + TAIL)
        except deflate_model.DecodeError:
            pass
        else:
            raise AssertionError("hand-made error stream decodes")
        connection = Connection(rng)
        connection.compressed(json_text(rng, 150))
        connection.raw_compressed(payload)
        connection.compressed(b"dropped")
        connection.events.pop()
        return connection

    crafted = []
    lengths4 = [0] * 19
    for symbol in (16, 17, 18, 0):
        lengths4[symbol] = 1                                         # over-subscribed
    crafted.append((lengths4, []))
    lengths1 = [0] * 19
    lengths1[16] = 1                                                 # incomplete
    crafted.append((lengths1, []))
    lengths2 = [0] * 19
    lengths2[0] = 1
    lengths2[16] = 1
    crafted.append((lengths2, [(16, 0)]))                            # repeat with no previous length
    lengths3 = [0] * 19
    lengths3[0] = 1
    lengths3[18] = 1
    crafted.append((lengths3, [(18, 127), (18, 127)]))               # run past the end
    for code_lengths_bad, sequence in crafted:
        writer = BitWriter()
        writer.value(1, 1)
        writer.value(2, 2)
        writer.value(0, 5)
        writer.value(0, 5)
        order = deflate_model.CODE_LENGTH_ORDER
        count = max(4, max(i for i in range(19) if code_lengths_bad[order[i]]) + 1)
        writer.value(count - 4, 4)
        for i in range(count):
            writer.value(code_lengths_bad[order[i]], 3)
        codes = canonical_codes(code_lengths_bad)
        for symbol, extra in sequence:
            writer.code(*codes[symbol])
            writer.value(extra, 2 if symbol == 16 else 7)
        connections.append(error_connection(writer.bytes() + bytes(8)))

    incomplete = [0] * 257
    incomplete[256] = 1                                              # literal/length code incomplete
    writer = BitWriter()
    dynamic_block(writer, 1, incomplete, [0], code_lengths, lengths_sequence(incomplete + [0]), [])
    connections.append(error_connection(writer.bytes() + bytes(8)))

    writer = BitWriter()
    writer.value(1, 1)
    writer.value(1, 2)
    writer.code(0b11000110, 8)                                       # fixed symbol 286
    connections.append(error_connection(writer.bytes() + bytes(8)))

    writer = BitWriter()
    writer.value(1, 1)
    writer.value(1, 2)
    writer.code(0b0110001, 8)                                        # literal 'a'
    writer.code(0b0000001, 7)                                        # length 3
    writer.code(0b11110, 5)                                          # distance symbol 30
    connections.append(error_connection(writer.bytes() + bytes(8)))

    truncated = Connection(rng).compress(json_text(rng, 2000))
    connections.append(error_connection(truncated[:-7]))            # bytes end inside a block

    after = Connection(rng)
    after.compressed(json_text(rng, 700))
    connections.append(after)
    summary.append(("crafted", write_case(folder, "crafted", connections, rng, segment_max=64)))

    # Block headers of many code-length symbols: each message is a short fixed block, then a
    # dynamic literal block whose header sends its zero runs as 17/18 or every length on its own
    rng = random.Random(10)
    connection = Connection(rng)
    blocks = []
    for size in (600, 950):
        text = json_text(rng, size)
        blocks += [(text, True), (text, False)]
    for _ in range(2):
        blocks.append((bytes(rng.randrange(256) for _ in range(2000)), False))
    blocks += [(None, False)] * 2
    for data, runs in blocks:
        writer = BitWriter()
        writer.value(0, 1)
        writer.value(1, 2)
        writer.code(0b00110000 + ord("{"), 8)                          # fixed literal
        writer.code(0, 7)                                            # end of block
        if data is None:
            data = full_header_block(writer, rng)
        else:
            literal_block(writer, data, runs)
        payload = sync_tail(writer)
        out, codes = deflate_model.inflate(payload + TAIL, connection.history)
        assert out == b"{" + data
        window = bytes(connection.history[-32768:])
        inflater = zlib.decompressobj(-15, zdict=window) if window else zlib.decompressobj(-15)
        assert inflater.decompress(payload + TAIL) == out
        connection.stream += frame(payload, OPCODE_BINARY, rsv1=True)
        connection.events.append(("message", 0b0000, b"{" + data, END, 0))
        connection.history += out
        connection.codes += codes
    summary.append(("headers", write_case(folder, "headers", [connection], rng)))

    for name, (count, codes) in summary:
        print("%-11s %6d beats, codes %s" % (name, count, "unchecked" if codes == UNCHECKED else codes))


if __name__ == "__main__":
    main()
