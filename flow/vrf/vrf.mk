# =============================================================================
# vrf.mk  Top level stages from synthesis to GDS
# =============================================================================

VRF             := build/vrf
VRF_REPORTS     := $(VRF)/reports
VRF_THREADS     ?= 4

# -----------------------------------------------------------------------------
# Sources, views and constraints
# -----------------------------------------------------------------------------
VRF_RTL         := flow/common/clock_gate.sv rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv \
                   $(sort $(wildcard rtl/top/*.sv))
VRF_SDC         := constraints/vrf_func.sdc
VRF_SDC_ALL     := constraints/vrf_func.sdc constraints/vrf_shift.sdc constraints/vrf_common.sdc \
                   constraints/grade.sdc
VRF_NETLIST     := $(VRF)/synth/vrf.v

LANE_BANK_VIEWS ?= build/lane_bank/views
LANE_BANK_LEF   ?= $(LANE_BANK_VIEWS)/lane_bank.lef
LANE_BANK_SS    ?= $(LANE_BANK_VIEWS)/lane_bank_SS.lib
LANE_BANK_FF    ?= $(LANE_BANK_VIEWS)/lane_bank_FF.lib
LANE_BANK_GDS   ?= build/lane_bank/6_final.gds

VRF_PLATFORM    := $(FLOW_HOME)/platforms/asap7
VRF_CELL_LIBS   := $(addprefix $(VRF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                     AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                     OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                     SEQ_LVT_SS_nldm_220123.lib \
                     AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
                     OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                     SEQ_SLVT_SS_nldm_220123.lib)
VRF_LIBS        := $(VRF_CELL_LIBS) $(LANE_BANK_SS)
VRF_FAST_LIBS   := $(subst _SS_,_FF_,$(VRF_CELL_LIBS)) $(LANE_BANK_FF)
VRF_LEFS        := $(VRF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(VRF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(VRF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(LANE_BANK_LEF)

# -----------------------------------------------------------------------------
# Stage settings
# -----------------------------------------------------------------------------
VRF_ENV          = PLATFORM_DIR=$(VRF_PLATFORM) \
                   LEF_FILES='$(VRF_LEFS)' \
                   LIB_FILES='$(VRF_LIBS)' \
                   FAST_LIB_FILES='$(VRF_FAST_LIBS)' \
                   GRADE=$(LAYOUT_GRADE) \
                   TOP=vrf \
                   NETLIST=$(VRF_NETLIST) \
                   SDC_FILE=$(VRF_SDC) \
                   PLACE_SITE=asap7sc7p5t \
                   MAKE_TRACKS=$(VRF_PLATFORM)/openRoad/make_tracks.tcl \
                   TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
                   MIN_ROUTING_LAYER=M2 \
                   MAX_ROUTING_LAYER=M7 \
                   REPORTS_DIR=$(VRF_REPORTS) \
                   HOLD_REPAIR=$(VRF_HOLD_REPAIR)

$(VRF)/%: private THREADS = $(VRF_THREADS)

# Hold repair, left off while the lane bank views come from its placement:
# their clock pin carries every register of the block with no tree inside,
# so the hold checks at the lane bank inputs mean nothing yet.
VRF_HOLD_REPAIR ?= 1

# Each lane bank's supply current for the top's drop estimate: 24 macros at
# 1.5 mW and about 14 mW of logic, at the typical supply.
VRF_LANE_POWER_W ?= 0.050
VRF_SUPPLY_VOLTS ?= 0.70

# The reset synchronizers need the kit's flop with an asynchronous clear.
$(VRF_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: vrf vrf-synth vrf-floorplan vrf-place vrf-reports vrf-picture vrf-cts vrf-route vrf-eco vrf-trim vrf-final vrf-gds

vrf:           vrf-reports vrf-picture vrf-gds
vrf-synth:     $(VRF_NETLIST)
vrf-floorplan: $(VRF)/power.odb
vrf-place:     $(VRF)/placed.odb
vrf-reports:   $(VRF_REPORTS)/timing_summary.rpt $(VRF_REPORTS)/shift/timing_summary.rpt
vrf-picture:   $(VRF)/placed.png $(VRF)/final.png
vrf-cts:       $(VRF)/clocked.odb
vrf-route:     $(VRF)/routed.odb
vrf-eco:       $(VRF)/eco.odb
vrf-trim:      $(VRF)/trim.odb
vrf-final:     $(VRF)/final.odb
vrf-gds:       $(VRF)/final.gds

$(VRF_NETLIST): $(VRF_RTL) $(VRF_SDC_ALL) $(LANE_BANK_SS) tools/synth.tcl
	@mkdir -p $(VRF)/synth $(VRF_REPORTS)
	@echo "vrf: synthesis"
	@env GRADE=$(LAYOUT_GRADE) SYNTH_TOP=vrf SYNTH_FILES='$(VRF_RTL)' SYNTH_BLACKBOX=lane_bank \
	    SYNTH_LIBS='$(VRF_LIBS)' SYNTH_SDC=$(VRF_SDC) SYNTH_OUT=$(VRF)/synth \
	    $(SYNTH) > $(VRF)/synth/synth.log 2>&1 || (tail -20 $(VRF)/synth/synth.log; exit 1)

# Layout stages: database, script, input, extra environment, other scripts
define vrf_stage
$(VRF)/$(1).odb: $(3) $(2) $(5) flow/common/open.tcl $(VRF_SDC_ALL) $(LANE_BANK_LEF) $(LANE_BANK_SS) $(LANE_BANK_FF)
	@echo "vrf: $(1)"
	@env $$(VRF_ENV) $(if $(filter %.odb,$(3)),IN_DB=$(3)) OUT_DB=$$@ $(4) \
	    $$(PNR) $(2) > $(VRF)/$(1).log 2>&1 || (tail -20 $(VRF)/$(1).log; exit 1)
endef

$(eval $(call vrf_stage,swap,flow/vrf/scan_swap.tcl,$(VRF_NETLIST),))
$(eval $(call vrf_stage,floorplan,flow/vrf/floorplan.tcl,$(VRF)/swap.odb,))
$(eval $(call vrf_stage,regions,flow/vrf/regions.tcl,$(VRF)/floorplan.odb,))
$(eval $(call vrf_stage,pins,flow/vrf/pins.tcl,$(VRF)/regions.odb,))
$(eval $(call vrf_stage,power,flow/vrf/power.tcl,$(VRF)/pins.odb,))
$(eval $(call vrf_stage,placed,flow/vrf/place.tcl,$(VRF)/power.odb,OUT_DEF=$(VRF)/placed.def,flow/vrf/scan_stitch.tcl flow/common/spares.tcl))

$(VRF)/placed.def: $(VRF)/placed.odb ;

# Clock tree, routing and the final database, at SS and FF
VRF_SESSION     := flow/vrf/open.tcl flow/vrf/settings.tcl flow/vrf/summary.tcl flow/vrf/clock_balance.tcl flow/common/congestion.tcl \
                   flow/common/cut_resistance.tcl flow/common/hold_trim.tcl
VRF_ROUTED_ENV  := CLOCK_TREE_BUILT=1

$(eval $(call vrf_stage,clocked,flow/vrf/clock.tcl,$(VRF)/placed.odb,,$(VRF_SESSION) flow/common/spares.tcl))
$(eval $(call vrf_stage,groute,flow/vrf/groute.tcl,$(VRF)/clocked.odb,$(VRF_ROUTED_ENV),$(VRF_SESSION)))
$(eval $(call vrf_stage,routed,flow/vrf/droute.tcl,$(VRF)/groute.odb,$(VRF_ROUTED_ENV),$(VRF_SESSION)))
$(eval $(call vrf_stage,eco,flow/vrf/eco.tcl,$(VRF)/routed.odb,$(VRF_ROUTED_ENV),$(VRF_SESSION)))
$(eval $(call vrf_stage,trim,flow/vrf/trim.tcl,$(VRF)/eco.odb,$(VRF_ROUTED_ENV),$(VRF_SESSION) flow/common/trim_wires.tcl))
$(eval $(call vrf_stage,final,flow/vrf/finish.tcl,$(VRF)/trim.odb,$(VRF_ROUTED_ENV) \
    OUT_DEF=$(VRF)/final.def OUT_NETLIST=$(VRF)/final.v OUT_SPEF=$(VRF)/final.spef LANE_BANK_POWER_W=$(VRF_LANE_POWER_W) \
    SUPPLY_VOLTS=$(VRF_SUPPLY_VOLTS) FEED_PITCH=30,$(VRF_SESSION) flow/vrf/feed_points.tcl))

$(VRF)/final.def $(VRF)/final.v $(VRF)/final.spef: $(VRF)/final.odb ;

# GDS: the top's DEF streamed with the cells' and the lane banks' layouts
VRF_CELL_GDS    := $(VRF_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(VRF_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(VRF)/final.gds: $(VRF)/final.def flow/vrf/gds.py $(LANE_BANK_GDS)
	@echo "vrf: gds"
	@env LEF_FILES='$(VRF_LEFS)' GDS_FILES='$(VRF_CELL_GDS) $(LANE_BANK_GDS)' \
	    TECH_FILE=$(VRF_PLATFORM)/KLayout/asap7.lyt IN_DEF=$< OUT_GDS=$@ \
	    $(STREAM) flow/vrf/gds.py > $(VRF)/gds.log 2>&1 || (tail -20 $(VRF)/gds.log; exit 1)

$(VRF_REPORTS)/timing_summary.rpt: $(VRF)/placed.odb flow/vrf/report.tcl flow/common/congestion.tcl
	@echo "vrf: reports"
	@env $(VRF_ENV) IN_DB=$< $(PNR) flow/vrf/report.tcl > $(VRF)/report.log 2>&1 \
	    || (tail -20 $(VRF)/report.log; exit 1)
	@cat $@

# Scan shift mode, timed on the same placement
$(VRF_REPORTS)/shift/timing_summary.rpt: $(VRF)/placed.odb flow/vrf/report.tcl flow/common/congestion.tcl
	@mkdir -p $(VRF_REPORTS)/shift
	@echo "vrf: reports, shift mode"
	@env $(VRF_ENV) IN_DB=$< SDC_FILE=constraints/vrf_shift.sdc REPORTS_DIR=$(VRF_REPORTS)/shift \
	    $(PNR) flow/vrf/report.tcl > $(VRF)/report_shift.log 2>&1 || (tail -20 $(VRF)/report_shift.log; exit 1)
	@cat $@

$(VRF)/final.png: SHOW_LAYERS := M2 M3 M4 M5 M6 M7

$(VRF)/%.png: $(VRF)/%.def flow/vrf/picture.tcl flow/common/spares.tcl
	@echo "vrf: picture of $*"
	@env LEF_FILES='$(VRF_LEFS)' IN_DEF=$< OUT_PNG=$@ SHOW_LAYERS='$(SHOW_LAYERS)' \
	    $(PICTURE) flow/vrf/picture.tcl > $(VRF)/picture_$*.log 2>&1 || (tail -20 $(VRF)/picture_$*.log; exit 1)
