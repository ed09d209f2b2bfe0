# Hand-off views for chip integration, and the whole sign-off from a clean checkout
#
# `make handoff` gathers each level's views in build/handoff/LEVEL/: GDS, LEF, one Liberty
# timing view a corner, the routed netlist, SPEF and the mission-mode SDC. The top's abstract and
# timing views are written like the partition's (flow/abstract.tcl): one corner a session, from
# the SDC without driving cells. The views are written whether or not the level is signed off.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
TOP_VIEWS := $(TOP)/abstract/feed_merger.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/feed_merger_$(corner).lib)

.PHONY: abstract-feed_merger handoff handoff-inflate handoff-feed_merger handoff-inflate-eco \
	handoff-feed_merger-eco signoff signoff-inflate \
	signoff-feed_merger signoff-eco-build signoff-inflate-eco signoff-feed_merger-eco signoff-checks

$(eval $(call top_abstract_rules,$(TOP),feed_merger,$(TOP)/layout/detail_route.def $(TOP_ABSTRACT)))

abstract-feed_merger: $(TOP_VIEWS)

# Written SDC of each mode, one session a mode, on the routed level
HANDOFF_MODES := func shift capture

$(eval $(call sdc_rules,$(INFLATE),inflate,inflate,$(INFLATE)/layout/detail_route.def))
$(eval $(call sdc_rules,$(TOP),feed_merger,feed_merger,$(TOP)/layout/detail_route.def $(TOP_ABSTRACT)))

# $(call gather,REVISION,DESIGN,FINAL_FOLDER,ABSTRACT_FOLDER): copy one level's views of one
# revision into build/handoff/REVISION/DESIGN
define gather
	@rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/$(2).gds $(3)/$(2).v $(3)/$(2).spef $(foreach mode,$(HANDOFF_MODES),$(3)/$(2)_$(mode).sdc) \
	  $(HANDOFF)/$(1)/$(2)/
	cp $(4)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	cd $(HANDOFF)/$(1)/$(2) && sha256sum * > SHA256SUMS
	@echo "hand-off views of $(2), revision $(1), in $(HANDOFF)/$(1)/$(2): $$(ls $(HANDOFF)/$(1)/$(2) | tr '\n' ' ')"
endef

handoff-inflate: $(INFLATE)/final/inflate.gds $(TOP_ABSTRACT) $(foreach mode,$(HANDOFF_MODES),$(INFLATE)/final/inflate_$(mode).sdc)
	$(call gather,base,inflate,$(INFLATE)/final,$(INFLATE)/abstract)

handoff-feed_merger: $(TOP)/final/feed_merger.gds $(TOP_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(TOP)/final/feed_merger_$(mode).sdc)
	$(call gather,base,feed_merger,$(TOP)/final,$(TOP)/abstract)

handoff-inflate-eco: $(INFLATE_ECO)/final/inflate.gds $(INFLATE_ECO_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(INFLATE_ECO)/final/inflate_$(mode).sdc)
	$(call gather,resend-hole,inflate,$(INFLATE_ECO)/final,$(INFLATE_ECO)/abstract)

handoff-feed_merger-eco: $(TOP_ECO)/final/feed_merger.gds $(TOP_ECO_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(TOP_ECO)/final/feed_merger_$(mode).sdc)
	$(call gather,resend-hole,feed_merger,$(TOP_ECO)/final,$(TOP_ECO)/abstract)

handoff: handoff-inflate handoff-feed_merger handoff-inflate-eco handoff-feed_merger-eco

# Whole sign-off: both levels to GDS and the changed revision by its ECO, the sign-off command on
# the partition and the top of each revision (one at a time, since each takes most of the
# machine's memory, runs/schedule-1.rst), and our own checks. Every step runs, whatever an earlier
# one gave; the target fails at the end if any step failed, and the steps' results are listed in
# build/signoff-summary.txt. A sign-off step fails unless its verdict is SIGNOFF PASS, and the
# summary then names the level's rows in signoff/pending. SIGNOFF_ARGS adds options such as
# --record. At 8 jobs the top's run outgrew the machine's 47 GB and the out-of-memory killer ended
# the command (signoff-top-9). The changed revision's steps first bring its patched copy of RTL,
# bench and model (build/eco/src) and its design files up to the tree, since the command reads
# them there: a copy left from an earlier tree would be signed off in place of the committed one.
SIGNOFF_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff-summary.txt

# $(call step,NAME,COMMAND[,LEVEL]): run COMMAND, append its result to the summary and its
# duration and peak memory to build/signoff-memory.txt, never stop make. With LEVEL, the step is
# the sign-off command on that level: it exits 0 on SIGNOFF OPEN too, so only a last verdict line
# of SIGNOFF PASS passes, and any other verdict lists the level's pending rows.
define step
	@{ $(2); } > $(BUILD)/signoff-$(1).log 2>&1 & pid=$$!; \
	python3 scripts/memory_trace.py --pid $$pid -o $(BUILD)/signoff-$(1).memory.csv & \
	wait $$pid; status=$$?; wait; \
	tail -1 $(BUILD)/signoff-$(1).memory.csv | sed 's/^# /$(1): /' >> $(BUILD)/signoff-memory.txt; \
	verdict="$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $(BUILD)/signoff-$(1).log | tail -1)"; \
	result="$$([ $$status -eq 0 ] && echo 'exit 0' || echo "FAILED (exit $$status)")"; \
	if [ -n "$(3)" ] && [ $$status -eq 0 ]; then \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    *) result="FAILED (not SIGNOFF PASS; pending: $$(grep -E '^$(3):' signoff/pending | cut -d' ' -f1 | paste -sd' '))";; \
	  esac; \
	fi; \
	printf '%-28s %s\n' $(1) "$$result: $$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

signoff-inflate:
	$(call step,signoff-inflate,signoff run signoff/inflate.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS),inflate)

signoff-feed_merger:
	$(call step,signoff-feed_merger,signoff run signoff/feed_merger.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS),feed_merger)

signoff-inflate-eco:
	$(call step,signoff-inflate-eco,$(MAKE) --no-print-directory eco-designs synth-inflate-eco && signoff run signoff/inflate-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS),inflate-eco)

signoff-feed_merger-eco:
	$(call step,signoff-feed_merger-eco,$(MAKE) --no-print-directory eco-designs && signoff run signoff/feed_merger-eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS),feed_merger-eco)

signoff-checks:
	$(call step,check-route,$(MAKE) --no-print-directory check-route)
	$(call step,check-floorplan,$(MAKE) --no-print-directory check-floorplan slvt)
	$(call step,checks,$(MAKE) --no-print-directory checks)
	$(call step,equivalence,$(MAKE) --no-print-directory equiv-layout-inflate equiv-layout-feed_merger)
	$(call step,equivalence-eco,$(MAKE) --no-print-directory equiv-layout-inflate-eco)
	$(call step,checks-eco,$(MAKE) --no-print-directory checks-eco)

# The changed revision is built as a step of its own, so that a failed ECO stage leaves the base
# revision's runs standing
signoff-eco-build:
	$(call step,eco-build,$(MAKE) --no-print-directory eco-inflate eco-feed_merger eco-designs handoff-inflate-eco handoff-feed_merger-eco)

signoff: flow handoff-inflate handoff-feed_merger
	@rm -f $(SIGNOFF_SUMMARY) $(BUILD)/signoff-memory.txt
	$(MAKE) --no-print-directory signoff-inflate
	$(MAKE) --no-print-directory signoff-feed_merger
	$(MAKE) --no-print-directory signoff-eco-build
	$(MAKE) --no-print-directory signoff-inflate-eco
	$(MAKE) --no-print-directory signoff-feed_merger-eco
	$(MAKE) --no-print-directory signoff-checks
	@echo "summary: $(SIGNOFF_SUMMARY)"; ! grep -q FAILED $(SIGNOFF_SUMMARY)
