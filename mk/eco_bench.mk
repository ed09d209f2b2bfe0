# Partition bench of the changed revision: the resend-hole cases, their vectors from the patched
# model, and every bench run on the patched copy in Verilator

ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_BENCH := $(ECO)/bench
ECO_CASES := tests/cases/eco
ECO_BENCH_JOBS ?= 4
ECO_HOLE_RUNS := +test=holes +test=holes_workload

.PHONY: eco-cases eco-vectors eco-model-check eco-bench-constants eco-sim-inflate eco-bench-selftest \
	eco-bench-selftest-run

eco-cases:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_hole_cases.py

# Vectors of the marked runs, written by the patched model beside the base vectors in the copy
ECO_VECTORS := $(ECO_SRC)/tb/vectors/inflate/holes.out.hex

$(ECO_VECTORS): $(ECO_SRC)/patched $(wildcard $(ECO_CASES)/inflate/*.json)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.vectors --level inflate \
	  --cases $(abspath $(ECO_CASES)) --out tb/vectors --summary $(abspath $(ECO_BENCH))/vectors_summary.txt

eco-vectors: $(ECO_VECTORS)

# the changed partition's file lists name the marked runs, so their vectors come with them
$(ECO_DESIGNS)/inflate.json: $(ECO_VECTORS)

# The bench's copies of the stop's cycles must equal the patched model's
eco-bench-constants: $(ECO_SRC)/patched
	python3 scripts/eco_bench_constants.py $(ECO_SRC)/model/timing.py $(ECO_SRC)/tb/inflate_tb.sv

# The patched model must refuse two marked beats in a row, which the offload engine never sends,
# and write the frozen runs' vectors of both levels byte for byte as the frozen model does
ECO_MODEL_VECTORS := $(ECO)/model_vectors

eco-model-check: $(ECO_SRC)/patched
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/eco_model_check.py $(ECO_SRC)
	rm -rf $(ECO_MODEL_VECTORS)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.vectors --cases $(abspath tests/cases) \
	  --out $(abspath $(ECO_MODEL_VECTORS)) > $(abspath $(ECO))/model_vectors.log
	diff -r -x README.rst tb/vectors $(ECO_MODEL_VECTORS)

# $(call eco_bench_build,SOURCE,OBJECT): the partition bench of a patched copy, with the memory
# models of the checkout
define eco_bench_build
	@mkdir -p $(2)
	sed -E 's#^(rtl|tb)/#$(1)/\1/#' $(1)/tb/inflate.f > $(2)/inflate.f
	bash -c 'echo 1000 > /proc/self/oom_score_adj; exec verilator --binary --timing -j $(ECO_BENCH_JOBS) \
	  -Wno-fatal --timescale 1ns/1ps --top-module inflate_tb -f $(2)/inflate.f --Mdir $(2) -o inflate_tb' \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call eco_bench_runs,OBJECT,VECTORS,RUNS,LOGS): every run, with its verdict and wall time, also
# in LOGS/summary.txt
define eco_bench_runs
	@mkdir -p $(4)
	@set -o pipefail; ( status=0; total=0; for run in $(3); do \
	  args="$${run//@/ }"; log=$(4)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/inflate_tb $$args +period_ns=0.851 +vector_dir=$(2) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass %-40s %6.2f s %s\n' "$$args" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else printf 'FAIL %-40s %6.2f s %s\n' "$$args" $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; status=1; fi; \
	done; echo "total $$total s"; exit $$status ) | tee $(4)/summary.txt
endef

eco_base_runs = $(call bench_runs,inflate)

$(ECO_BENCH)/obj/inflate_tb: $(ECO_SRC)/patched
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH)/obj)

eco-sim-inflate: eco-model-check eco-bench-constants $(ECO_VECTORS) $(ECO_BENCH)/obj/inflate_tb
	$(call eco_bench_runs,$(ECO_BENCH)/obj,$(ECO_SRC)/tb/vectors,$(eco_base_runs) $(ECO_HOLE_RUNS),$(ECO_BENCH)/logs)

# The marked runs must fail on the frozen RTL, on a stop that follows the level of tuser[1]
# (finding R6), on a stop cleared by an accepted beat instead of an offered one (S4), and on a
# tready that waits on the stop
ECO_SELFTEST := $(ECO)/bench_selftest
ECO_RTL_STOP := $(ECO_SRC)/rtl/inflate/inflate.sv
ECO_SELFTEST_CASES := frozen level accepted_clear tready_waits

eco-bench-selftest: $(ECO_VECTORS)
	@for case in $(ECO_SELFTEST_CASES); do \
	  rm -rf $(ECO_SELFTEST)/$$case/src; mkdir -p $(ECO_SELFTEST)/$$case/src; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SELFTEST)/$$case/src/; \
	done
	cp -r rtl $(ECO_SELFTEST)/frozen/src/
	grep -qF 'end else if (s_axis_tvalid && s_axis_tready && s_axis_tuser[1]) begin' $(ECO_RTL_STOP)
	sed -i 's/end else if (s_axis_tvalid && s_axis_tready && s_axis_tuser\[1\]) begin/end else if (s_axis_tvalid \&\& s_axis_tuser[1]) begin/' \
	  $(ECO_SELFTEST)/level/src/rtl/inflate/inflate.sv
	grep -qF 'end else if (s_axis_tvalid && !s_axis_tuser[1]) begin' $(ECO_RTL_STOP)
	sed -i 's/end else if (s_axis_tvalid && !s_axis_tuser\[1\]) begin/end else if (s_axis_tvalid \&\& s_axis_tready \&\& !s_axis_tuser[1]) begin/' \
	  $(ECO_SELFTEST)/accepted_clear/src/rtl/inflate/inflate.sv
	grep -qx '    logic hole_marked;' $(ECO_RTL_STOP)
	grep -qx '            s_axis_tready <= enable' $(ECO_RTL_STOP)
	sed -i -e '/^    logic hole_marked;$$/d' -e 's/^    logic       front_take;$$/&\n    logic       hole_marked;/' \
	  -e 's/^            s_axis_tready <= enable$$/& \&\& !hole_marked/' $(ECO_SELFTEST)/tready_waits/src/rtl/inflate/inflate.sv
	@for case in level accepted_clear tready_waits; do \
	  if cmp -s $(ECO_RTL_STOP) $(ECO_SELFTEST)/$$case/src/rtl/inflate/inflate.sv; then \
	    echo "the $$case copy is unchanged"; exit 1; fi; \
	done
	$(call eco_bench_build,$(ECO_SELFTEST)/frozen/src,$(ECO_SELFTEST)/frozen/obj)
	$(call eco_bench_build,$(ECO_SELFTEST)/level/src,$(ECO_SELFTEST)/level/obj)
	$(call eco_bench_build,$(ECO_SELFTEST)/accepted_clear/src,$(ECO_SELFTEST)/accepted_clear/obj)
	$(call eco_bench_build,$(ECO_SELFTEST)/tready_waits/src,$(ECO_SELFTEST)/tready_waits/obj)
	@status=0; for case in $(ECO_SELFTEST_CASES); do \
	  echo "== $$case"; \
	  if $(MAKE) --no-print-directory -s eco-bench-selftest-run ECO_SELFTEST_CASE=$$case; then \
	    echo "the marked runs passed the $$case copy"; status=1; fi; \
	done; exit $$status

eco-bench-selftest-run:
	$(call eco_bench_runs,$(ECO_SELFTEST)/$(ECO_SELFTEST_CASE)/obj,$(ECO_SRC)/tb/vectors,$(ECO_HOLE_RUNS),$(ECO_SELFTEST)/$(ECO_SELFTEST_CASE)/logs)
