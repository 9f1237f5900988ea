name,figure,value
ouzel_bdp,bench_beams,16
ouzel_bdp,bench_cycles,6552
ouzel_bdp,bench_mpixel_per_s,1360.1
ouzel_bdp,cell_area_um2,860360
ouzel_bdp,core_area_um2,6.86663e+06
ouzel_bdp,die_area_um2,6.975e+06
ouzel_bdp,excepted_endpoints,0
ouzel_bdp,exceptions,3
ouzel_bdp,hold_slack_ns,-0.594695
ouzel_bdp,period_ns,11.764
ouzel_bdp,power_mw,135.645
ouzel_bdp,setup_slack_ns,-5.29829
ouzel_bdp,synth_cells,78480
ouzel_bdp,timed_endpoints,46294
ouzel_bdp,wire_length_um,6.31183e+06
