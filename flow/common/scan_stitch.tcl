# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Chain ports
proc port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    return $bterm
}
set chains 0
while {[[ord::get_db_block] findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set max_length $::env(SCAN_MAX_LENGTH)
set length     [expr {int(ceil([llength $flops] / double($chains)))}]
if {!$chains || $length > $max_length} {
    error "scan_stitch.tcl: [llength $flops] flops do not fit $chains chains of $max_length"
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Flops are cut into equal chains by x, west to east, to match the scan
# ports along the north edge. Each chain runs down the west half of its
# strip and back up the east half, so it starts and ends at the north edge.
set by_x [lsort -integer -index 1 $flops]
set report [open $::env(OUT_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half    [expr {[llength $members] / 2}]
    set down    [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up      [lsort -integer -increasing -index 2 [lrange $members $half end]]
    set order   [concat $down $up]

    # Scan input
    set scan_in [port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # Links
    foreach item $order {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Scan output, in place of the constant that the RTL drives until now
    set scan_out [port "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    puts $report [format "chain %d  %4d flops  %s to %s" $chain [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

write_db $::env(OUT_DB)
