# ============================================================================
# hold_census.tcl  Hold buffer timing of a routed block
# ============================================================================

set out $::env(OUT_DIR)
file mkdir $out

# Hold slack of every endpoint, worst path each
proc write_endpoints {file args} {
    set channel [open $file w]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        puts $channel [join [list [get_full_name [get_property $path endpoint]] \
            [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]] \t]
        incr count
    }
    puts $channel "end\t$count"
    close $channel
    puts "hold_census.tcl: $count endpoints in [file tail $file]"
}

proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold(_mend)?[0-9]+$} [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Cell of a path's end, or port
proc owner {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

set step $::env(CENSUS_STEP)
if {$step ni {stage signoff estimate}} {
    error "hold_census.tcl: unknown step $step"
}

# ----------------------------------------------------------------------------
# Hold buffers of one stage database
# ----------------------------------------------------------------------------
if {$step eq "stage"} {
    read_db $::env(IN_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $out/$::env(STAGE).tsv w]
    set count 0
    foreach name [hold_buffers] {
        set master [[$block findInst $name] getMaster]
        puts $channel [join [list $name [$master getName] \
            [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]] \t]
        incr count
    }
    puts $channel "end\t$count"
    close $channel
}

# ----------------------------------------------------------------------------
# Sign-off timing at FF, with and without the hold buffers
# ----------------------------------------------------------------------------
# This step runs in the open timer on sign-off's own DEF, as sign-off does.
# The layout tool read hold up to 15 ps lower at output ports, whose
# reference pin it takes at the late clock arrival, and up to 11 ps lower
# through some complex cells.
if {$step eq "signoff"} {
    set_thread_count $::env(THREADS)
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty $library
    }
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(IN_DEF)
    set mode $::env(MODE)
    set holds [hold_buffers]
    if {![llength $holds]} {
        error "hold_census.tcl: no hold buffers in $::env(IN_DEF)"
    }

    # Removal on the copy in memory
    # The buffers are taken out ahead of the constraints, because the open
    # timer refuses every one of them once the SDC is read. The list must
    # never be empty: remove_buffers without instances strips every buffer
    # of the design, the clock tree's included.
    if {$::env(STRIP)} {
        if {[llength [get_cells $holds]] != [llength $holds]} {
            error "hold_census.tcl: not every hold buffer is found by name"
        }
        set before [llength [[ord::get_db_block] getInsts]]
        remove_buffers {*}$holds
        set kept [hold_buffers]
        set gone [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
        if {$gone != [llength $holds] - [llength $kept]} {
            error "hold_census.tcl: remove_buffers took $gone instances for [expr {[llength $holds] - [llength $kept]}] hold buffers"
        }
        set channel [open $out/kept_$mode.tsv w]
        foreach name $kept {
            puts $channel $name
        }
        puts $channel "end\t[llength $kept]"
        close $channel
        puts "hold_census.tcl: [expr {[llength $holds] - [llength $kept]}] of [llength $holds] hold buffers removed"
        if {[llength $kept] > 0.05 * [llength $holds]} {
            error "hold_census.tcl: remove_buffers left [llength $kept] of [llength $holds] hold buffers"
        }
    }

    # The extraction is read ahead of the constraints and again behind
    # them, as sign-off does, because the port budgets ask for clock
    # arrivals while the SDC is read. Without the buffers each merged net
    # keeps its own extracted network, and the loads it took over from the
    # removed nets stay unannotated on it.
    read_spef $::env(IN_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $::env(IN_SPEF)
    report_parasitic_annotation

    if {$::env(STRIP)} {
        write_endpoints $out/removed_$mode.tsv
    } else {
        write_endpoints $out/endpoints_$mode.tsv

        # Worst path through each buffer and the buffer's own delay on it
        set channel [open $out/buffers_$mode.tsv w]
        foreach name $holds {
            set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
            if {![llength $paths]} {
                puts $channel "$name\tnone"
                continue
            }
            set path [lindex $paths 0]
            set input ""
            set output ""
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {$pin eq "$name/A"} {
                    set input [get_property $point arrival]
                } elseif {$pin eq "$name/Y"} {
                    set output [get_property $point arrival]
                }
            }
            if {$input eq "" || $output eq ""} {
                error "hold_census.tcl: the worst path through $name does not pass its A and Y pins"
            }
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            puts $channel [join [list $name path [format %.3f [get_property $path slack]] \
                [format %.3f [expr {$output - $input}]] \
                [get_full_name $start] [owner $start] [get_full_name $end] [owner $end] \
                [get_name [get_property $path endpoint_clock]]] \t]
        }
        puts $channel "end\t[llength $holds]"
        close $channel
    }
}

# ----------------------------------------------------------------------------
# The flow's own estimates at FF on the routed database
# ----------------------------------------------------------------------------
if {$step eq "estimate"} {
    source $::env(OPEN_SCRIPT)
    source $::env(SETTINGS)
    source flow/common/cut_resistance.tcl

    estimate_parasitics -placement
    write_endpoints $out/estimate_placement.tsv -scenes FF

    if {$::env(GLOBAL_ROUTE)} {
        global_route -allow_congestion
        estimate_parasitics -global_routing
        write_endpoints $out/estimate_global_route.tsv -scenes FF
    }

    puts "cut resistances set: [set_cut_resistances]"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    write_endpoints $out/estimate_extraction.tsv -scenes FF
}
