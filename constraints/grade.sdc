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
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    error "grade.sdc: GRADE is not set (850 or 950)"
}

# Functional period of the core clock, ps
switch -- $grade {
    850     { set period 1176 }
    950     { set period 1052 }
    default { error "grade.sdc: unknown grade '$grade' (850 or 950)" }
}

# ----------------------------------------------------------------------------
# Lane bank port budgets
# ----------------------------------------------------------------------------
# Each budget is the delay outside the lane bank, in ps at SS from the mean
# register clock arrival, and follows the period by the rules of
# lane_bank_common.sdc: a share of the period is held back, pins that face
# a top port take the port delay and the top's edge buffer, and pins that
# meet a top register in the channel or the spine share the rest in
# proportion to the delay estimated on each side. The moves below shift a
# budget by what flat timing of both levels measured on one side (Tineola-
# VRF Implementation Plan, sections 4.7 and 12.4); a positive move gives the
# top more time.
set held_back [expr {round(0.1 * $period)}]

# One set of moves serves both grades: on the one layout each side of every
# pin then has at least as much room at 850 MHz as at 950 MHz (Tineola-VRF
# Implementation Plan, section 12.4).
set budget_move {
    opnd_ 0  wb_ 67  ld_ 47  st_ 0  scan_ 37
    sched_ 0  cfg_ 0  rst_n 0  perm_wr_ 0
    nfull 0  err_ 0  perm_out_ 0
}
