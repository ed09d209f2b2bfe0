# One-line faults of the RTL that the benches must catch (tests/cases/faults.json), each played
# on a damaged copy of the sources, with the same runs on an unchanged copy

FAULTS_OUT ?= build/faults
FAULTS_JOBS ?= 10

.PHONY: bench-faults
bench-faults:
	python3 scripts/bench_faults.py tests/cases/faults.json --out $(FAULTS_OUT) --jobs $(FAULTS_JOBS)
