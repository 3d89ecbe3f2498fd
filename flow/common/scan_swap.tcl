# ============================================================================
# scan_swap.tcl  Plain flops to their scan twins
# ============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: port $::env(SCAN_ENABLE) has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A twin has two more pins than its flop, so the instance is made anew under
# the same name, at the same place, with the same nets. The scan input stays
# open until the chains are stitched after placement.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(SDF|ICG)} $name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        incr plain
        puts "scan_swap.tcl: [$inst getName] ($name) has no scan twin"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set status    [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped, $plain without a twin"
if {$plain} {
    error "scan_swap.tcl: $plain flops have no scan twin"
}

write_db $::env(OUT_DB)
