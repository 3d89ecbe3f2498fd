# ============================================================================
# project.mk  Testbench, documents, protocol models and sign-off
# ============================================================================

.PHONY: test docs-check model signoff signoff-lane_bank signoff-vrf signoff-vrf_eco signoff-timed vrf-ci

# Testbench runs on the RTL
test:
	THREADS=$(THREADS) $(BENCH) designs/vrf.json build/bench
	THREADS=$(THREADS) $(BENCH) designs/vrf_bounds.json build/bench_bounds

# Documents are valid reStructuredText
docs-check:
	@for doc in doc/*.rst runs/*.rst; do \
	    python3 -m docutils --strict --report=2 $$doc > /dev/null || exit 1; \
	done
	@echo "documents: $$(ls doc/*.rst runs/*.rst | wc -l) files read"

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run_models.sh

# Whole sign-off of both levels, lane bank first, then the project checks.
# Each step runs whatever the one before said; the verdicts are printed at
# the end, and the target fails unless every one passed. signoff-timed runs
# it with the time of each stage (scripts/stage_times.py).
# The figures of each run go to runs/signoff.csv (--record), which a later
# run without the flag compares against; SIGNOFF_FLAGS= leaves them be.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --record
VERDICTS      := build/verdicts

signoff-lane_bank: lane_bank
	@mkdir -p $(VERDICTS)
	@echo "sign-off: lane_bank"
	signoff run signoff/lane_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/lane_bank; \
	    echo $$? > $(VERDICTS)/signoff_lane_bank

signoff-vrf: signoff-lane_bank vrf
	@echo "sign-off: vrf"
	signoff run signoff/vrf.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vrf; \
	    echo $$? > $(VERDICTS)/signoff_vrf

# The release 1.6 top, a metal-only fix on the routed top of release 1.5
signoff-vrf_eco: signoff-vrf eco
	@echo "sign-off: vrf_eco"
	signoff run signoff/vrf_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vrf_eco; \
	    echo $$? > $(VERDICTS)/signoff_vrf_eco

# The project checks, spares among them, run on both tops, each with its
# own sign-off's views. On the fix's top the spare check takes the used
# spares from the binding table.
PROJECT_CHECKS := flat scan targets ir-standin ir landing spares
ECO_CHECKS      = VRF_FINAL=build/signoff/vrf_eco CHECKS=build/checks_eco \
                  CHECK_VRF_DB=$(ECO)/final.odb IR_VRF_DB=$(ECO)/final.odb SPARES_USED=$(ECO)/binding.csv

signoff: signoff-vrf_eco
	@for check in $(PROJECT_CHECKS); do \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory check-$$check; echo $$? > $(VERDICTS)/check_$$check; \
	    echo "checks: $$check, ECO top"; \
	    $(MAKE) --no-print-directory check-$$check $(ECO_CHECKS); echo $$? > $(VERDICTS)/check_eco_$$check; \
	done
	@python3 scripts/verdicts.py build/signoff/lane_bank/report.json build/signoff/vrf/report.json \
	    build/signoff/vrf_eco/report.json \
	    $(foreach check,$(PROJECT_CHECKS),$(VERDICTS)/check_$(check) $(VERDICTS)/check_eco_$(check))

signoff-timed:
	@mkdir -p build
	$(MAKE) --no-print-directory signoff 2>&1 | python3 scripts/stage_times.py build/signoff_times.log

# Top through placement, its floorplan targets and early sign-off
vrf-ci: $(VRF)/placed.def $(LANE_BANK_VIEWS)/lane_bank_TT.lib
	python3 scripts/check_vrf_floorplan.py --def $(VRF)/placed.def --lane-lef $(LANE_BANK_LEF) \
	    --settings flow/vrf/settings.tcl
	signoff run signoff/vrf.toml --early $(VRF)/placed.def -j $(THREADS) --out build/ci/vrf_early
