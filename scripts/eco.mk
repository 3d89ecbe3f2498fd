# ============================================================================
# eco.mk  Functional ECO on the routed top
# ============================================================================
# A base release has an empty series and none of the ECO's own files. An
# ECO adds its patches to eco/series, its bench descriptions
# (designs/vrf_eco.json, designs/vrf_eco_bounds.json), its constraints
# (constraints/vrf_eco_*.sdc) and its sign-off configuration
# (signoff/vrf_eco.toml), as releases 1.4 and 1.6 did.

ECO             := build/eco
ECO_SRC         := $(ECO)/src
ECO_SERIES      := eco/series
ECO_PATCHES     := $(addprefix eco/,$(shell cat $(ECO_SERIES)))
ECO_COPIED      := $(sort $(shell find rtl tb model -type f))

.PHONY: eco eco-src eco-test eco-synth eco-registers eco-binding eco-metal eco-final eco-gds eco-layers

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

# Synthesis of the patched RTL, with the release's script and settings
ECO_NETLIST     := $(ECO)/synth/vrf.v
ECO_RTL         := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(VRF_RTL))

$(ECO_NETLIST): private THREADS = $(VRF_THREADS)
$(ECO_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(ECO_NETLIST): $(ECO_SRC)/applied $(VRF_SDC_ALL) $(LANE_BANK_SS) tools/synth.tcl
	@mkdir -p $(ECO)/synth
	@echo "eco: synthesis"
	@env SYNTH_TOP=vrf SYNTH_FILES='$(ECO_RTL)' SYNTH_BLACKBOX=lane_bank \
	    SYNTH_LIBS='$(VRF_LIBS)' SYNTH_SDC=$(VRF_SDC) SYNTH_OUT=$(ECO)/synth \
	    $(SYNTH) > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)

eco-synth: $(ECO_NETLIST)

# Registers whose next state differs from the release's
$(ECO)/registers.txt: $(VRF_NETLIST) $(ECO_NETLIST) $(ECO_REGISTERS_SCRIPT)
	@echo "eco: changed registers"
	@$(ECO_REGISTERS) $(ECO)/registers $(VRF_NETLIST) $(ECO_NETLIST) vrf $@

eco-registers: $(ECO)/registers.txt

# Binding of the new cones to the top's spare cells, found in the release's
# routed netlist, with the pin moves for the layout
ECO_BIND_LIBS   := $(filter-out $(LANE_BANK_SS),$(VRF_LIBS))

$(ECO)/binding.csv $(ECO)/edits.tcl &: $(VRF)/final.v $(VRF)/final.def scripts/eco_bind.py scripts/eco_netlist.py \
                                       $(ECO)/registers.txt constraints/vrf_eco_registers.sdc
	@echo "eco: binding"
	@python3 scripts/eco_bind.py --netlist $(VRF)/final.v --def $(VRF)/final.def --lib $(ECO_BIND_LIBS) \
	    --registers $(ECO)/registers.txt --sdc constraints/vrf_eco_registers.sdc \
	    --table $(ECO)/binding.csv --edits $(ECO)/edits.tcl

eco-binding: $(ECO)/binding.csv

# Layout stages on the routed top of the release
ECO_REPORTS     := $(ECO)/reports
ECO_SDC         := constraints/vrf_eco_func.sdc
ECO_SDC_ALL     := $(VRF_SDC_ALL) constraints/vrf_eco_func.sdc constraints/vrf_eco_shift.sdc \
                   constraints/vrf_eco_registers.sdc
ECO_ENV          = $(VRF_ENV) SDC_FILE=$(ECO_SDC) REPORTS_DIR=$(ECO_REPORTS) CLOCK_TREE_BUILT=1

$(ECO)/%: private THREADS = $(VRF_THREADS)

# Spare inputs moved to design nets and the changed nets routed again
$(ECO)/metal.odb: $(VRF)/final.odb $(ECO)/edits.tcl flow/vrf_eco/metal.tcl flow/common/trim_wires.tcl \
                  $(VRF_SESSION) $(ECO_SDC_ALL)
	@mkdir -p $(ECO_REPORTS)
	@echo "eco: metal"
	@env $(ECO_ENV) IN_DB=$< OUT_DB=$@ ECO_EDITS=$(ECO)/edits.tcl \
	    $(PNR) flow/vrf_eco/metal.tcl > $(ECO)/metal.log 2>&1 || (tail -20 $(ECO)/metal.log; exit 1)
	@cat $(ECO_REPORTS)/eco_metal.rpt

# Fill, supplies, views, extraction and drop, as for the release
# The base's fill is kept: every site is filled already, so the fill step
# places nothing.
$(ECO)/final.odb: $(ECO)/metal.odb flow/vrf/finish.tcl flow/vrf/feed_points.tcl $(VRF_SESSION) $(ECO_SDC_ALL)
	@echo "eco: final"
	@env $(ECO_ENV) IN_DB=$< OUT_DB=$@ OUT_DEF=$(ECO)/final.def OUT_NETLIST=$(ECO)/final.v \
	    OUT_SPEF=$(ECO)/final.spef LANE_BANK_POWER_W=$(VRF_LANE_POWER_W) SUPPLY_VOLTS=$(VRF_SUPPLY_VOLTS) \
	    FEED_PITCH=30 $(PNR) flow/vrf/finish.tcl > $(ECO)/final.log 2>&1 || (tail -20 $(ECO)/final.log; exit 1)

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

# GDS, with the lane banks merged as in the release
$(ECO)/final.gds: $(ECO)/final.def flow/vrf/gds.py $(LANE_BANK_GDS)
	@echo "eco: gds"
	@env LEF_FILES='$(VRF_LEFS)' GDS_FILES='$(VRF_CELL_GDS) $(LANE_BANK_GDS)' \
	    TECH_FILE=$(VRF_PLATFORM)/KLayout/asap7.lyt IN_DEF=$< OUT_GDS=$@ \
	    $(STREAM) flow/vrf/gds.py > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; exit 1)

$(ECO)/final.png: $(ECO)/final.def flow/vrf/picture.tcl
	@echo "eco: picture"
	@env LEF_FILES='$(VRF_LEFS)' IN_DEF=$< OUT_PNG=$@ SHOW_LAYERS='M2 M3 M4 M5 M6 M7' \
	    $(PICTURE) flow/vrf/picture.tcl > $(ECO)/picture.log 2>&1 || (tail -20 $(ECO)/picture.log; exit 1)

# Nets whose wiring differs from the release's, and the layers they use
$(ECO)/rerouted.txt: $(ECO)/final.def $(VRF)/final.def scripts/eco_rerouted.py
	@echo "eco: rerouted nets"
	@python3 scripts/eco_rerouted.py --base $(VRF)/final.def --eco $(ECO)/final.def \
	    --touched $(ECO_REPORTS)/eco_touched.txt --lef $(filter %tech_1x_201209.lef,$(VRF_LEFS)) \
	    --out $@ > $(ECO)/rerouted.log 2>&1 || (tail -20 $(ECO)/rerouted.log; exit 1)
	@grep -E "^(new|changed|removed|neighbours|layers)" $(ECO)/rerouted.log || true

# Used spares and rerouted nets in the west strip, drawn from the DEF by the
# layout viewer's Python module
ECO_PYTHON      ?= $(or $(PYTHON_EXE),python3)

$(ECO)/eco_spares.png: $(ECO)/final.def $(ECO)/binding.csv $(ECO)/rerouted.txt flow/vrf_eco/picture.py
	@echo "eco: picture of the used spares"
	@env LEF_FILES='$(filter-out %tech_1x_201209.lef,$(VRF_LEFS))' IN_DEF=$< \
	    BINDING=$(ECO)/binding.csv REROUTED=$(ECO)/rerouted.txt OUT_PNG=$@ \
	    $(ECO_PYTHON) flow/vrf_eco/picture.py > $(ECO)/picture_spares.log 2>&1 || (tail -20 $(ECO)/picture_spares.log; exit 1)

# Layers whose masks change, from a compare of the release's GDS and the
# fix's; it fails if a base layer or a cell differs
$(ECO)/layers.txt: $(VRF)/final.gds $(ECO)/final.gds scripts/gds_compare.py
	@echo "eco: layer compare"
	@$(ECO_PYTHON) scripts/gds_compare.py $(VRF)/final.gds $(ECO)/final.gds --platform $(VRF_PLATFORM) \
	    --threads 4 > $(ECO)/layers.log 2>&1 || (tail -20 $(ECO)/layers.log; exit 1)
	@mv $(ECO)/layers.log $@
	@grep -E "^(base layers|layers that differ|differ)" $@ || tail -3 $@

eco-layers: $(ECO)/layers.txt

eco-metal: $(ECO)/metal.odb
eco-final: $(ECO)/final.odb
eco-gds:   $(ECO)/final.gds
eco:       eco-gds $(ECO)/final.png $(ECO)/eco_spares.png
