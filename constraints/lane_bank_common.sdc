# ============================================================================
# lane_bank_common.sdc  Lane bank margins, loads and port budgets
# ============================================================================

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so their delays and
# checks take the corner's factors from grade.sdc.
set_timing_derate -early [dict get $macro_derate delay_early] -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  [dict get $macro_derate delay_late]  -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early [dict get $macro_derate check_early] -cell_check [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  [dict get $macro_derate check_late]  -cell_check [get_lib_cells */fakeregfile_32x46]

# Port loads
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are in ps at SS, count from the mean register clock arrival and
# hold in all four placements of the lane bank. Inputs from top registers
# hold at least the delay given as -min, and every other pin 0 ps unless a
# -min is given. Each budget follows the grade's period and is set in
# grade.sdc, which the mode file reads first: a tenth of the period is
# held back, and the rest is shared as below. Where flat timing of both
# levels found one side of a group with too little room, a move shifts the
# budget by what that side needs (scripts/budget_split.py).
#
# Pins that face a top port take the port delay, 55 ps for the top's edge
# buffer and 4 um of wire, and the share held back. The scan ports face top
# ports at 40% of the period, which gives 0.5 x period + 55 in either mode.
#
#   group      port   buffer  delay
#   opnd_      470    55      470 + 55 + held back + move, -min -5
#   wb_        470    55      470 + 55 + held back + move, -min -10
#   ld_        590    55      590 + 55 + held back + move, -min -10
#   st_        590    55      590 + 55 + held back + move
#   scan_      0.4 P  55      0.5 x period + 55 + move (5055 in shift), -min -10 in
#
# Pins that meet a top register in the channel or the spine share the
# period less the share held back in proportion to the delay estimated on
# each side. The lane bank's share L sets the delay outside, period - L.
#
#   group      top (ps)                          lane (ps)                     delay
#   sched_     60 clk-q, 180 channel, 30 fanout  150 queue entry select        in, -min 40
#   cfg_       270 as the broadcast              600 arbitration, read address in, -min 25
#   rst_n      270 as the broadcast              250 reset fan-out             in, -min 75
#   perm_wr_   60 clk-q, 60 spine wire           50 port register              in, -min -10
#   nfull      60 centre OR, 180 channel, 50     90 clk-q, wire to pin         out
#   err_ inj_  300 sum, first error, set-up      90 clk-q, wire to pin         out
#   perm_out_  80 spine wire, set-up             90 clk-q, wire to pin         out
#
# Release 1.6 had, at 850 MHz, opnd_ 643, wb_ 710, ld_ 810, st_ 763,
# scan_ 680, sched_ 798, cfg_ 446, rst_n 667, perm_wr_ 865, nfull 925, err_
# and inj_ 932 and perm_out_ 616.
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Execution interface
set_input_delay  {*}$outside -max [dict get $grade_budget wb_] [get_ports {wb_fma0_* wb_fma1_*}]
set_input_delay  {*}$outside -min -10 [get_ports {wb_fma0_* wb_fma1_*}]
set_input_delay  {*}$outside -max [dict get $grade_budget ld_] [get_ports {ld_*}]
set_input_delay  {*}$outside -min -10 [get_ports {ld_*}]
set_output_delay {*}$outside -max [dict get $grade_budget opnd_] [get_ports {opnd_*}]
set_output_delay {*}$outside -min -5  [get_ports {opnd_*}]
set_output_delay {*}$outside -max [dict get $grade_budget st_] [get_ports {st_*}]
set_output_delay {*}$outside -min 0   [get_ports {st_*}]

# Scan ports
# scan_en is held by case analysis in both modes and takes the chain ports'
# budget only so that no input is left without a delay. Each mode sets
# scan_delay before this file is read.
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min -10          [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out*}]

# Scheduler broadcast, configuration and reset
set_input_delay  {*}$outside -max [dict get $grade_budget sched_] [get_ports {sched_*}]
set_input_delay  {*}$outside -min 40  [get_ports {sched_*}]
set_input_delay  {*}$outside -max [dict get $grade_budget cfg_] [get_ports {cfg_*}]
set_input_delay  {*}$outside -min 25  [get_ports {cfg_*}]
set_input_delay  {*}$outside -max [dict get $grade_budget rst_n] [get_ports {rst_n}]
set_input_delay  {*}$outside -min 75  [get_ports {rst_n}]

# Stall and error reports
set_output_delay {*}$outside -max [dict get $grade_budget nfull] [get_ports {nfull*}]
set_output_delay {*}$outside -min 0   [get_ports {nfull*}]
set_output_delay {*}$outside -max [dict get $grade_budget err_] [get_ports {err_* inj_*}]
set_output_delay {*}$outside -min 0   [get_ports {err_* inj_*}]

# Permute
set_output_delay {*}$outside -max [dict get $grade_budget perm_out_] [get_ports {perm_out_*}]
set_output_delay {*}$outside -min 0   [get_ports {perm_out_*}]
set_input_delay  {*}$outside -max [dict get $grade_budget perm_wr_] [get_ports {perm_wr_*}]
set_input_delay  {*}$outside -min -10 [get_ports {perm_wr_*}]
