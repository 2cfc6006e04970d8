name,figure,value
psm,bench_spectrum_cycles,512
psm,cell_area_um2,630740
psm,core_area_um2,5.10183e+06
psm,die_area_um2,5.2022e+06
psm,excepted_endpoints,1092
psm,exceptions,12
psm,hold_slack_ns,0.072416
psm,max_delays_ns,9.76562
psm,period_ns,9.76562
psm,power_mw,54.4699
psm,setup_slack_ns,1.9903
psm,synth_cells,30563
psm,timed_endpoints,24098
psm,wire_length_um,2.23245e+06
psm-122mhz,bench_spectrum_cycles,512
psm-122mhz,cell_area_um2,630740
psm-122mhz,core_area_um2,5.10183e+06
psm-122mhz,die_area_um2,5.2022e+06
psm-122mhz,excepted_endpoints,1092
psm-122mhz,exceptions,12
psm-122mhz,hold_slack_ns,0.072416
psm-122mhz,max_delays_ns,8.13802
psm-122mhz,period_ns,8.13802
psm-122mhz,power_mw,65.2269
psm-122mhz,setup_slack_ns,0.410696
psm-122mhz,synth_cells,30563
psm-122mhz,timed_endpoints,24098
psm-122mhz,wire_length_um,2.23245e+06
psm-fill,bench_spectrum_cycles,512
psm-fill,cell_area_um2,630740
psm-fill,core_area_um2,5.10183e+06
psm-fill,die_area_um2,5.2022e+06
psm-fill,excepted_endpoints,1092
psm-fill,exceptions,12
psm-fill,hold_slack_ns,0.072416
psm-fill,max_delays_ns,9.76562
psm-fill,period_ns,9.76562
psm-fill,power_mw,54.4699
psm-fill,setup_slack_ns,1.9903
psm-fill,synth_cells,30563
psm-fill,timed_endpoints,24098
psm-fill,wire_length_um,2.23245e+06
