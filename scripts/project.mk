# ============================================================================
# project.mk  Testbench, documents, protocol models and sign-off
# ============================================================================

.PHONY: test docs-check model signoff signoff-lane_bank signoff-vrf vrf-ci

# Testbench runs on the RTL
test:
	THREADS=$(THREADS) $(BENCH) designs/vrf.json build/bench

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

# Whole sign-off of both levels, lane bank first, then the project checks
SIGNOFF_JOBS ?= 8

signoff-lane_bank: lane_bank
	signoff run signoff/lane_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/lane_bank

signoff-vrf: signoff-lane_bank vrf
	signoff run signoff/vrf.toml -j $(SIGNOFF_JOBS) --out build/signoff/vrf

signoff: signoff-vrf
	$(MAKE) -k checks

# Top through placement, its floorplan targets and early sign-off
vrf-ci: $(VRF)/placed.def $(LANE_BANK_VIEWS)/lane_bank_TT.lib
	python3 scripts/check_vrf_floorplan.py --def $(VRF)/placed.def --lane-lef $(LANE_BANK_LEF) \
	    --settings flow/vrf/settings.tcl
	signoff run signoff/vrf.toml --early $(VRF)/placed.def -j $(THREADS) --out build/ci/vrf_early
