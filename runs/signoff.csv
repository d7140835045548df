name,figure,value
tamarind_dpd,bench_accumulate_end_ns,63652
tamarind_dpd,bench_accumulate_start_ns,18700
tamarind_dpd,bench_armed_end_ns,14322
tamarind_dpd,bench_armed_start_ns,9323
tamarind_dpd,bench_cycles_per_sample,65
tamarind_dpd,bench_lanes,5
tamarind_dpd,cell_area_um2,14692.3
tamarind_dpd,core_area_um2,33295.2
tamarind_dpd,cycles_over_ideal,0.2
tamarind_dpd,die_area_um2,34922.8
tamarind_dpd,excepted_endpoints,508
tamarind_dpd,exceptions,30
tamarind_dpd,hold_slack_ns,0.008359
tamarind_dpd,max_delays_ns,16.7817
tamarind_dpd,multicycles,3
tamarind_dpd,period_ns,0.678168
tamarind_dpd,power_mw,170.312
tamarind_dpd,setup_slack_ns,0.012777
tamarind_dpd,synth_cells,81745
tamarind_dpd,timed_endpoints,71810
tamarind_dpd,wire_length_um,673156
