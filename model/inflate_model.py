"""Reference model of one inflate partition.

The model takes the ingress beats of one connection port and returns the message link's beats.
It walks the bytes through a WebSocket frame parser, inflates each compressed message against
the connection's 16 KB window, extracts the fields and cuts the bytes into 32-byte link beats.
It is not cycle-exact: only the order and contents of link beats are modelled.
"""

from dataclasses import dataclass, field

from . import deflate
from .hashes import name_tag

LINK_BYTES = 32
DECODE_BITS = 28
SYNC_TAIL = b"\x00\x00\xff\xff"

FLAG_ABORT = 1 << 0
FLAG_CONTROL = 1 << 1
FLAG_IDS_VALID = 1 << 4
FLAG_NAME_VALID = 1 << 5
FLAG_NAME_FOLDED = 1 << 6
FLAG_DECODE_ERROR = 1 << 7
FLAG_STREAM_ERROR = 1 << 8
FLAG_UNCOMPRESSED = 1 << 9

CONTROL_OPCODES = {0x9: 0, 0xA: 1, 0x8: 2}


class UnsupportedCase(Exception):
    """Input that the specification leaves open; the case generator must not write it."""


@dataclass
class Beat:
    data: bytes
    last: int = 0
    user: int = 0
    gap: int = 0


@dataclass
class Message:
    data: bytes
    flags: int
    tag: int = 0
    first_id: int = 0
    last_id: int = 0
    skip: bool = False
    codes: int = 0
    beat: int = 0
    partial: int = 0
    cycles: int = 0
    first_beat: int = 0
    late_codes: int = 0
    late_copies: tuple = ()
    late_block: bool = False
    # a compressed message that ends on the header of the stored block that its restored tail
    # completes, and whose decoder has nothing but late codes of one block to do after its last beat
    tail_header: bool = False
    late_codes_only: bool = False
    # a data message of several frames, or a control frame held until such a message ended
    fragmented: bool = False

    @property
    def aborted(self):
        return bool(self.flags & FLAG_ABORT)

    def trailer_data(self):
        return self.tag | (self.first_id << 128) | (self.last_id << 192)


def _number_after(data, key):
    start = data.find(key)
    if start < 0:
        return None
    position = start + len(key)
    end = position
    while end < len(data) and 0x30 <= data[end] <= 0x39:
        end += 1
    digits = end - position
    if digits < 1 or digits > 19:
        return None
    return int(data[position:end])


def extract_fields(data):
    """Return flags, name tag, U and u of a message's bytes."""
    data = bytes(data)
    flags = 0
    tag = 0
    start = data.find(b'"stream":"')
    if start >= 0:
        name_start = start + len(b'"stream":"')
        close = data.find(b'"', name_start, name_start + 255)
        if close >= 0:
            name = data[name_start:close]
            flags |= FLAG_NAME_VALID
            if len(name) > 16:
                flags |= FLAG_NAME_FOLDED
            tag = name_tag(name)
    first_id = _number_after(data, b'"U":')
    last_id = _number_after(data, b'"u":')
    if first_id is None or last_id is None:
        first_id = last_id = 0
    else:
        flags |= FLAG_IDS_VALID
    return flags, tag, first_id, last_id


@dataclass
class _Frame:
    fin: int
    rsv1: int
    opcode: int
    masked: int
    length: int
    mask: bytes = b""


@dataclass
class _Open:
    compressed: bool
    first_beat: int = 0
    before_last: int = 0
    frames: int = 1
    payload: bytearray = field(default_factory=bytearray)
    plain: bytearray = field(default_factory=bytearray)


def ends_on_tail_header(result, size):
    """True when a payload of size bytes, decoded with its tail as result, ends on the header of
    a stored block (BFINAL 0) whose padding ends exactly at the payload's last bit. The partition
    ends such a message at that header and drops the tail unread."""
    if not result.blocks or result.blocks[-1] != 0 or result.final_seen:
        return False
    return 0 <= 8 * size - (result.block_starts[-1] + 3) <= 7


def only_late_codes(result, received, size):
    """True when a message's decoder has late codes to do after its last beat, no block but the
    last starts after the first of them, and the first finds its DECODE_BITS in the message's own
    size bytes. No table build or stored copy then comes after the last beat, and the first late
    code does not wait a cycle for the tail's bits."""
    late = [start for start in result.code_starts if start > 8 * received - DECODE_BITS]
    return (bool(late) and late[0] + DECODE_BITS <= 8 * size
            and not any(start > late[0] for start in result.block_starts[:-1]))


def late_codes(result, received):
    """Codes that the decode loop can take only once the message's last beat is in.

    The loop decodes a code only with DECODE_BITS valid bits in its window, counted from the
    code's first bit, and the 00 00 FF FF tail follows the last beat, so every code that starts
    less than DECODE_BITS before the end of the bytes received before that beat waits for it.
    received is that byte count. Returns the count (end of block included), the lengths of the
    copies among them and whether a Huffman block's header lies in the last beat.
    """
    limit = 8 * received - DECODE_BITS
    late = [index for index, start in enumerate(result.code_starts) if start > limit]
    first = late[0] if late else len(result.code_starts)
    copies = tuple(length for index, length in result.copy_codes if index >= first)
    block = any(start >= 8 * received and kind != 0
                for start, kind in zip(result.block_starts, result.blocks))
    return len(late), copies, block


class InflatePartition:
    def __init__(self):
        self.messages = []
        self.discarding = True
        self.beat_index = -1
        self.codes = 0
        # Bounds of the CODES counter: a message cut short by an abort or a copy error may have
        # had any part of its codes decoded
        self.codes_low = 0
        self.codes_high = 0
        self._new_connection()

    def _new_connection(self):
        self.history = bytearray()
        self.history_length = 0
        self.final_block = False
        self.open = None
        self.held_control = None
        self.header = bytearray()
        self.frame = None
        self.remaining = 0
        self.control_payload = None
        self.mask_index = 0

    # message ends

    def _emit(self, data, flags, codes=0, cycles=0, first_beat=None, late=None):
        extracted_flags, tag, first_id, last_id = extract_fields(data)
        first_beat = self.beat_index if first_beat is None else first_beat
        message = Message(bytes(data), flags | extracted_flags, tag, first_id, last_id,
                          codes=codes, beat=self.beat_index, cycles=cycles or len(data) // 8,
                          first_beat=first_beat)
        if late is not None:
            message.late_codes, message.late_copies, message.late_block = late
        self.messages.append(message)

    def _count_error(self, result):
        # A copy error shows only after the copy engine has taken the token, so the loop may
        # decode the rest of the message's bits first (one bit a code at the most).
        self.codes_low += result.counted
        self.codes_high += result.counted + (result.bits_left if result.copy_error else 0)

    def _partial_bytes(self):
        if self.open is None:
            return 0
        if not self.open.compressed:
            return len(self.open.plain)
        result = deflate.inflate_message(bytes(self.open.payload), self.history_length,
                                         self.history)
        return len(result.output)

    def _abort(self, flags):
        if self.open is not None and self.open.compressed and not flags & FLAG_DECODE_ERROR:
            result = deflate.inflate_message(bytes(self.open.payload), self.history_length,
                                             self.history)
            self.codes_high += result.counted
        self.messages.append(Message(b"", FLAG_ABORT | flags, skip=True, beat=self.beat_index,
                                     partial=self._partial_bytes()))
        self.open = None
        self.held_control = None

    def _error(self, flags):
        if self.open is not None:
            self._abort(flags)
        self.discarding = True
        self.frame = None

    def _check_partial_decode(self):
        """Abort with a decode error if the payload received so far is already bad."""
        if self.open is None or not self.open.compressed:
            return False
        result = deflate.inflate_message(bytes(self.open.payload), self.history_length,
                                         self.history)
        if result.error is None:
            return False
        self._count_error(result)
        self._error(FLAG_DECODE_ERROR)
        return True

    def _finish_message(self):
        message = self.open
        if message.compressed:
            result = deflate.inflate_message(bytes(message.payload) + SYNC_TAIL,
                                             self.history_length, self.history)
            if result.error is not None:
                self._count_error(result)
                self._error(FLAG_DECODE_ERROR)
                return
            # The bits after a final block, the tail among them, are skipped. What the window
            # holds for a later message is left open, so no compressed message may follow.
            self.final_block = self.final_block or result.final_seen
            if not result.complete:
                raise UnsupportedCase("payload does not end on a block boundary")
            data = bytes(result.output)
            self.history += data
            self.history_length += len(data)
            if len(self.history) > 2 * deflate.WINDOW:
                del self.history[:-deflate.WINDOW]
            self.codes += result.codes
            self.codes_low += result.counted
            self.codes_high += result.counted
            self._emit(data, 0, result.codes, result.cycles(), message.first_beat,
                       late_codes(result, message.before_last))
            self.messages[-1].tail_header = ends_on_tail_header(result, len(message.payload))
            self.messages[-1].late_codes_only = only_late_codes(result, message.before_last,
                                                                len(message.payload))
        else:
            self._emit(message.plain, FLAG_UNCOMPRESSED, first_beat=message.first_beat)
        self.messages[-1].fragmented = message.frames > 1
        self.open = None
        if self.held_control is not None:
            opcode, payload = self.held_control
            self.held_control = None
            self._emit(payload, FLAG_CONTROL | FLAG_UNCOMPRESSED | CONTROL_OPCODES[opcode] << 2)
            self.messages[-1].fragmented = True

    # frame parser

    def _header_complete(self):
        header = self.header
        fin, rsv1 = header[0] >> 7 & 1, header[0] >> 6 & 1
        opcode = header[0] & 0xF
        masked = header[1] >> 7
        length = header[1] & 0x7F
        position = 2
        if length == 126:
            length = int.from_bytes(header[2:4], "big")
            position = 4
        elif length == 127:
            length = int.from_bytes(header[2:10], "big")
            position = 10
        mask = bytes(header[position:position + 4]) if masked else b""
        self.frame = _Frame(fin, rsv1, opcode, masked, length, mask)
        self.remaining = length
        self.mask_index = 0
        if opcode >= 8:
            self.control_payload = bytearray()
        elif opcode in (1, 2):
            if rsv1 and self.final_block:
                raise UnsupportedCase("compressed message after a final block")
            self.open = _Open(compressed=bool(rsv1), first_beat=self.beat_index)
        elif self.open is not None:
            self.open.frames += 1
        if length == 0:
            self._frame_done()

    def _header_length(self):
        header = self.header
        if len(header) < 2:
            return None
        length = header[1] & 0x7F
        size = 2 + (2 if length == 126 else 8 if length == 127 else 0)
        return size + (4 if header[1] >> 7 else 0)

    def _check_header_start(self):
        """Stream errors that the first two header bytes reveal; True if one was found."""
        byte0 = self.header[0]
        opcode = byte0 & 0xF
        fin = byte0 >> 7
        if byte0 & 0x30:
            return True
        if byte0 & 0x40 and opcode not in (1, 2):
            return True
        if opcode not in (0, 1, 2, 8, 9, 10):
            return True
        if opcode == 0 and self.open is None:
            return True
        if opcode in (1, 2) and self.open is not None:
            return True
        if opcode >= 8:
            if not fin:
                return True
            if len(self.header) >= 2 and (self.header[1] & 0x7F) > 125:
                return True
        return False

    def _frame_done(self):
        frame = self.frame
        self.frame = None
        self.header = bytearray()
        if frame.opcode >= 8:
            payload = bytes(self.control_payload)
            if self.open is not None:
                # one frame is held: a later ping or close replaces a ping or pong, the rest drop
                held = self.held_control
                if held is None or (frame.opcode != 0xA and held[0] != 0x8):
                    self.held_control = (frame.opcode, payload)
            else:
                self._emit(payload, FLAG_CONTROL | FLAG_UNCOMPRESSED
                           | CONTROL_OPCODES[frame.opcode] << 2)
            return
        if self._check_partial_decode():
            return
        if frame.fin:
            self._finish_message()

    def _byte(self, byte):
        if self.frame is None:
            self.header.append(byte)
            if len(self.header) <= 2 and self._check_header_start():
                if self._check_partial_decode():
                    return
                self._error(FLAG_STREAM_ERROR)
                return
            if len(self.header) == self._header_length():
                self._header_complete()
            return
        if self.frame.masked:
            byte ^= self.frame.mask[self.mask_index & 3]
            self.mask_index += 1
        if self.frame.opcode >= 8:
            self.control_payload.append(byte)
        elif self.open.compressed:
            self.open.payload.append(byte)
        else:
            self.open.plain.append(byte)
        self.remaining -= 1
        if self.remaining == 0:
            self._frame_done()

    def beat(self, beat):
        self.beat_index += 1
        if self.open is not None:
            self.open.before_last = len(self.open.payload)
        if beat.user & 1:
            if self.open is not None and not self._check_partial_decode():
                self._abort(0)
            self._new_connection()
            self.discarding = False
        for byte in beat.data:
            if self.discarding:
                break
            self._byte(byte)

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self.messages


def link_beats(messages):
    """Expected link beats: (data, bytes, kind, flags, skip) per beat."""
    beats = []
    for message in messages:
        if not message.skip:
            for offset in range(0, len(message.data), LINK_BYTES):
                chunk = message.data[offset:offset + LINK_BYTES]
                beats.append((int.from_bytes(chunk, "little"), len(chunk), 0, 0, 0))
        data = 0 if message.aborted else message.trailer_data()
        beats.append((data, 0, 1, message.flags, int(message.skip)))
    return beats
