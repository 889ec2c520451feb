name,figure,value
head_raster,bench_angles_profile_cycles,1026
head_raster,bench_anglesalone_profile_cycles,1026
head_raster,bench_emptybox_profile_cycles,1029
head_raster,bench_profile_cycles,1026
head_raster,bench_tworow_profile_cycles,1906
head_raster,cell_area_um2,340858
head_raster,core_area_um2,523192
head_raster,die_area_um2,539343
head_raster,excepted_endpoints,0
head_raster,exceptions,4
head_raster,hold_slack_ns,0.063951
head_raster,period_ns,13.333
head_raster,power_mw,32.7175
head_raster,setup_slack_ns,0.305906
head_raster,synth_cells,33626
head_raster,timed_endpoints,23186
head_raster,wire_length_um,1.16392e+06
ouzel_hmr,bench_angles_profile_cycles,1026
ouzel_hmr,bench_anglesalone_profile_cycles,1026
ouzel_hmr,bench_emptybox_profile_cycles,1029
ouzel_hmr,bench_profile_cycles,1026
ouzel_hmr,bench_tworow_profile_cycles,1906
ouzel_hmr,cell_area_um2,246692
ouzel_hmr,core_area_um2,7.70078e+06
ouzel_hmr,die_area_um2,7.92591e+06
ouzel_hmr,excepted_endpoints,548
ouzel_hmr,exceptions,25
ouzel_hmr,hold_slack_ns,0.083089
ouzel_hmr,max_delays_ns,13.333
ouzel_hmr,period_ns,40
ouzel_hmr,power_mw,236.506
ouzel_hmr,setup_slack_ns,0.306091
ouzel_hmr,synth_cells,16847
ouzel_hmr,timed_endpoints,16496
ouzel_hmr,wire_length_um,2.16681e+06
