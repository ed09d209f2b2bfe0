"""The sign-off step of make signoff (mk/handoff.mk, step) against stand-in commands.

The sign-off command exits 0 on SIGNOFF OPEN too, so a step that names its level must pass only
on a last verdict line of SIGNOFF PASS, and list the level's rows in signoff/pending otherwise.
Each case runs the step macro through the project's Makefile, with a stand-in in place of the
command and the build folder in a temporary directory, and reads the summary line it writes.
"""
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LEVEL = "feed_merger-eco"


def pending_rows(level):
    rows = []
    for line in (ROOT / "signoff" / "pending").read_text().splitlines():
        if line.startswith(level + ":"):
            rows.append(line.split()[0])
    return rows


def run_step(tmp_path, script, level=LEVEL):
    stand_in = tmp_path / "stand_in.sh"
    stand_in.write_text("#!/bin/sh\n" + script + "\n")
    stand_in.chmod(0o755)
    extra = tmp_path / "step.mk"
    extra.write_text("step-selftest:\n\t$(call step,selftest,%s,%s)\n" % (stand_in, level))
    build = tmp_path / "build"
    build.mkdir()
    # an outer make's flags (a dry run, a job server) must not reach this one
    env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "Makefile", "-f", str(extra),
         "BUILD=%s" % build, "step-selftest"],
        cwd=ROOT, env=env, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    summary = (build / "signoff-summary.txt").read_text().splitlines()
    assert len(summary) == 1, summary
    return summary[0]


def test_pending_has_rows():
    # the OPEN case below must see the level's rows listed
    assert pending_rows(LEVEL), "no rows for %s in signoff/pending" % LEVEL


def test_open_fails_and_names_pending_rows(tmp_path):
    line = run_step(tmp_path, "echo 'SIGNOFF OPEN %s (not signed off): 30 passed; open: frozen'; exit 0" % LEVEL)
    assert "FAILED (not SIGNOFF PASS; pending:" in line, line
    for row in pending_rows(LEVEL):
        assert row in line, (row, line)
    assert line.endswith("SIGNOFF OPEN %s (not signed off): 30 passed; open: frozen" % LEVEL), line


def test_pass_is_exit_0(tmp_path):
    line = run_step(tmp_path, "echo 'SIGNOFF OPEN %s early'; echo 'SIGNOFF PASS %s: 29 passed'; exit 0" % (LEVEL, LEVEL))
    assert "FAILED" not in line, line
    assert "exit 0: SIGNOFF PASS" in line, line


@pytest.mark.parametrize("script", [
    "echo 'SIGNOFF PASS %s: 29 passed'; echo 'SIGNOFF PARTIAL %s'; exit 0" % (LEVEL, LEVEL),
    "echo 'SIGNOFF FAIL %s'; exit 0" % LEVEL,
    "echo 'no verdict'; exit 0",
])
def test_other_last_verdict_fails(tmp_path, script):
    line = run_step(tmp_path, script)
    assert "FAILED (not SIGNOFF PASS" in line, line


def test_nonzero_exit_fails(tmp_path):
    line = run_step(tmp_path, "echo 'SIGNOFF PASS %s: 29 passed'; exit 1" % LEVEL)
    assert "FAILED (exit 1)" in line, line


def test_step_without_level_is_judged_by_exit(tmp_path):
    line = run_step(tmp_path, "echo 'SIGNOFF OPEN x'; exit 0", level="")
    assert "exit 0" in line and "FAILED" not in line, line
