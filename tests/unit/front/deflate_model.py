"""Raw DEFLATE decoder that counts Huffman codes the way the decode front does.

Codes counted: literals, lengths, distances and end-of-block codes of Huffman blocks. Code-length
codes of dynamic headers are not counted.
"""

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83, 99,
               115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]


class DecodeError(Exception):
    pass


class Bits:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self, count):
        value = 0
        for i in range(count):
            byte = self.position >> 3
            if byte >= len(self.data):
                raise DecodeError("bytes end inside a block")
            value |= ((self.data[byte] >> (self.position & 7)) & 1) << i
            self.position += 1
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def left(self):
        return len(self.data) * 8 - self.position


def canonical(lengths, allow_incomplete):
    """Map (length, code) to symbol, with the checks the table builder makes."""
    table = {}
    code = 0
    codes = 0
    for length in range(1, 16):
        for symbol, symbol_length in enumerate(lengths):
            if symbol_length != length:
                continue
            if code >= (1 << length):
                raise DecodeError("over-subscribed code")
            table[(length, code)] = symbol
            code += 1
            codes += 1
        code <<= 1
    # code now holds the left-aligned sum scaled to 2^16
    if code != (1 << 16):
        single = codes == 1 and (1, 0) in table
        if not (allow_incomplete and (codes == 0 or single)):
            raise DecodeError("incomplete code")
    return table


def decode_symbol(bits, table):
    code = 0
    for length in range(1, 16):
        code = (code << 1) | bits.read(1)
        if (length, code) in table:
            return table[(length, code)]
    raise DecodeError("invalid code")


FIXED_LITERAL = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE = [5] * 32


def inflate(data, history=b""):
    """Decode one permessage-deflate message (tail already restored).

    Returns (output bytes, code count). Raises DecodeError on the front's error rules.
    """
    bits = Bits(data)
    out = bytearray()
    window = bytearray(history)
    codes = 0
    last_stored = False
    while True:
        if bits.left() == 0 and last_stored:
            return bytes(out), codes
        final = bits.read(1)
        block_type = bits.read(2)
        if block_type == 0:
            bits.align()
            length = bits.read(16)
            inverse = bits.read(16)
            if length != (~inverse & 0xFFFF):
                raise DecodeError("stored length check")
            for _ in range(length):
                byte = bits.read(8)
                out.append(byte)
                window.append(byte)
            last_stored = True
        elif block_type in (1, 2):
            if block_type == 1:
                literal = canonical(FIXED_LITERAL, False)
                distance = canonical(FIXED_DISTANCE, True)
            else:
                literal_count = bits.read(5) + 257
                distance_count = bits.read(5) + 1
                length_count = bits.read(4) + 4
                code_lengths = [0] * 19
                for i in range(length_count):
                    code_lengths[CODE_LENGTH_ORDER[i]] = bits.read(3)
                length_table = canonical(code_lengths, False)
                lengths = []
                total = literal_count + distance_count
                while len(lengths) < total:
                    symbol = decode_symbol(bits, length_table)
                    if symbol < 16:
                        lengths.append(symbol)
                    elif symbol == 16:
                        if not lengths:
                            raise DecodeError("repeat with no previous length")
                        run = 3 + bits.read(2)
                        value = lengths[-1]
                        if len(lengths) + run > total:
                            raise DecodeError("run past the end")
                        lengths += [value] * run
                    else:
                        run = 3 + bits.read(3) if symbol == 17 else 11 + bits.read(7)
                        if len(lengths) + run > total:
                            raise DecodeError("run past the end")
                        lengths += [0] * run
                literal = canonical(lengths[:literal_count] + [0] * (288 - literal_count), False)
                distance = canonical(lengths[literal_count:] + [0] * (32 - distance_count), True)
            while True:
                symbol = decode_symbol(bits, literal)
                codes += 1
                if symbol < 256:
                    out.append(symbol)
                    window.append(symbol)
                elif symbol == 256:
                    break
                elif symbol >= 286:
                    raise DecodeError("literal/length symbol 286 or 287")
                else:
                    index = symbol - 257
                    length = LENGTH_BASE[index] + bits.read(LENGTH_EXTRA[index])
                    symbol = decode_symbol(bits, distance)
                    codes += 1
                    if symbol >= 30:
                        raise DecodeError("distance symbol 30 or 31")
                    dist = DISTANCE_BASE[symbol] + bits.read(DISTANCE_EXTRA[symbol])
                    if dist > len(window):
                        raise ValueError("distance too far back")
                    for _ in range(length):
                        byte = window[-dist]
                        out.append(byte)
                        window.append(byte)
            last_stored = False
        else:
            raise DecodeError("block type 3")
        if final:
            return bytes(out), codes
