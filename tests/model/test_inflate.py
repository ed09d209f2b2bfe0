"""The inflate model against zlib and a frame reader of its own."""

import json
import zlib

import pytest

from conftest import INFLATE_RUNS, load_case
from model.inflate_model import (FLAG_ABORT, FLAG_CONTROL, FLAG_DECODE_ERROR, FLAG_IDS_VALID,
                                 FLAG_NAME_FOLDED, FLAG_NAME_VALID, FLAG_STREAM_ERROR,
                                 FLAG_UNCOMPRESSED, InflatePartition, extract_fields, link_beats)
from model.streams import stream_beats

TAIL = b"\x00\x00\xff\xff"
CONTROL_CODES = {0x9: 0, 0xA: 1, 0x8: 2}


def connections(segments):
    """Byte streams of the TCP connections, split where tuser[0] is set."""
    streams = []
    for segment in segments:
        if segment.get("new"):
            streams.append(bytearray())
        if streams:
            streams[-1] += bytes.fromhex(segment["data"])
    return streams


def strict_inflate(inflater, data):
    """zlib with one output byte per call.

    zlib lets a copy reach back over the window plus the bytes written in the same call, so
    we hand out one byte at a time to make it hold the 16 KB window exactly. The bytes after a
    final block are skipped, as the partition skips them.
    """
    out = bytearray()
    pending = data
    while True:
        # after a final block zlib keeps the rest as unused data and returns nothing more
        if inflater.eof:
            return bytes(out)
        chunk = inflater.decompress(pending, 1)
        out += chunk
        pending = inflater.unconsumed_tail
        if not pending and not chunk:
            return bytes(out)


def read_connection(stream, followed):
    """Messages of one connection as (kind, detail, bytes), decoded with zlib."""
    out = []
    inflater = zlib.decompressobj(-14)
    message = None
    held = None
    position = 0

    def abort(kind):
        out.append(("abort", kind, b""))

    while position < len(stream):
        if len(stream) - position < 2:
            break
        byte0, byte1 = stream[position], stream[position + 1]
        fin, rsv1, opcode = byte0 >> 7, byte0 >> 6 & 1, byte0 & 0xF
        error = (byte0 & 0x30 or opcode not in (0, 1, 2, 8, 9, 10)
                 or (rsv1 and opcode not in (1, 2))
                 or (opcode == 0 and message is None)
                 or (opcode in (1, 2) and message is not None)
                 or (opcode >= 8 and (not fin or (byte1 & 0x7F) > 125)))
        if error:
            if message is not None:
                abort("stream")
            return out
        length = byte1 & 0x7F
        head = 2
        if length == 126:
            length, head = int.from_bytes(stream[position + 2:position + 4], "big"), 4
        elif length == 127:
            length, head = int.from_bytes(stream[position + 2:position + 10], "big"), 10
        mask = None
        if byte1 & 0x80:
            mask = stream[position + head:position + head + 4]
            head += 4
        if position + head > len(stream):
            break
        if opcode in (1, 2):
            message = {"compressed": rsv1, "data": bytearray()}
        payload = bytes(stream[position + head:position + head + length])
        if mask:
            payload = bytes(b ^ mask[i & 3] for i, b in enumerate(payload))
        complete = len(payload) == length
        position += head + length
        if opcode >= 8:
            if not complete:
                break
            if message is not None:
                # a close is kept, a pong only fills an empty place
                if held is None or (opcode != 0xA and held[0] != 0x8):
                    held = (opcode, payload)
            else:
                out.append(("control", CONTROL_CODES[opcode], payload))
            continue
        if message["compressed"]:
            try:
                message["data"] += strict_inflate(inflater, payload)
            except zlib.error:
                abort("decode")
                return out
        else:
            message["data"] += payload
        if not complete:
            break
        if fin:
            if message["compressed"]:
                try:
                    message["data"] += strict_inflate(inflater, TAIL)
                except zlib.error:
                    abort("decode")
                    return out
            out.append(("data", message["compressed"], bytes(message["data"])))
            message = None
            if held is not None:
                out.append(("control", CONTROL_CODES[held[0]], held[1]))
                held = None
    if message is not None and followed:
        abort("new connection")
    return out


def reference(case):
    streams = connections(case["segments"])
    out = []
    for index, stream in enumerate(streams):
        out += read_connection(bytes(stream), index + 1 < len(streams))
    return out


def model_messages(case):
    return InflatePartition().run(stream_beats(case["segments"]))


@pytest.mark.parametrize("run", INFLATE_RUNS)
def test_messages_match_zlib(run):
    case = load_case("inflate", run)
    expected = reference(case)
    messages = model_messages(case)
    assert len(messages) == len(expected)
    for message, (kind, detail, data) in zip(messages, expected):
        if kind == "abort":
            assert message.flags & FLAG_ABORT
            assert bool(message.flags & FLAG_DECODE_ERROR) == (detail == "decode")
            assert bool(message.flags & FLAG_STREAM_ERROR) == (detail == "stream")
            continue
        assert not message.flags & FLAG_ABORT
        assert message.data == data
        if kind == "control":
            assert message.flags & FLAG_CONTROL
            assert message.flags >> 2 & 3 == detail
        else:
            assert not message.flags & FLAG_CONTROL
            assert bool(message.flags & FLAG_UNCOMPRESSED) == (not detail)


def test_malformed_run_has_every_error():
    expected = reference(load_case("inflate", "malformed"))
    kinds = [detail for kind, detail, _ in expected if kind == "abort"]
    assert kinds.count("decode") == 4
    assert kinds.count("stream") == 4


def test_newconn_run_aborts_open_messages():
    expected = reference(load_case("inflate", "newconn"))
    assert [d for k, d, _ in expected if k == "abort"] == ["new connection"] * 2


def reference_tag(name):
    tag = bytearray(16)
    for i, byte in enumerate(name):
        tag[i % 16] ^= byte
    if len(name) > 16:
        tag[15] ^= 0x80 | len(name) % 128
    return int.from_bytes(tag, "little")


@pytest.mark.parametrize("run", INFLATE_RUNS)
def test_fields_match_json(run):
    checked = 0
    for message in model_messages(load_case("inflate", run)):
        try:
            body = json.loads(message.data)
        except ValueError:
            continue
        if not isinstance(body, dict) or "stream" not in body:
            continue
        name = body["stream"].encode()
        assert message.flags & FLAG_NAME_VALID
        assert bool(message.flags & FLAG_NAME_FOLDED) == (len(name) > 16)
        assert message.tag == reference_tag(name)
        data = body["data"]
        if "U" in data and "u" in data:
            assert message.flags & FLAG_IDS_VALID
            assert (message.first_id, message.last_id) == (data["U"], data["u"])
        else:
            assert not message.flags & FLAG_IDS_VALID
        checked += 1
    if run not in ("copies", "workload_copies", "malformed", "control", "newconn", "early_copy"):
        assert checked > 0


def test_field_extraction_edges():
    flags, tag, first_id, last_id = extract_fields(b'{"stream":"btcusdt@depth","U":157,"u":160}')
    assert flags == FLAG_NAME_VALID | FLAG_IDS_VALID
    assert tag == int.from_bytes(b"btcusdt@depth", "little")
    assert (first_id, last_id) == (157, 160)
    nineteen = b"9" * 19
    flags, _, first_id, _ = extract_fields(b'"U":' + nineteen + b',"u":1')
    assert flags & FLAG_IDS_VALID and first_id == int(nineteen)
    flags, _, _, _ = extract_fields(b'"U":' + b"1" * 20 + b',"u":1')
    assert not flags & FLAG_IDS_VALID
    flags, _, _, _ = extract_fields(b'"U": 5,"u":6')
    assert not flags & FLAG_IDS_VALID
    flags, _, _, _ = extract_fields(b'"stream":"' + b"a" * 300 + b'"')
    assert not flags & FLAG_NAME_VALID
    flags, _, _, _ = extract_fields(b'"stream":"' + b"a" * 254 + b'"')
    assert flags & FLAG_NAME_VALID and flags & FLAG_NAME_FOLDED
    long_name = b"ethusdt@depth@100ms"
    flags, tag, _, _ = extract_fields(b'{"stream":"' + long_name + b'"}')
    assert flags & FLAG_NAME_FOLDED
    folded = bytearray(long_name[:16])
    for i, byte in enumerate(long_name[16:]):
        folded[i] ^= byte
    folded[15] ^= 0x80 | 19
    assert tag == int.from_bytes(folded, "little")


def test_link_beats_are_full_but_last():
    for run in INFLATE_RUNS:
        beats = link_beats(model_messages(load_case("inflate", run)))
        pending = []
        for data, count, kind, flags, skip in beats:
            if kind == 0:
                pending.append(count)
                assert data >> (8 * count) == 0
                continue
            assert all(c == 32 for c in pending[:-1])
            assert not pending or 1 <= pending[-1] <= 32
            assert count == 0
            pending = []
