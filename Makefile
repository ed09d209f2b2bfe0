# Synthesis and layout of the inflate partition and the feed merger top
#
# Every stage keeps a checksum of its inputs (files and settings) and runs again only when that
# changes. `make flow` takes both levels to GDS, the top on the routed partition's abstract.

ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD ?= build
DESIGNS ?= designs
FLOW_VT ?= RVT LVT SLVT
SHELL := /bin/bash

.DEFAULT_GOAL := flow

include tools/tools.mk

# design file lists, written by the integrator
design_field = $(if $(wildcard $(DESIGNS)/$(1).json),$(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d[sys.argv[2]]; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGNS)/$(1).json $(2)))

# Content checksum: the file is rewritten only when the inputs' contents or the words change,
# so that make's time stamps follow content.
define checksum
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) || echo missing; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:
.PHONY: FORCE flow check-route synth-inflate floorplan-inflate grid-inflate global-place-inflate \
	place-inflate abstract-inflate synth-feed_merger floorplan-feed_merger grid-feed_merger \
	global-place-feed_merger place-feed_merger cts-inflate global-route-inflate route-inflate \
	cts-feed_merger global-route-feed_merger route-feed_merger check-floorplan check-floorplan-selftest slvt pictures runtimes early clean-flow

flow: final-inflate abstract-inflate final-feed_merger

INFLATE := $(BUILD)/inflate
TOP := $(BUILD)/feed_merger
INFLATE_PLACED_DEF := $(INFLATE)/placed.def
FEED_MERGER_PLACED_DEF := $(TOP)/placed.def

# Parameters for trials only: the hardened partition uses the RTL's own defaults.
INFLATE_PARAMETERS ?=

LIBRARY_FLOW := flow/setup.tcl flow/scan.tcl flow/report.tcl tools/layout_hooks.tcl
level_flow = $(LIBRARY_FLOW) $(filter-out flow/$(1)/fill.tcl flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl)) constraints/$(1).sdc tools/tools.mk

# Synthesis ----------------------------------------------------------------------------------

$(INFLATE)/synth/inputs.sum: FORCE
	$(call checksum,$@,$(call design_field,inflate,files) $(DESIGNS)/inflate.json constraints/inflate.sdc tools/synth.tcl tools/tools.mk,$(FLOW_VT) $(INFLATE_PARAMETERS))

$(INFLATE)/synth/inflate.v: $(INFLATE)/synth/inputs.sum
	$(call synthesize,inflate,$(call design_field,inflate,top),$(call design_field,inflate,files),constraints/inflate.sdc,fakeram7_64x256 fakeram7_256x32,,$(INFLATE_PARAMETERS),$@)

$(TOP)/synth/inputs.sum: FORCE
	$(call checksum,$@,$(call design_field,feed_merger,files) $(DESIGNS)/feed_merger.json constraints/feed_merger.sdc tools/synth.tcl tools/tools.mk,$(FLOW_VT))

$(TOP)/synth/feed_merger.v: $(TOP)/synth/inputs.sum
	$(call synthesize,feed_merger,$(call design_field,feed_merger,top),$(call design_field,feed_merger,files),constraints/feed_merger.sdc,fakeram_256x128 fakeram7_256x256,inflate,,$@)

synth-inflate: $(INFLATE)/synth/inflate.v
synth-feed_merger: $(TOP)/synth/feed_merger.v

# Layout stages --------------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) the files that the stage reads besides the flow's scripts

define stage_rules
$(BUILD)/$(1)/layout/$(2).sum: $(3) FORCE
	$$(call checksum,$$@,$(3) flow/$(2).tcl $$(call level_flow,$(1)),$$(FLOW_VT) $$(LAYOUT_THREADS))

$(BUILD)/$(1)/layout/$(2).def: $(BUILD)/$(1)/layout/$(2).sum
	$$(call layout,$(1),flow/$(2).tcl,$(2))
	@test -s $$@
endef

$(eval $(call stage_rules,inflate,floorplan,$(INFLATE)/synth/inflate.v))
$(eval $(call stage_rules,inflate,grid,$(INFLATE)/layout/floorplan.def))
$(eval $(call stage_rules,inflate,global_place,$(INFLATE)/layout/grid.def))
$(eval $(call stage_rules,inflate,detail_place,$(INFLATE)/layout/global_place.def))
$(eval $(call stage_rules,inflate,cts,$(INFLATE)/layout/detail_place.def))
$(eval $(call stage_rules,inflate,global_route,$(INFLATE)/layout/cts.def))
$(eval $(call stage_rules,inflate,detail_route,$(INFLATE)/layout/global_route.def flow/inflate/fill.tcl))

TOP_ABSTRACT := $(INFLATE)/abstract/inflate.lef $(foreach corner,slow typical fast,$(INFLATE)/abstract/inflate_$(corner).lib)
$(eval $(call stage_rules,feed_merger,floorplan,$(TOP)/synth/feed_merger.v $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,grid,$(TOP)/layout/floorplan.def $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,global_place,$(TOP)/layout/grid.def $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,detail_place,$(TOP)/layout/global_place.def $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,cts,$(TOP)/layout/detail_place.def $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,global_route,$(TOP)/layout/cts.def $(TOP_ABSTRACT)))
$(eval $(call stage_rules,feed_merger,detail_route,$(TOP)/layout/global_route.def $(TOP_ABSTRACT) flow/feed_merger/fill.tcl))

$(INFLATE_PLACED_DEF): $(INFLATE)/layout/detail_place.def
	cp $< $@
$(FEED_MERGER_PLACED_DEF): $(TOP)/layout/detail_place.def
	cp $< $@

floorplan-inflate: $(INFLATE)/layout/floorplan.def
grid-inflate: $(INFLATE)/layout/grid.def
global-place-inflate: $(INFLATE)/layout/global_place.def
place-inflate: $(INFLATE_PLACED_DEF)
cts-inflate: $(INFLATE)/layout/cts.def
global-route-inflate: $(INFLATE)/layout/global_route.def
route-inflate: $(INFLATE)/layout/detail_route.def
floorplan-feed_merger: $(TOP)/layout/floorplan.def
grid-feed_merger: $(TOP)/layout/grid.def
global-place-feed_merger: $(TOP)/layout/global_place.def
place-feed_merger: $(FEED_MERGER_PLACED_DEF)
cts-feed_merger: $(TOP)/layout/cts.def
global-route-feed_merger: $(TOP)/layout/global_route.def
route-feed_merger: $(TOP)/layout/detail_route.def

# Final views of a level: the routed DEF, its netlist and the merged GDS

$(INFLATE)/final/inputs.sum: $(INFLATE)/layout/detail_route.def FORCE
	$(call checksum,$@,$(INFLATE)/layout/detail_route.def flow/final.tcl $(call level_flow,inflate),$(FLOW_VT))

$(INFLATE)/final/inflate.gds: $(INFLATE)/final/inputs.sum
	$(call layout,inflate,flow/final.tcl,final,FLOW_FINAL_DIR=$(ROOT)/$(INFLATE)/final)
	@test -s $@ && test -s $(INFLATE)/final/inflate.def

$(TOP)/final/inputs.sum: $(TOP)/layout/detail_route.def $(INFLATE)/final/inflate.gds FORCE
	$(call checksum,$@,$(TOP)/layout/detail_route.def $(INFLATE)/final/inflate.gds flow/final.tcl $(call level_flow,feed_merger),$(FLOW_VT))

$(TOP)/final/feed_merger.gds: $(TOP)/final/inputs.sum
	$(call layout,feed_merger,flow/final.tcl,final,FLOW_FINAL_DIR=$(ROOT)/$(TOP)/final)
	@test -s $@ && test -s $(TOP)/final/feed_merger.def

final-inflate: $(INFLATE)/final/inflate.gds
final-feed_merger: $(TOP)/final/feed_merger.gds
.PHONY: final-inflate final-feed_merger

# Partition abstract: the LEF, and one timing view a corner, each corner in a session of its own

# The top is built on the routed partition; ABSTRACT_STAGE=detail_place gives an early start,
# but its clock pin then carries the partition's whole ideal clock net.
ABSTRACT_STAGE ?= detail_route

# The partition's M6 supply pins go to the top in pieces of one M7 pitch (10.8 um), cut 9.0 um
# past each pitch of the partition's own origin: the top's M7 straps over all four partitions lie
# 0.2 to 7.2 um past it, so no via from M7 falls on a cut.
SUPPLY_PIECE_PITCH := 10.8
SUPPLY_PIECE_PHASE := 9.0

$(INFLATE)/abstract/inputs.sum: $(INFLATE)/layout/$(ABSTRACT_STAGE).def FORCE
	$(call checksum,$@,$(INFLATE)/layout/$(ABSTRACT_STAGE).def flow/abstract.tcl scripts/split_supply_pins.py $(call level_flow,inflate),$(FLOW_VT) $(ABSTRACT_STAGE) $(SUPPLY_PIECE_PITCH) $(SUPPLY_PIECE_PHASE))

$(INFLATE)/abstract/inflate_slow.lib $(INFLATE)/abstract/inflate.lef &: $(INFLATE)/abstract/inputs.sum
	$(call layout,inflate,flow/abstract.tcl,abstract_slow,FLOW_CORNERS=slow FLOW_ABSTRACT_STAGE=$(ABSTRACT_STAGE) FLOW_ABSTRACT_DIR=$(ROOT)/$(INFLATE)/abstract)
	@test -s $(INFLATE)/abstract/inflate_slow.lib && test -s $(INFLATE)/abstract/inflate.lef
	python3 scripts/split_supply_pins.py $(INFLATE)/abstract/inflate.lef --layer M6 --pitch $(SUPPLY_PIECE_PITCH) --phase $(SUPPLY_PIECE_PHASE)

$(INFLATE)/abstract/inflate_%.lib: $(INFLATE)/abstract/inputs.sum
	$(call layout,inflate,flow/abstract.tcl,abstract_$*,FLOW_CORNERS=$* FLOW_ABSTRACT_STAGE=$(ABSTRACT_STAGE) FLOW_ABSTRACT_DIR=$(ROOT)/$(INFLATE)/abstract)
	@test -s $@

abstract-inflate: $(TOP_ABSTRACT)

# $(call sdc_rules,FOLDER,DESIGN,RUN,INPUTS,ENV): the written SDC of each mode of a routed level,
# one session a mode
define sdc_rules
$(1)/final/sdc.sum: $(4) FORCE
	$$(call checksum,$$@,$(4) flow/sdc.tcl $$(call level_flow,$(2)),$$(FLOW_VT))

$(1)/final/$(2)_%.sdc: $(1)/final/sdc.sum
	$$(call layout,$(3),flow/sdc.tcl,sdc_$$*,$(5) FLOW_SDC_MODE=$$* FLOW_FINAL_DIR=$$(ROOT)/$(1)/final)
	@test -s $$@
endef

# $(call top_abstract_rules,FOLDER,RUN,INPUTS,ENV): the routed top's LEF and its timing view of
# each corner, one corner a session as for the partition
define top_abstract_rules
$(1)/abstract/inputs.sum: $(3) FORCE
	$$(call checksum,$$@,$(3) flow/abstract.tcl $$(call level_flow,feed_merger),$$(FLOW_VT))

$(1)/abstract/feed_merger_slow.lib $(1)/abstract/feed_merger.lef &: $(1)/abstract/inputs.sum
	$$(call layout,$(2),flow/abstract.tcl,abstract_slow,$(4) FLOW_CORNERS=slow FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$$(ROOT)/$(1)/abstract)
	@test -s $(1)/abstract/feed_merger_slow.lib && test -s $(1)/abstract/feed_merger.lef

$(1)/abstract/feed_merger_%.lib: $(1)/abstract/inputs.sum
	$$(call layout,$(2),flow/abstract.tcl,abstract_$$*,$(4) FLOW_CORNERS=$$* FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$$(ROOT)/$(1)/abstract)
	@test -s $$@
endef

# Checks -------------------------------------------------------------------------------------

check-floorplan: $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF)
	python3 scripts/check_floorplan.py --level inflate --def $(INFLATE_PLACED_DEF) \
	  --floorplan-def $(INFLATE)/layout/floorplan.def \
	  --settings flow/inflate/settings.tcl --chains $(INFLATE)/layout/scan_chains.txt
	python3 scripts/check_floorplan.py --level feed_merger --def $(FEED_MERGER_PLACED_DEF) \
	  --floorplan-def $(TOP)/layout/floorplan.def \
	  --settings flow/feed_merger/settings.tcl --chains $(TOP)/layout/scan_chains.txt \
	  --block-lef $(INFLATE)/abstract/inflate.lef

# The checks must fail on damaged copies: a rotated bank, a broken chain, an outline whose notch
# is no longer a third, an ingress port buffer outside its channel, a file that is cut short, and
# a level that is mostly SLVT.
SELFTEST := $(INFLATE)/check_selftest
check-floorplan-selftest: $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF) $(INFLATE)/final/inflate.gds
	@mkdir -p $(SELFTEST)
	sed -E '0,/fakeram7_64x256 \+ (FIXED|FIRM|PLACED) \(([^)]*)\) (N|FN) ;/s//fakeram7_64x256 + \1 (\2) E ;/' $(INFLATE_PLACED_DEF) > $(SELFTEST)/rotated.def
	sed -E '0,/\( [^ ]+ SI \)/s///' $(INFLATE_PLACED_DEF) > $(SELFTEST)/broken_chain.def
	sed -E '/^DIEAREA/s/\( 0 0 \)/( -20000 0 )/' $(FEED_MERGER_PLACED_DEF) > $(SELFTEST)/notch.def
	head -c 200000 $(INFLATE_PLACED_DEF) > $(SELFTEST)/cut.def
	@for case in rotated broken_chain cut; do \
	  if python3 scripts/check_floorplan.py --level inflate --def $(SELFTEST)/$$case.def \
	      --settings flow/inflate/settings.tcl > $(SELFTEST)/$$case.log 2>&1; then \
	    echo "check_floorplan passed the damaged $$case.def"; exit 1; \
	  else echo "check_floorplan fails $$case.def: $$(grep -m1 FAIL $(SELFTEST)/$$case.log)"; fi; \
	done
	python3 scripts/move_port_buffer.py $(FEED_MERGER_PLACED_DEF) 's_axis_in1_tdata[5]' 60 500 $(SELFTEST)/buffer.def
	@for case in notch buffer; do \
	  if python3 scripts/check_floorplan.py --level feed_merger --def $(SELFTEST)/$$case.def \
	      --settings flow/feed_merger/settings.tcl --block-lef $(INFLATE)/abstract/inflate.lef > $(SELFTEST)/$$case.log 2>&1; then \
	    echo "check_floorplan passed the damaged $$case.def"; exit 1; \
	  else echo "check_floorplan fails $$case.def: $$(grep -m1 FAIL $(SELFTEST)/$$case.log)"; fi; \
	done
	sed -E 's/setup wns [0-9.]+/setup wns -12.0/' $(INFLATE)/layout/reports/detail_route.summary.txt > $(SELFTEST)/summary.txt
	sed -E 's/([0-9]+) router markers/3 router markers/' $(INFLATE)/logs/detail_route.log > $(SELFTEST)/route.log
	@grep -v '^inflate:' signoff/pending > $(SELFTEST)/pending
	@for case in "--summary $(SELFTEST)/summary.txt --log $(INFLATE)/logs/detail_route.log" \
	             "--summary $(INFLATE)/layout/reports/detail_route.summary.txt --log $(SELFTEST)/route.log"; do \
	  if python3 scripts/check_route.py --level inflate $$case --pending $(SELFTEST)/pending > $(SELFTEST)/route_check.log 2>&1; then \
	    echo "check_route passed a damaged input ($$case)"; exit 1; \
	  else echo "check_route fails: $$(grep -m1 FAIL $(SELFTEST)/route_check.log)"; fi; \
	done
	@if python3 scripts/bump_sources.py $(INFLATE)/final/inflate.def $(SELFTEST)/bumps.toml > $(SELFTEST)/bumps.log 2>&1; then \
	  echo "bump_sources passed a DEF without M9 straps"; exit 1; \
	else echo "bump_sources fails: $$(cat $(SELFTEST)/bumps.log)"; fi
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(INFLATE_PLACED_DEF) > $(SELFTEST)/slvt.def
	@if python3 scripts/slvt_share.py $(SELFTEST)/slvt.def > $(SELFTEST)/slvt.log 2>&1; then \
	  echo "slvt_share passed the damaged slvt.def"; exit 1; \
	else echo "slvt_share fails slvt.def: $$(cat $(SELFTEST)/slvt.log)"; fi

# The top's supply feed points for sign-off, a bump pattern on its M9 straps
signoff/feed_merger_bumps.toml: $(TOP)/final/feed_merger.gds scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP)/final/feed_merger.def $@

# Routed levels: no unrouted net, router marker or negative slack that signoff/pending doesn't list
check-route: $(INFLATE)/final/inflate.gds $(TOP)/final/feed_merger.gds
	python3 scripts/check_route.py --level inflate --log $(INFLATE)/logs/detail_route.log \
	  --summary $(INFLATE)/layout/reports/detail_route.summary.txt
	python3 scripts/check_route.py --level feed_merger --log $(TOP)/logs/detail_route.log \
	  --summary $(TOP)/layout/reports/detail_route.summary.txt

slvt: $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF) $(INFLATE)/final/inflate.gds $(TOP)/final/feed_merger.gds
	python3 scripts/slvt_share.py --limit 32 $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF) \
	  $(INFLATE)/final/inflate.def $(TOP)/final/feed_merger.def

# Sign-off's early run on the placed layouts
early: $(INFLATE_PLACED_DEF) $(FEED_MERGER_PLACED_DEF)
	signoff run signoff/inflate.toml --early $(INFLATE_PLACED_DEF)
	signoff run signoff/feed_merger.toml --early $(FEED_MERGER_PLACED_DEF)

# Pictures of the placed and routed levels, from the open OpenROAD without a display
pictures: doc/inflate_placement.png doc/feed_merger_placement.png doc/inflate_layout.png doc/feed_merger_layout.png

doc/inflate_layout.png: $(INFLATE)/final/inflate.gds flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DESIGN=inflate PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(INFLATE)/final/inflate.def \
	  FLOW_PICTURE_KIND=layout FLOW_PICTURE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/inflate/logs/picture_layout.log 2>&1

doc/feed_merger_layout.png: $(TOP)/final/feed_merger.gds flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DESIGN=feed_merger PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(TOP)/final/feed_merger.def \
	  FLOW_BLOCK_ABSTRACT=$(INFLATE)/abstract FLOW_PICTURE_KIND=layout FLOW_PICTURE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/feed_merger/logs/picture_layout.log 2>&1

doc/%_placement.png: $(BUILD)/%/placed.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$* PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$< \
	  FLOW_BLOCK_ABSTRACT=$(INFLATE)/abstract FLOW_PICTURE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

# Run time and peak memory of every stage that has run
runtimes:
	@for level in inflate feed_merger; do for file in $(BUILD)/$$level/logs/*.time; do \
	  [ -f "$$file" ] && printf '%-12s %-16s %s\n' $$level $$(basename $$file .time) "$$(tail -1 $$file)"; \
	done; done

clean-flow:
	rm -rf $(INFLATE) $(TOP)

-include mk/*.mk
include tools/equivalence.mk
