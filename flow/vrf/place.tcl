# =============================================================================
# place.tcl  Placement of the top's own cells
# =============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan_en is free during placement, so that its net is buffered like any
# other. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------
set density 0.6
global_placement -density $density -skip_nesterov_place
source flow/vrf/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Each port gets one buffer, held in the strip of its edge: the west strip,
# the north and south edge strips, and the fill stage regions where the fill
# bus crosses the spine.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs that reach a register's asynchronous
# clear, such as presetn, so each input but the clocks that still meets a
# gate directly gets its buffer here. The nets between ports and their
# buffers are then held, or timing repair hangs loads on the port again.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] && !([llength $loads] == 1
            && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
    }
    $net setDoNotTouch 1
}

set lane {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane [$inst getName] [$inst getBBox]
    }
}
set west_edge  [[dict get $lane u_lane0] xMin]
set spine_from [[dict get $lane u_lane0] xMax]
set spine_to   [[dict get $lane u_lane1] xMin]
set north_edge [[dict get $lane u_lane0] yMax]
set south_edge [[dict get $lane u_lane2] yMin]

foreach {name boxes} [list \
        port_north [list [list $west_edge $north_edge $spine_from [$die yMax]] \
                         [list $spine_to $north_edge [$die xMax] [$die yMax]]] \
        port_south [list [list $west_edge 0 $spine_from $south_edge] \
                         [list $spine_to 0 [$die xMax] $south_edge]]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
}

set counts {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pin [lindex [$bterm getBPins] 0]
    if {$net eq "NULL" || $pin eq ""} {
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] == 0} {
        set group west
    } elseif {$x > $spine_from && $x < $spine_to} {
        set group [expr {[$box yMin] == 0 ? "fill_south" : "fill_north"}]
    } else {
        set group [expr {[$box yMin] == 0 ? "port_south" : "port_north"}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
            [$block findGroup $group] addInst $inst
            dict incr counts $group
        }
    }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -density $density -timing_driven

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# A group in a unit region is full and its flops join the region. The west
# region holds the APB block, so one flop of each group there is on pclk.
source flow/common/spares.tcl

proc unit_region {x y} {
    foreach name {west centre fill_south fill_north} {
        foreach box [[[ord::get_db_block] findRegion $name] getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $name
            }
        }
    }
    return ""
}

proc spare_clocks {x y} {
    set clk  [[[ord::get_db_block] findBTerm clk] getNet]
    set pclk [[[ord::get_db_block] findBTerm pclk] getNet]
    switch -- [unit_region $x $y] {
        ""      { return {} }
        west    { return [list $clk $pclk] }
        default { return [list $clk $clk] }
    }
}

proc spare_region_group {x y} {
    set name [unit_region $x $y]
    expr {$name eq "" ? "NULL" : [[ord::get_db_block] findGroup $name]}
}

place_spares spare_clocks spare_region_group

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------
# Legalizing moves the long port and chain wires a little, so a second
# round of repair follows it.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
}
check_placement -verbose

set report [open $::env(REPORTS_DIR)/port_buffers.rpt w]
dict for {group count} $counts {
    puts $report [format "%-12s %6d" $group $count]
}
close $report

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
