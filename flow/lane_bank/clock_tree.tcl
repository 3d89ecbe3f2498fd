# ============================================================================
# clock_tree.tcl  Register clock tree and the early macro branch
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source $::env(PNR_HOOKS)
source flow/common/spares.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on one tree with the flops. Their
# clock pins are taken off before the tree and hung on a branch of their
# own afterwards, about 60 ps ahead of the mean register arrival.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock_tree.tcl: [$inst getName]/$pin is not on a clock net"
        }
        set clock_net [$iterm getNet]
        $iterm disconnect
        lappend macro_pins $iterm
    }
}
puts "clock_tree.tcl: [llength $macro_pins] macro clock pins off [$clock_net getName]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
release_spare_flops
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$::hook_tree_options
puts "clock_tree.tcl: [hold_spare_flops] spare flops held"
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock_tree.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the flops, clock gates and macros left out
set macro_names [lmap iterm $macro_pins {string map {\\ ""} [[$iterm getInst] getName]}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
        lappend register_pins $pin
    }
}
set register_mean [mean [lmap pin $register_pins {arrival $pin}]]
set macro_lead    60.0
set target        [expr {$register_mean - $macro_lead}]
puts [format "clock_tree.tcl: %d registers, mean arrival %.1f ps, macro target %.1f ps" \
    [llength $register_pins] $register_mean $target]

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------
# The branch starts at the clock port, beside the tree's root, so it loads
# no net of the register tree. A root buffer by the clock pin drives one
# buffer above each slice cluster, and that drives the buffers of its eight
# macros. A macro clock pin is 25 fF. The clock pins of an upper macro lie
# just below the rows, so one buffer drives both, while those of a lower
# macro lie 17 um away and get a buffer each. The buffers stand above the
# middle of their macro, clear of the mouths of the pin channels, where the
# macro wires turn.
proc sta_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc new_buffer {master name input x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
    set net    [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {buffer} {
    [$buffer findITerm Y] getNet
}

# Clusters of macros by slice
set clusters {}
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
        dict lappend clusters $slice $inst
        set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
}

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [new_buffer BUFx16f_ASAP7_75t_L macro_clock_root $clock_net \
    [$clock_box xMin] [expr {[$clock_box yMax] + 1000}]]

set cluster_buffers {}
set macro_buffers   {}
dict for {slice macros} $clusters {
    set xs {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cluster [new_buffer BUFx16f_ASAP7_75t_L macro_clock_slice_$slice [output_net $root] $center_x $band_top]
    dict set cluster_buffers $slice $cluster
    foreach inst $macros {
        set name [string map {\\ {} [ _ ] {} . _} [$inst getName]]
        set box [$inst getBBox]
        set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] == $band_top} {
            set groups [list $name {rclk wclk}]
        } else {
            set groups [list ${name}_rclk rclk ${name}_wclk wclk]
        }
        foreach {label pins} $groups {
            set buffer [new_buffer BUFx12f_ASAP7_75t_L macro_clock_$label [output_net $cluster] $macro_x $band_top]
            foreach pin $pins {
                [$inst findITerm $pin] connect [output_net $buffer]
            }
            dict lappend macro_buffers $slice $buffer
        }
    }
}

# The buffers sit over the macro band, so they go to the nearest rows
detailed_placement

# Mean macro arrival of a cluster
proc cluster_arrival {slice} {
    mean [lmap inst [dict get $::clusters $slice] {arrival [sta_pin [$inst findITerm rclk]]}]
}

# Worst clock slew at the macros of a cluster
proc cluster_slew {slice} {
    set slew 0.0
    foreach inst [dict get $::clusters $slice] {
        set slew [expr {max($slew, [get_property [sta_pin [$inst findITerm rclk]] slew_max_rise])}]
    }
    return $slew
}

proc swap {buffers size} {
    foreach buffer $buffers {
        $buffer swapMaster [[ord::get_db] findMaster $size]
    }
}

# ----------------------------------------------------------------------------
# Branch sizes
# ----------------------------------------------------------------------------
# The root buffer is sized for the mean over all macros, then each cluster
# takes the sizes of its two stages that bring it nearest the target. The
# slew at the macro clock pins is held to 50 ps at SS, which keeps it under
# the sign-off limit of 60 ps at the typical corner.
set macro_slew_limit 50.0
set sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
           BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set choice ""
foreach size [lrange $sizes 0 3] {
    swap $root $size
    estimate_parasitics -placement
    set register_mean [mean [lmap pin $register_pins {arrival $pin}]]
    set target [expr {$register_mean - $macro_lead}]
    set miss [expr {abs([mean [lmap slice [dict keys $clusters] {cluster_arrival $slice}]] - $target)}]
    if {$choice eq "" || $miss < [lindex $choice 0]} {
        set choice [list $miss $size $target]
    }
}
lassign $choice miss size target
swap $root $size

dict for {slice cluster} $cluster_buffers {
    set choice ""
    foreach cluster_size $sizes {
        foreach macro_size [lrange $sizes 0 3] {
            swap $cluster $cluster_size
            swap [dict get $macro_buffers $slice] $macro_size
            estimate_parasitics -placement
            set at [cluster_arrival $slice]
            set miss [expr {abs($at - $target)}]
            if {[cluster_slew $slice] > $macro_slew_limit} {
                set miss [expr {$miss + 1000}]
            }
            if {$choice eq "" || $miss < [lindex $choice 0]} {
                set choice [list $miss $cluster_size $macro_size $at]
            }
        }
    }
    lassign $choice miss cluster_size macro_size at
    swap $cluster $cluster_size
    swap [dict get $macro_buffers $slice] $macro_size
    puts [format "clock_tree.tcl: slice %s, cluster %s, macros %s, arrival %.1f ps, slew %.1f ps" \
        $slice $cluster_size $macro_size $at [cluster_slew $slice]]
}
detailed_placement
estimate_parasitics -placement

# Repair keeps the branch as built
foreach buffer [concat $root [dict values $cluster_buffers] {*}[dict values $macro_buffers]] {
    $buffer setDoNotTouch 1
}

check_placement -verbose
estimate_parasitics -placement

# Report
set macro_arrivals [lmap iterm $macro_pins {arrival [sta_pin $iterm]}]
set macro_mean [mean $macro_arrivals]
set register_mean [mean [lmap pin $register_pins {arrival $pin}]]
puts [format "clock_tree.tcl: macro arrival mean %.1f ps (%.1f to %.1f), %.1f ps ahead of the registers" \
    $macro_mean [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
    [expr {$register_mean - $macro_mean}]]

write_db $::env(OUT_DB)
