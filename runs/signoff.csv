name,figure,value
psm,bench_spectrum_cycles,512
psm,cell_area_um2,632915
psm,core_area_um2,5.10183e+06
psm,die_area_um2,5.2022e+06
psm,excepted_endpoints,1092
psm,exceptions,12
psm,hold_slack_ns,0.055079
psm,max_delays_ns,9.76562
psm,period_ns,9.76562
psm,power_mw,54.4575
psm,setup_slack_ns,1.14981
psm,synth_cells,30841
psm,timed_endpoints,24096
psm,wire_length_um,2.26665e+06
psm-eco,bench_spectrum_cycles,512
psm-eco,cell_area_um2,632915
psm-eco,core_area_um2,5.10183e+06
psm-eco,die_area_um2,5.2022e+06
psm-eco,excepted_endpoints,1092
psm-eco,exceptions,12
psm-eco,hold_slack_ns,0.055104
psm-eco,max_delays_ns,9.76562
psm-eco,period_ns,9.76562
psm-eco,power_mw,54.4576
psm-eco,setup_slack_ns,1.14981
psm-eco,synth_cells,30483
psm-eco,timed_endpoints,24096
psm-eco,wire_length_um,2.26779e+06
psm-eco-fill,bench_spectrum_cycles,512
psm-eco-fill,cell_area_um2,632915
psm-eco-fill,core_area_um2,5.10183e+06
psm-eco-fill,die_area_um2,5.2022e+06
psm-eco-fill,excepted_endpoints,1092
psm-eco-fill,exceptions,12
psm-eco-fill,hold_slack_ns,0.055104
psm-eco-fill,max_delays_ns,9.76562
psm-eco-fill,period_ns,9.76562
psm-eco-fill,power_mw,54.4576
psm-eco-fill,setup_slack_ns,1.14981
psm-eco-fill,synth_cells,30483
psm-eco-fill,timed_endpoints,24096
psm-eco-fill,wire_length_um,2.26779e+06
psm-fill,bench_spectrum_cycles,512
psm-fill,cell_area_um2,632915
psm-fill,core_area_um2,5.10183e+06
psm-fill,die_area_um2,5.2022e+06
psm-fill,excepted_endpoints,1092
psm-fill,exceptions,12
psm-fill,hold_slack_ns,0.055079
psm-fill,max_delays_ns,9.76562
psm-fill,period_ns,9.76562
psm-fill,power_mw,54.4575
psm-fill,setup_slack_ns,1.14981
psm-fill,synth_cells,30841
psm-fill,timed_endpoints,24096
psm-fill,wire_length_um,2.26665e+06
