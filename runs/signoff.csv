name,figure,value
suleja_jd,bench_midamble_soft_max,404
suleja_jd,bench_slot_cycles,29734
suleja_jd,cell_area_um2,1.47638e+06
suleja_jd,core_area_um2,4.22474e+06
suleja_jd,die_area_um2,4.32032e+06
suleja_jd,excepted_endpoints,3414
suleja_jd,exceptions,16
suleja_jd,hold_slack_ns,0.11249
suleja_jd,max_delays_ns,8.7
suleja_jd,period_ns,8.7
suleja_jd,power_mw,78.1367
suleja_jd,setup_slack_ns,0.181932
suleja_jd,synth_cells,65355
suleja_jd,timed_endpoints,41493
suleja_jd,wire_length_um,5.92566e+06
