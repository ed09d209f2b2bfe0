# Synthesis of a level with every module kept, for the cell count of each unit; mk/units.mk
# includes this file. The flow's script and settings are used as they are, by way of
# tools/units.tcl, and the netlist and its log go to build/units/LEVEL/.

UNITS_DIR := $(BUILD)/units

# $(call units_synth_rules,LEVEL,MACROS,BLACKBOXES,PARAMETERS)
define units_synth_rules
.PHONY: synth-units-$(1)
synth-units-$(1): GATESYN := $(GATESYN) $(ROOT)/tools/units.tcl
synth-units-$(1): BUILD := $(UNITS_DIR)
synth-units-$(1):
	$$(call synthesize,$(1),$(call design_field,$(1),top),$(call design_field,$(1),files),constraints/$(1).sdc,$(2),$(3),$(4),$(UNITS_DIR)/$(1)/synth/$(1).v)
endef

$(eval $(call units_synth_rules,inflate,fakeram7_64x256 fakeram7_256x32,,$(INFLATE_PARAMETERS)))
$(eval $(call units_synth_rules,feed_merger,fakeram_256x128 fakeram7_256x256,inflate,))
