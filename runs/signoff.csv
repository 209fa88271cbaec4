name,figure,value
dumai_mpe,bench_lanes,16
dumai_mpe,bench_pass_cycles,1040
dumai_mpe,bench_power_end_ns,592145
dumai_mpe,bench_power_start_ns,309603
dumai_mpe,cell_area_um2,1.20533e+06
dumai_mpe,core_area_um2,5.46685e+06
dumai_mpe,die_area_um2,9.67848e+06
dumai_mpe,excepted_endpoints,20720
dumai_mpe,exceptions,24
dumai_mpe,hold_slack_ns,-0.187895
dumai_mpe,max_delays_ns,8.62
dumai_mpe,pass_cycles_at_16_lanes,1040
dumai_mpe,period_ns,8.62
dumai_mpe,power_mw,91.1364
dumai_mpe,setup_slack_ns,-2.26574
dumai_mpe,synth_cells,51015
dumai_mpe,timed_endpoints,83060
dumai_mpe,wire_length_um,6.15396e+06
