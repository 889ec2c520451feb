name,figure,value
head_raster,bench_angles_profile_cycles,1026
head_raster,bench_anglesalone_profile_cycles,1026
head_raster,bench_emptybox_profile_cycles,1029
head_raster,bench_profile_cycles,1026
head_raster,bench_tworow_profile_cycles,1906
head_raster,cell_area_um2,341785
head_raster,core_area_um2,519235
head_raster,die_area_um2,535356
head_raster,excepted_endpoints,0
head_raster,exceptions,4
head_raster,hold_slack_ns,0.055908
head_raster,period_ns,13.333
head_raster,power_mw,33.0591
head_raster,setup_slack_ns,0.362571
head_raster,synth_cells,33503
head_raster,timed_endpoints,23186
head_raster,wire_length_um,1.15985e+06
ouzel_hmr,bench_profile_cycles,1088
ouzel_hmr,bench_tworow_profile_cycles,2041
ouzel_hmr,cell_area_um2,223549
ouzel_hmr,core_area_um2,8.8188e+06
ouzel_hmr,die_area_um2,9.05966e+06
ouzel_hmr,excepted_endpoints,530
ouzel_hmr,exceptions,25
ouzel_hmr,hold_slack_ns,0.07471
ouzel_hmr,max_delays_ns,13.333
ouzel_hmr,period_ns,40
ouzel_hmr,power_mw,246.302
ouzel_hmr,setup_slack_ns,0.435181
ouzel_hmr,synth_cells,14256
ouzel_hmr,timed_endpoints,13848
ouzel_hmr,wire_length_um,2.12617e+06
