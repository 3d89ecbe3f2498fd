# ============================================================================
# lane_bank_func_top_short.sdc  Lane bank budgets that short the top's side
# ============================================================================

# The budgets of the lane bank's constraints in func mode, but with 400 ps
# outside the lane bank for wb_ setup and 250 ps for cfg_ hold. The top's
# side of those groups then has less than it measures, and flat timing must
# fail on it although every whole path still meets.

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# Scan off
# Functional mode holds the scan shift enable low, so the flops take their
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

set scan_delay 680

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Execution interface
set_input_delay  {*}$outside -max 400 [get_ports {wb_fma0_* wb_fma1_*}]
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
set_input_delay  {*}$outside -min 250 [get_ports {cfg_*}]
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

# Port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
