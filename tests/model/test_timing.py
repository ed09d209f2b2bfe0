"""Fixed latencies of model/timing.py, and the copies of them in the level bench."""

import re

import pytest

from conftest import ROOT
from model import timing

BENCH = ROOT / "tb" / "feed_merger_tb.sv"


def bench_constants(text):
    """The level bench's localparams that copy the model's constants."""
    values = {}
    for name in ("COPY_EXIT_CYCLES", "DRAIN_HOLD_CYCLES"):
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
    assert timing.trailer_cycles(compressed=True) == 11


def test_bench_copies_the_model():
    values = bench_constants(BENCH.read_text())
    assert values == {"COPY_EXIT_CYCLES": timing.COPY_EXIT_CYCLES,
                      "DRAIN_HOLD_CYCLES": timing.DRAIN_HOLD_CYCLES}


def test_bench_check_sees_a_changed_constant():
    text = BENCH.read_text().replace("COPY_EXIT_CYCLES  = %d" % timing.COPY_EXIT_CYCLES,
                                     "COPY_EXIT_CYCLES  = %d" % (timing.COPY_EXIT_CYCLES + 1))
    assert bench_constants(text)["COPY_EXIT_CYCLES"] != timing.COPY_EXIT_CYCLES
    with pytest.raises(ValueError):
        bench_constants(text.replace("DRAIN_HOLD_CYCLES", "HOLD"))
