name,figure,value
psm,bench_spectrum_cycles,512
psm,cell_area_um2,622847
psm,core_area_um2,5.10183e+06
psm,die_area_um2,5.2022e+06
psm,excepted_endpoints,1092
psm,exceptions,12
psm,hold_slack_ns,0.060853
psm,max_delays_ns,9.76562
psm,period_ns,9.76562
psm,power_mw,54.9642
psm,setup_slack_ns,1.13305
psm,synth_cells,30841
psm,timed_endpoints,24096
psm,wire_length_um,2.26576e+06
psm-fill,bench_spectrum_cycles,512
psm-fill,cell_area_um2,622847
psm-fill,core_area_um2,5.10183e+06
psm-fill,die_area_um2,5.2022e+06
psm-fill,excepted_endpoints,1092
psm-fill,exceptions,12
psm-fill,hold_slack_ns,0.060853
psm-fill,max_delays_ns,9.76562
psm-fill,period_ns,9.76562
psm-fill,power_mw,54.9642
psm-fill,setup_slack_ns,1.13305
psm-fill,synth_cells,30841
psm-fill,timed_endpoints,24096
psm-fill,wire_length_um,2.26576e+06
