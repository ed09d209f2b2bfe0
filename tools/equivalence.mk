# Equivalence of each level's netlists with its RTL by eqcheck, included at the end of the Makefile
#
#   make equiv-synth-LEVEL              the synthesized netlist
#   make equiv-layout-LEVEL [DB=file]   the netlist of a layout database, detail_route.odb by default
#   make equiv-selftest                 the check must fail on a netlist with one gate swapped
#   make equiv-scan-selftest            and on the routed top with one scan enable tied high

EQCHECK ?= eqcheck
EQC_THREADS ?= 3
EQC_BUDGET_S ?= 3600

# eqcheck refuses paths through a symbolic link, and build/ is one
EQC_DIR := $(or $(realpath $(ROOT)/$(BUILD)),$(ROOT)/$(BUILD))/eqc

EQC_MACROS_inflate := fakeram7_64x256 fakeram7_256x32
EQC_MACROS_feed_merger := fakeram_256x128 fakeram7_256x256
EQC_BOXES_feed_merger := inflate
EQC_LEFS_feed_merger := $(ROOT)/$(BUILD)/inflate/abstract/inflate.lef
EQC_PARAMETERS_inflate = $(INFLATE_PARAMETERS)

eqc_libs = $(slow_libs) $(foreach macro,$(EQC_MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
eqc_lefs = $(foreach macro,$(EQC_MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(EQC_LEFS_$(1))
eqc_db = $(abspath $(or $(DB),$(BUILD)/$(1)/layout/detail_route.odb))
eqc_stage = $(basename $(notdir $(call eqc_db,$(1))))
eqc_hints = $(if $(wildcard $(BUILD)/$(1)/synth/stages/hints.lec),$(ROOT)/$(BUILD)/$(1)/synth/stages,$(EQC_DIR)/stages/$(1)/stages)

# $(call eqc_reference,LEVEL,DIR,PORTS_TO_REMOVE)
define eqc_reference
	@mkdir -p $(2)/in
	cd $(ROOT) && env TMPDIR=/tmp $(GATESYN) ref --top $(call design_field,$(1),top) \
	  $(foreach lib,$(call eqc_libs,$(1)),--lib $(lib)) $(foreach box,$(EQC_BOXES_$(1)),--blackbox $(box)) \
	  $(foreach port,$(3),--remove-port $(port)) --threads $(EQC_THREADS) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(call design_field,$(1),files) \
	  > $(2)/reference.log 2>&1 || { tail -5 $(2)/reference.log; exit 1; }
	@test -s $(2)/in/ref.v && test -f $(2)/in/ref.v.boxes
	@! grep -E '^(stop|z|latch) ' $(2)/in/ref.findings
endef

# $(call eqc_job,LEVEL,DIR,CONSTANTS)
define eqc_job
	python3 $(ROOT)/tools/eqcheck_job.py --design $(ROOT)/$(DESIGNS)/$(1).json \
	  --reference in/ref.v --netlist in/net.v $(foreach lib,$(call eqc_libs,$(1)),--lib $(lib)) \
	  $(foreach constant,$(3),--constant $(constant)) --hints $(call eqc_hints,$(1)) \
	  --threads $(EQC_THREADS) --budget $(EQC_BUDGET_S) -o $(2)/job.yaml
endef

# $(call eqc_run,LEVEL,WHAT,DIR): the result line and the tool's verdict go to DIR/result.txt, and
# the tool's exit code to DIR/status
define eqc_run
	@cd $(3) && rm -f report.json eqcheck.log eqcheck.out result.txt status && \
	  $(TIME) -f "%e s %M kB" -o eqcheck.time $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; echo $$status > status; \
	  verdict=$$(grep -m1 -o 'Verdict: [A-Z-]*' eqcheck.out || echo 'Verdict: none'); \
	  echo "eqcheck $(1) $(2): $${verdict#Verdict: }, exit $$status, $$(tail -1 eqcheck.time)" | tee result.txt; \
	  grep -m1 'Verdict:' eqcheck.out | sed 's/^.*Verdict: */  /' | tee -a result.txt; true
endef

# $(call eqc_layout_netlist,LEVEL,DIR)
define eqc_layout_netlist
	@test -f $(call eqc_db,$(1)) || { echo "eqcheck: no database $(call eqc_db,$(1))"; exit 1; }
	@mkdir -p $(2)/in
	cd $(ROOT) && env TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) EQC_MACRO_LEFS="$(call eqc_lefs,$(1))" \
	  EQC_DB=$(call eqc_db,$(1)) EQC_NETLIST=$(2)/in/layout.v \
	  $(LAYPNR) -threads $(EQC_THREADS) -exit tools/eqcheck_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(2)/netlist.log | tail -5; exit 1; }
	@sha256sum $(call eqc_db,$(1)) > $(2)/database.sum
	python3 $(ROOT)/tools/eqcheck_netlist.py $(2)/in/layout.v $(2)/in/net.v \
	  --top $(call design_field,$(1),top) --remove-port scan_out \
	  --note "Written by tools/eqcheck_netlist.py from $(call eqc_db,$(1)) without scan_out"
endef

# The stages of the synthesis guide the proof, and without them the placed partition got no
# answer. The flow's synthesis keeps none, so the synthesize macro runs once more here with
# -stages added, and its netlist must equal the flow's byte for byte.
define eqc_stages_rules
.PHONY: equiv-stages-$(1)
equiv-stages-$(1): export EQC_STAGES := $(EQC_DIR)/stages/$(1)/stages
equiv-stages-$(1): GATESYN := $(GATESYN) $(ROOT)/tools/eqcheck_stages.tcl
equiv-stages-$(1): BUILD := $(EQC_DIR)/stages
equiv-stages-$(1): SYNTH_THREADS := $(EQC_THREADS)
equiv-stages-$(1):
	@test -s $(BUILD)/$(1)/synth/$(1).v || { echo "eqcheck: no netlist $(BUILD)/$(1)/synth/$(1).v"; exit 1; }
ifeq ($(wildcard $(BUILD)/$(1)/synth/stages/hints.lec),)
	rm -rf $(EQC_DIR)/stages/$(1)
	$$(call synthesize,$(1),$(call design_field,$(1),top),$(call design_field,$(1),files),constraints/$(1).sdc,$(EQC_MACROS_$(1)),$(EQC_BOXES_$(1)),$(EQC_PARAMETERS_$(1)),$(EQC_DIR)/stages/$(1)/synth/$(1).v)
	@cmp -s $(EQC_DIR)/stages/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v || \
	  { echo "eqcheck: the netlist of the stages' run differs from $(BUILD)/$(1)/synth/$(1).v; synthesize again"; exit 1; }
endif
endef

# The synthesized netlist has no scan flops yet and ties scan_out low as the RTL does, so
# every port is compared and scan_en is left free.
define eqc_synth_rules
.PHONY: equiv-synth-$(1)
equiv-synth-$(1): equiv-stages-$(1)
	@test -s $(BUILD)/$(1)/synth/$(1).v || { echo "eqcheck: no netlist $(BUILD)/$(1)/synth/$(1).v"; exit 1; }
	$$(call eqc_reference,$(1),$(EQC_DIR)/$(1)/synth)
	cp $(BUILD)/$(1)/synth/$(1).v $(EQC_DIR)/$(1)/synth/in/net.v
	$$(call eqc_job,$(1),$(EQC_DIR)/$(1)/synth)
	$$(call eqc_run,$(1),synth,$(EQC_DIR)/$(1)/synth)
	@exit $$$$(cat $(EQC_DIR)/$(1)/synth/status)
endef

# Behind the scan swap, scan_en is held at 0 and the stitched scan_out leaves both sides.
define eqc_layout_rules
.PHONY: equiv-layout-$(1)
equiv-layout-$(1): equiv-stages-$(1)
	$$(call eqc_layout_netlist,$(1),$(EQC_DIR)/$(1)/$(call eqc_stage,$(1)))
	$$(call eqc_reference,$(1),$(EQC_DIR)/$(1)/$(call eqc_stage,$(1)),scan_out)
	$$(call eqc_job,$(1),$(EQC_DIR)/$(1)/$(call eqc_stage,$(1)),scan_en=0)
	$$(call eqc_run,$(1),layout $(call eqc_stage,$(1)),$(EQC_DIR)/$(1)/$(call eqc_stage,$(1)))
	@exit $$$$(cat $(EQC_DIR)/$(1)/$(call eqc_stage,$(1))/status)
endef

$(foreach level,inflate feed_merger,$(eval $(call eqc_stages_rules,$(level))))
$(foreach level,inflate feed_merger,$(eval $(call eqc_synth_rules,$(level))))
$(foreach level,inflate feed_merger,$(eval $(call eqc_layout_rules,$(level))))

.PHONY: equiv equiv-selftest
equiv: equiv-synth-inflate equiv-synth-feed_merger equiv-layout-inflate equiv-layout-feed_merger

# One AND2 of the top's synthesized netlist becomes an OR2: near an output, the first in the
# file, and the first whose nearest output lies behind two registers. Since the reset change the
# first in the file is the axil_rst_n bypass gate, which near-output also takes. Only exit 1 (not
# equivalent) passes a case, because a run without an answer shows nothing about the check.
EQC_SELFTEST = $(EQC_DIR)/selftest
EQC_SELFTEST_BUDGET_S ?= 900
EQC_SELFTEST_CASES := near-output first two-registers

define eqc_selftest_case
	@mkdir -p $(EQC_SELFTEST)/$(1)/in
	cp $(EQC_SELFTEST)/in/ref.v $(EQC_SELFTEST)/in/ref.v.boxes $(EQC_SELFTEST)/$(1)/in/
	python3 tools/eqcheck_netlist.py $(BUILD)/feed_merger/synth/feed_merger.v $(EQC_SELFTEST)/$(1)/in/net.v \
	  --top feed_merger --swap-and $(1) --note "Written by tools/eqcheck_netlist.py with one gate swapped" \
	  > $(EQC_SELFTEST)/$(1)/swap.txt && cat $(EQC_SELFTEST)/$(1)/swap.txt
	$(call eqc_job,feed_merger,$(EQC_SELFTEST)/$(1))
	$(call eqc_run,feed_merger,selftest $(1),$(EQC_SELFTEST)/$(1))

endef

equiv-selftest: EQC_BUDGET_S = $(EQC_SELFTEST_BUDGET_S)
equiv-selftest: equiv-stages-feed_merger
	@test -s $(BUILD)/feed_merger/synth/feed_merger.v || { echo "eqcheck: no netlist $(BUILD)/feed_merger/synth/feed_merger.v"; exit 1; }
	rm -rf $(EQC_SELFTEST)
	$(call eqc_reference,feed_merger,$(EQC_SELFTEST))
	$(foreach case,$(EQC_SELFTEST_CASES),$(call eqc_selftest_case,$(case)))
	@status=0; for case in $(EQC_SELFTEST_CASES); do code=$$(cat $(EQC_SELFTEST)/$$case/status); \
	  if [ "$$code" = 1 ]; then echo "equiv-selftest $$case: pass, the swapped gate gives exit 1"; \
	  else echo "equiv-selftest $$case: FAIL, the swapped gate gives exit $$code"; status=1; fi; \
	done; exit $$status

# The scan inputs' false paths in the func and capture modes rest on the layout proof: with
# scan_en held at 0, no register of the routed top takes a scan input. This case ties SE high on
# the first flop of one of the top's own chains, whose value leaves at an egress output, and
# passes only on exit 1.
EQC_SCAN_SELFTEST = $(EQC_DIR)/scan-selftest
EQC_SCAN_SELFTEST_CHAIN ?= 75

.PHONY: equiv-scan-selftest
equiv-scan-selftest: EQC_BUDGET_S = $(EQC_SELFTEST_BUDGET_S)
equiv-scan-selftest: equiv-stages-feed_merger
	rm -rf $(EQC_SCAN_SELFTEST)
	$(call eqc_layout_netlist,feed_merger,$(EQC_SCAN_SELFTEST))
	python3 tools/eqcheck_netlist.py $(EQC_SCAN_SELFTEST)/in/layout.v $(EQC_SCAN_SELFTEST)/in/net.v \
	  --top feed_merger --remove-port scan_out --tie-scan-enable $(EQC_SCAN_SELFTEST_CHAIN) \
	  --note "Written by tools/eqcheck_netlist.py with one scan enable tied high" \
	  | tee $(EQC_SCAN_SELFTEST)/tie.txt
	$(call eqc_reference,feed_merger,$(EQC_SCAN_SELFTEST),scan_out)
	$(call eqc_job,feed_merger,$(EQC_SCAN_SELFTEST),scan_en=0)
	$(call eqc_run,feed_merger,scan-selftest,$(EQC_SCAN_SELFTEST))
	@code=$$(cat $(EQC_SCAN_SELFTEST)/status); \
	  if [ "$$code" = 1 ]; then echo "equiv-scan-selftest: pass, the tied scan enable gives exit 1"; \
	  else echo "equiv-scan-selftest: FAIL, the tied scan enable gives exit $$code"; exit 1; fi

# The ECO's routed partition (mk/eco.mk) against the patched RTL. The proof is guided by the stages
# of a synthesis of the patched RTL: the stages of the base synthesis lead to the base RTL and
# gave no answer (exit 2 after 1,351 s). That synthesis runs once more with -stages added, and
# its netlist must equal the flow's synthesis of the patched RTL byte for byte. The final run
# reads the patched design files.
EQC_ECO := $(EQC_DIR)/inflate-eco/detail_route
EQC_ECO_STAGES := $(EQC_DIR)/stages/eco

.PHONY: equiv-stages-inflate-eco equiv-layout-inflate-eco equiv-layout-inflate-eco-run
equiv-stages-inflate-eco: export EQC_STAGES := $(EQC_ECO_STAGES)/inflate/stages
equiv-stages-inflate-eco: GATESYN := $(GATESYN) $(ROOT)/tools/eqcheck_stages.tcl
equiv-stages-inflate-eco: BUILD := $(EQC_ECO_STAGES)
equiv-stages-inflate-eco: DESIGNS := $(ECO_DESIGNS)
equiv-stages-inflate-eco: SYNTH_THREADS := $(EQC_THREADS)
equiv-stages-inflate-eco:
	@test -s $(ECO_SYNTH) || { echo "eqcheck: no netlist $(ECO_SYNTH)"; exit 1; }
	rm -rf $(EQC_ECO_STAGES)
	$(call synthesize,inflate,$(call design_field,inflate,top),$(call design_field,inflate,files),constraints/inflate.sdc,$(EQC_MACROS_inflate),,$(EQC_PARAMETERS_inflate),$(EQC_ECO_STAGES)/inflate/synth/inflate.v)
	@cmp -s $(EQC_ECO_STAGES)/inflate/synth/inflate.v $(ECO_SYNTH) || \
	  { echo "eqcheck: the netlist of the stages' run differs from $(ECO_SYNTH); synthesize again"; exit 1; }

equiv-layout-inflate-eco: synth-inflate-eco $(INFLATE_ECO)/layout/detail_route.def
	@$(MAKE) --no-print-directory equiv-stages-inflate-eco BASE_DESIGNS=$(BASE_DESIGNS)
	@$(MAKE) --no-print-directory equiv-layout-inflate-eco-run DESIGNS=$(ECO_DESIGNS) \
	  BASE_DESIGNS=$(BASE_DESIGNS) DB=$(INFLATE_ECO)/layout/detail_route.odb \
	  'eqc_hints=$(EQC_ECO_STAGES)/inflate/stages'

equiv-layout-inflate-eco-run:
	$(call eqc_layout_netlist,inflate,$(EQC_ECO))
	$(call eqc_reference,inflate,$(EQC_ECO),scan_out)
	$(call eqc_job,inflate,$(EQC_ECO),scan_en=0)
	$(call eqc_run,inflate,layout inflate-eco,$(EQC_ECO))
	@exit $$(cat $(EQC_ECO)/status)
