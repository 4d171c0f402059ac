name,figure,value
holbaek_carrier,bench_cycles,19926
holbaek_carrier,bench_ingress_words_per_cycle,1
holbaek_carrier,cell_area_um2,429360
holbaek_carrier,core_area_um2,1.28749e+06
holbaek_carrier,die_area_um2,1.31123e+06
holbaek_carrier,excepted_endpoints,0
holbaek_carrier,exceptions,4
holbaek_carrier,hold_slack_ns,0.086179
holbaek_carrier,period_ns,7.44
holbaek_carrier,power_mw,10.2809
holbaek_carrier,setup_slack_ns,1.32672
holbaek_carrier,synth_cells,13471
holbaek_carrier,timed_endpoints,24910
holbaek_carrier,wire_length_um,1.55724e+06
holbaek_carrier_134,bench_cycles,19926
holbaek_carrier_134,bench_ingress_words_per_cycle,1
holbaek_carrier_134,cell_area_um2,425700
holbaek_carrier_134,core_area_um2,1.28749e+06
holbaek_carrier_134,die_area_um2,1.31123e+06
holbaek_carrier_134,excepted_endpoints,0
holbaek_carrier_134,exceptions,4
holbaek_carrier_134,hold_slack_ns,0.097461
holbaek_carrier_134,period_ns,7.44
holbaek_carrier_134,power_mw,7.90407
holbaek_carrier_134,setup_slack_ns,1.07392
holbaek_carrier_134,synth_cells,13398
holbaek_carrier_134,timed_endpoints,24998
holbaek_carrier_134,wire_length_um,1.45822e+06
holbaek_carrier_153,bench_cycles,19926
holbaek_carrier_153,bench_ingress_words_per_cycle,1
holbaek_carrier_153,cell_area_um2,428699
holbaek_carrier_153,core_area_um2,1.28749e+06
holbaek_carrier_153,die_area_um2,1.31123e+06
holbaek_carrier_153,excepted_endpoints,0
holbaek_carrier_153,exceptions,4
holbaek_carrier_153,hold_slack_ns,0.071492
holbaek_carrier_153,period_ns,6.51
holbaek_carrier_153,power_mw,9.16009
holbaek_carrier_153,setup_slack_ns,0.302772
holbaek_carrier_153,synth_cells,13484
holbaek_carrier_153,timed_endpoints,24998
holbaek_carrier_153,wire_length_um,1.51186e+06
holbaek_carrier_1_3,bench_cycles,19926
holbaek_carrier_1_3,bench_ingress_words_per_cycle,1
holbaek_carrier_1_3,cell_area_um2,431851
holbaek_carrier_1_3,core_area_um2,1.28749e+06
holbaek_carrier_1_3,die_area_um2,1.31123e+06
holbaek_carrier_1_3,excepted_endpoints,0
holbaek_carrier_1_3,exceptions,4
holbaek_carrier_1_3,hold_slack_ns,0.093048
holbaek_carrier_1_3,period_ns,7.44
holbaek_carrier_1_3,power_mw,8.1267
holbaek_carrier_1_3,setup_slack_ns,1.31281
holbaek_carrier_1_3,synth_cells,13398
holbaek_carrier_1_3,timed_endpoints,24942
holbaek_carrier_1_3,wire_length_um,1.44577e+06
holbaek_carrier_1_4,bench_cycles,19926
holbaek_carrier_1_4,bench_ingress_words_per_cycle,1
holbaek_carrier_1_4,cell_area_um2,428565
holbaek_carrier_1_4,core_area_um2,1.28749e+06
holbaek_carrier_1_4,die_area_um2,1.31123e+06
holbaek_carrier_1_4,excepted_endpoints,0
holbaek_carrier_1_4,exceptions,4
holbaek_carrier_1_4,hold_slack_ns,0.091544
holbaek_carrier_1_4,period_ns,7.44
holbaek_carrier_1_4,power_mw,8.3136
holbaek_carrier_1_4,setup_slack_ns,1.18561
holbaek_carrier_1_4,synth_cells,13398
holbaek_carrier_1_4,timed_endpoints,24998
holbaek_carrier_1_4,wire_length_um,1.44692e+06
holbaek_carrier_normal,bench_cycles,33209
holbaek_carrier_normal,bench_ingress_words_per_cycle,1
holbaek_carrier_normal,cell_area_um2,443075
holbaek_carrier_normal,core_area_um2,1.96063e+06
holbaek_carrier_normal,die_area_um2,1.99057e+06
holbaek_carrier_normal,excepted_endpoints,256
holbaek_carrier_normal,exceptions,8
holbaek_carrier_normal,hold_slack_ns,0.067318
holbaek_carrier_normal,multicycles,3
holbaek_carrier_normal,period_ns,7.44
holbaek_carrier_normal,power_mw,5.90885
holbaek_carrier_normal,setup_slack_ns,1.13075
holbaek_carrier_normal,synth_cells,13812
holbaek_carrier_normal,timed_endpoints,25426
holbaek_carrier_normal,wire_length_um,1.81353e+06
holbaek_sch,bench_cycles,19926
holbaek_sch,bench_ingress_words_per_cycle,1
holbaek_sch,cell_area_um2,661857
holbaek_sch,core_area_um2,7.66687e+06
holbaek_sch,die_area_um2,7.73711e+06
holbaek_sch,excepted_endpoints,8
holbaek_sch,exceptions,7
holbaek_sch,hold_slack_ns,0.098053
holbaek_sch,max_delays_ns,2
holbaek_sch,period_ns,7.44
holbaek_sch,power_mw,65.836
holbaek_sch,setup_slack_ns,0.438487
holbaek_sch,synth_cells,22923
holbaek_sch,timed_endpoints,32093
holbaek_sch,wire_length_um,2.25754e+06
holbaek_sch_134,bench_cycles,19926
holbaek_sch_134,bench_ingress_words_per_cycle,1
holbaek_sch_134,cell_area_um2,761709
holbaek_sch_134,core_area_um2,7.66687e+06
holbaek_sch_134,die_area_um2,7.73711e+06
holbaek_sch_134,excepted_endpoints,8
holbaek_sch_134,exceptions,7
holbaek_sch_134,hold_slack_ns,0.085832
holbaek_sch_134,max_delays_ns,2
holbaek_sch_134,period_ns,7.44
holbaek_sch_134,power_mw,55.0762
holbaek_sch_134,setup_slack_ns,0.458728
holbaek_sch_134,synth_cells,28337
holbaek_sch_134,timed_endpoints,34479
holbaek_sch_134,wire_length_um,2.71632e+06
holbaek_sch_153,bench_cycles,19926
holbaek_sch_153,bench_ingress_words_per_cycle,1
holbaek_sch_153,cell_area_um2,815021
holbaek_sch_153,core_area_um2,7.66687e+06
holbaek_sch_153,die_area_um2,7.73711e+06
holbaek_sch_153,excepted_endpoints,8
holbaek_sch_153,exceptions,7
holbaek_sch_153,hold_slack_ns,0.095983
holbaek_sch_153,max_delays_ns,2
holbaek_sch_153,period_ns,6.51
holbaek_sch_153,power_mw,64.0522
holbaek_sch_153,setup_slack_ns,0.257904
holbaek_sch_153,synth_cells,31302
holbaek_sch_153,timed_endpoints,34479
holbaek_sch_153,wire_length_um,2.94462e+06
holbaek_sch_1_3,bench_cycles,19926
holbaek_sch_1_3,bench_ingress_words_per_cycle,1
holbaek_sch_1_3,cell_area_um2,668055
holbaek_sch_1_3,core_area_um2,7.66687e+06
holbaek_sch_1_3,die_area_um2,7.73711e+06
holbaek_sch_1_3,excepted_endpoints,8
holbaek_sch_1_3,exceptions,7
holbaek_sch_1_3,hold_slack_ns,0.111134
holbaek_sch_1_3,max_delays_ns,2
holbaek_sch_1_3,period_ns,7.44
holbaek_sch_1_3,power_mw,52.7351
holbaek_sch_1_3,setup_slack_ns,0.381154
holbaek_sch_1_3,synth_cells,22779
holbaek_sch_1_3,timed_endpoints,32165
holbaek_sch_1_3,wire_length_um,2.40924e+06
holbaek_sch_1_4,bench_cycles,19926
holbaek_sch_1_4,bench_ingress_words_per_cycle,1
holbaek_sch_1_4,cell_area_um2,681004
holbaek_sch_1_4,core_area_um2,7.66687e+06
holbaek_sch_1_4,die_area_um2,7.73711e+06
holbaek_sch_1_4,excepted_endpoints,8
holbaek_sch_1_4,exceptions,7
holbaek_sch_1_4,hold_slack_ns,0.110144
holbaek_sch_1_4,max_delays_ns,2
holbaek_sch_1_4,period_ns,7.44
holbaek_sch_1_4,power_mw,53.6595
holbaek_sch_1_4,setup_slack_ns,0.361996
holbaek_sch_1_4,synth_cells,22800
holbaek_sch_1_4,timed_endpoints,32375
holbaek_sch_1_4,wire_length_um,2.43048e+06
holbaek_sch_1_4_base,bench_cycles,19926
holbaek_sch_1_4_base,bench_ingress_words_per_cycle,1
holbaek_sch_1_4_base,cell_area_um2,681004
holbaek_sch_1_4_base,core_area_um2,7.66687e+06
holbaek_sch_1_4_base,die_area_um2,7.73711e+06
holbaek_sch_1_4_base,excepted_endpoints,8
holbaek_sch_1_4_base,exceptions,7
holbaek_sch_1_4_base,hold_slack_ns,0.110144
holbaek_sch_1_4_base,max_delays_ns,2
holbaek_sch_1_4_base,period_ns,7.44
holbaek_sch_1_4_base,power_mw,53.6588
holbaek_sch_1_4_base,setup_slack_ns,0.362092
holbaek_sch_1_4_base,synth_cells,22731
holbaek_sch_1_4_base,timed_endpoints,32373
holbaek_sch_1_4_base,wire_length_um,2.42315e+06
holbaek_sch_eco,bench_cycles,19926
holbaek_sch_eco,bench_ingress_words_per_cycle,1
holbaek_sch_eco,cell_area_um2,690109
holbaek_sch_eco,core_area_um2,7.66687e+06
holbaek_sch_eco,die_area_um2,7.73711e+06
holbaek_sch_eco,excepted_endpoints,8
holbaek_sch_eco,exceptions,7
holbaek_sch_eco,hold_slack_ns,0.097462
holbaek_sch_eco,max_delays_ns,2
holbaek_sch_eco,period_ns,7.44
holbaek_sch_eco,power_mw,66.5269
holbaek_sch_eco,setup_slack_ns,0.279981
holbaek_sch_eco,synth_cells,22945
holbaek_sch_eco,timed_endpoints,32093
holbaek_sch_eco,wire_length_um,2.36667e+06
holbaek_sch_normal,bench_cycles,33209
holbaek_sch_normal,bench_ingress_words_per_cycle,1
holbaek_sch_normal,cell_area_um2,793559
holbaek_sch_normal,core_area_um2,1.05783e+07
holbaek_sch_normal,die_area_um2,1.06608e+07
holbaek_sch_normal,excepted_endpoints,8
holbaek_sch_normal,exceptions,7
holbaek_sch_normal,hold_slack_ns,0.105459
holbaek_sch_normal,max_delays_ns,2
holbaek_sch_normal,period_ns,7.44
holbaek_sch_normal,power_mw,45.7652
holbaek_sch_normal,setup_slack_ns,0.241856
holbaek_sch_normal,synth_cells,28805
holbaek_sch_normal,timed_endpoints,34789
holbaek_sch_normal,wire_length_um,2.92781e+06
