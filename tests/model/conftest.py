import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

CASES = ROOT / "tests" / "cases"
INFLATE_RUNS = ["workload_codes", "workload_copies", "blocks", "copies", "control", "malformed",
                "newconn", "fragments_masked", "early_copy"]
MERGER_RUNS = ["workload", "stall", "names1024", "snapshot_race", "hostops", "control",
               "park_full_timeout", "books", "long_message", "early_copy"]


def load_case(level, run):
    path = CASES / level / (run + ".json")
    if not path.exists():
        pytest.fail("case file %s is missing (run make cases)" % path)
    return json.loads(path.read_text())
