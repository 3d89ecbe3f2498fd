# ============================================================================
# Makefile  Tineola-VRF build
# ============================================================================

include tools/tools.mk
-include flow/vrf/vrf.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
.PHONY: FORCE all

all: lane_bank $(if $(VRF),vrf)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef
MACRO          := fakeregfile_32x46

LEF_FILES      := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(LEF_DIR)/$(MACRO).lef

# Standard cell Liberty of one corner (SS, FF), LVT and SLVT, macros last
corner_libs     = $(foreach vt,LVT SLVT, \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                  $(LIB_DIR)/$(MACRO).lib
LIBS_SS        := $(call corner_libs,SS)
LIBS_FF        := $(call corner_libs,FF)

STAMP          := scripts/stamp.sh

# ----------------------------------------------------------------------------
# Lane bank
# ----------------------------------------------------------------------------
LB             := build/lane_bank
LB_RTL         := $(sort $(wildcard rtl/lane_bank/*.sv)) rtl/lib/vrf_sram.sv
LB_SYNTH_RTL   := $(LB_RTL) flow/common/clock_gate.sv
LB_SDC         := constraints/lane_bank_func.sdc
LB_SDC_ALL     := constraints/lane_bank_func.sdc constraints/lane_bank_shift.sdc \
                  constraints/lane_bank_common.sdc /opt/signoff/sdc.tcl
LB_NETLIST     := $(LB)/synth/lane_bank.v

# Environment of every layout stage
LB_ENV          = PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES='$(LEF_FILES)' LIB_FILES='$(LIBS_SS)' \
                  TOP=lane_bank SDC_FILE=$(LB_SDC) OUT_DIR=$(LB) SETTINGS=flow/lane_bank/settings.tcl \
                  CLOCK_PLAN=flow/lane_bank/clock_plan.tcl
LB_OPEN        := flow/common/open.tcl flow/lane_bank/settings.tcl flow/lane_bank/clock_plan.tcl

.PHONY: lane_bank lane_bank-synth lane_bank-floorplan lane_bank-place lane_bank-ci \
        lane_bank-equiv lane_bank-early lane_bank-check lane_bank-views lane_bank-picture

lane_bank: lane_bank-place lane_bank-picture lane_bank-check lane_bank-views

# Synthesis
$(LB)/stamps/synth: FORCE
	@$(STAMP) $@ '$(SYNTH)' '$(LIBS_SS)' -- $(LB_SYNTH_RTL) $(LB_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk

$(LB_NETLIST): $(LB)/stamps/synth
	@mkdir -p $(LB)/synth
	@echo "lane_bank: synthesis"
	@env SYNTH_TOP=lane_bank SYNTH_FILES='$(LB_SYNTH_RTL)' SYNTH_LIBS='$(LIBS_SS)' \
	    SYNTH_SDC=$(LB_SDC) SYNTH_OUT=$(LB)/synth \
	    $(SYNTH) > $(LB)/synth/synth.log 2>&1 || (tail -20 $(LB)/synth/synth.log; exit 1)
	@grep -E '$(SYNTH_SUMMARY)' $(LB)/synth/synth.log

lane_bank-synth: $(LB_NETLIST)

# Layout stages: name, script, input database (or netlist), extra environment
define lb_stage
$(LB)/stamps/$(1): FORCE $(3)
	@$(STAMP) $$@ '$(PNR)' '$(4)' -- $(2) $(3) $(LB_OPEN) $(LB_SDC_ALL)

$(LB)/$(1).odb: $(LB)/stamps/$(1)
	@echo "lane_bank: $(1)"
	@env $(LB_ENV) $(if $(filter %.odb,$(3)),IN_DB=$(3)) NETLIST=$(LB_NETLIST) \
	    OUT_DB=$$@ $(4) $(PNR) $(2) > $(LB)/$(1).log 2>&1 || (tail -20 $(LB)/$(1).log; exit 1)
endef

$(eval $(call lb_stage,2_1_floorplan,flow/lane_bank/floorplan.tcl,$(LB_NETLIST),))
$(eval $(call lb_stage,2_2_scan,flow/common/scan_swap.tcl,$(LB)/2_1_floorplan.odb,SCAN_ENABLE=scan_en))
$(eval $(call lb_stage,2_3_macros,flow/lane_bank/macros.tcl,$(LB)/2_2_scan.odb,))
$(eval $(call lb_stage,2_4_pins,flow/lane_bank/pins.tcl,$(LB)/2_3_macros.odb,))
$(eval $(call lb_stage,2_5_grid,flow/lane_bank/grid.tcl,$(LB)/2_4_pins.odb,))
$(eval $(call lb_stage,3_1_global,flow/lane_bank/global_place.tcl,$(LB)/2_5_grid.odb,))
$(eval $(call lb_stage,3_2_stitch,flow/common/scan_stitch.tcl,$(LB)/3_1_global.odb,SCAN_MAX_LENGTH=600))
$(eval $(call lb_stage,3_3_place,flow/lane_bank/detail_place.tcl,$(LB)/3_2_stitch.odb,OUT_DEF=$(LB)/3_3_place.def OUT_NETLIST=$(LB)/3_3_place.v))

$(LB)/3_3_place.def $(LB)/3_3_place.v: $(LB)/3_3_place.odb

lane_bank-floorplan: $(LB)/2_5_grid.odb

# Placed reports
$(LB)/stamps/report: FORCE $(LB)/3_3_place.odb
	@$(STAMP) $@ '$(PNR)' -- flow/common/report.tcl $(LB)/3_3_place.odb $(LB_OPEN) $(LB_SDC_ALL)

$(LB)/reports/summary.txt: $(LB)/stamps/report
	@mkdir -p $(LB)/reports
	@echo "lane_bank: reports"
	@env $(LB_ENV) IN_DB=$(LB)/3_3_place.odb OUT_DIR=$(LB)/reports SCAN_ENABLE=scan_en \
	    SUPPLY_VOLTS=0.63 MACRO_POWER_W=0.0015 \
	    $(PNR) flow/common/report.tcl > $(LB)/reports/report.log 2>&1 || (tail -20 $(LB)/reports/report.log; exit 1)
	@cat $@

lane_bank-place: $(LB)/reports/summary.txt

# Picture
$(LB)/stamps/picture: FORCE $(LB)/3_3_place.def
	@$(STAMP) $@ '$(PICTURE)' -- flow/common/picture.tcl $(LB)/3_3_place.def

$(LB)/lane_bank.png: $(LB)/stamps/picture
	@echo "lane_bank: picture"
	@env LEF_FILES='$(LEF_FILES)' IN_DEF=$(LB)/3_3_place.def OUT_PNG=$@ PICTURE_WIDTH=640 \
	    $(PICTURE) flow/common/picture.tcl > $(LB)/picture.log 2>&1 || (tail -20 $(LB)/picture.log; exit 1)

lane_bank-picture: $(LB)/lane_bank.png

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
# The abstract comes from the floorplan, whose outline, pins and grid it
# holds, so the top can start before the block is placed. Each corner's
# timing view is written in a session of its own.
LB_VIEWS       := $(LB)/views

$(LB)/stamps/views_sdc: FORCE
	@$(STAMP) $@ -- $(LB_SDC)

$(LB_VIEWS)/lane_bank_views.sdc: $(LB)/stamps/views_sdc
	@mkdir -p $(LB_VIEWS)
	@sed '/^set_driving_cell/d' $(LB_SDC) > $@

$(LB)/stamps/abstract: FORCE $(LB)/2_5_grid.odb
	@$(STAMP) $@ '$(PNR)' -- flow/lane_bank/abstract.tcl $(LB)/2_5_grid.odb $(LB_OPEN)

$(LB_VIEWS)/lane_bank.lef: $(LB)/stamps/abstract
	@mkdir -p $(LB_VIEWS)
	@echo "lane_bank: abstract"
	@env $(LB_ENV) IN_DB=$(LB)/2_5_grid.odb OUT_LEF=$@ \
	    $(PNR) flow/lane_bank/abstract.tcl > $(LB_VIEWS)/abstract.log 2>&1 || (tail -20 $(LB_VIEWS)/abstract.log; exit 1)

$(LB)/stamps/view_%: FORCE $(LB)/3_3_place.odb $(LB_VIEWS)/lane_bank_views.sdc
	@$(STAMP) $@ '$(PNR)' '$(LIBS_$*)' -- flow/lane_bank/timing_view.tcl $(LB)/3_3_place.odb \
	    $(LB_VIEWS)/lane_bank_views.sdc constraints/lane_bank_common.sdc $(LB_OPEN)

.PRECIOUS: $(LB)/stamps/view_%

$(LB_VIEWS)/lane_bank_%.lib: $(LB)/stamps/view_%
	@echo "lane_bank: timing view $*"
	@env $(LB_ENV) LIB_FILES='$(LIBS_$*)' SDC_FILE=$(LB_VIEWS)/lane_bank_views.sdc CORNER=$* \
	    IN_DB=$(LB)/3_3_place.odb OUT_LIB=$@ \
	    $(PNR) flow/lane_bank/timing_view.tcl > $(LB_VIEWS)/timing_$*.log 2>&1 || (tail -20 $(LB_VIEWS)/timing_$*.log; exit 1)

lane_bank-views: $(LB_VIEWS)/lane_bank.lef $(LB_VIEWS)/lane_bank_SS.lib $(LB_VIEWS)/lane_bank_FF.lib

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The placed block fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
$(LB)/stamps/checks: FORCE $(LB)/3_3_place.odb
	@$(STAMP) $@ '$(PNR)' -- flow/common/checks.tcl $(LB)/3_3_place.odb $(LB_SDC_ALL)

$(LB)/reports/checks.ok: $(LB)/stamps/checks
	@mkdir -p $(LB)/reports/func $(LB)/reports/shift
	@rm -f $@
	@for mode in func shift; do \
	    echo "lane_bank: checks, $$mode mode"; \
	    env $(LB_ENV) SDC_FILE=constraints/lane_bank_$$mode.sdc IN_DB=$(LB)/3_3_place.odb OUT_DIR=$(LB)/reports/$$mode \
	        $(PNR) flow/common/checks.tcl > $(LB)/reports/$$mode/checks.log 2>&1 \
	        || { grep FAULT $(LB)/reports/$$mode/checks.log; tail -3 $(LB)/reports/$$mode/checks.log; exit 1; }; \
	done
	@touch $@

# Floorplan and scan targets of the placed block and the flow's settings
$(LB)/stamps/targets: FORCE $(LB)/3_3_place.def
	@$(STAMP) $@ -- scripts/check_lane_bank.py flow/lane_bank/settings.tcl $(LB)/3_3_place.def

$(LB)/reports/targets.ok: $(LB)/stamps/targets
	@echo "lane_bank: floorplan and scan targets"
	@rm -f $@
	@python3 scripts/check_lane_bank.py --def $(LB)/3_3_place.def --lef '$(LEF_FILES)' \
	    --settings flow/lane_bank/settings.tcl --stage placed
	@touch $@

lane_bank-check: $(LB)/reports/checks.ok $(LB)/reports/targets.ok

# Equivalence of the placed, stitched netlist with the RTL
$(LB)/stamps/equiv: FORCE $(LB)/3_3_place.v
	@$(STAMP) $@ '$(EQUIV)' -- $(LB)/3_3_place.v $(LB_RTL) rtl/lib/clock_gate.sv $(EQUIV_SCRIPT) $(LB)/synth/stages/ladder.txt

$(LB)/equiv/verdict: $(LB)/stamps/equiv
	@echo "lane_bank: equivalence"
	@rm -f $@
	@$(EQUIV) $(LB)/equiv lane_bank $(LB)/3_3_place.v $(LB)/synth/stages scan_en scan_out \
	    -- $(LB_RTL) rtl/lib/clock_gate.sv > $(LB)/equiv.log 2>&1 || (tail -5 $(LB)/equiv.log; exit 1)
	@tail -1 $(LB)/equiv.log | cut -c1-160 > $@
	@cat $@

lane_bank-equiv: $(LB)/equiv/verdict

# Early sign-off of the placed block
lane_bank-early: $(LB)/3_3_place.def
	@echo "lane_bank: early sign-off"
	@signoff run signoff/lane_bank.toml -j $(THREADS) --early $< --out $(LB)/early > $(LB)/early.log 2>&1 \
	    || (tail -20 $(LB)/early.log; exit 1)
	@tail -1 $(LB)/early.log

# Continuous integration: synthesis through placement, checks, equivalence
lane_bank-ci: lane_bank-place lane_bank-check lane_bank-equiv lane_bank-early
