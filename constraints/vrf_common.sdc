# =============================================================================
# vrf_common.sdc  Top level, constraints shared by both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clock margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only. They are seen here only
# when the lane banks are timed flat, and then take the corner's factors
# from grade.sdc.
set typical_only [get_lib_cells -quiet {*/fakeregfile_32x46 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -early [dict get $macro_derate delay_early] -cell_delay $typical_only
    set_timing_derate -late  [dict get $macro_derate delay_late]  -cell_delay $typical_only
    set_timing_derate -early [dict get $macro_derate check_early] -cell_check $typical_only
    set_timing_derate -late  [dict get $macro_derate check_late]  -cell_check $typical_only
}

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# scheduler
set sched_in  [get_ports {sched_rd_valid* sched_rd_reg* sched_shuf_*}]
set sched_out [get_ports sched_rd_stall*]
set_input_delay  {*}$core -max 530 $sched_in
set_input_delay  {*}$core -min 0   $sched_in
set_output_delay {*}$core -max 530 $sched_out
set_output_delay {*}$core -min 0   $sched_out

# operands and store data
set operand [get_ports {opnd_valid* opnd_data*}]
set store   [get_ports {st_valid* st_data*}]
set_output_delay {*}$core -max 470 $operand
set_output_delay {*}$core -min 0   $operand
set_output_delay {*}$core -max 590 $store
set_output_delay {*}$core -min 0   $store

# writebacks and load
set writeback [get_ports {wb_fma0_* wb_fma1_*}]
set load      [get_ports ld_*]
set_input_delay  {*}$core -max 470 $writeback
set_input_delay  {*}$core -min 0   $writeback
set_input_delay  {*}$core -max 590 $load
set_input_delay  {*}$core -min 0   $load

# fill bus
set_input_delay  {*}$core -max 590 [get_ports fill_in*]
set_input_delay  {*}$core -min 0   [get_ports fill_in*]
set_output_delay {*}$core -max 590 [get_ports fill_out*]
set_output_delay {*}$core -min 0   [get_ports fill_out*]

# APB, 40% of its period
set apb_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]
set apb_in     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out    [get_ports {apb_prdata* apb_pready apb_pslverr apb_err_irq}]
set_input_delay  {*}$apb -max $apb_budget $apb_in
set_input_delay  {*}$apb -min 0           $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0           $apb_out

# Scan chains take 40% of their clock's period, as APB does. Chain 36 holds
# the pclk registers; the other 36 chains are on clk.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend scan_in  "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max $scan_budget [get_ports $scan_in]
set_input_delay  {*}$core -min 0            [get_ports $scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $scan_out]
set_output_delay {*}$core -min 0            [get_ports $scan_out]
set_input_delay  {*}$apb  -max $apb_budget  [get_ports {scan_in[36]}]
set_input_delay  {*}$apb  -min 0            [get_ports {scan_in[36]}]
set_output_delay {*}$apb  -max $apb_budget  [get_ports {scan_out[36]}]
set_output_delay {*}$apb  -min 0            [get_ports {scan_out[36]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# One functional core period of the grade bounds every bounded path below,
# in both modes.
set bound $grade_period

# rst_n and presetn assert asynchronously and are released through their
# synchronizers (bypassed in scan mode), so they carry no input delay. The
# bound keeps their wires short. The timer stops at the synchronizers'
# clear pins, so the paths on through the clears to the registers are timed
# by the project's reset check (tests/checks/reset_paths.tcl).
set_max_delay $bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is synchronized, so hold and removal checks do not apply.
set_false_path -hold -from [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# Configuration crosses from pclk to clk by a four-phase handshake whose data
# is held until the acknowledge falls, and only the request passes a
# synchronizer. The bound keeps the held data well ahead of the request.
set_max_delay $bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks, since the data is held.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Error records cross from clk to pclk by the same handshake, in reverse.
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks, since the data is held.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
