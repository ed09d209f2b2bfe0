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
