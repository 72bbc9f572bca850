name,figure,value
saentis_adb,bench_band_pixels_per_clock,2
saentis_adb,bench_band_stalls,0
saentis_adb,bench_cycles,36864
saentis_adb,bench_host_write_stalls,317
saentis_adb,bench_nominal_pixels_per_clock,2
saentis_adb,bench_stress_pixels_per_clock,1.9296
saentis_adb,bench_stress_stalls,1344
saentis_adb,cell_area_um2,781851
saentis_adb,core_area_um2,5.87716e+06
saentis_adb,die_area_um2,6.09821e+06
saentis_adb,excepted_endpoints,5366
saentis_adb,exceptions,17
saentis_adb,hold_slack_ns,0.076071
saentis_adb,max_delays_ns,12.5
saentis_adb,period_ns,12.5
saentis_adb,power_mw,159.097
saentis_adb,setup_slack_ns,0.907613
saentis_adb,synth_cells,36784
saentis_adb,timed_endpoints,55837
saentis_adb,wire_length_um,5.71347e+06
