name,figure,value
sesia_vec,bench_peak_end_ns,322903
sesia_vec,bench_peak_start_ns,244475
sesia_vec,bench_symbol_cycles,9243
sesia_vec,bench_tone_cycles,18
sesia_vec,bench_tone_latency,57
sesia_vec,cell_area_um2,813882
sesia_vec,core_area_um2,3.77858e+06
sesia_vec,die_area_um2,3.86351e+06
sesia_vec,die_aspect,1.26682
sesia_vec,excepted_endpoints,20
sesia_vec,exceptions,12
sesia_vec,hold_slack_ns,0.090997
sesia_vec,max_delays_ns,55.1773
sesia_vec,period_ns,8.5106
sesia_vec,power_mw,97.7663
sesia_vec,setup_slack_ns,0.76782
sesia_vec,synth_cells,41612
sesia_vec,timed_endpoints,37927
sesia_vec,wire_length_um,4.68246e+06
sesia_vec_133,bench_peak_end_ns,284580
sesia_vec_133,bench_peak_start_ns,215460
sesia_vec_133,bench_symbol_cycles,9243
sesia_vec_133,bench_tone_cycles,18
sesia_vec_133,bench_tone_latency,57
sesia_vec_133,cell_area_um2,839309
sesia_vec_133,core_area_um2,3.77858e+06
sesia_vec_133,die_area_um2,3.86351e+06
sesia_vec_133,die_aspect,1.26682
sesia_vec_133,excepted_endpoints,20
sesia_vec_133,exceptions,12
sesia_vec_133,hold_slack_ns,0.092056
sesia_vec_133,max_delays_ns,54.1667
sesia_vec_133,period_ns,7.5
sesia_vec_133,power_mw,110.344
sesia_vec_133,setup_slack_ns,0.047464
sesia_vec_133,synth_cells,41609
sesia_vec_133,timed_endpoints,37930
sesia_vec_133,wire_length_um,4.70519e+06
sesia_vec_eco1,bench_peak_end_ns,322903
sesia_vec_eco1,bench_peak_start_ns,244475
sesia_vec_eco1,bench_symbol_cycles,9243
sesia_vec_eco1,bench_tone_cycles,18
sesia_vec_eco1,bench_tone_latency,57
sesia_vec_eco1,cell_area_um2,813871
sesia_vec_eco1,core_area_um2,3.77858e+06
sesia_vec_eco1,die_area_um2,3.86351e+06
sesia_vec_eco1,die_aspect,1.26682
sesia_vec_eco1,excepted_endpoints,20
sesia_vec_eco1,exceptions,12
sesia_vec_eco1,hold_slack_ns,0.09096
sesia_vec_eco1,max_delays_ns,55.1773
sesia_vec_eco1,period_ns,8.5106
sesia_vec_eco1,power_mw,97.7648
sesia_vec_eco1,setup_slack_ns,0.767867
sesia_vec_eco1,synth_cells,41713
sesia_vec_eco1,timed_endpoints,37927
sesia_vec_eco1,wire_length_um,4.68254e+06
sesia_vec_eco2,bench_peak_end_ns,322903
sesia_vec_eco2,bench_peak_start_ns,244475
sesia_vec_eco2,bench_symbol_cycles,9243
sesia_vec_eco2,bench_tone_cycles,18
sesia_vec_eco2,bench_tone_latency,57
sesia_vec_eco2,cell_area_um2,834713
sesia_vec_eco2,core_area_um2,3.77858e+06
sesia_vec_eco2,die_area_um2,3.86351e+06
sesia_vec_eco2,die_aspect,1.26682
sesia_vec_eco2,excepted_endpoints,20
sesia_vec_eco2,exceptions,12
sesia_vec_eco2,hold_slack_ns,0.091578
sesia_vec_eco2,max_delays_ns,55.1773
sesia_vec_eco2,period_ns,8.5106
sesia_vec_eco2,power_mw,97.7879
sesia_vec_eco2,setup_slack_ns,0.767894
sesia_vec_eco2,synth_cells,41713
sesia_vec_eco2,timed_endpoints,37927
sesia_vec_eco2,wire_length_um,4.70134e+06
sesia_vec_eco3,bench_peak_end_ns,322903
sesia_vec_eco3,bench_peak_start_ns,244475
sesia_vec_eco3,bench_symbol_cycles,9243
sesia_vec_eco3,bench_tone_cycles,18
sesia_vec_eco3,bench_tone_latency,57
sesia_vec_eco3,cell_area_um2,834713
sesia_vec_eco3,core_area_um2,3.77858e+06
sesia_vec_eco3,die_area_um2,3.86351e+06
sesia_vec_eco3,die_aspect,1.26682
sesia_vec_eco3,excepted_endpoints,20
sesia_vec_eco3,exceptions,12
sesia_vec_eco3,hold_slack_ns,0.091622
sesia_vec_eco3,max_delays_ns,55.1773
sesia_vec_eco3,period_ns,8.5106
sesia_vec_eco3,power_mw,97.7992
sesia_vec_eco3,setup_slack_ns,0.767894
sesia_vec_eco3,synth_cells,41609
sesia_vec_eco3,timed_endpoints,37930
sesia_vec_eco3,wire_length_um,4.7016e+06
sesia_vec_lp,bench_peak_end_ns,322903
sesia_vec_lp,bench_peak_start_ns,244475
sesia_vec_lp,bench_symbol_cycles,9243
sesia_vec_lp,bench_tone_cycles,18
sesia_vec_lp,bench_tone_latency,57
sesia_vec_lp,cell_area_um2,799506
sesia_vec_lp,core_area_um2,3.77858e+06
sesia_vec_lp,die_area_um2,3.86351e+06
sesia_vec_lp,die_aspect,1.26682
sesia_vec_lp,excepted_endpoints,20
sesia_vec_lp,exceptions,12
sesia_vec_lp,hold_slack_ns,0.118874
sesia_vec_lp,max_delays_ns,55.1773
sesia_vec_lp,period_ns,8.5106
sesia_vec_lp,power_mw,58.3537
sesia_vec_lp,setup_slack_ns,0.507929
sesia_vec_lp,synth_cells,34295
sesia_vec_lp,timed_endpoints,38082
sesia_vec_lp,wire_length_um,4.72042e+06
sesia_vec_lp_fill,bench_peak_end_ns,322903
sesia_vec_lp_fill,bench_peak_start_ns,244475
sesia_vec_lp_fill,bench_symbol_cycles,9243
sesia_vec_lp_fill,bench_tone_cycles,18
sesia_vec_lp_fill,bench_tone_latency,57
sesia_vec_lp_fill,cell_area_um2,799506
sesia_vec_lp_fill,core_area_um2,3.77858e+06
sesia_vec_lp_fill,die_area_um2,3.86351e+06
sesia_vec_lp_fill,die_aspect,1.26682
sesia_vec_lp_fill,excepted_endpoints,20
sesia_vec_lp_fill,exceptions,12
sesia_vec_lp_fill,hold_slack_ns,0.118874
sesia_vec_lp_fill,max_delays_ns,55.1773
sesia_vec_lp_fill,period_ns,8.5106
sesia_vec_lp_fill,power_mw,70.4077
sesia_vec_lp_fill,setup_slack_ns,0.507929
sesia_vec_lp_fill,synth_cells,34295
sesia_vec_lp_fill,timed_endpoints,38082
sesia_vec_lp_fill,wire_length_um,4.72042e+06
sesia_vec_lp_test,bench_peak_end_ns,322903
sesia_vec_lp_test,bench_peak_start_ns,244475
sesia_vec_lp_test,bench_symbol_cycles,9243
sesia_vec_lp_test,bench_tone_cycles,18
sesia_vec_lp_test,bench_tone_latency,57
sesia_vec_lp_test,cell_area_um2,799506
sesia_vec_lp_test,core_area_um2,3.77858e+06
sesia_vec_lp_test,die_area_um2,3.86351e+06
sesia_vec_lp_test,die_aspect,1.26682
sesia_vec_lp_test,excepted_endpoints,24
sesia_vec_lp_test,exceptions,15
sesia_vec_lp_test,hold_slack_ns,0.118874
sesia_vec_lp_test,max_delays_ns,55.1773
sesia_vec_lp_test,period_ns,8.5106
sesia_vec_lp_test,power_mw,70.4077
sesia_vec_lp_test,setup_slack_ns,0.507929
sesia_vec_lp_test,synth_cells,34295
sesia_vec_lp_test,timed_endpoints,54519
sesia_vec_lp_test,wire_length_um,4.72042e+06
sesia_vec_m7,bench_peak_end_ns,322903
sesia_vec_m7,bench_peak_start_ns,244475
sesia_vec_m7,bench_symbol_cycles,9243
sesia_vec_m7,bench_tone_cycles,18
sesia_vec_m7,bench_tone_latency,57
sesia_vec_m7,cell_area_um2,759998
sesia_vec_m7,core_area_um2,3.37748e+06
sesia_vec_m7,die_area_um2,3.45744e+06
sesia_vec_m7,die_aspect,1.20027
sesia_vec_m7,excepted_endpoints,20
sesia_vec_m7,exceptions,12
sesia_vec_m7,hold_slack_ns,0.04342
sesia_vec_m7,max_delays_ns,55.1773
sesia_vec_m7,period_ns,8.5106
sesia_vec_m7,power_mw,57.6772
sesia_vec_m7,setup_slack_ns,0.462268
sesia_vec_m7,synth_cells,33111
sesia_vec_m7,timed_endpoints,34981
sesia_vec_m7,wire_length_um,4.10157e+06
sesia_vec_m7_fill,bench_peak_end_ns,322903
sesia_vec_m7_fill,bench_peak_start_ns,244475
sesia_vec_m7_fill,bench_symbol_cycles,9243
sesia_vec_m7_fill,bench_tone_cycles,18
sesia_vec_m7_fill,bench_tone_latency,57
sesia_vec_m7_fill,cell_area_um2,759998
sesia_vec_m7_fill,core_area_um2,3.37748e+06
sesia_vec_m7_fill,die_area_um2,3.45744e+06
sesia_vec_m7_fill,die_aspect,1.20027
sesia_vec_m7_fill,excepted_endpoints,20
sesia_vec_m7_fill,exceptions,12
sesia_vec_m7_fill,hold_slack_ns,0.04342
sesia_vec_m7_fill,max_delays_ns,55.1773
sesia_vec_m7_fill,period_ns,8.5106
sesia_vec_m7_fill,power_mw,72.2022
sesia_vec_m7_fill,setup_slack_ns,0.462268
sesia_vec_m7_fill,synth_cells,33111
sesia_vec_m7_fill,timed_endpoints,34981
sesia_vec_m7_fill,wire_length_um,4.10157e+06
sesia_vec_m7_test,bench_peak_end_ns,322903
sesia_vec_m7_test,bench_peak_start_ns,244475
sesia_vec_m7_test,bench_symbol_cycles,9243
sesia_vec_m7_test,bench_tone_cycles,18
sesia_vec_m7_test,bench_tone_latency,57
sesia_vec_m7_test,cell_area_um2,759998
sesia_vec_m7_test,core_area_um2,3.37748e+06
sesia_vec_m7_test,die_area_um2,3.45744e+06
sesia_vec_m7_test,die_aspect,1.20027
sesia_vec_m7_test,excepted_endpoints,24
sesia_vec_m7_test,exceptions,15
sesia_vec_m7_test,hold_slack_ns,0.04342
sesia_vec_m7_test,max_delays_ns,55.1773
sesia_vec_m7_test,period_ns,8.5106
sesia_vec_m7_test,power_mw,72.2022
sesia_vec_m7_test,setup_slack_ns,0.462268
sesia_vec_m7_test,synth_cells,33111
sesia_vec_m7_test,timed_endpoints,49878
sesia_vec_m7_test,wire_length_um,4.10157e+06
