name,figure,value
psm,bench_spectrum_cycles,512
psm,cell_area_um2,635691
psm,core_area_um2,5.10183e+06
psm,die_area_um2,5.2022e+06
psm,excepted_endpoints,1092
psm,exceptions,12
psm,hold_slack_ns,0.071665
psm,max_delays_ns,9.76562
psm,period_ns,9.76562
psm,power_mw,54.5647
psm,setup_slack_ns,2.09076
psm,synth_cells,30803
psm,timed_endpoints,24110
psm,wire_length_um,2.15597e+06
psm-122mhz,bench_spectrum_cycles,512
psm-122mhz,cell_area_um2,635691
psm-122mhz,core_area_um2,5.10183e+06
psm-122mhz,die_area_um2,5.2022e+06
psm-122mhz,excepted_endpoints,1092
psm-122mhz,exceptions,12
psm-122mhz,hold_slack_ns,0.071665
psm-122mhz,max_delays_ns,8.13802
psm-122mhz,period_ns,8.13802
psm-122mhz,power_mw,65.3483
psm-122mhz,setup_slack_ns,0.51116
psm-122mhz,synth_cells,30803
psm-122mhz,timed_endpoints,24110
psm-122mhz,wire_length_um,2.15597e+06
psm-compact,bench_spectrum_cycles,512
psm-compact,cell_area_um2,638805
psm-compact,core_area_um2,4.13596e+06
psm-compact,die_area_um2,4.2247e+06
psm-compact,excepted_endpoints,1092
psm-compact,exceptions,12
psm-compact,hold_slack_ns,0.075762
psm-compact,max_delays_ns,8.13802
psm-compact,period_ns,8.13802
psm-compact,power_mw,65.9246
psm-compact,setup_slack_ns,0.524129
psm-compact,synth_cells,30803
psm-compact,timed_endpoints,24110
psm-compact,wire_length_um,2.16686e+06
psm-compact-fill,bench_spectrum_cycles,512
psm-compact-fill,cell_area_um2,638805
psm-compact-fill,core_area_um2,4.13596e+06
psm-compact-fill,die_area_um2,4.2247e+06
psm-compact-fill,excepted_endpoints,1092
psm-compact-fill,exceptions,12
psm-compact-fill,hold_slack_ns,0.075762
psm-compact-fill,max_delays_ns,8.13802
psm-compact-fill,period_ns,8.13802
psm-compact-fill,power_mw,65.9246
psm-compact-fill,setup_slack_ns,0.524129
psm-compact-fill,synth_cells,30803
psm-compact-fill,timed_endpoints,24110
psm-compact-fill,wire_length_um,2.16686e+06
psm-fill,bench_spectrum_cycles,512
psm-fill,cell_area_um2,635691
psm-fill,core_area_um2,5.10183e+06
psm-fill,die_area_um2,5.2022e+06
psm-fill,excepted_endpoints,1092
psm-fill,exceptions,12
psm-fill,hold_slack_ns,0.071665
psm-fill,max_delays_ns,9.76562
psm-fill,period_ns,9.76562
psm-fill,power_mw,54.5647
psm-fill,setup_slack_ns,2.09076
psm-fill,synth_cells,30803
psm-fill,timed_endpoints,24110
psm-fill,wire_length_um,2.15597e+06
