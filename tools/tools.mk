# ============================================================================
# tools.mk  Tool names, commands and options for the flow
# ============================================================================

# Thread share
THREADS         ?= 6

# Synthesis
SYNTH_TOOL      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_EFFORT    ?= medium
SYNTH_DONT_USE  := *xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* DFF*_ASAP7_75t_SL
SYNTH            = env SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
                   SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route
PNR_TOOL        := laypnr
PNR              = env THREADS=$(THREADS) $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Options of the place-and-route tool's own, sourced by the stages behind the
# clock tree
PNR_HOOKS       := tools/pnr_hooks.tcl

# Pictures and open timing
PICTURE_TOOL    := openroad
PICTURE          = env QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -threads $(THREADS)

# GDS merge
STREAM_TOOL     := klayout
STREAM           = $(STREAM_TOOL) -zz -r

# Equivalence
EQUIV_SCRIPT    := tools/eqcheck.sh
EQ_BUDGET_S     ?= 1800
EQUIV            = env LIBS='$(LIBS_SS)' THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) $(EQUIV_SCRIPT)

# Lines of the synthesis log shown after each run
SYNTH_SUMMARY   := FLOW-040|PROOF-001

# Project checks: timer and simulator
CHECK_THREADS   := 2
CHECK_STA        = $(PNR_TOOL) -exit -no_splash -threads $(CHECK_THREADS)
SIM_TOOL        := poppy
CHECK_SIM        = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f

# Testbench runs
BENCH_SCRIPT    := tools/bench.sh
BENCH            = $(BENCH_SCRIPT)

# Registers of the ECO: the release's netlist against the patched one
ECO_REGISTERS_SCRIPT := tools/eco_registers.sh
ECO_REGISTERS    = env LIBS='$(VRF_LIBS)' THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) $(ECO_REGISTERS_SCRIPT)
