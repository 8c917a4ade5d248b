name,figure,value
grenadine_ftr,bench_deskew_error_samples,0
grenadine_ftr,bench_latency_spread_cycles,0.891
grenadine_ftr,bench_occasion_cycles,48503
grenadine_ftr,cell_area_um2,1.2669e+06
grenadine_ftr,core_area_um2,5.45516e+06
grenadine_ftr,die_area_um2,5.457e+06
grenadine_ftr,excepted_endpoints,1648
grenadine_ftr,exceptions,13
grenadine_ftr,hold_slack_ns,0.054412
grenadine_ftr,max_delays_ns,4
grenadine_ftr,period_ns,8.51
grenadine_ftr,power_mw,42.331
grenadine_ftr,setup_slack_ns,0
grenadine_ftr,synth_cells,83858
grenadine_ftr,timed_endpoints,34715
grenadine_ftr,wire_length_um,4.88091e+06
