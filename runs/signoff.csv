name,figure,value
xcorr,bench_lanes,32
xcorr,bench_sustained_cycles,28800
xcorr,bench_sustained_sets,480
xcorr,cell_area_um2,2.01962e+06
xcorr,core_area_um2,6.49372e+06
xcorr,die_area_um2,6.72126e+06
xcorr,excepted_endpoints,4366
xcorr,exceptions,7
xcorr,hold_slack_ns,0.045128
xcorr,lane_cycles_per_set,1920
xcorr,max_delays_ns,6.6665
xcorr,period_ns,6.6665
xcorr,power_mw,218.257
xcorr,set_cycles,60
xcorr,setup_slack_ns,0.156814
xcorr,synth_cells,117007
xcorr,timed_endpoints,107343
xcorr,wire_length_um,9.25599e+06
