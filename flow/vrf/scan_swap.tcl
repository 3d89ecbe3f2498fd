# =============================================================================
# scan_swap.tcl  Top flops to scan flops, synchronizers apart
# =============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en has no net"
}

# Synchronizer stages keep their plain flops, so that no chain gives a first
# stage a second load. This also takes in the reset synchronizers, whose
# asynchronous clear no scan flop of the kit has.
set synchronizer {*_sync.*}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan flop has two pins more, so each flop is made anew under its own
# name with its nets, and SE joins scan_en. SI stays open until the chains
# are stitched after the first placement.
set swapped 0
set kept    0
set stray   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set cell [$master getName]
    set name [$inst getName]
    if {[regexp {^(SDFH|ICG)} $cell]} {
        continue
    }
    if {[string match $synchronizer $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
        lappend stray "$name ($cell)"
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report [format "%-28s %6d" "swapped to scan flops" $swapped]
puts $report [format "%-28s %6d" "synchronizer stages kept" $kept]
puts $report [format "%-28s %6d" "without a scan flop" [llength $stray]]
foreach item $stray {
    puts $report "  $item"
}
close $report

if {[llength $stray]} {
    error "scan_swap.tcl: [llength $stray] flops have no scan flop, such as [lindex $stray 0]"
}

write_db $::env(OUT_DB)
