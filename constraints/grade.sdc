# ============================================================================
# grade.sdc  Settings of the speed grades
# ============================================================================
# One layout serves two speed grades, 850 MHz and 950 MHz (Tineola-VRF
# Implementation Plan, section 12). Every mode file of both levels reads
# this file first, and the grade comes from the variable GRADE: the sign-off
# configurations set it in each mode, and the layout flow and the project
# checks set it in the environment. A grade sets the functional period and
# the lane bank's port budgets derived from it; the neighbours' port delays,
# the APB clock and scan shift at 100 MHz are the same at both grades.

if {[info exists ::GRADE]} {
    set grade_name $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade_name $::env(GRADE)
} else {
    error "grade.sdc: GRADE is not set (850 or 950)"
}

# Functional period of the core clock, ps
switch -- $grade_name {
    850     { set grade_period 1176 }
    950     { set grade_period 1052 }
    default { error "grade.sdc: unknown grade '$grade_name' (850 or 950)" }
}

# ----------------------------------------------------------------------------
# Lane bank port budgets
# ----------------------------------------------------------------------------
# Each budget is the delay outside the lane bank, in ps at SS from the mean
# register clock arrival. A tenth of the period is held back. Pins that face
# a top port take the port delay and 55 ps for the top's edge buffer and
# 4 um of wire; pins that meet a top register share the rest of the period
# in proportion to the delay estimated on each side (lane_bank_common.sdc).
# A move shifts a budget by what flat timing of both levels measured on one
# side (Tineola-VRF Implementation Plan, sections 4.7 and 12.4); a positive
# move gives the top more time. One set of moves serves both grades, so on
# the one layout each side of every pin has at least as much room at
# 850 MHz as at 950 MHz. The budgets are worked out in a procedure of their
# own, so that only grade_name, grade_period, grade_budget and the macro
# derates below are left behind.
set grade_budget [apply {{period} {
    set move {
        opnd_ 0  wb_ 67  ld_ -25  st_ 0  scan_ 37
        sched_ -30  cfg_ 0  rst_n -30  perm_wr_ -40
        nfull 0  err_ -40  perm_out_ 0
    }
    set held_back [expr {round(0.1 * $period)}]
    set shared [expr {$period - $held_back}]
    set budget {}
    foreach {group port} {opnd_ 470 wb_ 470 ld_ 590 st_ 590} {
        dict set budget $group [expr {round($port + 55 + $held_back + [dict get $move $group])}]
    }
    foreach {group top lane} {sched_ 270 150  cfg_ 270 600  rst_n 270 250  perm_wr_ 120 50
                              nfull 290 90  err_ 300 90  perm_out_ 80 90} {
        set lane_share [expr {round($shared * $lane / double($top + $lane))}]
        dict set budget $group [expr {$period - $lane_share + [dict get $move $group]}]
    }
    dict set budget scan_ [expr {round(0.5 * $period + 55 + [dict get $move scan_])}]
    return $budget
}} $grade_period]

# ----------------------------------------------------------------------------
# Register file macro derates
# ----------------------------------------------------------------------------
# The register file macros have a typical view only, which every corner
# reads. Their delays and timing checks are scaled by the spread of the
# kit's standard cells between corners (SS/TT 1.19 to 1.52, FF/TT 0.70 to
# 0.83, from the delay tables of BUFx2 and DFFHQNx1), with the 5% OCV on
# top, or by the 10% of a typical-only view where that is wider. A check
# factor scales the macro's setup check late and its hold check early.
# Sign-off names the corner in SIGNOFF_CORNER and the timing views and flat
# timing in CORNER. The layout flow times both corners in one session, so
# without a corner the late factors are the slow corner's and the early
# ones the fast corner's.
#
#                       delay          check
#                     early  late   early  late
set macro_derates {
    SS     {delay_early 0.90  delay_late 1.60  check_early 1.60  check_late 1.60}
    TT     {delay_early 0.90  delay_late 1.10  check_early 1.10  check_late 1.10}
    FF     {delay_early 0.665 delay_late 1.10  check_early 1.10  check_late 1.10}
    layout {delay_early 0.665 delay_late 1.60  check_early 1.10  check_late 1.60}
}

if {[info exists ::SIGNOFF_CORNER]} {
    set macro_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set macro_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)]} {
    set macro_corner $::env(CORNER)
} else {
    set macro_corner layout
}
if {![dict exists $macro_derates $macro_corner]} {
    error "grade.sdc: no macro derates for corner '$macro_corner' (SS, TT or FF)"
}
set macro_derate [dict get $macro_derates $macro_corner]
unset macro_corner
