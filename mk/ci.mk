# Continuous integration: the model's and the build scripts' tests, function, coverage and mutants
# at both levels, the listed one-line faults that the benches must catch, the flow at full size to
# GDS with the routed levels' check and equivalence, the early constraint checks on the placed
# layouts, and the floorplan and scan check

CI_OUT ?= build/ci
CI_JOBS ?= 4

.PHONY: ci ci-lock ci-model ci-script ci-function ci-flow ci-route ci-early ci-floorplan

ci: ci-lock ci-model ci-script ci-function ci-flow ci-route ci-early ci-floorplan

ci-lock:
	signoff lock

ci-model: model-test

# the build scripts' own tests (tests/make): make signoff's step against stand-in commands
ci-script:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/make

ci-function:
	signoff run signoff/inflate.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/inflate-function
	signoff run signoff/feed_merger.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/feed_merger-function
	$(MAKE) sim-axil_reset
	$(MAKE) bench-faults

ci-flow: flow

ci-route: ci-flow
	$(MAKE) check-route
	$(MAKE) equiv-layout-inflate equiv-layout-feed_merger

ci-early: ci-flow $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF)
	signoff run signoff/inflate.toml --early $(INFLATE_PLACED_DEF) --out $(CI_OUT)/inflate-early
	signoff run signoff/feed_merger.toml --early $(FEED_MERGER_PLACED_DEF) --out $(CI_OUT)/feed_merger-early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan slvt
