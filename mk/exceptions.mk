# Endpoints covered by each timing exception, per level and mode, on the routed netlists. OpenSTA
# counts them; nothing here judges the result.

EXCEPTION_DIR := $(BUILD)/exceptions
EXCEPTION_BUILD ?= $(BUILD)
EXCEPTION_MODES_inflate := func shift flow
EXCEPTION_MODES_feed_merger := func shift capture flow
STA ?= sta

.PHONY: exception-endpoints

# EXCEPTION_BUILD names another build folder whose routed netlists are counted.
# Cells without pins (taps, fillers, decaps) have no Liberty view and no timing, so they are
# taken out of a copy of the netlist.
define exception_netlist
$(EXCEPTION_DIR)/$(1).v: $(EXCEPTION_BUILD)/$(1)/final/$(1).v
	@mkdir -p $$(dir $$@)
	grep -vE '^\s*\w+ \w+ \(\);$$$$' $$< > $$@.tmp
	mv $$@.tmp $$@
endef

define exception_rules
$(EXCEPTION_DIR)/$(1)_$(2).tsv: $(EXCEPTION_DIR)/$(1).v scripts/exception_endpoints.tcl constraints/$(1).sdc
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT)" COUNT_LEVEL=$(1) COUNT_MODE=$(2) \
	  COUNT_NETLIST=$(EXCEPTION_DIR)/$(1).v COUNT_BLOCK_LIB=$(EXCEPTION_BUILD)/inflate/abstract/inflate_slow.lib \
	  COUNT_OUT=$$@.tmp $(STA) -no_init -no_splash -exit scripts/exception_endpoints.tcl \
	  > $(EXCEPTION_DIR)/$(1)_$(2).log 2>&1 || { grep -E '^Error' $(EXCEPTION_DIR)/$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach level,inflate feed_merger,$(eval $(call exception_netlist,$(level))))
$(foreach level,inflate feed_merger,$(foreach mode,$(EXCEPTION_MODES_$(level)),\
  $(eval $(call exception_rules,$(level),$(mode)))))

exception-endpoints: $(foreach level,inflate feed_merger,$(foreach mode,$(EXCEPTION_MODES_$(level)),$(EXCEPTION_DIR)/$(level)_$(mode).tsv))
	@{ head -3 $(EXCEPTION_DIR)/inflate_func.tsv | tail -1; for file in $^; do grep -v '^#' $$file | tail -n +2; done; } \
	  | tee $(EXCEPTION_DIR)/exceptions.tsv
	@for file in $^; do grep '^# timed' $$file | sed "s|^# |$$(basename $$file .tsv): |"; done
	@awk -F'\t' '$$2 != "flow" && $$1 != "level" { lines[$$1 FS $$3] = 1; if ($$4 != "set_case_analysis") sum[$$1] += $$7 } \
	  END { for (key in lines) { split(key, part, FS); count[part[1]]++ } \
	        for (level in count) printf "%s: %d exceptions in the sign-off modes, paths of them end at %d endpoints (summed over modes)\n", level, count[level], sum[level] }' \
	  $(EXCEPTION_DIR)/exceptions.tsv
