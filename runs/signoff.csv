name,figure,value
suleja_jd,bench_midamble_soft_max,414
suleja_jd,bench_slot_cycles,29782
suleja_jd,cell_area_um2,1.52406e+06
suleja_jd,core_area_um2,4.22474e+06
suleja_jd,die_area_um2,4.32032e+06
suleja_jd,excepted_endpoints,3360
suleja_jd,exceptions,16
suleja_jd,hold_slack_ns,0.110403
suleja_jd,max_delays_ns,8.7
suleja_jd,period_ns,8.7
suleja_jd,power_mw,80.8748
suleja_jd,setup_slack_ns,0.082811
suleja_jd,synth_cells,68241
suleja_jd,timed_endpoints,42979
suleja_jd,wire_length_um,5.93106e+06
