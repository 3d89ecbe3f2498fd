name,figure,value
lane_bank,bench_permutes_per_cycle,1
lane_bank,bench_reads_per_cycle,8
lane_bank,bench_window_end_ns,2009.8
lane_bank,bench_window_start_ns,245.8
lane_bank,bench_writes_per_cycle,4
lane_bank,cell_area_um2,3651.93
lane_bank,core_area_um2,11496.1
lane_bank,die_area_um2,11746.5
lane_bank,excepted_endpoints,0
lane_bank,exceptions,2
lane_bank,hold_slack_ns,0.006994
lane_bank,period_ns,1.176
lane_bank,power_mw,171.797
lane_bank,setup_slack_ns,0.037689
lane_bank,synth_cells,16863
lane_bank,timed_endpoints,19970
lane_bank,wire_length_um,315197
