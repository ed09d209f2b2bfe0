"""The resend-hole cases of the changed revision in tests/cases/eco/."""

import json
import subprocess
import sys

from conftest import CASES, ROOT, load_case
from model.inflate_model import InflatePartition, link_beats
from model.streams import offer_times, stream_beats

HOLE_RUNS = ["holes", "holes_workload"]
TOP_HOLE_RUNS = ["book_holes"]


def hole_case(run, level="inflate"):
    return json.loads((CASES / "eco" / level / (run + ".json")).read_text())


def test_generator_reproduces_committed_cases(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_hole_cases.py"), "--out", str(tmp_path)],
                   check=True, cwd=ROOT)
    for level, runs in (("inflate", HOLE_RUNS), ("feed_merger", TOP_HOLE_RUNS)):
        for run in runs:
            written = json.loads((tmp_path / level / (run + ".json")).read_text())
            assert written == hole_case(run, level)


def test_marks_one_beat_apart():
    for run in HOLE_RUNS:
        beats = stream_beats(hole_case(run)["segments"])
        marked = [index for index, beat in enumerate(beats) if beat.user & 2]
        assert len(marked) >= 14
        assert all(second - first >= 2 for first, second in zip(marked, marked[1:]))


def test_marked_workload_is_the_workload_beat_for_beat():
    plain = stream_beats(load_case("inflate", "workload_codes")["segments"])
    marked = stream_beats(hole_case("holes_workload")["segments"])
    assert [beat.data for beat in marked] == [beat.data for beat in plain]
    assert [beat.user & 1 for beat in marked] == [beat.user & 1 for beat in plain]
    assert link_beats(InflatePartition().run(marked)) == link_beats(InflatePartition().run(plain))


def marked_offers(segments):
    beats = stream_beats(segments)
    times = offer_times(beats)
    marked = [index for index, beat in enumerate(beats) if beat.user & 2]
    assert all(second - first >= 2 for first, second in zip(marked, marked[1:]))
    assert all(index + 1 < len(beats) for index in marked)
    return [times[index] for index in marked]


def test_book_holes_marks_both_connections_of_book_0():
    streams = hole_case("book_holes", "feed_merger")["streams"]
    first, second, third, fourth = (marked_offers(segments) for segments in streams)
    assert len(first) >= 4 and len(second) >= 4
    assert third == [] and fourth == []
    assert sum(1 for time in first if time + 2 in second) >= 2
