"""DEFLATE and WebSocket writers for the case generator.

zlib decides block types and matches by itself, so the cases that need a given block type, copy
length or distance are written with these writers instead. Every payload is checked against
zlib by the model's tests.
"""

import heapq
import zlib

from .deflate import (CODE_LENGTH_ORDER, DIST_BASE, DIST_EXTRA, FIXED_DISTANCE_LENGTHS,
                      FIXED_LITERAL_LENGTHS, LENGTH_BASE, LENGTH_EXTRA, WINDOW)

SYNC_TAIL = b"\x00\x00\xff\xff"


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.accumulator = 0
        self.count = 0

    def bits(self, value, count):
        self.accumulator |= value << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def code(self, code, length):
        reversed_code = int(format(code, "0%db" % length)[::-1], 2) if length else 0
        self.bits(reversed_code, length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def getvalue(self):
        return bytes(self.out) + (bytes([self.accumulator]) if self.count else b"")


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in lengths:
        if length:
            codes.append(next_code[length])
            next_code[length] += 1
        else:
            codes.append(0)
    return codes


def huffman_lengths(frequencies, limit):
    """Code lengths of at most limit bits; unused symbols get 0."""
    frequencies = list(frequencies)
    while True:
        used = [i for i, f in enumerate(frequencies) if f]
        lengths = [0] * len(frequencies)
        if not used:
            return lengths
        if len(used) == 1:
            lengths[used[0]] = 1
            return lengths
        heap = [(frequencies[i], i, [i]) for i in used]
        heapq.heapify(heap)
        order = len(frequencies)
        while len(heap) > 1:
            f1, _, s1 = heapq.heappop(heap)
            f2, _, s2 = heapq.heappop(heap)
            for symbol in s1 + s2:
                lengths[symbol] += 1
            heapq.heappush(heap, (f1 + f2, order, s1 + s2))
            order += 1
        if max(lengths) <= limit:
            return lengths
        frequencies = [(f + 1) // 2 if f else 0 for f in frequencies]


def _length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            if index == 27 and length == 258:
                continue
            return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]
    raise ValueError(length)


def _distance_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if distance >= DIST_BASE[index]:
            return index, distance - DIST_BASE[index], DIST_EXTRA[index]
    raise ValueError(distance)


def _symbols(tokens):
    for token in tokens:
        if isinstance(token, int):
            yield token, None
        else:
            length, distance = token
            yield _length_symbol(length), _distance_symbol(distance)


def _write_tokens(writer, tokens, literal_lengths, distance_lengths):
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)
    for token in tokens:
        if isinstance(token, int):
            writer.code(literal_codes[token], literal_lengths[token])
            continue
        length, distance = token
        symbol, extra, extra_bits = _length_symbol(length)
        writer.code(literal_codes[symbol], literal_lengths[symbol])
        writer.bits(extra, extra_bits)
        symbol, extra, extra_bits = _distance_symbol(distance)
        writer.code(distance_codes[symbol], distance_lengths[symbol])
        writer.bits(extra, extra_bits)
    writer.code(literal_codes[256], literal_lengths[256])


def write_fixed_block(writer, tokens, last=0):
    writer.bits(last, 1)
    writer.bits(1, 2)
    _write_tokens(writer, tokens, FIXED_LITERAL_LENGTHS, FIXED_DISTANCE_LENGTHS)


def write_stored_block(writer, data, last=0):
    writer.bits(last, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(len(data) ^ 0xFFFF, 16)
    for byte in data:
        writer.bits(byte, 8)


def _run_length(lengths):
    items = []
    i = 0
    while i < len(lengths):
        value = lengths[i]
        run = 1
        while i + run < len(lengths) and lengths[i + run] == value:
            run += 1
        i += run
        if value == 0:
            while run >= 11:
                step = min(run, 138)
                items.append((18, step - 11, 7))
                run -= step
            if run >= 3:
                items.append((17, run - 3, 3))
                run = 0
            items.extend([(0, 0, 0)] * run)
        else:
            items.append((value, 0, 0))
            run -= 1
            while run >= 3:
                step = min(run, 6)
                items.append((16, step - 3, 2))
                run -= step
            items.extend([(value, 0, 0)] * run)
    return items


def block_code_lengths(tokens):
    """Code lengths of a dynamic block's two alphabets, from its tokens' frequencies."""
    literal_frequencies = [0] * 286
    distance_frequencies = [0] * 30
    for literal, distance in _symbols(tokens):
        if distance is None:
            literal_frequencies[literal] += 1
        else:
            literal_frequencies[literal[0]] += 1
            distance_frequencies[distance[0]] += 1
    literal_frequencies[256] += 1
    literal_lengths = huffman_lengths(literal_frequencies, 15)
    distance_lengths = huffman_lengths(distance_frequencies, 15)
    if not any(distance_lengths):
        distance_lengths[0] = 1
    return literal_lengths, distance_lengths


def write_dynamic_block(writer, tokens, last=0, literal_lengths=None, distance_lengths=None,
                        code_count=None):
    """Dynamic block; the code lengths and HCLEN can be given to shape the tables."""
    if literal_lengths is None or distance_lengths is None:
        own_literal_lengths, own_distance_lengths = block_code_lengths(tokens)
        if literal_lengths is None:
            literal_lengths = own_literal_lengths
        if distance_lengths is None:
            distance_lengths = own_distance_lengths
    literal_count = max(257, max(i for i, n in enumerate(literal_lengths) if n) + 1)
    distance_count = max([1] + [i + 1 for i, n in enumerate(distance_lengths) if n])
    items = _run_length(list(literal_lengths[:literal_count])
                        + list(distance_lengths[:distance_count]))
    code_frequencies = [0] * 19
    for symbol, _, _ in items:
        code_frequencies[symbol] += 1
    code_lengths = huffman_lengths(code_frequencies, 7)
    code_codes = canonical_codes(code_lengths)
    ordered = [code_lengths[i] for i in CODE_LENGTH_ORDER]
    needed = 19
    while needed > 4 and ordered[needed - 1] == 0:
        needed -= 1
    if code_count is None:
        code_count = needed
    assert needed <= code_count <= 19
    writer.bits(last, 1)
    writer.bits(2, 2)
    writer.bits(literal_count - 257, 5)
    writer.bits(distance_count - 1, 5)
    writer.bits(code_count - 4, 4)
    for i in range(code_count):
        writer.bits(ordered[i], 3)
    for symbol, extra, extra_bits in items:
        writer.code(code_codes[symbol], code_lengths[symbol])
        writer.bits(extra, extra_bits)
    _write_tokens(writer, tokens, literal_lengths, distance_lengths)


def sync_flush(writer):
    """Empty stored block, then drop its LEN and NLEN as the sender strips the tail."""
    write_stored_block(writer, b"")
    data = writer.getvalue()
    assert data.endswith(SYNC_TAIL)
    return data[:-4]


def expand(tokens, history=b""):
    out = bytearray(history)
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
        else:
            length, distance = token
            for _ in range(length):
                out.append(out[-distance])
    return bytes(out[len(history):])


def tokenize(data, history=b"", chain=48, window=WINDOW):
    """Greedy LZ77 over data, matching into history as context takeover allows."""
    buffer = bytes(history[-window:]) + bytes(data)
    start = len(buffer) - len(data)
    heads = {}
    for position in range(max(0, start - window), start):
        heads.setdefault(buffer[position:position + 3], []).append(position)
    tokens = []
    position = start
    while position < len(buffer):
        best_length, best_distance = 0, 0
        prefix = buffer[position:position + 3]
        if len(prefix) == 3:
            for candidate in reversed(heads.get(prefix, [])[-chain:]):
                distance = position - candidate
                if distance > window:
                    break
                length = 0
                while (length < 258 and position + length < len(buffer)
                       and buffer[candidate + length] == buffer[position + length]):
                    length += 1
                if length > best_length:
                    best_length, best_distance = length, distance
                    if length == 258:
                        break
        step = best_length if best_length >= 3 else 1
        if step == 1:
            tokens.append(buffer[position])
        else:
            tokens.append((best_length, best_distance))
        for p in range(position, position + step):
            heads.setdefault(buffer[p:p + 3], []).append(p)
        position += step
    return tokens


class ServerDeflater:
    """permessage-deflate sender built on zlib, 16 KB window, context takeover."""

    def __init__(self, level=6, strategy=zlib.Z_DEFAULT_STRATEGY, window_bits=14):
        self.compressor = zlib.compressobj(level, zlib.DEFLATED, -window_bits, 8, strategy)

    def message(self, data):
        payload = self.compressor.compress(data) + self.compressor.flush(zlib.Z_SYNC_FLUSH)
        assert payload.endswith(SYNC_TAIL)
        return payload[:-4]


class TokenDeflater:
    """permessage-deflate sender that chooses block types and copies itself."""

    def __init__(self):
        self.history = bytearray()

    def message(self, blocks):
        """blocks: list of (type, content), type 'stored', 'fixed' or 'dynamic'.

        Content is bytes or, for Huffman blocks, a token list. Bytes of a Huffman block are
        matched against the history at the point where the block starts.
        """
        writer = BitWriter()
        for block_type, content in blocks:
            if block_type == "stored":
                write_stored_block(writer, content)
                self.history += content
                continue
            if isinstance(content, (bytes, bytearray)):
                content = tokenize(content, bytes(self.history))
            data = expand(content, bytes(self.history[-WINDOW:]))
            if block_type == "fixed":
                write_fixed_block(writer, content)
            else:
                write_dynamic_block(writer, content)
            self.history += data
        return sync_flush(writer)


def frame(payload, opcode=1, fin=1, rsv1=0, rsv2=0, rsv3=0, mask=None):
    """One WebSocket frame; mask is a 4-byte key or None."""
    head = bytearray([fin << 7 | rsv1 << 6 | rsv2 << 5 | rsv3 << 4 | opcode])
    mask_bit = 0x80 if mask is not None else 0
    length = len(payload)
    if length <= 125:
        head.append(mask_bit | length)
    elif length <= 0xFFFF:
        head.append(mask_bit | 126)
        head += length.to_bytes(2, "big")
    else:
        head.append(mask_bit | 127)
        head += length.to_bytes(8, "big")
    if mask is None:
        return bytes(head) + bytes(payload)
    head += mask
    return bytes(head) + bytes(b ^ mask[i & 3] for i, b in enumerate(payload))
