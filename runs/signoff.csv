name,figure,value
psm,bench_spectrum_cycles,512
psm,cell_area_um2,672792
psm,core_area_um2,5.10183e+06
psm,die_area_um2,5.2022e+06
psm,excepted_endpoints,1088
psm,exceptions,12
psm,hold_slack_ns,0.076676
psm,max_delays_ns,9.76562
psm,period_ns,9.76562
psm,power_mw,84.5372
psm,setup_slack_ns,1.08211
psm,synth_cells,29780
psm,timed_endpoints,26636
psm,wire_length_um,2.12385e+06
