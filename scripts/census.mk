# ============================================================================
# census.mk  Hold buffer census of a routed build
# ============================================================================

# Databases and sign-off results read, and where the tables go
CENSUS_LB           ?= build/lane_bank
CENSUS_VRF          ?= build/vrf
CENSUS_SIGNOFF_LB   ?= build/signoff/lane_bank
CENSUS_SIGNOFF_VRF  ?= build/signoff/vrf
CENSUS_OUT          ?= build/census
CENSUS_LEVELS       ?= lane_bank vrf
CENSUS_JOBS         ?= 2

# The top reads the lane bank's abstract and timing views from CENSUS_LB.
CENSUS_VRF_LEFS      = $(filter-out $(LANE_BANK_LEF),$(VRF_LEFS)) $(CENSUS_LB)/views/lane_bank.lef
CENSUS_VRF_LIBS      = $(VRF_CELL_LIBS) $(CENSUS_LB)/views/lane_bank_SS.lib
CENSUS_VRF_FAST_LIBS = $(subst _SS_,_FF_,$(VRF_CELL_LIBS)) $(CENSUS_LB)/views/lane_bank_FF.lib

.PHONY: hold-census

# Each session takes two threads, and two run side by side. Sign-off's
# timing is redone in the open timer, the estimates in the layout tool.
hold-census: THREADS = 2

hold-census:
	@python3 scripts/hold_census.py --pnr '$(PNR)' --timer '$(PICTURE)' \
	    --threads $(THREADS) --jobs $(CENSUS_JOBS) --levels '$(CENSUS_LEVELS)' \
	    --lane_bank $(CENSUS_LB) --vrf $(CENSUS_VRF) \
	    --signoff_lane_bank $(CENSUS_SIGNOFF_LB) --signoff_vrf $(CENSUS_SIGNOFF_VRF) \
	    --out $(CENSUS_OUT) --platform $(PLATFORM_DIR) \
	    --lane_bank_lefs '$(LEF_FILES)' --lane_bank_libs '$(LIBS_SS)' --lane_bank_fast_libs '$(LIBS_FF)' \
	    --vrf_lefs '$(CENSUS_VRF_LEFS)' --vrf_libs '$(CENSUS_VRF_LIBS)' --vrf_fast_libs '$(CENSUS_VRF_FAST_LIBS)'
