# Cell count of each unit at both levels, from a synthesis with every module kept

include tools/units.mk

# the flow's flat netlists, whose totals the count is set against
UNITS_FLAT ?= $(INFLATE)/synth/inflate.v $(TOP)/synth/feed_merger.v

.PHONY: unit-cells
unit-cells: synth-units-inflate synth-units-feed_merger
	python3 scripts/unit_cells.py $(UNITS_DIR)/inflate/synth/inflate.v $(UNITS_DIR)/feed_merger/synth/feed_merger.v \
	  --flat $(UNITS_FLAT) > $(UNITS_DIR)/unit_cells.txt
	@cat $(UNITS_DIR)/unit_cells.txt
