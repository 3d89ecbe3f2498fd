# ============================================================================
# handoff.mk  Hand-off views of both levels at both grades
# ============================================================================

.PHONY: handoff pin-orders

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The views are taken from a finished build: both levels routed to GDS and
# through sign-off at every grade. Nothing here starts the flow.
HANDOFF_BUILD       ?= build
HANDOFF_TOP_LAYOUT  ?= vrf
HANDOFF_TOP_RUN     ?= vrf
HANDOFF_TOP_SDC     ?= vrf
HANDOFF             ?= build/handoff
HANDOFF_WORK        ?= $(HANDOFF)_work
HANDOFF_STAGE        = $(HANDOFF_WORK)/stage
HANDOFF_GENERATED   ?= doc/generated
HANDOFF_SIGNOFF      = $(HANDOFF_BUILD)/signoff
HANDOFF_LB_VIEWS     = $(HANDOFF_BUILD)/lane_bank/views
HANDOFF_TOP_DEF      = $(HANDOFF_BUILD)/$(HANDOFF_TOP_LAYOUT)/final.def
HANDOFF_GRADE_FILE  := constraints/grade.sdc
HANDOFF_GRADES       = $(GRADES)
HANDOFF_EDGES       := north south west
HANDOFF_LEVELS      := lane_bank vrf
HANDOFF_MODES       := func shift
HANDOFF_CORNERS     := SS TT FF
HANDOFF_EXTRACTED   := SS FF

# Lane bank timing views of each grade, under the build
HANDOFF_LIBS_850    := lane_bank/views_850
HANDOFF_LIBS_950    := lane_bank/views

# Sign-off run of a level at a grade, and the constraints of a level
handoff_run = $(if $(filter vrf,$(1)),$(HANDOFF_TOP_RUN),$(1))$(if $(filter 850,$(2)),,_$(2))
handoff_sdc = $(if $(filter vrf,$(1)),$(HANDOFF_TOP_SDC),$(1))

# Every run, as grade:level:run:constraints
HANDOFF_RUNS = $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS), \
    $(grade):$(level):$(call handoff_run,$(level),$(grade)):$(call handoff_sdc,$(level))))
HANDOFF_RUN_DIRS     = $(foreach entry,$(HANDOFF_RUNS),$(HANDOFF_SIGNOFF)/$(word 3,$(subst :, ,$(entry))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One GDS, abstract and netlist of each level serve every grade. The
# netlists come from the first grade's runs.
HANDOFF_FIRST        = $(firstword $(HANDOFF_GRADES))

# Shared views, as name=source
HANDOFF_COPIES = \
    vrf.gds=$(HANDOFF_BUILD)/$(HANDOFF_TOP_LAYOUT)/final.gds \
    lane_bank.lef=$(HANDOFF_LB_VIEWS)/lane_bank.lef \
    $(foreach level,$(HANDOFF_LEVELS),$(level).v=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(HANDOFF_FIRST))/layout/final.v) \
    $(foreach edge,$(HANDOFF_EDGES),vrf_pins_$(edge).csv=$(HANDOFF_GENERATED)/vrf_pins_$(edge).csv)

# Views of each grade, as grade/name=source
HANDOFF_GRADE_COPIES = $(foreach grade,$(HANDOFF_GRADES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(grade)/lane_bank_$(corner).lib=$(HANDOFF_BUILD)/$(HANDOFF_LIBS_$(grade))/lane_bank_$(corner).lib) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_EXTRACTED), \
        $(grade)/$(level)_$(corner).spef=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(grade))/parasitics/$(corner).spef)) \
    $(grade)/lane_bank_pin_budgets.csv=$(HANDOFF_GENERATED)/lane_bank_pin_budgets_$(grade).csv)

# Sign-off outputs read besides the copies
HANDOFF_RUN_FILES = $(foreach folder,$(HANDOFF_RUN_DIRS),$(folder)/report.json $(folder)/layout/final.v \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(folder)/timing/$(mode)/$(corner)/sta.tsv))) \
    $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_SIGNOFF)/$(call handoff_run,vrf,$(grade))/layout/final.def)

# Flow outputs that sign-off lists among its inputs, as run:file. Each must
# be the file that the run read, so a layout rebuilt after sign-off is
# caught.
HANDOFF_SIGNED = $(foreach grade,$(HANDOFF_GRADES), \
    $(foreach file,lane_bank/6_final.def lane_bank/6_final.gds,$(call handoff_run,lane_bank,$(grade)):$(file)) \
    $(foreach file,$(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/final.gds lane_bank/6_final.gds \
        lane_bank/views/lane_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(grade))/lane_bank_$(corner).lib), \
        $(call handoff_run,vrf,$(grade)):$(file)))

# Outputs that must not depend on the grade, as first=other. Parasitics are
# compared without their date line, and timing views without the clock's
# minimum period.
HANDOFF_SAME_NETLISTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(filter-out $(HANDOFF_FIRST),$(HANDOFF_GRADES)), \
    $(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(HANDOFF_FIRST))/layout/final.v=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(grade))/layout/final.v))
HANDOFF_SAME_PARASITICS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_EXTRACTED), \
    $(foreach grade,$(filter-out $(HANDOFF_FIRST),$(HANDOFF_GRADES)), \
        $(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(HANDOFF_FIRST))/parasitics/$(corner).spef=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(level),$(grade))/parasitics/$(corner).spef)))
HANDOFF_SAME_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach grade,$(filter-out $(HANDOFF_FIRST),$(HANDOFF_GRADES)), \
    $(HANDOFF_BUILD)/$(HANDOFF_LIBS_$(HANDOFF_FIRST))/lane_bank_$(corner).lib=$(HANDOFF_BUILD)/$(HANDOFF_LIBS_$(grade))/lane_bank_$(corner).lib))
HANDOFF_PERIOD_AWK := /timing_type *: *minimum_period/ { period = 1 } /^[ \t]*timing *\(/ { period = 0 } \
                      period && /values *\(/ { sub(/values *\(.*\)/, "values(period)") } { print }

# ----------------------------------------------------------------------------
# Self-contained constraints
# ----------------------------------------------------------------------------
# A mode's SDC with every sourced file written in place. The call of the
# sign-off helper that gives the budgets' reference register is replaced by
# the register that sign-off took at the corner in timing_corner, from the
# "corner<TAB>clock<TAB>pin" lines of the file named by references. The
# grade file is replaced by the plain values that it sets at the grade, from
# the file named by grade_values, so the result needs no GRADE. A line that
# cannot be resolved stops the run.
define handoff_sdc_awk
function fail(message) {
    print "hand-off: " message > "/dev/stderr"
    exit 1
}

function settings(    line, lines, status) {
    lines = 0
    while ((status = getline line < grade_values) > 0) {
        print line
        lines++
    }
    if (status < 0 || lines == 0)
        fail("no grade values in " grade_values)
    close(grade_values)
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
            if (word == grade_file)
                settings()
            else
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
        if (line !~ /^[ \t]*#/ && line ~ /GRADE/)
            fail(path ": the grade is not resolved in '" line "'")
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
$(HANDOFF_BUILD), with the top's layout from $(HANDOFF_TOP_LAYOUT) and the
sign-off runs $(foreach entry,$(HANDOFF_RUNS),$(word 3,$(subst :, ,$(entry)))).
The constraints and CSV lists come from the checkout.
Integration rules are in the Tineola-VRF Integration Notes.

One layout of each level serves both speed grades, 850 MHz (core clock
period 1,176 ps) and 950 MHz (1,052 ps). The views that serve both grades
are in this folder, and each grade has a folder of its own, 850/ and 950/,
with the same file names in both. A grade is timed with the views of this
folder and those of its own folder.

Views of both grades

File                         Contents
---------------------------  ---------------------------------------------------
vrf.gds                      top layout, with the four lane banks merged
lane_bank.lef                lane bank abstract
lane_bank.v                  routed lane bank netlist with scan, no physical cells
vrf.v                        routed top netlist with scan, lane banks as instances
vrf_pins_north.csv           top pin order, north edge, west to east
vrf_pins_south.csv           top pin order, south edge, west to east
vrf_pins_west.csv            top pin order, west edge, south to north

Views of each grade, in 850/ and 950/

File                         Contents
---------------------------  ---------------------------------------------------
lane_bank_SS.lib             lane bank timing model, SS (0.63 V, 100 C), an estimate (below)
lane_bank_TT.lib             lane bank timing model, TT (0.70 V, 25 C), an estimate (below)
lane_bank_FF.lib             lane bank timing model, FF (0.77 V, 0 C), an estimate (below)
lane_bank_SS.spef            lane bank parasitics as sign-off extracted them, SS
lane_bank_FF.spef            the same at FF
vrf_SS.spef                  top parasitics as sign-off extracted them, SS
vrf_FF.spef                  the same at FF
lane_bank_func.sdc           lane bank constraints, functional mode
lane_bank_shift.sdc          lane bank constraints, scan shift mode
vrf_func.sdc                 top constraints, functional mode
vrf_shift.sdc                top constraints, scan shift mode
lane_bank_pin_budgets.csv    port budget of every lane bank pin

Register file macros

The register file macros inside the lane bank have a typical Liberty view
only, which the timing of every corner reads. Their delays and their setup
and hold checks are scaled by corner factors derived from the spread of the
kit's standard cells (constraints/grade.sdc): at SS delays 0.90 early and
1.60 late and checks 1.60, at TT 0.90, 1.10 and 1.10, at FF 0.665, 1.10 and
1.10. The lane bank timing models are written with these factors, so their
arcs to and from a macro, the timing of every path that starts or ends at
a macro, and the slacks of both levels that include such paths are
estimates, not results on a corner view of the macro.

Differences between the grades

The Liberty views of both grades are written from the same routed lane
bank with the constraints of each grade, and they differ at most in the
clock's minimum period. make handoff fails otherwise, and the line above
the verdicts names the views that differ in this build.

The constraints differ in the core clock's functional period, in the lane
bank's port budgets, which follow the period in both modes (the scan ports
in shift mode excepted), in the top's scan port budgets in functional mode
(40% of the period) and in the bound of the reset inputs and the clock
crossings (one core period). The port delays of the neighbours, the APB
budgets and scan shift at 10 ns are the same at both grades. The pin budget
tables differ in the setup budgets alone, since hold budgets do not depend
on the period.

Each grade's parasitics are those of its own sign-off runs. They are the
same extraction of the same layout and differ in their date line alone,
and the netlists that both grades' sign-off runs read are the same. make
handoff fails otherwise.

The netlists and parasitics are those that sign-off read, in which the
layout's names carry no escaped hierarchy separators, so the two match.
The kit has one set of extraction rules, so the SS and FF parasitics are
the same extraction.

Each SDC file stands alone and is fixed to its grade. Times are in ps and
loads in fF. Where the project's constraints read the grade's settings
(constraints/grade.sdc, chosen by a GRADE variable), the settings are
written as plain values: grade_name, grade_period and grade_budget, the
lane bank's port budget of each pin group, and macro_derates, the register
file macros' factors at each corner, of which the corner named by
timing_corner is in force. The port budgets count from the
mean clock arrival at the registers of the level. In the project this
reference is computed on the layout by a helper of the sign-off command
(at_mean_arrival), which returns "-clock CLOCK -reference_pin PIN" for the
register whose clock arrival lies nearest the mean of all rising-edge
registers of the clock, clock gates and macros left out. Here the helper's
call is replaced by the register that the grade's sign-off took at each
corner (SS, TT and FF), chosen by the Tcl variable timing_corner, which is
SS unless it is set before the file is read. The clocks are propagated,
since the layout has its clock tree.
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF_RULE := ============================================================================

handoff: export HANDOFF_SDC_AWK = $(handoff_sdc_awk)
handoff: export HANDOFF_README = $(handoff_readme)
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_STAGE)
	@mkdir -p $(addprefix $(HANDOFF_STAGE)/,$(HANDOFF_GRADES))
	@echo "hand-off: views of $(HANDOFF_BUILD), grades $(HANDOFF_GRADES)"
	@missing=0; \
	for pair in $(HANDOFF_COPIES) $(HANDOFF_GRADE_COPIES) $(HANDOFF_TOP_DEF) $(HANDOFF_RUN_FILES) $(HANDOFF_GRADE_FILE) \
	        $(sort $(foreach entry,$(HANDOFF_RUNS),$(foreach mode,$(HANDOFF_MODES), \
	            constraints/$(word 4,$(subst :, ,$(entry)))_$(mode).sdc))); do \
	    source=$${pair#*=}; \
	    if [ ! -s "$$source" ]; then echo "hand-off: missing or empty: $$source"; missing=1; fi; \
	done; \
	exit $$missing

	@# Views that sign-off read
	@for entry in $(HANDOFF_SIGNED); do \
	    run=$${entry%%:*}; file=$${entry#*:}; \
	    read=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	        $(HANDOFF_SIGNOFF)/$$run/report.json build/$$file) || exit 1; \
	    if [ -z "$$read" ]; then echo "hand-off: the $$run sign-off lists no input build/$$file"; exit 1; fi; \
	    if [ "$$(sha256sum < $(HANDOFF_BUILD)/$$file | cut -d' ' -f1)" != "$$read" ]; then \
	        echo "hand-off: $(HANDOFF_BUILD)/$$file differs from the file that the $$run sign-off read"; exit 1; \
	    fi; \
	done

	@# Constraints that sign-off read
	@# The SDC files are written from the checkout, so every constraint file
	@# that a run lists must still be the one that it read.
	@for folder in $(HANDOFF_RUN_DIRS); do \
	    run=$${folder##*/}; \
	    python3 -c 'import json, sys; [print(name, digest) for name, digest in \
	        sorted(json.load(open(sys.argv[1]))["inputs"].items()) if name.startswith("constraints/")]' \
	        $$folder/report.json > $(HANDOFF_WORK)/$$run.constraints || exit 1; \
	    if [ ! -s $(HANDOFF_WORK)/$$run.constraints ]; then echo "hand-off: the $$run sign-off lists no constraints"; exit 1; fi; \
	    while read -r name digest; do \
	        if [ ! -f $$name ] || [ "$$(sha256sum < $$name | cut -d' ' -f1)" != "$$digest" ]; then \
	            echo "hand-off: $$name differs from the file that the $$run sign-off read"; exit 1; \
	        fi; \
	    done < $(HANDOFF_WORK)/$$run.constraints || exit 1; \
	done

	@# One netlist, one extraction and one set of timing views for every grade
	@for pair in $(HANDOFF_SAME_NETLISTS); do \
	    if ! cmp -s $${pair%%=*} $${pair#*=}; then \
	        echo "hand-off: $${pair#*=} differs from $${pair%%=*}, though one netlist serves every grade"; exit 1; \
	    fi; \
	done
	@for pair in $(HANDOFF_SAME_PARASITICS); do \
	    if ! cmp -s <(grep -v '^\*DATE ' $${pair%%=*}) <(grep -v '^\*DATE ' $${pair#*=}); then \
	        echo "hand-off: $${pair#*=} differs from $${pair%%=*} beyond its date line"; exit 1; \
	    fi; \
	done
	@for pair in $(HANDOFF_SAME_VIEWS); do \
	    if ! cmp -s <(awk '$(HANDOFF_PERIOD_AWK)' $${pair%%=*}) <(awk '$(HANDOFF_PERIOD_AWK)' $${pair#*=}); then \
	        echo "hand-off: $${pair#*=} differs from $${pair%%=*} beyond the clock's minimum period"; exit 1; \
	    fi; \
	done

	@# Pin order lists against the top's layout
	@rm -rf $(HANDOFF_WORK)/pins
	@python3 scripts/pin_orders.py --def $(HANDOFF_TOP_DEF) --out $(HANDOFF_WORK)/pins > $(HANDOFF_WORK)/pin_orders.log
	@for edge in $(HANDOFF_EDGES); do \
	    if ! cmp -s <(tail -n +2 $(HANDOFF_GENERATED)/vrf_pins_$$edge.csv) <(tail -n +2 $(HANDOFF_WORK)/pins/vrf_pins_$$edge.csv); then \
	        echo "hand-off: $(HANDOFF_GENERATED)/vrf_pins_$$edge.csv does not match $(HANDOFF_TOP_DEF); run make pin-orders"; \
	        exit 1; \
	    fi; \
	done

	@# Pin budget tables against the constraints and the top's layout
	@rm -rf $(HANDOFF_WORK)/budgets
	@for pair in $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(HANDOFF_SIGNOFF)/$(call handoff_run,vrf,$(grade))/layout/final.def); do \
	    grade=$${pair%%=*}; table=lane_bank_pin_budgets_$$grade.csv; \
	    python3 scripts/pin_budgets.py --grade $$grade --lef $(HANDOFF_LB_VIEWS)/lane_bank.lef --top-def $${pair#*=} \
	        --cell-lef '$(LEF_FILES)' --out $(HANDOFF_WORK)/budgets/$$table > $(HANDOFF_WORK)/pin_budgets_$$grade.log \
	        || { cat $(HANDOFF_WORK)/pin_budgets_$$grade.log; exit 1; }; \
	    if ! cmp -s <(tail -n +2 $(HANDOFF_GENERATED)/$$table) <(tail -n +2 $(HANDOFF_WORK)/budgets/$$table); then \
	        echo "hand-off: $(HANDOFF_GENERATED)/$$table does not match the constraints and $${pair#*=};" \
	            "run make pin-budgets CHECK_GRADE=$$grade"; \
	        exit 1; \
	    fi; \
	done

	@# Copies
	@for pair in $(HANDOFF_COPIES) $(HANDOFF_GRADE_COPIES); do cp "$${pair#*=}" "$(HANDOFF_STAGE)/$${pair%%=*}"; done

	@# Settings of each grade
	@for grade in $(HANDOFF_GRADES); do \
	    printf '%s\n' "set ::GRADE $$grade" "source $(HANDOFF_GRADE_FILE)" \
	        'foreach name {grade_name grade_period grade_budget macro_derates} { puts [format "set %-13s %s" $$name [list [set $$name]]] }' \
	        'puts "set macro_derate  \[dict get \$$macro_derates \$$timing_corner\]"' \
	        | tclsh > $(HANDOFF_WORK)/grade_$$grade.sdc || exit 1; \
	done

	@# Constraints
	@for entry in $(HANDOFF_RUNS); do \
	    IFS=: read -r grade level run source <<< "$$entry"; \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            awk -F'\t' -v corner=$$corner '$$1 == "nearest" { split($$2, part, ","); \
	                print corner "\t" part[1] "\t" substr($$2, length(part[1]) + 2) }' \
	                $(HANDOFF_SIGNOFF)/$$run/timing/$$mode/$$corner/sta.tsv || exit 1; \
	        done | sort -s -t$$'\t' -k2,2 > $(HANDOFF_WORK)/$${run}_$$mode.references || exit 1; \
	        title=$$([ $$level = vrf ] && echo "Top level" || echo "Lane bank"); \
	        title="$$title, $$([ $$mode = func ] && echo functional || echo scan shift) mode, $$grade MHz"; \
	        { printf '%s\n' "# $(HANDOFF_RULE)" "# $${level}_$$mode.sdc  $$title, self-contained" "# $(HANDOFF_RULE)" \
	              "# Generated by make handoff (scripts/handoff.mk) from constraints/$${source}_$$mode.sdc" \
	              "# at the $$grade MHz grade." "" && \
	          awk -v top=constraints/$${source}_$$mode.sdc -v references=$(HANDOFF_WORK)/$${run}_$$mode.references \
	              -v wanted="$(HANDOFF_CORNERS)" -v grade_file=$(HANDOFF_GRADE_FILE) \
	              -v grade_values=$(HANDOFF_WORK)/grade_$$grade.sdc \
	              "$$HANDOFF_SDC_AWK" && \
	          printf '%s\n' "" "# Clocks of the routed layout" "set_propagated_clock [all_clocks]"; \
	        } > $(HANDOFF_STAGE)/$$grade/$${level}_$$mode.sdc || exit 1; \
	    done; \
	done

	@# Notes
	@{ echo "$$HANDOFF_README"; \
	   echo; \
	   differ=""; \
	   for pair in $(HANDOFF_SAME_VIEWS); do \
	       cmp -s $${pair%%=*} $${pair#*=} || differ="$$differ $${pair##*/}"; \
	   done; \
	   echo "Timing views of this build whose minimum period differs between the grades:$${differ:- none}."; \
	   echo; \
	   echo "Sign-off verdicts of this build (report.json of each run):"; \
	   for entry in $(HANDOFF_RUNS); do \
	       IFS=: read -r grade level run source <<< "$$entry"; \
	       verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	           $(HANDOFF_SIGNOFF)/$$run/report.json) || exit 1; \
	       printf '  %-16s %s MHz  %s\n' $$run $$grade "$$verdict"; \
	   done; \
	   echo "The design is signed off at both grades only when every run reads PASS."; \
	} > $(HANDOFF_STAGE)/README.txt

	@# Listing
	@empty=0; \
	for file in $$(cd $(HANDOFF_STAGE) && find . -maxdepth 1 -type f | sort && find . -mindepth 2 -type f | sort); do \
	    file=$${file#./}; \
	    size=$$(stat -c %s $(HANDOFF_STAGE)/$$file); \
	    printf 'hand-off: %-32s %12d bytes\n' $$file $$size; \
	    if [ $$size -eq 0 ]; then echo "hand-off: $$file is empty"; empty=1; fi; \
	done; \
	exit $$empty
	@mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "hand-off: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# Pin order lists in doc/generated, from the top's layout
pin-orders:
	python3 scripts/pin_orders.py --def $(HANDOFF_TOP_DEF) --out doc/generated
