# =============================================================================
# scan_stitch.tcl  Top scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Chain ports: the pclk registers on chain 36, the clk registers shared out
# over chains 32 to 35. The lane bank chains 0 to 31 pass straight through.
set pclk_chain   36
set clk_chains   {32 33 34 35}
set chain_limit  600
set column_width 10.0

# The clock port behind a register's clock pin, through clock gates and
# buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Registers by domain
# -----------------------------------------------------------------------------
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$port', not clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# Serpentine order: columns west to east, up one column and down the next
proc serpentine {items} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set column [expr {int($x / ($::column_width * $::dbu))}]
        set along  [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set chains {}
dict set chains $pclk_chain [list pclk [serpentine [dict get $domains pclk]]]
set ordered [serpentine [dict get $domains clk]]
set count   [llength $clk_chains]
set size    [expr {([llength $ordered] + $count - 1) / $count}]
foreach chain $clk_chains {
    dict set chains $chain [list clk [lrange $ordered 0 $size-1]]
    set ordered [lrange $ordered $size end]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# scan_out 32 to 36 come tied low from synthesis through a buffer: the tie and
# the buffer go, and the port takes the last register's output.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s  %s" chain clock flops "first, last"]
dict for {chain item} $chains {
    lassign $item clock flops
    if {![llength $flops] || [llength $flops] > $chain_limit} {
        error "scan_stitch.tcl: chain $chain has [llength $flops] flops, limit $chain_limit"
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$driver getName], not a tie"
            }
            odb::dbInst_destroy $driver
        }
        $out disconnect
        odb::dbNet_destroy $old
    }
    $out connect $previous

    puts $report [format "%-6s %-6s %6d  %s, %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Ties left without a load
set unused {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal]} {
            continue
        }
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            lappend unused $inst $net
        }
    }
}
foreach {inst net} $unused {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
