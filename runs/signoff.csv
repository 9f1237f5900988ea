name,figure,value
ouzel_bdp,bench_beams,16
ouzel_bdp,bench_cycles,6552
ouzel_bdp,bench_mpixel_per_s,1360.1
ouzel_bdp,cell_area_um2,1.06097e+06
ouzel_bdp,core_area_um2,6.55682e+06
ouzel_bdp,die_area_um2,6.66672e+06
ouzel_bdp,excepted_endpoints,64
ouzel_bdp,exceptions,5
ouzel_bdp,hold_slack_ns,0.053241
ouzel_bdp,multicycles,3
ouzel_bdp,period_ns,11.764
ouzel_bdp,power_mw,176.729
ouzel_bdp,setup_slack_ns,0.078765
ouzel_bdp,synth_cells,86647
ouzel_bdp,timed_endpoints,53214
ouzel_bdp,wire_length_um,7.64698e+06
