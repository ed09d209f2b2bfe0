# Change after netlist freeze: the frozen RTL, bench and model, copied and patched

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell find rtl tb model -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-src

$(ECO_SRC)/inputs.sum: FORCE
	$(call checksum,$@,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

# The patches apply in name order to a clean copy, and a hunk that does not apply stops the rule.
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/patched

# The designs' file lists, pointed at the patched copy. The partition's bench gets the two marked
# runs as well.
ECO_DESIGNS := $(ECO)/designs
# the base file lists, also when a sub-make points DESIGNS at the patched ones
BASE_DESIGNS ?= designs

# $(call eco_design,BASE_JSON,OUTPUT,EXTRA_RUNS)
define eco_design
	@mkdir -p $(dir $(2))
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); src=sys.argv[2]; \
	  move=lambda p: f"{src}/{p}" if p.split("/")[0] in ("rtl","tb","model") else p; \
	  d["files"]=[move(p) for p in d["files"]]; d["bench"]["files"]=[move(p) for p in d["bench"]["files"]]; \
	  d["bench"]["data"]=[move(p) for p in d["bench"]["data"]]; d["model"]=move(d["model"]); \
	  d["bench"]["plusargs"]+=[f"+test={run} +vector_dir={src}/tb/vectors" for run in sys.argv[4].split()]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $(1) $(ECO_SRC) $(2) "$(3)"
endef

$(ECO_DESIGNS)/inflate.json: $(ECO_SRC)/patched $(BASE_DESIGNS)/inflate.json
	$(call eco_design,$(BASE_DESIGNS)/inflate.json,$@,holes holes_workload)

$(ECO_DESIGNS)/feed_merger.json: $(ECO_SRC)/patched $(BASE_DESIGNS)/feed_merger.json
	$(call eco_design,$(BASE_DESIGNS)/feed_merger.json,$@,)

.PHONY: eco-designs
eco-designs: $(ECO_DESIGNS)/inflate.json $(ECO_DESIGNS)/feed_merger.json

# Synthesis of the patched partition, with the flow's own settings. The ECO takes the names of
# its new registers from this netlist.
ECO_SYNTH := $(ECO)/inflate/synth/inflate.v

$(ECO)/inflate/synth/inputs.sum: $(ECO_DESIGNS)/inflate.json FORCE
	$(call checksum,$@,$(ECO_DESIGNS)/inflate.json $(ECO_SRC)/inputs.sum constraints/inflate.sdc tools/synth.tcl tools/tools.mk,$(FLOW_VT) $(INFLATE_PARAMETERS))

$(ECO_SYNTH): BUILD := $(ECO)
$(ECO_SYNTH): DESIGNS := $(ECO_DESIGNS)
$(ECO_SYNTH): $(ECO)/inflate/synth/inputs.sum
	$(call synthesize,inflate,$(call design_field,inflate,top),$(call design_field,inflate,files),constraints/inflate.sdc,fakeram7_64x256 fakeram7_256x32,,$(INFLATE_PARAMETERS),$@)

.PHONY: synth-inflate-eco
synth-inflate-eco: $(ECO_SYNTH)

# ECO stage on the routed partition -----------------------------------------------------------
# It starts from the database that the flow routes from the frozen RTL; ECO_START can name the
# folder of another build's routed partition, which is then only read.

INFLATE_ECO := $(BUILD)/inflate-eco
ECO_START ?= $(INFLATE)/layout

$(INFLATE_ECO)/layout/eco.sum: $(ECO_START)/detail_route.def FORCE
	$(call checksum,$@,$(ECO_START)/detail_route.odb flow/eco.tcl flow/inflate/eco.tcl flow/inflate/fill.tcl $(call level_flow,inflate),$(FLOW_VT) $(LAYOUT_THREADS))

$(INFLATE_ECO)/layout/detail_route.def: $(INFLATE_ECO)/layout/eco.sum
	$(call layout,inflate-eco,flow/eco.tcl,eco,FLOW_DESIGN=inflate FLOW_ECO_START=$(abspath $(ECO_START)))
	@test -s $@

$(INFLATE_ECO)/final/inputs.sum: $(INFLATE_ECO)/layout/detail_route.def FORCE
	$(call checksum,$@,$(INFLATE_ECO)/layout/detail_route.def flow/final.tcl $(call level_flow,inflate),$(FLOW_VT))

$(INFLATE_ECO)/final/inflate.gds: $(INFLATE_ECO)/final/inputs.sum
	$(call layout,inflate-eco,flow/final.tcl,final,FLOW_DESIGN=inflate FLOW_FINAL_DIR=$(ROOT)/$(INFLATE_ECO)/final)
	@test -s $@ && test -s $(INFLATE_ECO)/final/inflate.def

$(INFLATE_ECO)/abstract/inputs.sum: $(INFLATE_ECO)/layout/detail_route.def FORCE
	$(call checksum,$@,$(INFLATE_ECO)/layout/detail_route.def flow/abstract.tcl scripts/split_supply_pins.py $(call level_flow,inflate),$(FLOW_VT) $(SUPPLY_PIECE_PITCH) $(SUPPLY_PIECE_PHASE))

$(INFLATE_ECO)/abstract/inflate_slow.lib $(INFLATE_ECO)/abstract/inflate.lef &: $(INFLATE_ECO)/abstract/inputs.sum
	$(call layout,inflate-eco,flow/abstract.tcl,abstract_slow,FLOW_DESIGN=inflate FLOW_CORNERS=slow FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$(ROOT)/$(INFLATE_ECO)/abstract)
	@test -s $(INFLATE_ECO)/abstract/inflate_slow.lib && test -s $(INFLATE_ECO)/abstract/inflate.lef
	python3 scripts/split_supply_pins.py $(INFLATE_ECO)/abstract/inflate.lef --layer M6 --pitch $(SUPPLY_PIECE_PITCH) --phase $(SUPPLY_PIECE_PHASE)

$(INFLATE_ECO)/abstract/inflate_%.lib: $(INFLATE_ECO)/abstract/inputs.sum
	$(call layout,inflate-eco,flow/abstract.tcl,abstract_$*,FLOW_DESIGN=inflate FLOW_CORNERS=$* FLOW_ABSTRACT_STAGE=detail_route FLOW_ABSTRACT_DIR=$(ROOT)/$(INFLATE_ECO)/abstract)
	@test -s $@

INFLATE_ECO_VIEWS := $(INFLATE_ECO)/abstract/inflate.lef $(foreach corner,slow typical fast,$(INFLATE_ECO)/abstract/inflate_$(corner).lib)

$(eval $(call sdc_rules,$(INFLATE_ECO),inflate,inflate-eco,$(INFLATE_ECO)/layout/detail_route.def,FLOW_DESIGN=inflate))

.PHONY: eco-inflate route-inflate-eco
route-inflate-eco: $(INFLATE_ECO)/layout/detail_route.def
eco-inflate: $(INFLATE_ECO)/final/inflate.gds $(INFLATE_ECO_VIEWS)

# Changed top ---------------------------------------------------------------------------------
# The base top's routed layout, unchanged, over the changed partition: its GDS is merged again
# with the changed partition's layout, and its timing views are written on the changed
# partition's views. The base top's database is only read.

TOP_ECO := $(BUILD)/feed_merger-eco
TOP_ECO_INPUTS = $(TOP)/layout/detail_route.def $(INFLATE_ECO)/final/inflate.gds $(INFLATE_ECO_VIEWS)
TOP_ECO_ENV = FLOW_DESIGN=feed_merger FLOW_RESULTS=$(ROOT)/$(TOP)/layout FLOW_BLOCK_ABSTRACT=$(ROOT)/$(INFLATE_ECO)/abstract
TOP_ECO_VIEWS := $(TOP_ECO)/abstract/feed_merger.lef $(foreach corner,slow typical fast,$(TOP_ECO)/abstract/feed_merger_$(corner).lib)

$(TOP_ECO)/final/inputs.sum: $(TOP_ECO_INPUTS) FORCE
	$(call checksum,$@,$(TOP_ECO_INPUTS) flow/final.tcl $(call level_flow,feed_merger),$(FLOW_VT))

# The sign-off command refuses a [frozen] start that equals the final layout, so the changed
# top's layout is held to the base's here, byte for byte
$(TOP_ECO)/final/feed_merger.gds: $(TOP_ECO)/final/inputs.sum
	$(call layout,feed_merger-eco,flow/final.tcl,final,$(TOP_ECO_ENV) FLOW_FINAL_DIR=$(ROOT)/$(TOP_ECO)/final)
	@test -s $@ && test -s $(TOP_ECO)/final/feed_merger.def
	$(MAKE) --no-print-directory top-eco-unchanged

.PHONY: top-eco-unchanged
top-eco-unchanged:
	@if cmp -s $(TOP)/layout/detail_route.def $(TOP_ECO)/final/feed_merger.def; then \
	  echo "changed top: layout equal to the base top's routed layout"; \
	else echo "changed top: FAIL, $(TOP_ECO)/final/feed_merger.def differs from $(TOP)/layout/detail_route.def"; exit 1; fi

$(eval $(call sdc_rules,$(TOP_ECO),feed_merger,feed_merger-eco,$(TOP_ECO_INPUTS),$(TOP_ECO_ENV)))
$(eval $(call top_abstract_rules,$(TOP_ECO),feed_merger-eco,$(TOP_ECO_INPUTS),$(TOP_ECO_ENV)))

.PHONY: eco-feed_merger
eco-feed_merger: $(TOP_ECO)/final/feed_merger.gds $(TOP_ECO_VIEWS)

# Own checks of the changed revision: scan shift and four-state reset of the changed partition
# alone and under the top, and flat timing of the top over the changed partition in every mode
# at both corners
ECO_CHECKS := $(CHECK_BUILD)/eco
ECO_PARTITION := PARTITION_DB=$(INFLATE_ECO)/layout/detail_route.odb PARTITION_CHAINS=$(INFLATE_ECO)/layout/scan_chains_cts.txt

.PHONY: checks-eco
checks-eco: eco-inflate $(TOP)/final/feed_merger.spef
	$(MAKE) --no-print-directory scan-shift-inflate DB=$(INFLATE_ECO)/layout/detail_route.odb \
	  CHAINS=$(INFLATE_ECO)/layout/scan_chains_cts.txt SHIFT_INFLATE=$(ECO_CHECKS)/scan_shift_inflate
	$(MAKE) --no-print-directory scan-shift-feed_merger $(ECO_PARTITION) SHIFT_TOP=$(ECO_CHECKS)/scan_shift_feed_merger
	$(MAKE) --no-print-directory xcheck-inflate DB=$(INFLATE_ECO)/layout/detail_route.odb XCHECK_INFLATE=$(ECO_CHECKS)/xcheck_inflate
	$(MAKE) --no-print-directory xcheck-feed_merger $(ECO_PARTITION) XCHECK_TOP=$(ECO_CHECKS)/xcheck_feed_merger
	@for mode in func shift capture; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing CORNER=$$corner MODE=$$mode FLAT=$(ECO_CHECKS)/flat_timing \
	    PARTITION_DB=$(INFLATE_ECO)/layout/detail_route.odb PARTITION_SPEF=$(INFLATE_ECO)/final/inflate.spef \
	    TOP_SPEF=$(TOP)/final/feed_merger.spef || exit 1; \
	done; done
