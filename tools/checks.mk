# Command lines of the own layout checks; mk/checks.mk includes this file and calls them

CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1200

# $(call check_netlist,LEVEL,DATABASE,NETLIST,SPEF): the netlist and estimated parasitics of a database
define check_netlist
	@mkdir -p $(dir $(3))
	cd $(ROOT) && env TMPDIR=/tmp FLOW_DESIGN=$(1) FLOW_RESULTS=$(ROOT)/$(dir $(3)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(CHECK_THREADS) FLOW_VT="$(FLOW_VT)" FLOW_CORNERS=slow \
	  FLOW_BLOCK_ABSTRACT=$(ROOT)/$(INFLATE)/abstract CHECK_DB=$(2) CHECK_NETLIST=$(3).tmp CHECK_SPEF=$(4).tmp \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/scan_shift_netlist.tcl > $(3).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(3).log | tail -5; exit 1; }
	mv $(4).tmp $(4)
	mv $(3).tmp $(3)
endef

# $(call check_simulate,FILE_LIST,BENCH,LOG,PLUSARGS): four states, netlists from X, no timing
define check_simulate
	cd $(ROOT) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify --threads 1 \
	  --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --cache $(CHECK_BUILD)/cache $(4) > $(3) 2>&1
endef

# $(call check_flat_timing,LOG,ENVIRONMENT)
define check_flat_timing
	cd $(ROOT) && env TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT)" $(2) \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(1) 2>&1
endef
