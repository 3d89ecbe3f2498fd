# ============================================================================
# macros.tcl  Register file macros by column slice, taps and keep-outs
# ============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by sub-bank and slice
# ----------------------------------------------------------------------------
# Slice s of sub-bank b holds entry bits [44s+43:44s]. The three slices are
# column clusters, so each crossbar slice gathers its eight inputs locally.
set macros {}
set count  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_slice\\?\[(\d+)\\?\]} $name -> bank slice]} {
        error "macros.tcl: no sub-bank and slice in $name"
    }
    dict set macros $slice $bank $name
    incr count
}

set slices   [dict size $macros]
set banks    [dict size [dict get $macros 0]]
set master   [[$block findInst [dict get $macros 0 0]] getMaster]
set macro_w  [expr {[$master getWidth] / double($dbu)}]
set macro_h  [expr {[$master getHeight] / double($dbu)}]
if {$slices != 3 || $banks * $slices != $count} {
    error "macros.tcl: expected three slices of equal size, found $count macros in $slices slices"
}

# ----------------------------------------------------------------------------
# Cluster geometry
# ----------------------------------------------------------------------------
# A pair faces its pins across a shared vertical channel: the even sub-bank
# is mirrored (MY, pins on its right edge), the odd one is drawn as is.
# Two pairs side by side make a row of the cluster, back to back, and the
# rows stack upward from the core's south edge. Sizes are in sites and rows
# so that every macro edge lies on the placement grid.
set site_w        0.054
set row_h         0.270
set macro_sites   [expr {int(ceil($macro_w / $site_w))}]
set macro_rows    [expr {int(ceil($macro_h / $row_h))}]
set channel_sites 190
set gap_sites     20
set pairs_per_row 2
set pair_sites    [expr {2 * $macro_sites + $channel_sites}]
set cluster_sites [expr {$pairs_per_row * $pair_sites}]
set channel       [expr {$channel_sites * $site_w}]

# The macro pins are M4 shapes on a 0.048 um pitch of their own, so each
# row of macros is raised to the next origin that puts them on the M4
# tracks, or the router finds no access to them.
set tracks      [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
set track_y0    [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {[lindex $tracks 2] / double($dbu)}]
set pin_box     [lindex [[lindex [[$master findMTerm {raddr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_y       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_shift   [expr {fmod(fmod($track_y0 - $pin_y, $track_pitch) + $track_pitch, $track_pitch)}]
proc on_track {y} {
    set steps [expr {ceil(($y - $::pin_shift) / $::track_pitch - 1e-6)}]
    expr {round(($::pin_shift + $steps * $::track_pitch) * 1000) / 1000.0}
}

set channels {}
dict for {slice members} $macros {
    set cluster_x [expr {$slice * ($cluster_sites + $gap_sites)}]
    dict for {bank name} $members {
        set pair   [expr {$bank / 2}]
        set column [expr {$pair % $pairs_per_row}]
        set row    [expr {$pairs_per_row - 1 - $pair / $pairs_per_row}]
        set pair_x [expr {$cluster_x + $column * $pair_sites}]
        if {$bank % 2 == 0} {
            set x $pair_x
            set orientation MY
        } else {
            set x [expr {$pair_x + $macro_sites + $channel_sites}]
            set orientation R0
        }
        set location [list [expr {$core_x + $x * $site_w}] [on_track [expr {$core_y + $row * $macro_rows * $row_h}]]]
        place_macro -macro_name $name -orientation $orientation -location $location -exact
        [$block findInst $name] setPlacementStatus FIRM
        if {$bank % 2 == 0 && $row == 0} {
            lappend channels [expr {$core_x + ($pair_x + $macro_sites) * $site_w}]
        }
    }
}

# ----------------------------------------------------------------------------
# Tie cells per macro
# ----------------------------------------------------------------------------
# Synthesis drives the write masks and spare data bits of all macros from one
# tie cell each way, a net of over a thousand pins across the macro band.
# Each macro gets its own pair instead, so those pins are wired inside its
# pin channel. The pairs are kept from repair, which would otherwise give
# every pin a tie cell of its own above the macro band and a wire down the
# channel.
set ties 0
set kept {}
foreach name [concat {*}[lmap {slice members} $macros {dict values $members}]] {
    set inst [$block findInst $name]
    set local {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} {
            continue
        }
        if {![dict exists $local $level]} {
            set master [[$driver getInst] getMaster]
            set tie [odb::dbInst_create $block $master "tie_[string tolower $level]_$ties"]
            set tie_net [odb::dbNet_create $block "tie_[string tolower $level]_net_$ties"]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            lappend kept $tie $tie_net
            dict set local $level $tie_net
            incr ties
        }
        $iterm disconnect
        $iterm connect [dict get $local $level]
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "macros.tcl: $ties tie cells beside the macros"

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
# The halo across is wider than half a channel, so no row is left in the pin
# channels or between clusters; they carry wires only. Above the macro band
# a blockage keeps the mouth of each channel free for its wires, with 2 um
# on either side where the wires turn along the top of the band. It is a
# hard one, since timing repair and legalization filled a soft one with
# buffers and tie cells.
set band_top [expr {$core_y + 2 * $macro_rows * $row_h}]
set mouth    3.0
set shoulder 2.0
foreach x $channels {
    create_blockage -region [list [expr {$x - $shoulder}] $band_top \
        [expr {$x + $channel + $shoulder}] [expr {$band_top + $mouth}]]
}

# Rows under the blockages are cut, so that no tap lands in them
set pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box yMin] >= [$area yMin] && [$box yMin] < [$area yMax]
            && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
            lappend cuts [list [$area xMin] [$area xMax]]
        }
    }
    if {![llength $cuts]} {
        continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spans   {}
    set start   [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lappend spans $start [lindex $cut 0]
        set start [lindex $cut 1]
    }
    lappend spans $start [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach {x0 x1} $spans {
        set first [expr {int(ceil(($x0 - [$box xMin]) / double($width)))}]
        set count [expr {int(floor(($x1 - [$box xMin]) / double($width))) - $first}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_$pieces $site [expr {[$box xMin] + $first * $width}] $y \
                $orient HORIZONTAL $count $width
            incr pieces
        }
    }
}

set halo_x [expr {$channel / 2 + 0.27}]
set halo_y 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUT_DB)
