# =============================================================================
# cones.tcl  Changed register cones copied into the routed top
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/vrf/clock_balance.tcl
source flow/common/cut_resistance.tcl
source flow/common/hold_trim.tcl
source flow/common/trim_wires.tcl
source $::env(ECO_CONES)

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set report  [open $reports/eco_cones.rpt w]

proc is_sequential {master} {
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# Nets with a driver and no load
proc unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set ::eco_net_count 0
set ::eco_nets {}
proc eco_net {name boundary} {
    if {[dict exists $boundary $name]} {
        return [dict get $boundary $name]
    }
    if {![dict exists $::eco_nets $name]} {
        while {[[ord::get_db_block] findNet eco_net$::eco_net_count] ne "NULL"} {
            incr ::eco_net_count
        }
        dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] eco_net$::eco_net_count]
    }
    return [dict get $::eco_nets $name]
}

# Timing of the routed top, as the trim stage reads it
proc lane_budgets {} {
    set ::lane_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::lane_pins [$inst findITerm clk]
        }
    }
    set insertions {}
    foreach libraries [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
        lassign [lane_clock_pin [lane_view $libraries]] capacitance index values
        lappend insertions [list $index $values [lane_mean_offset [lane_view $libraries]]]
    }
    foreach {pattern budget} $::lane_output_holds {
        lane_output_budget $pattern $budget \
            [expr {$::lane_hold_uncertainty - max(0, $::top_side_hold_margin - $::trim_hold_margin)}] $insertions
    }
    foreach {pattern budget} $::lane_input_holds {
        lane_input_budget $pattern $budget $::lane_hold_uncertainty $insertions
    }
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

proc summary {channel label pins} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    set ends [get_pins $pins]
    set end_setup [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_max}]]
    unset_case_analysis [get_ports scan_en]
    puts $channel [format "%-8s worst setup SS %6.1f ps  hold FF %6.1f ps  hold SS %6.1f ps" $label $setup \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]
    puts $channel [format "%-8s changed registers: setup %6.1f ps  hold %6.1f ps" $label $end_setup \
        [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_min}]]]
    flush $channel
}

set ::release_cells {}
foreach inst [$block getInsts] {
    dict set ::release_cells [$inst getName] 1
}

# Cells that the release does not hold are the only ones that may move,
# change or be sized.
proc eco_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $::release_cells [$inst getName]] ? [continue] : $inst}}
}

# New cells join the placement region of the changed registers, without
# which the legalizer takes them out of it.
proc legalize {} {
    set group [[[ord::get_db_block] findInst [lindex $::eco_roots 0 0]] getGroup]
    if {$group ne "NULL"} {
        foreach inst [eco_cells] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }
    set standing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# Timing of the release
# -----------------------------------------------------------------------------
set roots [lmap root $eco_roots {string cat [lindex $root 0]/[lindex $root 1]}]
puts "cut resistances set: [set_cut_resistances]"
extract
lane_budgets
unset_case_analysis [get_ports scan_en]
summary $report "release" $roots

# -----------------------------------------------------------------------------
# Boundary of the cones
# -----------------------------------------------------------------------------
# Register and block pins keep their nets. An input port's signal is taken
# behind its port buffer and any buffers that drive only the next one.
set boundary {}
foreach leaf $eco_leaves {
    lassign $leaf name kind owner pin
    if {$kind eq "port"} {
        set port_net [[$block findBTerm $owner] getNet]
        set net $port_net
        while {1} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || ($net ne $port_net && [llength [$net getBTerms]])} {
                break
            }
            set next [lindex $loads 0]
            if {![regexp {^(BUF|HB)} [[[$next getInst] getMaster] getName]]} {
                break
            }
            set net [[[$next getInst] findITerm Y] getNet]
        }
        if {$net eq $port_net} {
            error "cones.tcl: input port $owner has no port buffer"
        }
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
            error "cones.tcl: no instance $owner in the routed top"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "cones.tcl: $owner/$pin drives no net in the routed top"
        }
    }
    dict set boundary $name $net
}

set before [pin_lists]
global_route -start_incremental

# Far boundary nets
# The new cells go beside the APB register block. A boundary net whose
# driver lies farther away gets a new buffer beside that driver, so that
# the long wire is a new net that repair can buffer, and the release's net
# only gains one short branch.
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [list $x $y]
        }
    }
    error "cones.tcl: net [$net getName] has no driver"
}
set xs {}
set ys {}
foreach root $eco_roots {
    lassign [[$block findInst [lindex $root 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set leaf_buffers {}
dict for {name net} $boundary {
    lassign [driver_place $net] x y
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_boundary[llength $leaf_buffers]]
    [$inst findITerm A] connect $net
    set far [odb::dbNet_create $block eco_boundary_net[llength $leaf_buffers]]
    [$inst findITerm Y] connect $far
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend leaf_buffers $inst
    dict set boundary $name $far
}

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------

set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "cones.tcl: no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell eco[string trim $name _]]
    if {$inst eq "NULL"} {
        error "cones.tcl: cell eco[string trim $name _] exists already"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net $boundary]
    }
    lappend added $inst
}

# Changed registers take the new next state
set released {}
foreach root $eco_roots {
    lassign $root register pin net
    set iterm [[$block findInst $register] findITerm $pin]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $net $boundary]
}
puts $report "registers: [llength $roots]"
puts $report "cells added from the patched netlist: [llength $added]"
puts $report "buffers on far boundary nets: [llength $leaf_buffers]"

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# Gates of the old cones that now drive nothing go, back to the registers
# and ports; gates still shared with other cones stay, and spares are never
# taken.
set removed {}
set queue $released
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_sequential [$driver getMaster]]} {
        if {$driver eq ""} {
            odb::dbNet_destroy $net
        }
        continue
    }
    if {[string match spare_* [$driver getName]]} {
        continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && ![unloaded $other]} {
            set dead 0
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    if {!$dead} {
        continue
    }
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
    lappend queue {*}$inputs
}
set channel [open $reports/eco_removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $channel [join $entry \t]
}
close $channel
puts $report "cells swept: [llength $removed]"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects, with the
# standing cells held, and is legalized into a free site beside them while
# every other cell is locked.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set box [[$inst getMaster] getWidth]
    list [expr {$x + $box / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

set fresh {}
foreach inst $added {
    dict set fresh [$inst getName] 1
}
set places {}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $fresh $name]} {
                    if {[dict exists $places $name]} {
                        lassign [dict get $places $name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } elseif {[regexp {^eco_boundary} $name]} {
                    lassign $centre x y
                    lappend xs $x
                    lappend ys $y
                } elseif {[llength [$net getITerms]] < 12} {
                    lassign [pin_place $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} {
        error "cones.tcl: no place found for [$inst getName]"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

legalize

set moved 0
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $places [$inst getName]] x0 y0
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
puts $report [format "largest move in legalization: %.1f um" [expr {$moved / 1000.0}]]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only nets whose pins, cells or places changed lose their wires.
proc route_changes {before report} {
    set touched [unroute_changes $before]
    route_to_close $::env(REPORTS_DIR)/eco_drc.rpt
    puts $report "nets routed: [llength $touched]"
    return $touched
}
set routed [route_changes $before $report]
write_db $::env(OUT_DB)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
extract
lane_budgets
unset_case_analysis [get_ports scan_en]
summary $report "routed" $roots
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/eco_hold_worst.rpt

# Setup on the new cells alone
# The copied gates come unsized for their wires. Every cell and net of the
# release is held, so that repair sizes and buffers only the new ones.
if {[tcl::mathfunc::min {*}[lmap pin $roots {get_property [get_pins $pin] slack_max}]] < $setup_margin} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $::release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![regexp {^eco_net} [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set before [pin_lists]
    global_route -start_incremental
    set_case_analysis 0 [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    unset_case_analysis [get_ports scan_en]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    legalize
    lappend routed {*}[route_changes $before $report]
    write_db $::env(OUT_DB)
    extract
    summary $report "repaired" $roots
}

# Hold
# Endpoints that the new routes left below the trim stage's floor are
# mended as there, the changed registers and any other.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $trim_hold_floor + $trim_port_extra} {
    set before [pin_lists]
    global_route -start_incremental
    puts $report "hold buffers added: [mend_hold_endpoints $trim_hold_floor $trim_port_extra]"
    legalize
    lappend routed {*}[route_changes $before $report]
    write_db $::env(OUT_DB)
    extract
    summary $report "mended" $roots
}

# Lists for the record
set channel [open $reports/eco_routed.txt w]
puts $channel [join [lsort -unique $routed] \n]
close $channel
set channel [open $reports/eco_added.txt w]
foreach inst [eco_cells] {
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName]] \t]
}
close $channel
puts $report "cells added in all: [llength [eco_cells]]"
report_checks -path_delay max -through [get_pins $roots] -format full_clock_expanded -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -through [get_pins $roots] -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
close $report
