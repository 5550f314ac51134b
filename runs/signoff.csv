name,figure,value
coder_lane,cell_area_um2,60379.6
coder_lane,core_area_um2,74593.6
coder_lane,die_area_um2,77553.9
coder_lane,excepted_endpoints,0
coder_lane,exceptions,3
coder_lane,hold_slack_ns,0.070549
coder_lane,period_ns,8.695
coder_lane,power_mw,3.48618
coder_lane,setup_slack_ns,1.33159
coder_lane,synth_cells,3278
coder_lane,timed_endpoints,3732
coder_lane,wire_length_um,122934
eudialyte,bench_cycles,42940
eudialyte,bench_high_water_pages,107
eudialyte,bench_samples_per_kcycle,1000
eudialyte,cell_area_um2,751085
eudialyte,core_area_um2,3.38247e+06
eudialyte,die_area_um2,6.58949e+06
eudialyte,excepted_endpoints,10700
eudialyte,exceptions,14
eudialyte,hold_slack_ns,0.12646
eudialyte,max_delays_ns,28.695
eudialyte,period_ns,8.695
eudialyte,power_mw,121.471
eudialyte,setup_slack_ns,0.240095
eudialyte,synth_cells,30334
eudialyte,timed_endpoints,60377
eudialyte,wire_length_um,2.92878e+06
eudialyte_eco,bench_cycles,42940
eudialyte_eco,bench_high_water_pages,107
eudialyte_eco,bench_samples_per_kcycle,1000
eudialyte_eco,cell_area_um2,753107
eudialyte_eco,core_area_um2,3.38247e+06
eudialyte_eco,die_area_um2,6.58949e+06
eudialyte_eco,excepted_endpoints,10768
eudialyte_eco,exceptions,14
eudialyte_eco,hold_slack_ns,0.115693
eudialyte_eco,max_delays_ns,28.695
eudialyte_eco,period_ns,8.695
eudialyte_eco,power_mw,121.595
eudialyte_eco,setup_slack_ns,0.240095
eudialyte_eco,synth_cells,30485
eudialyte_eco,timed_endpoints,60547
eudialyte_eco,wire_length_um,2.93566e+06
eudialyte_metal,bench_cycles,42940
eudialyte_metal,bench_high_water_pages,107
eudialyte_metal,bench_samples_per_kcycle,1000
eudialyte_metal,cell_area_um2,759635
eudialyte_metal,core_area_um2,3.38247e+06
eudialyte_metal,die_area_um2,6.58949e+06
eudialyte_metal,excepted_endpoints,10768
eudialyte_metal,exceptions,14
eudialyte_metal,hold_slack_ns,0.115557
eudialyte_metal,max_delays_ns,28.695
eudialyte_metal,period_ns,8.695
eudialyte_metal,power_mw,121.603
eudialyte_metal,setup_slack_ns,0.240095
eudialyte_metal,synth_cells,30511
eudialyte_metal,timed_endpoints,60547
eudialyte_metal,wire_length_um,2.94145e+06
eudialyte_r2,bench_cycles,42940
eudialyte_r2,bench_high_water_pages,107
eudialyte_r2,bench_samples_per_kcycle,1000
eudialyte_r2,cell_area_um2,759925
eudialyte_r2,core_area_um2,3.33453e+06
eudialyte_r2,die_area_um2,6.51781e+06
eudialyte_r2,excepted_endpoints,10768
eudialyte_r2,exceptions,14
eudialyte_r2,hold_slack_ns,0.107927
eudialyte_r2,max_delays_ns,28.695
eudialyte_r2,period_ns,8.695
eudialyte_r2,power_mw,117.224
eudialyte_r2,setup_slack_ns,0.405342
eudialyte_r2,synth_cells,30559
eudialyte_r2,timed_endpoints,60547
eudialyte_r2,wire_length_um,3.03803e+06
eudialyte_spares,bench_cycles,42940
eudialyte_spares,bench_high_water_pages,107
eudialyte_spares,bench_samples_per_kcycle,1000
eudialyte_spares,cell_area_um2,759635
eudialyte_spares,core_area_um2,3.38247e+06
eudialyte_spares,die_area_um2,6.58949e+06
eudialyte_spares,excepted_endpoints,10768
eudialyte_spares,exceptions,14
eudialyte_spares,hold_slack_ns,0.115657
eudialyte_spares,max_delays_ns,28.695
eudialyte_spares,period_ns,8.695
eudialyte_spares,power_mw,121.597
eudialyte_spares,setup_slack_ns,0.240095
eudialyte_spares,synth_cells,30485
eudialyte_spares,timed_endpoints,60547
eudialyte_spares,wire_length_um,2.94046e+06
