"""DEFLATE decoder with the partition's window rules.

We decode one message payload at a time against the connection's history, so that context
takeover across messages works as in the partition. A copy may reach back no further than the
bytes written since the connection began and no further than WINDOW bytes. Everything that
zlib rejects is a decode error here too, and running out of input is reported separately,
because a partial payload is not an error.
"""

WINDOW = 16384

# Cycles the partition spends on a Huffman block's code tables before its first code. The RTL
# was seen to take about 330 for a fixed block; only timing estimates use this.
BLOCK_SETUP = 400

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

FIXED_LITERAL_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32


class DecodeError(Exception):
    pass


class NeedInput(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def bit(self):
        index = self.position >> 3
        if index >= len(self.data):
            raise NeedInput()
        value = self.data[index] >> (self.position & 7) & 1
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for i in range(count):
            value |= self.bit() << i
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def at_end(self):
        return self.position >= 8 * len(self.data)


class Huffman:
    """Canonical code, built with zlib's completeness rules."""

    def __init__(self, lengths, kind):
        counts = [0] * 16
        for length in lengths:
            counts[length] += 1
        longest = max(lengths) if lengths else 0
        left = 1
        for length in range(1, 16):
            left = (left << 1) - counts[length]
            if left < 0:
                raise DecodeError("over-subscribed %s code" % kind)
        # An incomplete code is refused except a single code of one bit, as zlib does.
        if left > 0 and longest > 0 and (kind == "code length" or longest != 1):
            raise DecodeError("incomplete %s code" % kind)
        if kind == "code length" and longest == 0:
            raise DecodeError("empty code length code")
        self.table = {}
        counts[0] = 0
        code = 0
        next_code = [0] * 16
        for length in range(1, 16):
            code = (code + counts[length - 1]) << 1
            next_code[length] = code
        for symbol, length in enumerate(lengths):
            if length:
                self.table[(length, next_code[length])] = symbol
                next_code[length] += 1
        self.longest = longest

    def decode(self, reader):
        code = 0
        for length in range(1, self.longest + 1):
            code = (code << 1) | reader.bit()
            symbol = self.table.get((length, code))
            if symbol is not None:
                return symbol
        raise DecodeError("invalid code")


FIXED_LITERAL = Huffman(FIXED_LITERAL_LENGTHS, "literal/length")
FIXED_DISTANCE = Huffman(FIXED_DISTANCE_LENGTHS, "distance")


def _read_dynamic(reader, result):
    literal_count = reader.bits(5) + 257
    distance_count = reader.bits(5) + 1
    code_length_count = reader.bits(4) + 4
    if literal_count > 286 or distance_count > 30:
        raise DecodeError("too many length or distance symbols")
    code_lengths = [0] * 19
    for i in range(code_length_count):
        code_lengths[CODE_LENGTH_ORDER[i]] = reader.bits(3)
    code_length_code = Huffman(code_lengths, "code length")
    lengths = []
    total = literal_count + distance_count
    while len(lengths) < total:
        symbol = code_length_code.decode(reader)
        result.header_codes += 1
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise DecodeError("repeat with no first length")
            value, repeat = lengths[-1], 3 + reader.bits(2)
        elif symbol == 17:
            value, repeat = 0, 3 + reader.bits(3)
        else:
            value, repeat = 0, 11 + reader.bits(7)
        if len(lengths) + repeat > total:
            raise DecodeError("too many length repeats")
        lengths.extend([value] * repeat)
    literal_lengths = lengths[:literal_count]
    if literal_lengths[256] == 0:
        raise DecodeError("missing end-of-block code")
    return (Huffman(literal_lengths, "literal/length"),
            Huffman(lengths[literal_count:], "distance"))


class InflateResult:
    def __init__(self):
        self.output = bytearray()
        self.error = None
        self.complete = False
        self.codes = 0
        self.copies = []
        self.blocks = []
        self.final_seen = False
        self.header_codes = 0
        # Codes as the partition's CODES counter takes them: every literal, end-of-block,
        # length and valid distance code, but not an invalid code
        self.counted = 0
        self.copy_error = False
        self.bits_left = 0
        # Bit position at which each code of a Huffman block starts (literal, length, distance
        # and end of block), and the copies as (index of the distance code, length)
        self.code_starts = []
        self.copy_codes = []
        self.block_starts = []

    def cycles(self, copy_bytes=8):
        """Rough decode time: table set-up per Huffman block, one cycle per code and header
        code, and one per copy_bytes of a copy."""
        extra = sum((length - 1) // copy_bytes for length, _ in self.copies)
        setup = BLOCK_SETUP * sum(1 for block in self.blocks if block)
        return setup + self.codes + self.header_codes + extra


def inflate_message(payload, history_length, history):
    """Decode one message payload (tail already appended).

    history is the connection's output so far (only the last WINDOW bytes are needed) and
    history_length counts every byte written since the connection began. The result holds the
    message's bytes, the error if any, and whether the payload ended at a block boundary.
    """
    result = InflateResult()
    reader = BitReader(payload)
    window = bytearray(history[-WINDOW:])
    written = history_length
    try:
        while True:
            if reader.at_end():
                result.complete = True
                break
            result.block_starts.append(reader.position)
            last = reader.bit()
            block_type = reader.bits(2)
            result.blocks.append(block_type)
            if block_type == 0:
                reader.align()
                length = reader.bits(16)
                inverse = reader.bits(16)
                if length != (~inverse & 0xFFFF):
                    raise DecodeError("stored block length mismatch")
                for _ in range(length):
                    byte = reader.bits(8)
                    result.output.append(byte)
                    window.append(byte)
                written += length
            elif block_type == 3:
                raise DecodeError("invalid block type")
            else:
                if block_type == 1:
                    literal_code, distance_code = FIXED_LITERAL, FIXED_DISTANCE
                else:
                    literal_code, distance_code = _read_dynamic(reader, result)
                while True:
                    result.code_starts.append(reader.position)
                    symbol = literal_code.decode(reader)
                    if symbol < 256:
                        result.codes += 1
                        result.counted += 1
                        result.output.append(symbol)
                        window.append(symbol)
                        written += 1
                        continue
                    if symbol == 256:
                        result.codes += 1
                        result.counted += 1
                        break
                    if symbol > 285:
                        raise DecodeError("invalid literal/length symbol")
                    index = symbol - 257
                    result.counted += 1
                    length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
                    result.code_starts.append(reader.position)
                    distance_symbol = distance_code.decode(reader)
                    if distance_symbol > 29:
                        raise DecodeError("invalid distance symbol")
                    result.counted += 1
                    distance = DIST_BASE[distance_symbol] + reader.bits(DIST_EXTRA[distance_symbol])
                    if distance > written or distance > WINDOW:
                        result.copy_error = True
                        result.bits_left = 8 * len(payload) - reader.position
                        raise DecodeError("distance too far back")
                    result.codes += 1
                    result.copies.append((length, distance))
                    result.copy_codes.append((len(result.code_starts) - 1, length))
                    for _ in range(length):
                        byte = window[-distance]
                        result.output.append(byte)
                        window.append(byte)
                    written += length
                    if len(window) > 4 * WINDOW:
                        del window[:-WINDOW]
            if last:
                result.final_seen = True
                result.complete = True
                break
    except NeedInput:
        result.complete = False
    except DecodeError as error:
        result.error = str(error)
    return result
