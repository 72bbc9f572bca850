name,figure,value
saentis_adb,bench_band_pixels_per_clock,2
saentis_adb,bench_band_stalls,0
saentis_adb,bench_cycles,36864
saentis_adb,bench_host_write_stalls,333
saentis_adb,bench_nominal_pixels_per_clock,2
saentis_adb,bench_stress_pixels_per_clock,1.9296
saentis_adb,bench_stress_stalls,1344
saentis_adb,cell_area_um2,656038
saentis_adb,core_area_um2,5.87716e+06
saentis_adb,die_area_um2,6.09821e+06
saentis_adb,excepted_endpoints,5384
saentis_adb,exceptions,17
saentis_adb,hold_slack_ns,0.115182
saentis_adb,max_delays_ns,12.5
saentis_adb,period_ns,12.5
saentis_adb,power_mw,133.011
saentis_adb,setup_slack_ns,2.22645
saentis_adb,synth_cells,37780
saentis_adb,timed_endpoints,50961
saentis_adb,wire_length_um,4.2714e+06
saentis_adb_90,bench_band_pixels_per_clock,2
saentis_adb_90,bench_band_stalls,0
saentis_adb_90,bench_cycles,36864
saentis_adb_90,bench_host_write_stalls,300
saentis_adb_90,bench_nominal_pixels_per_clock,2
saentis_adb_90,bench_stress_pixels_per_clock,1.9296
saentis_adb_90,bench_stress_stalls,1344
saentis_adb_90,cell_area_um2,656038
saentis_adb_90,core_area_um2,5.87716e+06
saentis_adb_90,die_area_um2,6.09821e+06
saentis_adb_90,excepted_endpoints,5384
saentis_adb_90,exceptions,17
saentis_adb_90,hold_slack_ns,0.115182
saentis_adb_90,max_delays_ns,11.111
saentis_adb_90,period_ns,11.111
saentis_adb_90,power_mw,141.182
saentis_adb_90,setup_slack_ns,0.878454
saentis_adb_90,synth_cells,37780
saentis_adb_90,timed_endpoints,50961
saentis_adb_90,wire_length_um,4.2714e+06
saentis_adb_eco1,bench_band_pixels_per_clock,2
saentis_adb_eco1,bench_band_stalls,0
saentis_adb_eco1,bench_cycles,36864
saentis_adb_eco1,bench_host_write_stalls,310
saentis_adb_eco1,bench_nominal_pixels_per_clock,2
saentis_adb_eco1,bench_stress_pixels_per_clock,1.9296
saentis_adb_eco1,bench_stress_stalls,1344
saentis_adb_eco1,cell_area_um2,781806
saentis_adb_eco1,core_area_um2,5.87716e+06
saentis_adb_eco1,die_area_um2,6.09821e+06
saentis_adb_eco1,excepted_endpoints,5366
saentis_adb_eco1,exceptions,17
saentis_adb_eco1,hold_slack_ns,0.076153
saentis_adb_eco1,max_delays_ns,12.5
saentis_adb_eco1,period_ns,12.5
saentis_adb_eco1,power_mw,159.395
saentis_adb_eco1,setup_slack_ns,0.907613
saentis_adb_eco1,synth_cells,37159
saentis_adb_eco1,timed_endpoints,55837
saentis_adb_eco1,wire_length_um,5.72267e+06
saentis_adb_eco2,bench_band_pixels_per_clock,2
saentis_adb_eco2,bench_band_stalls,0
saentis_adb_eco2,bench_cycles,36864
saentis_adb_eco2,bench_host_write_stalls,333
saentis_adb_eco2,bench_nominal_pixels_per_clock,2
saentis_adb_eco2,bench_stress_pixels_per_clock,1.9296
saentis_adb_eco2,bench_stress_stalls,1344
saentis_adb_eco2,cell_area_um2,720866
saentis_adb_eco2,core_area_um2,5.87716e+06
saentis_adb_eco2,die_area_um2,6.09821e+06
saentis_adb_eco2,excepted_endpoints,5386
saentis_adb_eco2,exceptions,17
saentis_adb_eco2,hold_slack_ns,0.104241
saentis_adb_eco2,max_delays_ns,12.5
saentis_adb_eco2,period_ns,12.5
saentis_adb_eco2,power_mw,144.913
saentis_adb_eco2,setup_slack_ns,0.895174
saentis_adb_eco2,synth_cells,36773
saentis_adb_eco2,timed_endpoints,51810
saentis_adb_eco2,wire_length_um,5.78131e+06
