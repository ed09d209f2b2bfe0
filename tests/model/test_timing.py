"""Fixed latencies of model/timing.py, the copy of the drain hold in the level bench, and the
codes that a message's last beat holds."""

import re

import pytest

from conftest import ROOT
from model import encode, timing
from model.inflate_model import DECODE_BITS, Beat, InflatePartition
from model.merger_run import end_word

BENCH = ROOT / "tb" / "feed_merger_tb.sv"


def bench_constants(text):
    """The level bench's localparams that copy the model's constants."""
    values = {}
    for name in ("DRAIN_HOLD_CYCLES",):
        found = re.findall(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if len(found) != 1:
            raise ValueError("%s is defined %d times in the bench" % (name, len(found)))
        values[name] = int(found[0])
    return values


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
