# ============================================================================
# handoff.mk  Hand-off views of both levels
# ============================================================================

.PHONY: handoff pin-orders

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The views are taken from a finished build: both levels routed to GDS and
# both levels through sign-off. Nothing here starts the flow.
HANDOFF_BUILD       ?= build
HANDOFF_TOP_LAYOUT  ?= vrf
HANDOFF_TOP_RUN     ?= vrf
HANDOFF_TOP_SDC     ?= vrf
HANDOFF             ?= build/handoff
HANDOFF_WORK        := build/handoff_work
HANDOFF_STAGE       := $(HANDOFF_WORK)/stage
HANDOFF_SIGNOFF      = $(HANDOFF_BUILD)/signoff
HANDOFF_LB_VIEWS     = $(HANDOFF_BUILD)/lane_bank/views
HANDOFF_TOP_DEF      = $(HANDOFF_BUILD)/$(HANDOFF_TOP_LAYOUT)/final.def
HANDOFF_PIN_BUDGETS ?= doc/generated/lane_bank_pin_budgets.csv
HANDOFF_EDGES       := north south west
HANDOFF_LEVELS      := lane_bank vrf
HANDOFF_MODES       := func shift
HANDOFF_CORNERS     := SS TT FF

# Copied views, as name=source
HANDOFF_COPIES = \
    vrf.gds=$(HANDOFF_BUILD)/$(HANDOFF_TOP_LAYOUT)/final.gds \
    lane_bank.lef=$(HANDOFF_LB_VIEWS)/lane_bank.lef \
    lane_bank_SS.lib=$(HANDOFF_LB_VIEWS)/lane_bank_SS.lib \
    lane_bank_TT.lib=$(HANDOFF_LB_VIEWS)/lane_bank_TT.lib \
    lane_bank_FF.lib=$(HANDOFF_LB_VIEWS)/lane_bank_FF.lib \
    lane_bank.v=$(HANDOFF_SIGNOFF)/lane_bank/layout/final.v \
    vrf.v=$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/layout/final.v \
    lane_bank_SS.spef=$(HANDOFF_SIGNOFF)/lane_bank/parasitics/SS.spef \
    lane_bank_FF.spef=$(HANDOFF_SIGNOFF)/lane_bank/parasitics/FF.spef \
    vrf_SS.spef=$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/SS.spef \
    vrf_FF.spef=$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/FF.spef \
    lane_bank_pin_budgets.csv=$(HANDOFF_PIN_BUDGETS) \
    $(foreach edge,$(HANDOFF_EDGES),vrf_pins_$(edge).csv=doc/generated/vrf_pins_$(edge).csv)

# Flow outputs that sign-off lists among its inputs, as level:file. Each must
# be the file that the level's sign-off read, so a layout rebuilt after
# sign-off is caught.
HANDOFF_SIGNED = \
    lane_bank:lane_bank/6_final.def lane_bank:lane_bank/6_final.gds \
    $(foreach file,$(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/final.gds lane_bank/6_final.gds \
        lane_bank/views/lane_bank.lef lane_bank/views/lane_bank_SS.lib lane_bank/views/lane_bank_TT.lib \
        lane_bank/views/lane_bank_FF.lib,$(HANDOFF_TOP_RUN):$(file))

# Sign-off run of each level
handoff_run = $(if $(filter vrf,$(1)),$(HANDOFF_TOP_RUN),$(1))
handoff_sdc = $(if $(filter vrf,$(1)),$(HANDOFF_TOP_SDC),$(1))

# ----------------------------------------------------------------------------
# Self-contained constraints
# ----------------------------------------------------------------------------
# A mode's SDC with every sourced file written in place. The call of the
# sign-off helper that gives the budgets' reference register is replaced by
# the register that sign-off took at the corner in timing_corner, from the
# "corner<TAB>clock<TAB>pin" lines of the file named by references. A line
# that cannot be resolved stops the run.
define handoff_sdc_awk
function fail(message) {
    print "hand-off: " message > "/dev/stderr"
    exit 1
}

function resolve(path,    line, count, ruled, word, folder, clock) {
    count = 0
    ruled = 0
    while ((status = getline line < path) > 0) {
        count++
        if (count == 1 && line ~ /^# =+$$/)
            ruled = 1
        if (ruled && (count <= 3 || count == 4 && line == ""))
            continue
        if (line ~ /^[ \t]*source[ \t]/) {
            if (line ~ /[ \/]sdc\.tcl$$/)
                continue
            if (!match(line, /[A-Za-z0-9_\/.]*[A-Za-z0-9_]\.sdc/))
                fail(path ": cannot resolve '" line "'")
            word = substr(line, RSTART, RLENGTH)
            if (word !~ /\//) {
                folder = path
                sub(/[^\/]*$$/, "", folder)
                word = folder word
            }
            resolve(word)
            continue
        }
        while (match(line, /\[at_mean_arrival [A-Za-z0-9_]+\]/)) {
            clock = substr(line, RSTART + 17, RLENGTH - 18)
            if (!(clock in clocks))
                fail(path ": sign-off gave no reference register for " clock)
            line = substr(line, 1, RSTART - 1) "[list -clock " clock \
                " -reference_pin [get_pins $$reference_pin($$timing_corner," clock ")]]" substr(line, RSTART + RLENGTH)
        }
        if (line ~ /at_mean_arrival|mean_clock_arrival|info script/)
            fail(path ": cannot resolve '" line "'")
        print line
    }
    if (status < 0)
        fail("cannot read " path)
    close(path)
}

BEGIN {
    while ((status = getline entry < references) > 0) {
        split(entry, field, "\t")
        if (field[3] == "")
            fail(references ": cannot read '" entry "'")
        order[++count] = entry
        corners[field[1]] = 1
        clocks[field[2]] = 1
        pin[field[1], field[2]] = field[3]
    }
    if (status < 0 || count == 0)
        fail("no reference registers in " references)
    split(wanted, list, " ")
    for (entry in list)
        if (!(list[entry] in corners))
            fail(references ": no reference registers at " list[entry])
    for (corner in corners)
        for (clock in clocks)
            if (!((corner, clock) in pin))
                fail(references ": no reference register for " clock " at " corner)

    print "# Port budget references"
    print "# The budgets count from the clock pin of the register nearest the mean"
    print "# arrival of its clock, which sign-off finds on the layout at each corner."
    print "# Set timing_corner before reading this file to time another corner."
    print "if {![info exists timing_corner]} {"
    print "    set timing_corner SS"
    print "}"
    for (entry = 1; entry <= count; entry++) {
        split(order[entry], field, "\t")
        printf "set reference_pin(%s,%s) {%s}\n", field[1], field[2], field[3]
    }
    print ""
    resolve(top)
    exit 0
}
endef

# ----------------------------------------------------------------------------
# Folder notes
# ----------------------------------------------------------------------------
define handoff_readme
Tineola-VRF hand-off views
==========================

Packaged by make handoff (scripts/handoff.mk) from the build in
$(HANDOFF_BUILD), with the top's views from $(HANDOFF_TOP_LAYOUT) and its
sign-off run $(HANDOFF_TOP_RUN).
The constraints and CSV lists come from the checkout.
Integration rules are in the Tineola-VRF Integration Notes.

File                         Contents
---------------------------  ---------------------------------------------------
vrf.gds                      top layout, with the four lane banks merged
lane_bank.lef                lane bank abstract
lane_bank_SS.lib             lane bank timing model, SS (0.63 V, 100 C)
lane_bank_TT.lib             lane bank timing model, TT (0.70 V, 25 C)
lane_bank_FF.lib             lane bank timing model, FF (0.77 V, 0 C)
lane_bank.v                  routed lane bank netlist with scan, no physical cells
vrf.v                        routed top netlist with scan, lane banks as instances
lane_bank_SS.spef            lane bank parasitics as sign-off extracted them, SS
lane_bank_FF.spef            the same at FF
vrf_SS.spef                  top parasitics as sign-off extracted them, SS
vrf_FF.spef                  the same at FF
lane_bank_func.sdc           lane bank constraints, functional mode
lane_bank_shift.sdc          lane bank constraints, scan shift mode
vrf_func.sdc                 top constraints, functional mode
vrf_shift.sdc                top constraints, scan shift mode
lane_bank_pin_budgets.csv    port budget of every lane bank pin
vrf_pins_north.csv           top pin order, north edge, west to east
vrf_pins_south.csv           top pin order, south edge, west to east
vrf_pins_west.csv            top pin order, west edge, south to north

The netlists and parasitics are those that sign-off read, in which the
layout's names carry no escaped hierarchy separators, so the two match.
The kit has one set of extraction rules, so the SS and FF parasitics are
the same extraction.

Each SDC file stands alone. Times are in ps and loads in fF. The port
budgets count from the mean clock arrival at the registers of the level.
In the project this reference is computed on the layout by a helper of the
sign-off command (at_mean_arrival), which returns "-clock CLOCK
-reference_pin PIN" for the register whose clock arrival lies nearest the
mean of all rising-edge registers of the clock, clock gates and macros left
out. Here the helper's call is replaced by the register that sign-off took
at each corner (SS, TT and FF), chosen by the Tcl variable timing_corner,
which is SS unless it is set before the file is read. The clocks are
propagated, since the layout has its clock tree.
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF_RULE := ============================================================================

handoff: export HANDOFF_SDC_AWK = $(handoff_sdc_awk)
handoff: export HANDOFF_README = $(handoff_readme)
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_STAGE)
	@echo "hand-off: views of $(HANDOFF_BUILD)"
	@missing=0; \
	for pair in $(HANDOFF_COPIES) $(HANDOFF_TOP_DEF) \
	        $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level))/report.json \
	            $(foreach mode,$(HANDOFF_MODES),constraints/$(call handoff_sdc,$(level))_$(mode).sdc \
	                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level))/timing/$(mode)/$(corner)/sta.tsv))); do \
	    source=$${pair#*=}; \
	    if [ ! -s "$$source" ]; then echo "hand-off: missing or empty: $$source"; missing=1; fi; \
	done; \
	exit $$missing

	@# Views that sign-off read
	@for entry in $(HANDOFF_SIGNED); do \
	    level=$${entry%%:*}; file=$${entry#*:}; \
	    read=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	        $(HANDOFF_SIGNOFF)/$$level/report.json build/$$file) || exit 1; \
	    if [ -z "$$read" ]; then echo "hand-off: the $$level sign-off lists no input build/$$file"; exit 1; fi; \
	    if [ "$$(sha256sum < $(HANDOFF_BUILD)/$$file | cut -d' ' -f1)" != "$$read" ]; then \
	        echo "hand-off: $(HANDOFF_BUILD)/$$file differs from the file that the $$level sign-off read"; exit 1; \
	    fi; \
	done

	@# Pin order lists against the top's layout
	@rm -rf $(HANDOFF_WORK)/pins
	@python3 scripts/pin_orders.py --def $(HANDOFF_TOP_DEF) --out $(HANDOFF_WORK)/pins > $(HANDOFF_WORK)/pin_orders.log
	@for edge in $(HANDOFF_EDGES); do \
	    if ! cmp -s <(tail -n +2 doc/generated/vrf_pins_$$edge.csv) <(tail -n +2 $(HANDOFF_WORK)/pins/vrf_pins_$$edge.csv); then \
	        echo "hand-off: doc/generated/vrf_pins_$$edge.csv does not match $(HANDOFF_TOP_DEF); run make pin-orders"; \
	        exit 1; \
	    fi; \
	done

	@# Copies
	@for pair in $(HANDOFF_COPIES); do cp "$${pair#*=}" "$(HANDOFF_STAGE)/$${pair%%=*}"; done

	@# Constraints
	@for level in $(HANDOFF_LEVELS); do \
	    run=$$([ $$level = vrf ] && echo $(HANDOFF_TOP_RUN) || echo $$level); \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            awk -F'\t' -v corner=$$corner '$$1 == "nearest" { split($$2, part, ","); \
	                print corner "\t" part[1] "\t" substr($$2, length(part[1]) + 2) }' \
	                $(HANDOFF_SIGNOFF)/$$run/timing/$$mode/$$corner/sta.tsv || exit 1; \
	        done | sort -s -t$$'\t' -k2,2 > $(HANDOFF_WORK)/$${level}_$$mode.references || exit 1; \
	        source=$$([ $$level = vrf ] && echo $(HANDOFF_TOP_SDC) || echo $$level); \
	        title=$$([ $$level = vrf ] && echo "Top level" || echo "Lane bank"); \
	        title="$$title, $$([ $$mode = func ] && echo functional || echo scan shift) mode"; \
	        { printf '%s\n' "# $(HANDOFF_RULE)" "# $${level}_$$mode.sdc  $$title, self-contained" "# $(HANDOFF_RULE)" \
	              "# Generated by make handoff (scripts/handoff.mk) from constraints/$${source}_$$mode.sdc." "" && \
	          awk -v top=constraints/$${source}_$$mode.sdc -v references=$(HANDOFF_WORK)/$${level}_$$mode.references \
	              -v wanted="$(HANDOFF_CORNERS)" \
	              "$$HANDOFF_SDC_AWK" && \
	          printf '%s\n' "" "# Clocks of the routed layout" "set_propagated_clock [all_clocks]"; \
	        } > $(HANDOFF_STAGE)/$${level}_$$mode.sdc || exit 1; \
	    done; \
	done

	@# Notes
	@{ echo "$$HANDOFF_README"; \
	   echo; \
	   echo "Sign-off verdicts of this build (report.json of each level):"; \
	   for run in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_run,$(level))); do \
	       verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	           $(HANDOFF_SIGNOFF)/$$run/report.json) || exit 1; \
	       printf '  %-10s %s\n' $$run "$$verdict"; \
	   done; \
	   echo "The design is signed off only when both read PASS."; \
	} > $(HANDOFF_STAGE)/README.txt

	@# Listing
	@empty=0; \
	for file in $(HANDOFF_STAGE)/*; do \
	    size=$$(stat -c %s $$file); \
	    printf 'hand-off: %-28s %12d bytes\n' $${file##*/} $$size; \
	    if [ $$size -eq 0 ]; then echo "hand-off: $${file##*/} is empty"; empty=1; fi; \
	done; \
	exit $$empty
	@mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "hand-off: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Pin order lists in doc/generated, from the top's layout
pin-orders:
	python3 scripts/pin_orders.py --def $(HANDOFF_TOP_DEF) --out doc/generated
