# ============================================================================
# Makefile  Tineola-VRF build
# ============================================================================

include tools/tools.mk
-include flow/vrf/vrf.mk
include scripts/checks.mk
include scripts/project.mk
include scripts/handoff.mk
include scripts/census.mk
include scripts/eco.mk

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
LIBS_TT        := $(call corner_libs,TT)
LIBS_FF        := $(call corner_libs,FF)

STAMP          := scripts/stamp.sh

# Speed grade of the layout
# One layout serves both grades, and the flow builds it to the constraints
# of the faster one (constraints/grade.sdc). Sign-off and the project checks
# time it at each grade.
LAYOUT_GRADE   := 950
GRADES         := 850 950

# ----------------------------------------------------------------------------
# Lane bank
# ----------------------------------------------------------------------------
LB             := build/lane_bank
LB_RTL         := $(sort $(wildcard rtl/lane_bank/*.sv)) rtl/lib/vrf_sram.sv
LB_SYNTH_RTL   := $(LB_RTL) flow/common/clock_gate.sv
LB_SDC         := constraints/lane_bank_func.sdc
LB_SDC_ALL     := constraints/lane_bank_func.sdc constraints/lane_bank_shift.sdc \
                  constraints/lane_bank_common.sdc constraints/grade.sdc /opt/signoff/sdc.tcl
LB_NETLIST     := $(LB)/synth/lane_bank.v

# Environment of every layout stage: before the tree with the planned macro
# clock, for the tree with the tool's own options, and behind the tree with
# the SS and FF corners and the clocks propagated
LB_ENV_BASE     = PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES='$(LEF_FILES)' LIB_FILES='$(LIBS_SS)' \
                  GRADE=$(LAYOUT_GRADE) TOP=lane_bank SDC_FILE=$(LB_SDC) OUT_DIR=$(LB) SETTINGS=flow/lane_bank/settings.tcl
LB_ENV          = $(LB_ENV_BASE) CLOCK_PLAN=flow/lane_bank/clock_plan.tcl
LB_ENV_TREE     = $(LB_ENV_BASE) PNR_HOOKS=$(PNR_HOOKS)
LB_ENV_BUILT    = $(LB_ENV_TREE) CLOCK_TREE_BUILT=1 FAST_LIB_FILES='$(LIBS_FF)'
LB_OPEN        := flow/common/open.tcl flow/lane_bank/settings.tcl flow/lane_bank/clock_plan.tcl \
                  flow/common/congestion.tcl flow/common/port_buffers.tcl flow/common/cut_resistance.tcl

.PHONY: lane_bank lane_bank-synth lane_bank-floorplan lane_bank-place lane_bank-ci \
        lane_bank-equiv lane_bank-early lane_bank-check lane_bank-views lane_bank-picture \
        lane_bank-route

lane_bank: lane_bank-place lane_bank-picture lane_bank-check lane_bank-route lane_bank-views

# Synthesis
$(LB)/stamps/synth: FORCE
	@$(STAMP) $@ '$(SYNTH)' '$(LIBS_SS)' 'GRADE=$(LAYOUT_GRADE)' -- $(LB_SYNTH_RTL) $(LB_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk

$(LB_NETLIST): $(LB)/stamps/synth
	@mkdir -p $(LB)/synth
	@echo "lane_bank: synthesis"
	@env GRADE=$(LAYOUT_GRADE) SYNTH_TOP=lane_bank SYNTH_FILES='$(LB_SYNTH_RTL)' SYNTH_LIBS='$(LIBS_SS)' \
	    SYNTH_SDC=$(LB_SDC) SYNTH_OUT=$(LB)/synth \
	    $(SYNTH) > $(LB)/synth/synth.log 2>&1 || (tail -20 $(LB)/synth/synth.log; exit 1)
	@grep -E '$(SYNTH_SUMMARY)' $(LB)/synth/synth.log

lane_bank-synth: $(LB_NETLIST)

# Layout stages: name, script, input database (or netlist), extra environment,
# stage environment (default LB_ENV), further inputs
define lb_stage
$(LB)/stamps/$(1): FORCE $(3)
	@$(STAMP) $$@ '$(PNR)' '$(4)' '$$($(or $(5),LB_ENV))' -- $(2) $(3) $(LB_OPEN) $(LB_SDC_ALL) $(6)

$(LB)/$(1).odb: $(LB)/stamps/$(1)
	@echo "lane_bank: $(1)"
	@env $$($(or $(5),LB_ENV)) $(if $(filter %.odb,$(3)),IN_DB=$(3)) NETLIST=$(LB_NETLIST) \
	    OUT_DB=$$@ $(4) $(PNR) $(2) > $(LB)/$(1).log 2>&1 || (tail -20 $(LB)/$(1).log; exit 1)
endef

$(eval $(call lb_stage,2_1_floorplan,flow/lane_bank/floorplan.tcl,$(LB_NETLIST),))
$(eval $(call lb_stage,2_2_scan,flow/common/scan_swap.tcl,$(LB)/2_1_floorplan.odb,SCAN_ENABLE=scan_en))
$(eval $(call lb_stage,2_3_macros,flow/lane_bank/macros.tcl,$(LB)/2_2_scan.odb,))
$(eval $(call lb_stage,2_4_pins,flow/lane_bank/pins.tcl,$(LB)/2_3_macros.odb,))
$(eval $(call lb_stage,2_5_grid,flow/lane_bank/grid.tcl,$(LB)/2_4_pins.odb,))
$(eval $(call lb_stage,3_1_global,flow/lane_bank/global_place.tcl,$(LB)/2_5_grid.odb,))
$(eval $(call lb_stage,3_2_stitch,flow/common/scan_stitch.tcl,$(LB)/3_1_global.odb,SCAN_MAX_LENGTH=600))
$(eval $(call lb_stage,3_2_spares,flow/lane_bank/spares.tcl,$(LB)/3_2_stitch.odb,,,flow/common/spares.tcl))
$(eval $(call lb_stage,3_3_place,flow/lane_bank/detail_place.tcl,$(LB)/3_2_spares.odb,OUT_DEF=$(LB)/3_3_place.def OUT_NETLIST=$(LB)/3_3_place.v))

$(LB)/3_3_place.def $(LB)/3_3_place.v: $(LB)/3_3_place.odb ;

# Clock tree, repair and routing
LB_MARGINS     := SETUP_MARGIN=10 HOLD_MARGIN=8
# The routed block keeps a hold buffer only where its path needs it with
# the trim margin on extracted wires, and mends endpoints below the floor.
# The flow's timer read hold on register paths at most 5.4 ps above
# sign-off, and flat timing read the lane bank's side of an input crossing
# 8.3 ps below the block's own sign-off (run 032), so paths from input
# ports get an allowance of 8 ps on top of the floor.
LB_TRIM        := TRIM_MARGIN=7 HOLD_FLOOR=6 PORT_EXTRA=8 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
LB_FINAL_OUT   := OUT_DEF=$(LB)/6_final.def OUT_NETLIST=$(LB)/6_final.v OUT_SPEF=$(LB)/6_final.spef \
                  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(eval $(call lb_stage,4_1_cts,flow/lane_bank/clock_tree.tcl,$(LB)/3_3_place.odb,,LB_ENV_TREE,$(PNR_HOOKS) flow/common/spares.tcl))
$(eval $(call lb_stage,4_2_repair,flow/lane_bank/repair.tcl,$(LB)/4_1_cts.odb,$(LB_MARGINS),LB_ENV_BUILT,$(PNR_HOOKS) flow/common/hold_trim.tcl flow/common/scan_order.tcl))
$(eval $(call lb_stage,5_1_global_route,flow/lane_bank/global_route.tcl,$(LB)/4_2_repair.odb,$(LB_MARGINS),LB_ENV_BUILT,$(PNR_HOOKS)))
$(eval $(call lb_stage,5_2_route,flow/lane_bank/detail_route.tcl,$(LB)/5_1_global_route.odb,,LB_ENV_BUILT,$(PNR_HOOKS)))
$(eval $(call lb_stage,5_3_trim,flow/lane_bank/trim.tcl,$(LB)/5_2_route.odb,$(LB_TRIM),LB_ENV_BUILT,$(PNR_HOOKS) flow/common/hold_trim.tcl flow/common/trim_wires.tcl $(PLATFORM_DIR)/rcx_patterns.rules))
$(eval $(call lb_stage,5_4_fill,flow/lane_bank/fill.tcl,$(LB)/5_3_trim.odb,,LB_ENV_BUILT,))
$(eval $(call lb_stage,6_final,flow/lane_bank/final.tcl,$(LB)/5_4_fill.odb,$(LB_FINAL_OUT),LB_ENV_BUILT,$(PLATFORM_DIR)/rcx_patterns.rules))

$(LB)/6_final.def $(LB)/6_final.v $(LB)/6_final.spef: $(LB)/6_final.odb ;

# GDS, with the cells kept as instances and the macro as a black box
LB_GDS_CELLS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LB)/stamps/gds: FORCE $(LB)/6_final.def
	@$(STAMP) $@ '$(STREAM)' -- flow/common/stream.py $(LB)/6_final.def $(LEF_FILES) $(LB_GDS_CELLS)

$(LB)/6_final.gds: $(LB)/stamps/gds
	@echo "lane_bank: GDS"
	@$(STREAM) flow/common/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef='$(LEF_FILES)' \
	    -rd def_file=$(LB)/6_final.def -rd cells='$(LB_GDS_CELLS)' -rd empty='$(MACRO)' -rd top=lane_bank \
	    -rd out=$@ > $(LB)/gds.log 2>&1 || (tail -20 $(LB)/gds.log; exit 1)

lane_bank-floorplan: $(LB)/2_5_grid.odb
lane_bank-route: $(LB)/6_final.gds $(LB)/lane_bank_routed.png $(LB)/lane_bank_grid.png $(LB)/reports/clock_tree.rpt $(LB)/reports/clock_SS.rpt \
                 $(LB)/reports/clock_FF.rpt $(LB)/reports/final_targets.ok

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

# The routing is drawn on M6 alone, as any lower layer covers the whole
# standard cell area at 800 pixels. M1 is shown for the macro blockages, and
# the edge pins are marked on M7 and the spare groups on M8, which the lane
# bank does not use.
$(LB)/stamps/picture_routed $(LB)/lane_bank_routed.png: PICTURE_LAYERS := M1 M6

$(LB)/stamps/picture_routed: FORCE $(LB)/6_final.def
	@$(STAMP) $@ '$(PICTURE)' routed '$(PICTURE_LAYERS)' M7 M8 800 -- flow/common/picture.tcl flow/common/spares.tcl $(LB)/6_final.def

$(LB)/lane_bank_routed.png: $(LB)/stamps/picture_routed
	@echo "lane_bank: picture, routed"
	@env LEF_FILES='$(LEF_FILES)' IN_DEF=$(LB)/6_final.def OUT_PNG=$@ PICTURE_WIDTH=800 PICTURE_LAYERS='$(PICTURE_LAYERS)' PICTURE_PIN_LAYER=M7 PICTURE_SPARE_LAYER=M8 \
	    $(PICTURE) flow/common/picture.tcl > $(LB)/picture_routed.log 2>&1 || (tail -20 $(LB)/picture_routed.log; exit 1)

# The supply grid alone on M5 and M6, with the cells beneath it
$(LB)/stamps/picture_grid: FORCE $(LB)/6_final.def
	@$(STAMP) $@ '$(PICTURE)' grid 'M5 M6' 800 -- flow/common/picture.tcl $(LB)/6_final.def

$(LB)/lane_bank_grid.png: $(LB)/stamps/picture_grid
	@echo "lane_bank: picture, supply grid"
	@env LEF_FILES='$(LEF_FILES)' IN_DEF=$(LB)/6_final.def OUT_PNG=$@ PICTURE_WIDTH=800 PICTURE_LAYERS='M5 M6' PICTURE_SUPPLY=1 \
	    $(PICTURE) flow/common/picture.tcl > $(LB)/picture_grid.log 2>&1 || (tail -20 $(LB)/picture_grid.log; exit 1)

# Insertion delay, skew and macro lead behind the tree (estimated wires) and
# on the routed block at each corner (extracted wires)
$(LB)/stamps/clock_tree: FORCE $(LB)/4_2_repair.odb
	@$(STAMP) $@ '$(PNR)' -- flow/common/clock_report.tcl $(LB)/4_2_repair.odb $(LB_OPEN) $(LB_SDC_ALL)

$(LB)/reports/clock_tree.rpt: $(LB)/stamps/clock_tree
	@mkdir -p $(LB)/reports
	@echo "lane_bank: clock report, tree"
	@env $(LB_ENV_TREE) CLOCK_TREE_BUILT=1 IN_DB=$(LB)/4_2_repair.odb SCAN_ENABLE=scan_en OUT_REPORT=$@ \
	    $(PNR) flow/common/clock_report.tcl > $(LB)/reports/clock_tree.log 2>&1 || (tail -20 $(LB)/reports/clock_tree.log; exit 1)
	@cat $@

$(LB)/stamps/clock_%: FORCE $(LB)/6_final.odb $(LB)/6_final.spef
	@$(STAMP) $@ '$(PNR)' '$(LIBS_$*)' -- flow/common/clock_report.tcl $(LB)/6_final.odb $(LB)/6_final.spef $(LB_OPEN) $(LB_SDC_ALL)

.PRECIOUS: $(LB)/stamps/clock_%

$(LB)/reports/clock_%.rpt: $(LB)/stamps/clock_%
	@mkdir -p $(LB)/reports
	@echo "lane_bank: clock report, $*"
	@env $(LB_ENV_TREE) LIB_FILES='$(LIBS_$*)' CLOCK_TREE_BUILT=1 IN_DB=$(LB)/6_final.odb IN_SPEF=$(LB)/6_final.spef \
	    SCAN_ENABLE=scan_en OUT_REPORT=$@ \
	    $(PNR) flow/common/clock_report.tcl > $(LB)/reports/clock_$*.log 2>&1 || (tail -20 $(LB)/reports/clock_$*.log; exit 1)
	@cat $@

lane_bank-picture: $(LB)/lane_bank.png

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
# The abstract and the timing views come from the routed block, whose M6
# supply straps are its power pins. Each corner's timing view is written in
# a session of its own, with the extracted wires and the clock propagated.
LB_VIEWS       := $(LB)/views

$(LB)/stamps/views_sdc: FORCE
	@$(STAMP) $@ 'GRADE=$(LAYOUT_GRADE)' -- $(LB_SDC)

$(LB_VIEWS)/lane_bank_views.sdc: $(LB)/stamps/views_sdc
	@mkdir -p $(LB_VIEWS)
	@sed '/^set_driving_cell/d' $(LB_SDC) > $@

$(LB)/stamps/abstract: FORCE $(LB)/6_final.odb
	@$(STAMP) $@ '$(PNR)' '$(LB_LANDING)' -- flow/lane_bank/abstract.tcl flow/lane_bank/split_supply_pins.py \
	    $(LB)/6_final.odb $(LB_OPEN)

# The supply straps are written as segments between the landing points of
# the top's via stacks: M7 straps every 10.8 um, VDD 0.732 um and VSS
# 1.308 um from the west edge as drawn (flow/vrf/power.tcl).
LB_LANDING     := M6 10.8 VDD=0.732 VSS=1.308

$(LB_VIEWS)/lane_bank.lef: $(LB)/stamps/abstract
	@mkdir -p $(LB_VIEWS)
	@echo "lane_bank: abstract"
	@env $(LB_ENV_TREE) IN_DB=$(LB)/6_final.odb OUT_LEF=$(LB_VIEWS)/lane_bank_straps.lef \
	    $(PNR) flow/lane_bank/abstract.tcl > $(LB_VIEWS)/abstract.log 2>&1 || (tail -20 $(LB_VIEWS)/abstract.log; exit 1)
	@python3 flow/lane_bank/split_supply_pins.py $(LB_VIEWS)/lane_bank_straps.lef $@ $(LB_LANDING)

$(LB)/stamps/view_%: FORCE $(LB)/6_final.odb $(LB)/6_final.spef $(LB_VIEWS)/lane_bank_views.sdc
	@$(STAMP) $@ '$(PNR)' '$(LIBS_$*)' -- flow/lane_bank/timing_view.tcl $(LB)/6_final.odb $(LB)/6_final.spef \
	    $(LB_VIEWS)/lane_bank_views.sdc constraints/lane_bank_common.sdc $(LB_OPEN)

.PRECIOUS: $(LB)/stamps/view_%

$(LB_VIEWS)/lane_bank_%.lib: $(LB)/stamps/view_%
	@echo "lane_bank: timing view $*"
	@env $(LB_ENV_TREE) LIB_FILES='$(LIBS_$*)' SDC_FILE=$(LB_VIEWS)/lane_bank_views.sdc CORNER=$* \
	    CLOCK_TREE_BUILT=1 IN_DB=$(LB)/6_final.odb IN_SPEF=$(LB)/6_final.spef OUT_LIB=$@ \
	    OUT_CLOCK=$(LB_VIEWS)/lane_bank_$*_clock.txt \
	    $(PNR) flow/lane_bank/timing_view.tcl > $(LB_VIEWS)/timing_$*.log 2>&1 || (tail -20 $(LB_VIEWS)/timing_$*.log; exit 1)

# The timing views carry the grade's period as the clock's minimum period,
# so the 850 MHz grade has its own, written from the same block
LB_VIEWS_850   := $(LB)/views_850

$(LB)/stamps/view_850_%: FORCE $(LB)/6_final.odb $(LB)/6_final.spef $(LB_VIEWS)/lane_bank_views.sdc
	@$(STAMP) $@ '$(PNR)' '$(LIBS_$*)' GRADE=850 -- flow/lane_bank/timing_view.tcl $(LB)/6_final.odb $(LB)/6_final.spef \
	    $(LB_VIEWS)/lane_bank_views.sdc constraints/lane_bank_common.sdc $(LB_OPEN)

.PRECIOUS: $(LB)/stamps/view_850_%

$(LB_VIEWS_850)/lane_bank_%.lib: $(LB)/stamps/view_850_%
	@mkdir -p $(LB_VIEWS_850)
	@echo "lane_bank: timing view $*, 850 MHz"
	@env $(LB_ENV_TREE) GRADE=850 LIB_FILES='$(LIBS_$*)' SDC_FILE=$(LB_VIEWS)/lane_bank_views.sdc CORNER=$* \
	    CLOCK_TREE_BUILT=1 IN_DB=$(LB)/6_final.odb IN_SPEF=$(LB)/6_final.spef OUT_LIB=$@ \
	    OUT_CLOCK=$(LB_VIEWS_850)/lane_bank_$*_clock.txt \
	    $(PNR) flow/lane_bank/timing_view.tcl > $(LB_VIEWS_850)/timing_$*.log 2>&1 || (tail -20 $(LB_VIEWS_850)/timing_$*.log; exit 1)

lane_bank-views: $(LB_VIEWS)/lane_bank.lef $(LB_VIEWS)/lane_bank_SS.lib $(LB_VIEWS)/lane_bank_TT.lib \
                 $(LB_VIEWS)/lane_bank_FF.lib $(LB_VIEWS_850)/lane_bank_SS.lib $(LB_VIEWS_850)/lane_bank_TT.lib \
                 $(LB_VIEWS_850)/lane_bank_FF.lib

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
	@$(STAMP) $@ -- scripts/check_lane_bank.py scripts/def_reader.py flow/lane_bank/settings.tcl $(LB)/3_3_place.def

$(LB)/reports/targets.ok: $(LB)/stamps/targets
	@echo "lane_bank: floorplan and scan targets"
	@rm -f $@
	@python3 scripts/check_lane_bank.py --def $(LB)/3_3_place.def --lef '$(LEF_FILES)' \
	    --settings flow/lane_bank/settings.tcl --stage placed
	@touch $@

# The same targets on the routed block, which may fill the outline to 53%
$(LB)/stamps/final_targets: FORCE $(LB)/6_final.def
	@$(STAMP) $@ -- scripts/check_lane_bank.py scripts/def_reader.py flow/lane_bank/settings.tcl $(LB)/6_final.def

$(LB)/reports/final_targets.ok: $(LB)/stamps/final_targets
	@echo "lane_bank: floorplan and scan targets, routed"
	@rm -f $@
	@python3 scripts/check_lane_bank.py --def $(LB)/6_final.def --lef '$(LEF_FILES)' \
	    --settings flow/lane_bank/settings.tcl --stage final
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
