# =============================================================================
# metal.tcl  Spare cells rewired on the routed top
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/common/trim_wires.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set report  [open $reports/eco_metal.rpt w]

# -----------------------------------------------------------------------------
# Base cells
# -----------------------------------------------------------------------------
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

set base_cells [cell_places]
set before     [pin_lists]

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------
# A spare input leaves its tie net for a design net, and a spare output
# gets a net of its own. No cell is created, moved or sized.
proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal.tcl: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal.tcl: no pin $inst_name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![regexp {^eco_} $net_name]} {
            error "metal.tcl: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    # Spares and their tie nets are dont_touch, which also stops an edit.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_held 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Every input keeps a driver and every new net a load
foreach net [$block getNets] {
    if {![regexp {^eco_} [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "metal.tcl: [$net getName] has $drivers drivers and $loads loads"
    }
}

if {[cell_places] ne $base_cells} {
    error "metal.tcl: a cell was added, removed, moved or sized"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires.
set touched [unroute_changes $before]
puts $report "nets with changed pins: [llength $touched]"
route_to_close $reports/eco_drc.rpt

set channel [open $reports/eco_touched.txt w]
puts $channel [join [lsort $touched] \n]
close $channel

write_db $::env(OUT_DB)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {^eco_} [$net getName]] && [$iterm isInputSignal]} {
                lappend roots [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
puts $report "spare pins on new nets: [llength $roots]"
report_checks -path_delay max -through [get_pins $roots] -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -through [get_pins $roots] -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/eco_hold.rpt
set_case_analysis 0 [get_ports scan_en]
puts $report [format "worst setup slack at SS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
puts $report [format "worst hold slack at FF: %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
puts $report [format "worst hold slack at SS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]
close $report
