#!/usr/bin/env python3
"""Play bench runs on copies of the RTL with one line changed, and on an unchanged copy.

Each fault in the list names a file, a line number, the line as it stands and the line that
replaces it, and the bench runs that must catch it with a given failure message. The unchanged
copy must pass every run that a fault names. The script exits 1 if a fault's line does not stand
as listed, a build fails, a damaged copy passes a run or fails it with another message, or the
unchanged copy fails a run.

Usage, from the top of the repository:
    scripts/bench_faults.py tests/cases/faults.json --out build/faults --jobs 8
"""

import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIED = ("rtl", "tb", "models")
INTACT = "intact"
PERIOD_NS = "0.851"


def damaged_copy(fault, folder):
    """A copy of the sources with the fault's one line changed."""
    source = folder / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        shutil.copytree(ROOT / name, source / name)
    if fault is None:
        return source
    path = source / fault["file"]
    lines = path.read_text().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index] != fault["old"]:
        raise SystemExit("%s: line %d of %s is not %r" % (fault["name"], fault["line"],
                                                          fault["file"], fault["old"]))
    lines[index] = fault["new"]
    path.write_text("\n".join(lines))
    if path.read_text() == (ROOT / fault["file"]).read_text():
        raise SystemExit("%s: the damaged copy of %s is unchanged" % (fault["name"], fault["file"]))
    return source


def build(source, level, jobs):
    """The level's bench in Verilator; returns the binary, or None with the log kept."""
    objects = source.parent / ("obj_" + level)
    log = source.parent / ("build_%s.log" % level)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "--timescale", "1ns/1ps", "--top-module", level + "_tb",
               "-f", "tb/%s.f" % level, "--Mdir", str(objects), "-o", level + "_tb"]
    with open(log, "w") as out:
        code = subprocess.run(command, cwd=source, stdout=out, stderr=subprocess.STDOUT).returncode
    binary = objects / (level + "_tb")
    return binary if code == 0 and binary.exists() else None


def play(binary, run, log, vectors):
    """One run; returns (passed, failure lines)."""
    command = [str(binary)] + run.split() + ["+period_ns=" + PERIOD_NS,
                                             "+vector_dir=" + str(vectors)]
    with open(log, "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace").split("\n")
    failures = [line for line in text if line.startswith("BENCH FAIL")]
    passed = code == 0 and "BENCH PASS" in text and not failures
    return passed, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("faults", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "faults")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--vectors", type=Path, default=ROOT / "tb" / "vectors")
    arguments = parser.parse_args()

    faults = json.loads(arguments.faults.read_text())["faults"]
    if not faults:
        raise SystemExit("no fault in %s" % arguments.faults)
    out = arguments.out.resolve()
    vectors = arguments.vectors.resolve()

    # one copy a fault and one unchanged copy, each built for the levels that its runs need
    copies = {INTACT: None}
    copies.update({fault["name"]: fault for fault in faults})
    levels = {INTACT: set()}
    for fault in faults:
        levels[fault["name"]] = {bench["level"] for bench in fault["benches"]}
        levels[INTACT] |= levels[fault["name"]]
    sources = {name: damaged_copy(fault, out / name) for name, fault in copies.items()}
    builds = [(name, level) for name in copies for level in sorted(levels[name])]
    threads = max(1, arguments.jobs // len(builds))
    with ThreadPoolExecutor(max_workers=len(builds)) as pool:
        binaries = dict(zip(builds, pool.map(lambda item: build(sources[item[0]], item[1], threads),
                                             builds)))

    status = 0
    lines = []
    for (name, level), binary in binaries.items():
        if binary is None:
            lines.append("FAIL %s: the %s bench did not build, see %s" % (
                name, level, out / name / ("build_%s.log" % level)))
            status = 1

    def judge(item):
        name, bench, index = item
        binary = binaries[(name, bench["level"])]
        log = out / name / ("%s_%d.log" % (bench["level"], index))
        return play(binary, bench["run"], log, vectors) + (log,)

    plays = []
    intact_runs = set()
    for fault in faults:
        for index, bench in enumerate(fault["benches"]):
            plays.append((fault["name"], bench, index))
            if (bench["level"], bench["run"]) not in intact_runs:
                intact_runs.add((bench["level"], bench["run"]))
                plays.append((INTACT, bench, len(intact_runs)))
    plays = [p for p in plays if binaries[(p[0], p[1]["level"])] is not None]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(judge, plays))

    for (name, bench, _), (passed, failures, log) in zip(plays, results):
        where = "%s %s" % (bench["level"], bench["run"])
        if name == INTACT:
            if passed:
                lines.append("pass unchanged RTL, %s" % where)
            else:
                lines.append("FAIL unchanged RTL fails %s, see %s" % (where, log))
                status = 1
        elif passed:
            lines.append("MISSED %s passes %s, see %s" % (name, where, log))
            status = 1
        elif any(bench["message"] in line for line in failures):
            first = next(line for line in failures if bench["message"] in line)
            lines.append("caught %s by %s: %s" % (name, where, first))
        else:
            lines.append("FAIL %s fails %s without %r, see %s" % (name, where, bench["message"],
                                                                  log))
            status = 1

    caught = sum(1 for line in lines if line.startswith("caught"))
    damaged = sum(1 for fault in faults for _ in fault["benches"])
    lines.append("caught in %d of %d plays of damaged copies" % (caught, damaged))
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
