"""The resend-hole cases of the changed revision in tests/cases/eco/."""

import json
import subprocess
import sys

from conftest import CASES, ROOT, load_case
from model.inflate_model import InflatePartition, link_beats
from model.streams import stream_beats

HOLE_CASES = CASES / "eco" / "inflate"
HOLE_RUNS = ["holes", "holes_workload"]


def hole_case(run):
    return json.loads((HOLE_CASES / (run + ".json")).read_text())


def test_generator_reproduces_committed_cases(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_hole_cases.py"), "--out", str(tmp_path)],
                   check=True, cwd=ROOT)
    for run in HOLE_RUNS:
        assert json.loads((tmp_path / "inflate" / (run + ".json")).read_text()) == hole_case(run)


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
