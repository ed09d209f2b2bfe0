"""Fixed latencies of model/timing.py, the copy of the drain hold in the level bench, and the
codes that a message's last beat holds."""

import sys

import pytest

from conftest import ROOT
from model import encode, timing
from model.inflate_model import DECODE_BITS, Beat, InflatePartition, ends_on_tail_header
from model.deflate import inflate_message
from model.merger_run import end_word

BENCH = ROOT / "tb" / "feed_merger_tb.sv"

sys.path.insert(0, str(ROOT / "scripts"))
from eco_bench_constants import bench_values  # noqa: E402


def bench_constants(text):
    """The level bench's localparams that copy the model's constants."""
    return bench_values(text, ("DRAIN_HOLD_CYCLES",))


def test_copy_exit_from_the_pin():
    assert timing.COPY_EXIT_CYCLES == 17
    assert timing.copy_exit_cycles(at_pin=True) == timing.COPY_EXIT_CYCLES
    assert timing.copy_exit_cycles() == timing.PARTITION_COPY_EXIT_CYCLES == 16


def test_codes_of_the_last_beat():
    # An uncompressed message has no codes, and end of block costs no cycle of its own
    assert timing.copy_exit_cycles(compressed=False, late_codes=5) == 16
    assert timing.copy_exit_cycles(compressed=True, late_codes=1) == 16
    assert timing.copy_exit_cycles(compressed=True, late_codes=5) == 20
    assert timing.copy_exit_cycles(compressed=True, late_codes=5, at_pin=True) == 21


def test_trailer():
    assert timing.trailer_cycles() == 5
    assert timing.trailer_cycles(compressed=True) == 5


def test_bench_copies_the_model():
    assert bench_constants(BENCH.read_text()) == {"DRAIN_HOLD_CYCLES": timing.DRAIN_HOLD_CYCLES}


def test_bench_check_sees_a_changed_constant():
    text = BENCH.read_text().replace("DRAIN_HOLD_CYCLES = %d" % timing.DRAIN_HOLD_CYCLES,
                                     "DRAIN_HOLD_CYCLES = %d" % (timing.DRAIN_HOLD_CYCLES + 1))
    assert bench_constants(text)["DRAIN_HOLD_CYCLES"] != timing.DRAIN_HOLD_CYCLES
    with pytest.raises(ValueError):
        bench_constants(text.replace("DRAIN_HOLD_CYCLES", "HOLD"))


def compressed_message(text, last_beat_bytes):
    """A compressed message cut so that its last beat holds last_beat_bytes of the frame."""
    data = encode.frame(encode.TokenDeflater().message([("fixed", list(text))]), rsv1=1)
    head, tail = data[:-last_beat_bytes], data[-last_beat_bytes:]
    beats = [Beat(head[i:i + 8]) for i in range(0, len(head), 8)] + [Beat(tail, last=1)]
    beats[0].user = 1
    return InflatePartition().run(beats)[0], len(data) - 2 - last_beat_bytes


@pytest.mark.parametrize("last_beat_bytes", [1, 2, 4, 8])
def test_late_codes_wait_for_the_last_beat(last_beat_bytes):
    # Fixed-block literals below 144 are 8 bits each, after a 3-bit block header, so code n
    # starts at bit 3 + 8n and waits when it starts less than DECODE_BITS before the bits in
    text = b"abcdefghijklmnopqrstuvwxyz"
    message, received = compressed_message(text, last_beat_bytes)
    starts = [3 + 8 * n for n in range(len(text) + 1)]
    expected = sum(1 for start in starts if start > 8 * received - DECODE_BITS)
    assert message.data == text and message.late_codes == expected
    assert 1 <= message.late_codes < len(starts)


def test_end_word_gives_the_exit_from_the_pin():
    message, _ = compressed_message(b"abcdefghijklmnopqrstuvwxyz", 4)
    word = end_word(message, (3, False))
    assert word >> 20 & 0xFFF == timing.copy_exit_cycles(True, message.late_codes, at_pin=True)
    assert word >> 32 & 1 == 1 and word >> 33 & 1 == 1 and word >> 36 == 3


@pytest.mark.parametrize("count", range(8))
def test_tail_header_at_every_padding(count):
    # Each 9-bit literal moves the sync-flush header on by one bit
    text = b"ab" + bytes(range(0xA0, 0xA0 + count))
    payload = encode.TokenDeflater().message([("fixed", list(text))])
    result = inflate_message(payload + encode.SYNC_TAIL, 0, b"")
    padding = 8 * len(payload) - result.block_starts[-1] - 3
    assert ends_on_tail_header(result, len(payload))
    assert padding == (5 - (3 + 8 * 2 + 9 * count + 7)) % 8


def test_tail_header_not_after_a_final_block_or_inside_a_stored_one():
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, list(b"abc"))
    writer.bits(1, 1)
    writer.bits(0, 2)
    writer.align()
    final = writer.getvalue()
    writer = encode.BitWriter()
    encode.write_fixed_block(writer, list(b"abc"))
    encode.write_stored_block(writer, b"ok" + encode.SYNC_TAIL)
    inside = writer.getvalue()[:-4]
    for payload in (final, inside):
        result = inflate_message(payload + encode.SYNC_TAIL, 0, b"")
        assert result.error is None and result.complete
        assert not ends_on_tail_header(result, len(payload))


@pytest.mark.parametrize("last_beat_bytes,only", [(1, False), (2, True), (4, True), (8, True)])
def test_late_codes_only_with_the_first_code_in_own_bytes(last_beat_bytes, only):
    # Two 9-bit literals put the first late code so far on that a last beat of one byte does not
    # hold its DECODE_BITS, and the code waits for the tail
    message, _ = compressed_message(b"abcdefghijklmnop\xa0\xa1}}", last_beat_bytes)
    assert message.tail_header and message.late_codes >= 1
    assert message.late_codes_only == only
