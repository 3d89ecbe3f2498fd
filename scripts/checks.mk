# ============================================================================
# checks.mk  Project checks beside the sign-off command
# ============================================================================

# Speed grade of the checks: each grade reads its own sign-off runs and
# limits, and times the layout with its own constraints (constraints/grade.sdc)
CHECK_GRADE       ?= 850
GRADE_SUFFIX       = $(if $(filter 850,$(CHECK_GRADE)),,_$(CHECK_GRADE))
CHECKS            ?= build/checks/$(CHECK_GRADE)
LB_FINAL          ?= build/signoff/lane_bank$(GRADE_SUFFIX)
VRF_FINAL         ?= build/signoff/vrf$(GRADE_SUFFIX)
LB_LIMITS          = signoff/lane_bank$(GRADE_SUFFIX).limits.toml
VRF_LIMITS         = signoff/vrf$(GRADE_SUFFIX).limits.toml
CHECK_LB_NETLIST  ?= $(LB_FINAL)/layout/final.v
CHECK_VRF_NETLIST ?= $(VRF_FINAL)/layout/final.v
CHECK_LB_SPEF     ?= $(LB_FINAL)/parasitics
CHECK_VRF_SPEF    ?= $(VRF_FINAL)/parasitics
CHECK_LB_DEF      ?= $(LB_FINAL)/layout/final.def
CHECK_VRF_DEF     ?= $(VRF_FINAL)/layout/final.def
CHECK_CLOCKS      ?= propagated
CHECK_LB_DB       ?= $(LB)/3_3_place.odb
CHECK_VRF_DB      ?= $(VRF)/final.odb
CHECK_LEFS         = $(LEF_FILES) $(LANE_BANK_LEF)
CHECK_ARRIVALS     = $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS)/flat/$(mode)/$(corner)/clock_arrivals.tsv))

.PHONY: checks check-flat check-scan check-targets check-ir check-landing check-spares check-faults \
        check-standin check-ir-standin check-reset

checks: check-flat check-scan check-targets check-ir-standin check-ir check-landing check-spares check-reset

check-flat:
	env GRADE=$(CHECK_GRADE) python3 scripts/flat_timing.py --tool '$(CHECK_STA)' --threads $(CHECK_THREADS) --clocks $(CHECK_CLOCKS) \
	    --top-netlist $(CHECK_VRF_NETLIST) --lane-bank-netlist $(CHECK_LB_NETLIST) \
	    --top-parasitics $(CHECK_VRF_SPEF) --lane-bank-parasitics $(CHECK_LB_SPEF) \
	    --libs SS='$(LIBS_SS)' --libs FF='$(LIBS_FF)' \
	    --sdc func=constraints/vrf_func.sdc --sdc shift=constraints/vrf_shift.sdc --out $(CHECKS)/flat

check-scan:
	python3 scripts/scan_shift.py --sim '$(CHECK_SIM)' \
	    --lane-bank-netlist $(CHECK_LB_NETLIST) --top-netlist $(CHECK_VRF_NETLIST) \
	    --cells $(PLATFORM_DIR)/verilog/stdcell --macro-models rtl/macro_models --out $(CHECKS)/scan

check-targets:
	python3 scripts/check_targets.py --lane-bank-def $(CHECK_LB_DEF) --top-def $(CHECK_VRF_DEF) \
	    --lef '$(CHECK_LEFS)' $(addprefix --clock-arrivals ,$(CHECK_ARRIVALS))

# The top's drop from its sign-off report and the lane bank's own drop with
# its macros at the specification's power, added per rail; beside it, as a
# bound, the sum with the lane bank's drop from its sign-off report
check-ir:
	python3 scripts/check_ir.py --top-report $(VRF_FINAL)/report.json \
	    --lane-bank-result $(IR_STANDIN)/lane_bank/result.json --macro-mw $(IR_MACRO_MW) \
	    --lane-bank-report $(LB_FINAL)/report.json

check-landing:
	python3 scripts/landing.py check --top-def $(CHECK_VRF_DEF) --lef $(LANE_BANK_LEF) \
	    --layout signoff/lane_bank_layout.toml
	python3 scripts/check_sources.py --layout signoff/vrf_layout.toml --flow $(VRF_REPORTS)/power_sources.toml

# Both levels run, and the target fails if either does. On a fix's top
# SPARES_USED names its binding table.
SPARES_USED       ?=

check-spares:
	@status=0; \
	python3 scripts/check_spares.py --level lane_bank --def $(CHECK_LB_DEF) --lef '$(CHECK_LEFS)' --plan doc/plan.rst \
	    || status=1; \
	python3 scripts/check_spares.py --level vrf --def $(CHECK_VRF_DEF) --lef '$(CHECK_LEFS)' --plan doc/plan.rst \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) || status=1; \
	exit $$status

# Reset assertion from each reset port through its synchronizer's clear to
# the registers of its domain, at SS. Sign-off's timer stops at the clear
# pins, so this check times the whole path.
check-reset:
	@mkdir -p $(CHECKS)
	env GRADE=$(CHECK_GRADE) THREADS=$(CHECK_THREADS) LIB_FILES='$(VRF_LIBS)' NETLIST=$(CHECK_VRF_NETLIST) \
	    SPEF=$(CHECK_VRF_SPEF)/SS.spef SDC_FILE=constraints/vrf_func.sdc OUT_DIR=$(CHECKS)/reset \
	    $(CHECK_STA) tests/checks/reset_paths.tcl > $(CHECKS)/reset.log 2>&1 \
	    || { grep '^reset paths' $(CHECKS)/reset.log; tail -3 $(CHECKS)/reset.log; exit 1; }
	@grep '^reset paths' $(CHECKS)/reset.log

check-faults:
	env GRADE=$(CHECK_GRADE) python3 tests/checks/show_faults.py --sta '$(CHECK_STA)' --sim '$(CHECK_SIM)' --clocks $(CHECK_CLOCKS) \
	    --lane-bank-netlist $(CHECK_LB_NETLIST) --top-netlist $(CHECK_VRF_NETLIST) \
	    --lane-bank-parasitics $(CHECK_LB_SPEF) --top-parasitics $(CHECK_VRF_SPEF) \
	    --lane-bank-def $(CHECK_LB_DEF) --top-def $(CHECK_VRF_DEF) --lef '$(CHECK_LEFS)' --libs '$(LIBS_SS)' \
	    --top-libs '$(VRF_LIBS)' \
	    --cells $(PLATFORM_DIR)/verilog/stdcell --macro-models rtl/macro_models \
	    --platform $(PLATFORM_DIR) --typical-libs '$(LIBS_TT)' --lane-bank-db $(IR_LB_DB) --top-db $(IR_VRF_DB) \
	    --lane-bank-instances $(IR_LB_INSTANCES) --top-instances $(IR_VRF_INSTANCES) --out $(CHECKS)/faults

# Netlists and estimated parasitics of the layouts that sign-off has not seen
check-standin:
	env THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES='$(LEF_FILES)' LIB_FILES='$(LIBS_SS)' \
	    IN_DB=$(CHECK_LB_DB) OUT_DIR=$(CHECKS)/standin/lane_bank CORNERS='SS FF' \
	    $(CHECK_STA) tests/checks/placed_views.tcl > $(CHECKS)/standin_lane_bank.log 2>&1
	env THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES='$(VRF_LEFS)' LIB_FILES='$(VRF_LIBS)' \
	    IN_DB=$(CHECK_VRF_DB) OUT_DIR=$(CHECKS)/standin/vrf CORNERS='SS FF' \
	    $(CHECK_STA) tests/checks/placed_views.tcl > $(CHECKS)/standin_vrf.log 2>&1

# Static IR drop of each level from the workload's instance powers, and
# both summed, with every register file macro at the 1.5 mW that the
# specification assumes at 850 MHz (1.5 x 950/850 at 950 MHz), where the
# sign-off command counts the model's 4.7 mW. Every step runs, and the
# target fails if any fails.
IR_STANDIN        := $(CHECKS)/ir_standin
MACRO_MW_850      := 1.5
MACRO_MW_950      := 1.676471
IR_MACRO_MW       ?= fakeregfile_32x46=$(MACRO_MW_$(CHECK_GRADE))
IR_LB_DB          ?= $(LB)/6_final.odb
IR_VRF_DB         ?= $(VRF)/final.odb
IR_LB_INSTANCES   ?= $(LB_FINAL)/power/instances.tsv
IR_VRF_INSTANCES  ?= $(VRF_FINAL)/power/instances.tsv
IR_LB_LAYOUT      ?= signoff/lane_bank_layout.toml
IR_VRF_LAYOUT     ?= signoff/vrf_layout.toml
IR_LEVEL           = python3 scripts/ir_drop.py level --tool '$(CHECK_STA)' --threads $(CHECK_THREADS) \
                     --platform $(PLATFORM_DIR) --libs '$(LIBS_TT)' --macro-mw $(IR_MACRO_MW)

check-ir-standin:
	@status=0; \
	$(IR_LEVEL) --level lane_bank --db $(IR_LB_DB) --instances $(IR_LB_INSTANCES) \
	    --limits $(LB_LIMITS) --layout $(IR_LB_LAYOUT) --out $(IR_STANDIN)/lane_bank || status=1; \
	$(IR_LEVEL) --level vrf --db $(IR_VRF_DB) --instances $(IR_VRF_INSTANCES) \
	    --limits $(VRF_LIMITS) --layout $(IR_VRF_LAYOUT) --block-cell lane_bank \
	    --block-instances $(IR_LB_INSTANCES) --block-limits $(LB_LIMITS) \
	    --out $(IR_STANDIN)/vrf || status=1; \
	python3 scripts/ir_drop.py sum $(IR_STANDIN)/lane_bank/result.json $(IR_STANDIN)/vrf/result.json || status=1; \
	exit $$status

# Budget table of every lane bank pin at the grade, and the budgets that
# give the top its margin on the measured sides of the flat timing runs
.PHONY: pin-budgets budget-split

pin-budgets:
	python3 scripts/pin_budgets.py --grade $(CHECK_GRADE) --lef $(LANE_BANK_LEF) --top-def $(CHECK_VRF_DEF) \
	    --cell-lef '$(LEF_FILES)' --out doc/generated/lane_bank_pin_budgets_$(CHECK_GRADE).csv

budget-split:
	python3 scripts/budget_split.py --flat $(CHECKS)/flat

# Flat timing on the flow's own extraction, whose single SPEF serves both
# corners, and the port register spread against sign-off's
FLOW_SPEF := $(CHECKS)/flow_spef
.PHONY: spread-compare

spread-compare:
	@mkdir -p $(FLOW_SPEF)/lane_bank $(FLOW_SPEF)/vrf
	@for corner in SS FF; do \
	    ln -sf $(abspath $(LB)/6_final.spef) $(FLOW_SPEF)/lane_bank/$$corner.spef; \
	    ln -sf $(abspath $(VRF)/final.spef) $(FLOW_SPEF)/vrf/$$corner.spef; \
	done
	env GRADE=$(CHECK_GRADE) python3 scripts/flat_timing.py --tool '$(CHECK_STA)' --threads $(CHECK_THREADS) --clocks $(CHECK_CLOCKS) \
	    --top-netlist $(CHECK_VRF_NETLIST) --lane-bank-netlist $(CHECK_LB_NETLIST) \
	    --top-parasitics $(FLOW_SPEF)/vrf --lane-bank-parasitics $(FLOW_SPEF)/lane_bank \
	    --libs SS='$(LIBS_SS)' --libs FF='$(LIBS_FF)' \
	    --sdc func=constraints/vrf_func.sdc --sdc shift=constraints/vrf_shift.sdc --out $(CHECKS)/flat_flow || true
	python3 scripts/spread_compare.py $(CHECKS)/flat_flow $(CHECKS)/flat --names flow sign-off
