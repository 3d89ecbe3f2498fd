# ============================================================================
# project.mk  Testbench, documents, protocol models and sign-off
# ============================================================================

.PHONY: test docs-check model signoff signoff-lane_bank signoff-vrf signoff-lane_bank_950 signoff-vrf_950 \
        signoff-timed vrf-ci

# Testbench runs on the RTL, the power-up runs at both grades' periods
test:
	THREADS=$(THREADS) $(BENCH) designs/vrf.json build/bench
	THREADS=$(THREADS) $(BENCH) designs/vrf_bounds.json build/bench_bounds
	@for design in vrf vrf_950; do \
	    mkdir -p build/bench_power_up_$$design && \
	    python3 scripts/extra_bench.py designs/$$design.json signoff/vrf_power_up.toml \
	        build/bench_power_up_$$design/design.json && \
	    THREADS=$(THREADS) $(BENCH) build/bench_power_up_$$design/design.json build/bench_power_up_$$design || exit 1; \
	done

# Lane bank port budgets of each grade as sign-off entries, written from the
# constraints; the check compares the committed files with a fresh copy
.PHONY: lane-budgets lane-budgets-check

lane-budgets:
	@for grade in $(GRADES); do \
	    python3 scripts/lane_budgets.py --grade $$grade --out signoff/lane_bank_budgets_$$grade.toml || exit 1; \
	done

lane-budgets-check:
	@mkdir -p build/lane_budgets
	@for grade in $(GRADES); do \
	    python3 scripts/lane_budgets.py --grade $$grade --out build/lane_budgets/lane_bank_budgets_$$grade.toml || exit 1; \
	    cmp -s build/lane_budgets/lane_bank_budgets_$$grade.toml signoff/lane_bank_budgets_$$grade.toml \
	        || { echo "signoff/lane_bank_budgets_$$grade.toml differs from the constraints: run make lane-budgets"; exit 1; }; \
	done
	@echo "lane bank budgets: both grades match the constraints"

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

# Whole sign-off of both levels at both speed grades, lane bank first, then
# the project checks at each grade. The one layout is signed off against
# lane_bank and vrf (850 MHz) and against lane_bank_950 and vrf_950
# (950 MHz). Each step runs whatever the one before said; the verdicts are
# printed at the end, and the target fails unless every one passed.
# signoff-timed runs it with the time of each stage
# (scripts/stage_times.py). The figures of each run go to runs/signoff.csv
# (--record), which a later run without the flag compares against;
# SIGNOFF_FLAGS= leaves them be.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --record
VERDICTS      := build/verdicts

signoff-lane_bank signoff-lane_bank_950: signoff-%: lane_bank
	@mkdir -p $(VERDICTS)
	@echo "sign-off: $*"
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$*; \
	    echo $$? > $(VERDICTS)/signoff_$*

signoff-vrf: signoff-lane_bank vrf
signoff-vrf_950: signoff-lane_bank_950 vrf

signoff-vrf signoff-vrf_950: signoff-%:
	@echo "sign-off: $*"
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$*; \
	    echo $$? > $(VERDICTS)/signoff_$*

# The project checks, spares and reset paths among them, at each grade,
# each with its own sign-off's reports (scripts/checks.mk, CHECK_GRADE)
PROJECT_CHECKS := flat scan targets ir-standin ir landing spares reset

signoff: signoff-vrf signoff-vrf_950
	@for grade in $(GRADES); do \
	    for check in $(PROJECT_CHECKS); do \
	        echo "checks: $$check, $$grade MHz"; \
	        $(MAKE) --no-print-directory check-$$check CHECK_GRADE=$$grade; \
	        echo $$? > $(VERDICTS)/check_$${check}_$$grade; \
	    done; \
	done
	@python3 scripts/verdicts.py build/signoff/lane_bank/report.json build/signoff/vrf/report.json \
	    build/signoff/lane_bank_950/report.json build/signoff/vrf_950/report.json \
	    $(foreach grade,$(GRADES),$(foreach check,$(PROJECT_CHECKS),$(VERDICTS)/check_$(check)_$(grade)))

signoff-timed:
	@mkdir -p build
	$(MAKE) --no-print-directory signoff 2>&1 | python3 scripts/stage_times.py build/signoff_times.log

# Top through placement, its floorplan targets and early sign-off
# The 850 MHz configuration reads the lane bank's 850 MHz views.
vrf-ci: $(VRF)/placed.def $(LANE_BANK_VIEWS)/lane_bank_TT.lib \
        $(foreach corner,SS TT FF,build/lane_bank/views_850/lane_bank_$(corner).lib)
	python3 scripts/check_vrf_floorplan.py --def $(VRF)/placed.def --lane-lef $(LANE_BANK_LEF) \
	    --settings flow/vrf/settings.tcl
	signoff run signoff/vrf.toml --early $(VRF)/placed.def -j $(THREADS) --out build/ci/vrf_early
