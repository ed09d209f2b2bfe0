# Benches of the changed revision: the resend-hole cases, their vectors from the patched model,
# and every bench run on the patched copy in Verilator

ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_BENCH := $(ECO)/bench
ECO_CASES := tests/cases/eco
ECO_BENCH_JOBS ?= 4
ECO_HOLE_RUNS := +test=holes +test=holes_workload

.PHONY: eco-cases eco-vectors eco-model-check eco-bench-constants eco-sim-inflate eco-bench-selftest \
	eco-bench-selftest-run eco-sim-feed_merger eco-bench-selftest-feed_merger eco-bench-selftest-feed_merger-run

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

# The benches' copies of the stop's cycles must equal the patched model's
eco-bench-constants: $(ECO_SRC)/patched
	python3 scripts/eco_bench_constants.py $(ECO_SRC)/model/timing.py $(ECO_SRC)/tb/inflate_tb.sv
	python3 scripts/eco_bench_constants.py $(ECO_SRC)/model/timing.py $(ECO_SRC)/tb/feed_merger_tb.sv \
	  --names HOLE_STOP_CYCLES HOLE_RESUME_CYCLES

# The patched model must refuse two marked beats in a row, which the offload engine never sends,
# and write the frozen runs' vectors of both levels byte for byte as the frozen model does
ECO_MODEL_VECTORS := $(ECO)/model_vectors

eco-model-check: $(ECO_SRC)/patched
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/eco_model_check.py $(ECO_SRC)
	rm -rf $(ECO_MODEL_VECTORS)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.vectors --cases $(abspath tests/cases) \
	  --out $(abspath $(ECO_MODEL_VECTORS)) > $(abspath $(ECO))/model_vectors.log
	diff -r -x README.rst tb/vectors $(ECO_MODEL_VECTORS)

# $(call eco_bench_build,SOURCE,OBJECT,LEVEL[,OPTIONS]): the level's bench of a patched copy, with
# the memory models of the checkout
define eco_bench_build
	@mkdir -p $(2)
	sed -E 's#^(rtl|tb)/#$(1)/\1/#' $(1)/tb/$(3).f > $(2)/$(3).f
	bash -c 'echo 1000 > /proc/self/oom_score_adj; exec verilator --binary --timing -j $(ECO_BENCH_JOBS) \
	  -Wno-fatal --timescale 1ns/1ps --top-module $(3)_tb $(4) -f $(2)/$(3).f --Mdir $(2) -o $(3)_tb' \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call eco_bench_runs,OBJECT,VECTORS,RUNS,LOGS,LEVEL): every run, with its verdict and wall time,
# also in LOGS/summary.txt
define eco_bench_runs
	@mkdir -p $(4)
	@set -o pipefail; ( status=0; total=0; for run in $(3); do \
	  args="$${run//@/ }"; log=$(4)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/$(5)_tb $$args +period_ns=0.851 +vector_dir=$(2) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass %-40s %6.2f s %s\n' "$$args" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else printf 'FAIL %-40s %6.2f s %s\n' "$$args" $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; status=1; fi; \
	done; echo "total $$total s"; exit $$status ) | tee $(4)/summary.txt
endef

eco_base_runs = $(call bench_runs,inflate)

$(ECO_BENCH)/obj/inflate_tb: $(ECO_SRC)/patched
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH)/obj,inflate)

eco-sim-inflate: eco-model-check eco-bench-constants $(ECO_VECTORS) $(ECO_BENCH)/obj/inflate_tb
	$(call eco_bench_runs,$(ECO_BENCH)/obj,$(ECO_SRC)/tb/vectors,$(eco_base_runs) $(ECO_HOLE_RUNS),$(ECO_BENCH)/logs,inflate)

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
	$(call eco_bench_build,$(ECO_SELFTEST)/frozen/src,$(ECO_SELFTEST)/frozen/obj,inflate)
	$(call eco_bench_build,$(ECO_SELFTEST)/level/src,$(ECO_SELFTEST)/level/obj,inflate)
	$(call eco_bench_build,$(ECO_SELFTEST)/accepted_clear/src,$(ECO_SELFTEST)/accepted_clear/obj,inflate)
	$(call eco_bench_build,$(ECO_SELFTEST)/tready_waits/src,$(ECO_SELFTEST)/tready_waits/obj,inflate)
	@status=0; for case in $(ECO_SELFTEST_CASES); do \
	  echo "== $$case"; \
	  if $(MAKE) --no-print-directory -s eco-bench-selftest-run ECO_SELFTEST_CASE=$$case; then \
	    echo "the marked runs passed the $$case copy"; status=1; fi; \
	done; exit $$status

eco-bench-selftest-run:
	$(call eco_bench_runs,$(ECO_SELFTEST)/$(ECO_SELFTEST_CASE)/obj,$(ECO_SRC)/tb/vectors,$(ECO_HOLE_RUNS),$(ECO_SELFTEST)/$(ECO_SELFTEST_CASE)/logs,inflate)

# Top bench of the changed revision: the frozen runs of the changed revision's design file and the
# marked run of book 0, with the probes of each partition's decode enable (HOLE_STOP_PROBES)
ECO_TOP_BENCH := $(ECO)/bench_feed_merger
ECO_TOP_PROBES := -DHOLE_STOP_PROBES
ECO_TOP_HOLE_RUNS := +test=book_holes
ECO_TOP_VECTORS := $(ECO_SRC)/tb/vectors/feed_merger/book_holes.axil.hex

$(ECO_TOP_VECTORS): $(ECO_SRC)/patched $(wildcard $(ECO_CASES)/feed_merger/*.json)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.vectors --level feed_merger \
	  --cases $(abspath $(ECO_CASES)) --out tb/vectors --summary $(abspath $(ECO_TOP_BENCH))/vectors_summary.txt

$(ECO_TOP_BENCH)/obj/feed_merger_tb: $(ECO_SRC)/patched
	$(call eco_bench_build,$(ECO_SRC),$(ECO_TOP_BENCH)/obj,feed_merger,$(ECO_TOP_PROBES))

eco-sim-feed_merger: DESIGNS := $(ECO_DESIGNS)
eco-sim-feed_merger: eco-model-check eco-bench-constants $(ECO_DESIGNS)/feed_merger.json $(ECO_TOP_VECTORS) \
	$(ECO_TOP_BENCH)/obj/feed_merger_tb
	$(call eco_bench_runs,$(ECO_TOP_BENCH)/obj,$(ECO_SRC)/tb/vectors,$(call bench_runs,feed_merger) $(ECO_TOP_HOLE_RUNS),$(ECO_TOP_BENCH)/logs,feed_merger)

# The marked run must fail on the frozen RTL, on a decode enable that ignores the stop, on a stop
# that takes effect a cycle late, and on the stop's reset condition inverted, which holds the stop
# at 0 (a control mutant that sign-off's mutant check of the changed top draws)
ECO_TOP_SELFTEST := $(ECO)/bench_selftest_feed_merger
ECO_RTL_LOOP := $(ECO_SRC)/rtl/inflate/decode_loop.sv
ECO_TOP_SELFTEST_CASES := frozen enable_ignores_stop late_stop reset_inverted

eco-bench-selftest-feed_merger: $(ECO_TOP_VECTORS)
	@for case in $(ECO_TOP_SELFTEST_CASES); do \
	  rm -rf $(ECO_TOP_SELFTEST)/$$case/src; mkdir -p $(ECO_TOP_SELFTEST)/$$case/src; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_TOP_SELFTEST)/$$case/src/; \
	done
	cp -r rtl $(ECO_TOP_SELFTEST)/frozen/src/
	grep -qF '&& !flush && !hole_stop;' $(ECO_RTL_LOOP)
	sed -i 's/ && !flush && !hole_stop;/ \&\& !flush;/' $(ECO_TOP_SELFTEST)/enable_ignores_stop/src/rtl/inflate/decode_loop.sv
	grep -qx '            hole_stop <= hole_marked;' $(ECO_RTL_LOOP)
	sed -i -e 's/^    logic hole_stop;$$/&\n    logic hole_late;/' \
	  -e 's/^            hole_stop <= hole_marked;$$/            hole_late <= hole_marked;\n            hole_stop <= hole_late;/' \
	  $(ECO_TOP_SELFTEST)/late_stop/src/rtl/inflate/decode_loop.sv
	sed -i '/^        if (!rst_n) begin$$/{N;s/^        if (!rst_n) begin\n\(            hole_stop <= \)/        if (rst_n) begin\n\1/}' \
	  $(ECO_TOP_SELFTEST)/reset_inverted/src/rtl/inflate/decode_loop.sv
	@for case in enable_ignores_stop late_stop reset_inverted; do \
	  if cmp -s $(ECO_RTL_LOOP) $(ECO_TOP_SELFTEST)/$$case/src/rtl/inflate/decode_loop.sv; then \
	    echo "the $$case copy is unchanged"; exit 1; fi; \
	done
	$(call eco_bench_build,$(ECO_TOP_SELFTEST)/frozen/src,$(ECO_TOP_SELFTEST)/frozen/obj,feed_merger,$(ECO_TOP_PROBES))
	$(call eco_bench_build,$(ECO_TOP_SELFTEST)/enable_ignores_stop/src,$(ECO_TOP_SELFTEST)/enable_ignores_stop/obj,feed_merger,$(ECO_TOP_PROBES))
	$(call eco_bench_build,$(ECO_TOP_SELFTEST)/late_stop/src,$(ECO_TOP_SELFTEST)/late_stop/obj,feed_merger,$(ECO_TOP_PROBES))
	$(call eco_bench_build,$(ECO_TOP_SELFTEST)/reset_inverted/src,$(ECO_TOP_SELFTEST)/reset_inverted/obj,feed_merger,$(ECO_TOP_PROBES))
	@status=0; for case in $(ECO_TOP_SELFTEST_CASES); do \
	  echo "== $$case"; \
	  if $(MAKE) --no-print-directory -s eco-bench-selftest-feed_merger-run ECO_SELFTEST_CASE=$$case; then \
	    echo "the marked run passed the $$case copy"; status=1; fi; \
	done; exit $$status

eco-bench-selftest-feed_merger-run:
	$(call eco_bench_runs,$(ECO_TOP_SELFTEST)/$(ECO_SELFTEST_CASE)/obj,$(ECO_SRC)/tb/vectors,$(ECO_TOP_HOLE_RUNS),$(ECO_TOP_SELFTEST)/$(ECO_SELFTEST_CASE)/logs,feed_merger)
