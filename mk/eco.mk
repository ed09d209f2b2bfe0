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

# The design's file lists, pointed at the patched copy, with the two marked runs added to the bench's
ECO_DESIGNS := $(ECO)/designs
BASE_DESIGNS ?= $(DESIGNS)

$(ECO_DESIGNS)/inflate.json: $(ECO_SRC)/patched $(BASE_DESIGNS)/inflate.json
	@mkdir -p $(dir $@)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); src=sys.argv[2]; \
	  move=lambda p: f"{src}/{p}" if p.split("/")[0] in ("rtl","tb","model") else p; \
	  d["files"]=[move(p) for p in d["files"]]; d["bench"]["files"]=[move(p) for p in d["bench"]["files"]]; \
	  d["bench"]["data"]=[move(p) for p in d["bench"]["data"]]; d["model"]=move(d["model"]); \
	  d["bench"]["plusargs"]+=[f"+test={run} +vector_dir={src}/tb/vectors" for run in ("holes", "holes_workload")]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $(BASE_DESIGNS)/inflate.json $(ECO_SRC) $@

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
	$(call checksum,$@,$(ECO_START)/detail_route.odb flow/eco.tcl flow/inflate/fill.tcl $(call level_flow,inflate),$(FLOW_VT) $(LAYOUT_THREADS))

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

.PHONY: eco-inflate route-inflate-eco
route-inflate-eco: $(INFLATE_ECO)/layout/detail_route.def
eco-inflate: $(INFLATE_ECO)/final/inflate.gds $(INFLATE_ECO)/abstract/inflate.lef \
	$(foreach corner,slow typical fast,$(INFLATE_ECO)/abstract/inflate_$(corner).lib)
