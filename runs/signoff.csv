name,figure,value
dumai_mpe,bench_lanes,16
dumai_mpe,bench_pass_cycles,1040
dumai_mpe,bench_power_end_ns,592145
dumai_mpe,bench_power_start_ns,309603
dumai_mpe,cell_area_um2,1.25509e+06
dumai_mpe,core_area_um2,5.46685e+06
dumai_mpe,die_area_um2,9.67848e+06
dumai_mpe,excepted_endpoints,20934
dumai_mpe,exceptions,24
dumai_mpe,hold_slack_ns,-0.4417
dumai_mpe,max_delays_ns,8.62
dumai_mpe,pass_cycles_at_16_lanes,1040
dumai_mpe,period_ns,8.62
dumai_mpe,power_mw,93.1491
dumai_mpe,setup_slack_ns,-6.53643
dumai_mpe,synth_cells,51006
dumai_mpe,timed_endpoints,83026
dumai_mpe,wire_length_um,6.38037e+06
