name,figure,value
sesia_vec,bench_peak_end_ns,322903
sesia_vec,bench_peak_start_ns,244475
sesia_vec,bench_symbol_cycles,9243
sesia_vec,bench_tone_cycles,18
sesia_vec,bench_tone_latency,57
sesia_vec,cell_area_um2,819818
sesia_vec,core_area_um2,3.87157e+06
sesia_vec,die_area_um2,3.95726e+06
sesia_vec,excepted_endpoints,20
sesia_vec,exceptions,12
sesia_vec,hold_slack_ns,0.028499
sesia_vec,max_delays_ns,55.1773
sesia_vec,period_ns,8.5106
sesia_vec,power_mw,98.7772
sesia_vec,setup_slack_ns,0.747509
sesia_vec,synth_cells,41612
sesia_vec,timed_endpoints,37927
sesia_vec,wire_length_um,5.04233e+06
