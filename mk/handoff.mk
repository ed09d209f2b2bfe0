# Hand-off views for chip integration, and the whole sign-off from a clean checkout
#
# `make handoff` gathers each level's views in build/handoff/LEVEL/: GDS, LEF, one Liberty
# timing view a corner, the routed netlist, SPEF and the mission-mode SDC. The top's abstract and
# timing views are written like the partition's (flow/abstract.tcl): one corner a session, from
# the SDC without driving cells. The views are written whether or not the level is signed off.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
TOP_VIEWS := $(TOP)/abstract/feed_merger.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/feed_merger_$(corner).lib)

.PHONY: abstract-feed_merger handoff handoff-inflate handoff-feed_merger signoff signoff-inflate \
	signoff-feed_merger signoff-inflate-eco signoff-checks

$(TOP)/abstract/inputs.sum: $(TOP)/layout/detail_route.def $(TOP_ABSTRACT) FORCE
	$(call checksum,$@,$(TOP)/layout/detail_route.def $(TOP_ABSTRACT) flow/abstract.tcl $(call level_flow,feed_merger),$(FLOW_VT))

$(TOP)/abstract/feed_merger_slow.lib $(TOP)/abstract/feed_merger.lef &: $(TOP)/abstract/inputs.sum
	$(call layout,feed_merger,flow/abstract.tcl,abstract_slow,FLOW_CORNERS=slow FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$(ROOT)/$(TOP)/abstract)
	@test -s $(TOP)/abstract/feed_merger_slow.lib && test -s $(TOP)/abstract/feed_merger.lef

$(TOP)/abstract/feed_merger_%.lib: $(TOP)/abstract/inputs.sum
	$(call layout,feed_merger,flow/abstract.tcl,abstract_$*,FLOW_CORNERS=$* FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$(ROOT)/$(TOP)/abstract)
	@test -s $@

abstract-feed_merger: $(TOP_VIEWS)

# $(call gather,LEVEL,ABSTRACT_FOLDER): copy one level's views into build/handoff/LEVEL
define gather
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef \
	  $(BUILD)/$(1)/final/$(1).sdc $(HANDOFF)/$(1)/
	cp $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	@echo "hand-off views of $(1) in $(HANDOFF)/$(1): $$(ls $(HANDOFF)/$(1) | tr '\n' ' ')"
endef

handoff-inflate: $(INFLATE)/final/inflate.gds $(TOP_ABSTRACT)
	$(call gather,inflate,$(INFLATE)/abstract)

handoff-feed_merger: $(TOP)/final/feed_merger.gds $(TOP_VIEWS)
	$(call gather,feed_merger,$(TOP)/abstract)

handoff: handoff-inflate handoff-feed_merger

# Whole sign-off: both levels to GDS and the changed partition by its ECO, the sign-off command on
# the partition, the top and the changed partition (one at a time, since each takes most of the
# machine's memory, runs/schedule-1.rst), and our own checks. Every step runs, whatever an earlier
# one gave; the target fails at the end if any step failed, and the steps' results are listed in
# build/signoff-summary.txt. SIGNOFF_ARGS adds options such as --record.
SIGNOFF_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff-summary.txt

# $(call step,NAME,COMMAND): run COMMAND, append its result to the summary and its duration and
# peak memory to build/signoff-memory.txt, never stop make
define step
	@{ $(2); } > $(BUILD)/signoff-$(1).log 2>&1 & pid=$$!; \
	python3 scripts/memory_trace.py --pid $$pid -o $(BUILD)/signoff-$(1).memory.csv & \
	wait $$pid; status=$$?; wait; \
	tail -1 $(BUILD)/signoff-$(1).memory.csv | sed 's/^# /$(1): /' >> $(BUILD)/signoff-memory.txt; \
	printf '%-28s %s\n' $(1) "$$([ $$status -eq 0 ] && echo 'exit 0' || echo "FAILED (exit $$status)"): $$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $(BUILD)/signoff-$(1).log | tail -1)" \
	  | tee -a $(SIGNOFF_SUMMARY)
endef

signoff-inflate:
	$(call step,signoff-inflate,signoff run signoff/inflate.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

signoff-feed_merger:
	$(call step,signoff-feed_merger,signoff run signoff/feed_merger.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS))

signoff-inflate-eco:
	$(call step,signoff-inflate-eco,signoff run signoff/inflate-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

signoff-checks:
	$(call step,check-route,$(MAKE) --no-print-directory check-route)
	$(call step,check-floorplan,$(MAKE) --no-print-directory check-floorplan slvt)
	$(call step,checks,$(MAKE) --no-print-directory checks)
	$(call step,equivalence,$(MAKE) --no-print-directory equiv-layout-inflate equiv-layout-feed_merger)
	$(call step,equivalence-eco,$(MAKE) --no-print-directory equiv-layout-inflate-eco)

signoff: flow handoff eco-inflate
	@rm -f $(SIGNOFF_SUMMARY) $(BUILD)/signoff-memory.txt
	$(MAKE) --no-print-directory signoff-inflate
	$(MAKE) --no-print-directory signoff-feed_merger
	$(MAKE) --no-print-directory signoff-inflate-eco
	$(MAKE) --no-print-directory signoff-checks
	@echo "summary: $(SIGNOFF_SUMMARY)"; ! grep -q FAILED $(SIGNOFF_SUMMARY)
