# ============================================================================
# eco.mk  Release 1.4 functional ECO on the routed top
# ============================================================================

ECO             := build/eco
ECO_SRC         := $(ECO)/src
ECO_SERIES      := eco/series
ECO_PATCHES     := $(addprefix eco/,$(shell cat $(ECO_SERIES)))
ECO_COPIED      := $(sort $(shell find rtl tb model -type f))

.PHONY: eco-src eco-test

# Patched sources
# A copy of the frozen RTL, testbench and model with the series applied in
# order; the frozen files themselves never change.
$(ECO)/stamps/src: FORCE
	@$(STAMP) $@ -- $(ECO_SERIES) $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO)/stamps/src
	@echo "eco: patched sources"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

# Testbench runs on the patched RTL
eco-test: eco-src
	THREADS=$(THREADS) $(BENCH) designs/vrf_eco.json $(ECO)/bench
	THREADS=$(THREADS) $(BENCH) designs/vrf_eco_bounds.json $(ECO)/bench_bounds
