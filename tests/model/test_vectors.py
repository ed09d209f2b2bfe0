"""The committed vectors: formats, sizes, and that the generators reproduce them."""

import filecmp
import json
import subprocess
import sys

import pytest

from conftest import CASES, INFLATE_RUNS, MERGER_RUNS, ROOT, load_case
from model.merger_model import decode_descriptor
from model.streams import stream_beats

VECTORS = ROOT / "tb" / "vectors"
WIDTHS = {"in": 24, "out": 72, "axil": 24, "msg": 146, "ev": 146, "ends": 12, "causes": 12}


def read_words(path, digits):
    if not path.exists():
        pytest.fail("vector file %s is missing (run make vectors)" % path)
    lines = path.read_text().split("\n")
    assert lines[-1] == "" and lines[-2] == "f" * digits
    words = []
    for line in lines[:-2]:
        assert len(line) == digits and line != "f" * digits
        words.append(int(line, 16))
    return words


def files(level, run):
    if level == "inflate":
        return [(run + ".in.hex", "in"), (run + ".out.hex", "out"), (run + ".ends.hex", "ends")]
    names = [(run + ".axil.hex", "axil")]
    for k in range(4):
        names += [("%s.in%d.hex" % (run, k), "in"), ("%s.msg%d.hex" % (run, k), "msg"),
                  ("%s.ev%d.hex" % (run, k), "ev"), ("%s.ends%d.hex" % (run, k), "ends"),
                  ("%s.causes%d.hex" % (run, k), "causes")]
    return names


RUNS = [("inflate", r) for r in INFLATE_RUNS] + [("feed_merger", r) for r in MERGER_RUNS]


@pytest.mark.parametrize("level,run", RUNS)
def test_vector_format(level, run):
    for name, kind in files(level, run):
        read_words(VECTORS / level / name, WIDTHS[kind])


@pytest.mark.parametrize("run", INFLATE_RUNS)
def test_inflate_ingress_matches_case(run):
    beats = stream_beats(load_case("inflate", run)["segments"])
    words = read_words(VECTORS / "inflate" / (run + ".in.hex"), 24)
    assert len(words) == len(beats)
    for word, beat in zip(words, beats):
        assert word & ((1 << 64) - 1) == int.from_bytes(beat.data, "little")
        assert word >> 64 & 0xFF == (1 << len(beat.data)) - 1
        assert (word >> 72 & 1, word >> 73 & 3, word >> 80) == (beat.last, beat.user, beat.gap)
        assert word >> 75 & 0x1F == 0


@pytest.mark.parametrize("run", MERGER_RUNS)
def test_merger_egress_fields(run):
    axil = read_words(VECTORS / "feed_merger" / (run + ".axil.hex"), 24)
    assert [w >> 80 for w in axil].count(4) == 1
    assert all(w >> 80 <= 4 and w >> 84 == 0 for w in axil)
    for k in range(4):
        for kind, types in (("msg", {1}), ("ev", {2, 3, 4})):
            for word in read_words(VECTORS / "feed_merger" / ("%s.%s%d.hex" % (run, kind, k)),
                                   146):
                assert word >> 578 == 0
                if not word >> 577 & 1:
                    assert kind == "msg"
                    continue
                fields = decode_descriptor(word & ((1 << 512) - 1))
                assert fields["type"] in types
                assert word >> 512 & ((1 << 64) - 1) == (1 << 64) - 1
                assert word >> 448 & ((1 << 64) - 1) == 0
                if kind == "msg" or fields["type"] != 4:
                    assert fields["connection"] == k
                else:
                    assert k == 2 * fields["book"]


@pytest.mark.parametrize("run", MERGER_RUNS)
def test_latency_files_follow_the_egress(run):
    """One message end per message descriptor and one cause per event, in the same order."""
    for k in range(4):
        folder = VECTORS / "feed_merger"
        messages = [w for w in read_words(folder / ("%s.msg%d.hex" % (run, k)), 146)
                    if w >> 577 & 1]
        events = read_words(folder / ("%s.ev%d.hex" % (run, k)), 146)
        ends = read_words(folder / ("%s.ends%d.hex" % (run, k)), 12)
        causes = read_words(folder / ("%s.causes%d.hex" % (run, k)), 12)
        assert len(ends) == len(messages) and len(causes) == len(events)
        for word in ends:
            assert word >> 20 & 0xFFF >= 17
            assert word >> 36 <= 256
        for word in causes:
            assert word >> 24 & 0xFFF >= 1


@pytest.mark.parametrize("run", INFLATE_RUNS)
def test_trailer_times_follow_the_link(run):
    """One word per trailer, on that message's last beat, and the blocks run times some."""
    folder = VECTORS / "inflate"
    trailers = [w for w in read_words(folder / (run + ".out.hex"), 72) if w >> 262 & 1]
    ends = read_words(folder / (run + ".ends.hex"), 12)
    beats = len(read_words(folder / (run + ".in.hex"), 24))
    assert len(ends) == len(trailers)
    assert all(w & 0xFFFFF < beats and w >> 20 & 0xFFF >= 21 and w >> 33 == 0 for w in ends)
    timed = sum(w >> 32 & 1 for w in ends)
    assert timed >= 16 if run == "blocks" else timed == 0


def test_total_size():
    total = sum(p.stat().st_size for p in VECTORS.rglob("*.hex"))
    assert total < 20 * 1024 * 1024


def test_generators_reproduce_committed_files(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", str(tmp_path / "cases")],
                   check=True)
    subprocess.run([sys.executable, "-m", "model.vectors", "--cases", str(tmp_path / "cases"),
                    "--out", str(tmp_path / "vectors")], check=True, cwd=ROOT,
                   stdout=subprocess.DEVNULL)
    for level, runs in (("inflate", INFLATE_RUNS), ("feed_merger", MERGER_RUNS)):
        for run in runs:
            assert json.loads((tmp_path / "cases" / level / (run + ".json")).read_text()) \
                == load_case(level, run)
            for name, _ in files(level, run):
                assert filecmp.cmp(tmp_path / "vectors" / level / name,
                                   VECTORS / level / name, shallow=False), name
