name,figure,value
aclr_slice,bench_filtered_samples_per_kcycle,500
aclr_slice,cell_area_um2,820894
aclr_slice,core_area_um2,2.12129e+06
aclr_slice,die_area_um2,2.13888e+06
aclr_slice,excepted_endpoints,0
aclr_slice,exceptions,6
aclr_slice,hold_slack_ns,-0.041634
aclr_slice,period_ns,7.14
aclr_slice,power_mw,61.5505
aclr_slice,setup_slack_ns,0.106368
aclr_slice,synth_cells,40268
aclr_slice,timed_endpoints,32760
aclr_slice,wire_length_um,1.94019e+06
