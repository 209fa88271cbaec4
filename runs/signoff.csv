name,figure,value
dumai_mpe,bench_lanes,16
dumai_mpe,bench_pass_cycles,1040
dumai_mpe,bench_power_end_ns,592145
dumai_mpe,bench_power_start_ns,309603
dumai_mpe,cell_area_um2,1.21963e+06
dumai_mpe,core_area_um2,5.46685e+06
dumai_mpe,die_area_um2,9.67848e+06
dumai_mpe,excepted_endpoints,20990
dumai_mpe,exceptions,24
dumai_mpe,hold_slack_ns,0.059308
dumai_mpe,max_delays_ns,8.62
dumai_mpe,pass_cycles_at_16_lanes,1040
dumai_mpe,period_ns,8.62
dumai_mpe,power_mw,90.4734
dumai_mpe,setup_slack_ns,0
dumai_mpe,synth_cells,52059
dumai_mpe,timed_endpoints,83753
dumai_mpe,wire_length_um,6.1822e+06
