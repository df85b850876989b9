name,figure,value
cleobury_rla,bench_fit_samples_per_kcycle,943
cleobury_rla,bench_peak_from_ns,16304
cleobury_rla,bench_peak_to_ns,119907
cleobury_rla,cell_area_um2,858710
cleobury_rla,core_area_um2,3.07237e+06
cleobury_rla,die_area_um2,3.2301e+06
cleobury_rla,excepted_endpoints,3058
cleobury_rla,exceptions,15
cleobury_rla,hold_slack_ns,0.038566
cleobury_rla,max_delays_ns,8.474
cleobury_rla,period_ns,8.474
cleobury_rla,power_mw,63.9113
cleobury_rla,setup_slack_ns,0.178838
cleobury_rla,synth_cells,46020
cleobury_rla,timed_endpoints,37976
cleobury_rla,wire_length_um,2.68704e+06
