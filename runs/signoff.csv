name,figure,value
lane_bank,bench_permutes_per_cycle,1
lane_bank,bench_reads_per_cycle,8
lane_bank,bench_window_end_ns,2009.8
lane_bank,bench_window_start_ns,245.8
lane_bank,bench_writes_per_cycle,4
lane_bank,cell_area_um2,3506.4
lane_bank,core_area_um2,11496.1
lane_bank,die_area_um2,11746.5
lane_bank,excepted_endpoints,0
lane_bank,exceptions,2
lane_bank,hold_slack_ns,0.006644
lane_bank,period_ns,1.176
lane_bank,power_mw,134.71
lane_bank,setup_slack_ns,0.058649
lane_bank,synth_cells,16934
lane_bank,timed_endpoints,19970
lane_bank,wire_length_um,317557
lane_bank_950,bench_permutes_per_cycle,1
lane_bank_950,bench_reads_per_cycle,8
lane_bank_950,bench_window_end_ns,1805.2
lane_bank_950,bench_window_start_ns,227.2
lane_bank_950,bench_writes_per_cycle,4
lane_bank_950,cell_area_um2,3506.4
lane_bank_950,core_area_um2,11496.1
lane_bank_950,die_area_um2,11746.5
lane_bank_950,excepted_endpoints,0
lane_bank_950,exceptions,2
lane_bank_950,hold_slack_ns,0.006644
lane_bank_950,period_ns,1.052
lane_bank_950,power_mw,150.206
lane_bank_950,setup_slack_ns,0.025952
lane_bank_950,synth_cells,16934
lane_bank_950,timed_endpoints,19970
lane_bank_950,wire_length_um,317557
vrf,bench_permutes_per_cycle,1
vrf,bench_reads_per_cycle,8
vrf,bench_window_end_ns,2009.8
vrf,bench_window_start_ns,245.8
vrf,bench_writes_per_cycle,4
vrf,cell_area_um2,2659.68
vrf,core_area_um2,58684.5
vrf,die_area_um2,58868.8
vrf,excepted_endpoints,756
vrf,exceptions,10
vrf,hold_slack_ns,0.00955
vrf,max_delays_ns,1.176
vrf,period_ns,1.176
vrf,power_mw,257.835
vrf,setup_slack_ns,0.194124
vrf,synth_cells,9054
vrf,timed_endpoints,22934
vrf,wire_length_um,264931
vrf_950,bench_permutes_per_cycle,1
vrf_950,bench_reads_per_cycle,8
vrf_950,bench_window_end_ns,1805.2
vrf_950,bench_window_start_ns,227.2
vrf_950,bench_writes_per_cycle,4
vrf_950,cell_area_um2,2659.68
vrf_950,core_area_um2,58684.5
vrf_950,die_area_um2,58868.8
vrf_950,excepted_endpoints,756
vrf_950,exceptions,10
vrf_950,hold_slack_ns,0.00955
vrf_950,max_delays_ns,1.052
vrf_950,period_ns,1.052
vrf_950,power_mw,291.949
vrf_950,setup_slack_ns,0.070124
vrf_950,synth_cells,9054
vrf_950,timed_endpoints,22934
vrf_950,wire_length_um,264931
vrf_eco,bench_permutes_per_cycle,1
vrf_eco,bench_reads_per_cycle,8
vrf_eco,bench_window_end_ns,2009.8
vrf_eco,bench_window_start_ns,245.8
vrf_eco,bench_writes_per_cycle,4
vrf_eco,cell_area_um2,2546.18
vrf_eco,core_area_um2,58684.5
vrf_eco,die_area_um2,58868.8
vrf_eco,excepted_endpoints,748
vrf_eco,exceptions,12
vrf_eco,hold_slack_ns,0.009793
vrf_eco,max_delays_ns,1.176
vrf_eco,period_ns,1.176
vrf_eco,power_mw,257.302
vrf_eco,setup_slack_ns,0.157386
vrf_eco,synth_cells,9198
vrf_eco,timed_endpoints,22922
vrf_eco,wire_length_um,262894
