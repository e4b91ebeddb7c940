name,figure,value
fbc_chip,bench_channel0_busy_percent,74.7
fbc_chip,bench_channel1_busy_percent,75.7
fbc_chip,bench_cycles,2.11272e+06
fbc_chip,bench_host_mbyte_per_s,28.57
fbc_chip,bench_lane0_pixels_per_cycle,0.966
fbc_chip,bench_lane1_pixels_per_cycle,0.963
fbc_chip,bench_lane_pixels_per_cycle,0.963
fbc_chip,bench_peak_begin_ns,1.85467e+07
fbc_chip,bench_peak_end_ns,2.11271e+07
fbc_chip,bench_peak_from_ns,1.94691e+07
fbc_chip,bench_peak_to_ns,1.97149e+07
fbc_chip,bench_refresh_margin_us,6.55
fbc_chip,bench_underflows,0
fbc_chip,cell_area_um2,1.50056e+06
fbc_chip,core_area_um2,7.29745e+06
fbc_chip,die_area_um2,1.2443e+07
fbc_chip,excepted_endpoints,38142
fbc_chip,exceptions,18
fbc_chip,hold_slack_ns,0.069564
fbc_chip,max_delays_ns,30
fbc_chip,multicycles,3
fbc_chip,period_ns,10
fbc_chip,power_mw,98.4069
fbc_chip,setup_slack_ns,0.313005
fbc_chip,synth_cells,43499
fbc_chip,timed_endpoints,174022
fbc_chip,wire_length_um,4.71103e+06
