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

# The register file macros have a typical view only, so they get twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port loads
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are in ps at SS, count from the mean register clock arrival and
# hold in all four placements of the lane bank. Inputs from top registers
# hold at least the delay given as -min, and every other pin 0 ps unless a
# -min is given. The estimates below set the first budgets. Where flat
# timing of both levels found the top's side of a group with less room than
# 20 ps in setup or 10 ps in hold (one delay stage of the top's clock
# balance at SS and at FF, rounded up), the budget was moved by what the top
# needs (scripts/budget_split.py): wb_, ld_ and scan_ setup, and wb_, ld_,
# scan_in, cfg_, rst_n, perm_wr_ and opnd_ hold.
#
# Pins that face a top port take the port delay, 55 ps for the top's edge
# buffer and 4 um of wire, and 10% of the period (118 ps) held back. The
# scan ports face top ports at 40% of the period, which gives
# 0.5 x period + 55 in either mode.
#
#   group      port   buffer  held back  delay  moved
#   opnd_      470    55      118        643    643 out, -min -5
#   wb_        470    55      118        643    710 in, -min -10
#   ld_        590    55      118        763    810 in, -min -10
#   st_        590    55      118        763    763 out
#   scan_      470    55      118        643    680 in and out (5055 in shift), -min -10 in
#
# Pins that meet a top register in the channel or the spine share the
# period less 10% (1176 - 118 = 1058) in proportion to the delay estimated
# on each side. The lane bank's share L sets the delay outside, 1176 - L.
#
#   group      top (ps)                          lane (ps)                     L    delay
#   sched_     60 clk-q, 180 channel, 30 fanout  150 queue entry select        378  798 in, -min 40
#   cfg_       270 as the broadcast              600 arbitration, read address 730  446 in, -min 25
#   rst_n      270 as the broadcast              250 reset fan-out             509  667 in, -min 75
#   perm_wr_   60 clk-q, 60 spine wire           50 port register              311  865 in, -min -10
#   nfull      60 centre OR, 180 channel, 50     90 clk-q, wire to pin         251  925 out
#   err_ inj_  300 sum, first error, set-up      90 clk-q, wire to pin         244  932 out
#   perm_out_  80 spine wire, set-up             90 clk-q, wire to pin         560  616 out
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Execution interface
set_input_delay  {*}$outside -max 710 [get_ports {wb_fma0_* wb_fma1_*}]
set_input_delay  {*}$outside -min -10 [get_ports {wb_fma0_* wb_fma1_*}]
set_input_delay  {*}$outside -max 810 [get_ports {ld_*}]
set_input_delay  {*}$outside -min -10 [get_ports {ld_*}]
set_output_delay {*}$outside -max 643 [get_ports {opnd_*}]
set_output_delay {*}$outside -min -5  [get_ports {opnd_*}]
set_output_delay {*}$outside -max 763 [get_ports {st_*}]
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
set_input_delay  {*}$outside -max 798 [get_ports {sched_*}]
set_input_delay  {*}$outside -min 40  [get_ports {sched_*}]
set_input_delay  {*}$outside -max 446 [get_ports {cfg_*}]
set_input_delay  {*}$outside -min 25  [get_ports {cfg_*}]
set_input_delay  {*}$outside -max 667 [get_ports {rst_n}]
set_input_delay  {*}$outside -min 75  [get_ports {rst_n}]

# Stall and error reports
set_output_delay {*}$outside -max 925 [get_ports {nfull*}]
set_output_delay {*}$outside -min 0   [get_ports {nfull*}]
set_output_delay {*}$outside -max 932 [get_ports {err_* inj_*}]
set_output_delay {*}$outside -min 0   [get_ports {err_* inj_*}]

# Permute
set_output_delay {*}$outside -max 616 [get_ports {perm_out_*}]
set_output_delay {*}$outside -min 0   [get_ports {perm_out_*}]
set_input_delay  {*}$outside -max 865 [get_ports {perm_wr_*}]
set_input_delay  {*}$outside -min -10 [get_ports {perm_wr_*}]
