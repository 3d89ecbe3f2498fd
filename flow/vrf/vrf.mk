# =============================================================================
# vrf.mk  Top level stages from synthesis to placement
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
VRF_SDC_ALL     := constraints/vrf_func.sdc constraints/vrf_shift.sdc constraints/vrf_common.sdc
VRF_NETLIST     := $(VRF)/synth/vrf.v

LANE_BANK_VIEWS ?= build/lane_bank/views
LANE_BANK_LEF   ?= $(LANE_BANK_VIEWS)/lane_bank.lef
LANE_BANK_SS    ?= $(LANE_BANK_VIEWS)/lane_bank_SS.lib

VRF_PLATFORM    := $(FLOW_HOME)/platforms/asap7
VRF_CELL_LIBS   := $(addprefix $(VRF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                     AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                     OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                     SEQ_LVT_SS_nldm_220123.lib)
VRF_LIBS        := $(VRF_CELL_LIBS) $(LANE_BANK_SS)
VRF_LEFS        := $(VRF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(VRF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LANE_BANK_LEF)

# -----------------------------------------------------------------------------
# Stage settings
# -----------------------------------------------------------------------------
VRF_ENV          = PLATFORM_DIR=$(VRF_PLATFORM) \
                   LEF_FILES='$(VRF_LEFS)' \
                   LIB_FILES='$(VRF_LIBS)' \
                   TOP=vrf \
                   NETLIST=$(VRF_NETLIST) \
                   SDC_FILE=$(VRF_SDC) \
                   PLACE_SITE=asap7sc7p5t \
                   MAKE_TRACKS=$(VRF_PLATFORM)/openRoad/make_tracks.tcl \
                   TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
                   MIN_ROUTING_LAYER=M2 \
                   MAX_ROUTING_LAYER=M7 \
                   REPORTS_DIR=$(VRF_REPORTS)

$(VRF)/%: THREADS = $(VRF_THREADS)

# The reset synchronizers need the kit's flop with an asynchronous clear.
$(VRF_NETLIST): SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: vrf vrf-synth vrf-floorplan vrf-place vrf-reports vrf-picture

vrf:           vrf-reports vrf-picture
vrf-synth:     $(VRF_NETLIST)
vrf-floorplan: $(VRF)/power.odb
vrf-place:     $(VRF)/placed.odb
vrf-reports:   $(VRF_REPORTS)/timing_summary.rpt $(VRF_REPORTS)/shift/timing_summary.rpt
vrf-picture:   $(VRF)/placed.png

$(VRF_NETLIST): $(VRF_RTL) $(VRF_SDC_ALL) $(LANE_BANK_SS) tools/synth.tcl
	@mkdir -p $(VRF)/synth $(VRF_REPORTS)
	@echo "vrf: synthesis"
	@env SYNTH_TOP=vrf SYNTH_FILES='$(VRF_RTL)' SYNTH_BLACKBOX=lane_bank \
	    SYNTH_LIBS='$(VRF_LIBS)' SYNTH_SDC=$(VRF_SDC) SYNTH_OUT=$(VRF)/synth \
	    $(SYNTH) > $(VRF)/synth/synth.log 2>&1 || (tail -20 $(VRF)/synth/synth.log; exit 1)

# Layout stages: database, script, input, extra environment, other scripts
define vrf_stage
$(VRF)/$(1).odb: $(3) $(2) $(5) flow/common/open.tcl $(VRF_SDC_ALL) $(LANE_BANK_LEF)
	@echo "vrf: $(1)"
	@env $$(VRF_ENV) $(if $(filter %.odb,$(3)),IN_DB=$(3)) OUT_DB=$$@ $(4) \
	    $$(PNR) $(2) > $(VRF)/$(1).log 2>&1 || (tail -20 $(VRF)/$(1).log; exit 1)
endef

$(eval $(call vrf_stage,swap,flow/vrf/scan_swap.tcl,$(VRF_NETLIST),))
$(eval $(call vrf_stage,floorplan,flow/vrf/floorplan.tcl,$(VRF)/swap.odb,))
$(eval $(call vrf_stage,regions,flow/vrf/regions.tcl,$(VRF)/floorplan.odb,))
$(eval $(call vrf_stage,pins,flow/vrf/pins.tcl,$(VRF)/regions.odb,))
$(eval $(call vrf_stage,power,flow/vrf/power.tcl,$(VRF)/pins.odb,))
$(eval $(call vrf_stage,placed,flow/vrf/place.tcl,$(VRF)/power.odb,OUT_DEF=$(VRF)/placed.def,flow/vrf/scan_stitch.tcl))

$(VRF)/placed.def: $(VRF)/placed.odb

$(VRF_REPORTS)/timing_summary.rpt: $(VRF)/placed.odb flow/vrf/report.tcl
	@echo "vrf: reports"
	@env $(VRF_ENV) IN_DB=$< $(PNR) flow/vrf/report.tcl > $(VRF)/report.log 2>&1 \
	    || (tail -20 $(VRF)/report.log; exit 1)
	@cat $@

# Scan shift mode, timed on the same placement
$(VRF_REPORTS)/shift/timing_summary.rpt: $(VRF)/placed.odb flow/vrf/report.tcl
	@mkdir -p $(VRF_REPORTS)/shift
	@echo "vrf: reports, shift mode"
	@env $(VRF_ENV) IN_DB=$< SDC_FILE=constraints/vrf_shift.sdc REPORTS_DIR=$(VRF_REPORTS)/shift \
	    $(PNR) flow/vrf/report.tcl > $(VRF)/report_shift.log 2>&1 || (tail -20 $(VRF)/report_shift.log; exit 1)
	@cat $@

$(VRF)/placed.png: $(VRF)/placed.def flow/vrf/picture.tcl
	@echo "vrf: picture"
	@env LEF_FILES='$(VRF_LEFS)' IN_DEF=$< OUT_PNG=$@ \
	    $(PICTURE) flow/vrf/picture.tcl > $(VRF)/picture.log 2>&1 || (tail -20 $(VRF)/picture.log; exit 1)
