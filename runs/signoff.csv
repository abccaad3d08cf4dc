name,figure,value
aclr_engine,bench_filtered_samples_per_kcycle,500
aclr_engine,cell_area_um2,150882
aclr_engine,core_area_um2,9.69002e+06
aclr_engine,die_area_um2,9.84096e+06
aclr_engine,excepted_endpoints,1932
aclr_engine,exceptions,44
aclr_engine,hold_slack_ns,0.084287
aclr_engine,max_delays_ns,67.14
aclr_engine,multicycles,3
aclr_engine,period_ns,7.14
aclr_engine,power_mw,209.077
aclr_engine,setup_slack_ns,0.099385
aclr_engine,synth_cells,3509
aclr_engine,timed_endpoints,10170
aclr_engine,wire_length_um,2.18565e+06
aclr_engine_abort_read_busy,bench_filtered_samples_per_kcycle,500
aclr_engine_abort_read_busy,cell_area_um2,151192
aclr_engine_abort_read_busy,core_area_um2,9.69002e+06
aclr_engine_abort_read_busy,die_area_um2,9.84096e+06
aclr_engine_abort_read_busy,excepted_endpoints,1866
aclr_engine_abort_read_busy,exceptions,44
aclr_engine_abort_read_busy,hold_slack_ns,0.079825
aclr_engine_abort_read_busy,max_delays_ns,67.14
aclr_engine_abort_read_busy,multicycles,3
aclr_engine_abort_read_busy,period_ns,7.14
aclr_engine_abort_read_busy,power_mw,208.184
aclr_engine_abort_read_busy,setup_slack_ns,0.122283
aclr_engine_abort_read_busy,synth_cells,3473
aclr_engine_abort_read_busy,timed_endpoints,10071
aclr_engine_abort_read_busy,wire_length_um,2.18804e+06
aclr_engine_eco,bench_filtered_samples_per_kcycle,500
aclr_engine_eco,cell_area_um2,150922
aclr_engine_eco,core_area_um2,9.69002e+06
aclr_engine_eco,die_area_um2,9.84096e+06
aclr_engine_eco,excepted_endpoints,1932
aclr_engine_eco,exceptions,44
aclr_engine_eco,hold_slack_ns,0.085645
aclr_engine_eco,max_delays_ns,67.14
aclr_engine_eco,multicycles,3
aclr_engine_eco,period_ns,7.14
aclr_engine_eco,power_mw,209.079
aclr_engine_eco,setup_slack_ns,0.102314
aclr_engine_eco,synth_cells,3499
aclr_engine_eco,timed_endpoints,10170
aclr_engine_eco,wire_length_um,2.18793e+06
aclr_engine_scan_order,bench_filtered_samples_per_kcycle,500
aclr_engine_scan_order,cell_area_um2,150922
aclr_engine_scan_order,core_area_um2,9.69002e+06
aclr_engine_scan_order,die_area_um2,9.84096e+06
aclr_engine_scan_order,excepted_endpoints,1932
aclr_engine_scan_order,exceptions,44
aclr_engine_scan_order,hold_slack_ns,0.084705
aclr_engine_scan_order,max_delays_ns,67.14
aclr_engine_scan_order,multicycles,3
aclr_engine_scan_order,period_ns,7.14
aclr_engine_scan_order,power_mw,208.183
aclr_engine_scan_order,setup_slack_ns,0.102313
aclr_engine_scan_order,synth_cells,3499
aclr_engine_scan_order,timed_endpoints,10170
aclr_engine_scan_order,wire_length_um,2.18793e+06
aclr_engine_sram_antenna,bench_filtered_samples_per_kcycle,500
aclr_engine_sram_antenna,cell_area_um2,151192
aclr_engine_sram_antenna,core_area_um2,9.69002e+06
aclr_engine_sram_antenna,die_area_um2,9.84096e+06
aclr_engine_sram_antenna,excepted_endpoints,1866
aclr_engine_sram_antenna,exceptions,44
aclr_engine_sram_antenna,hold_slack_ns,0.079875
aclr_engine_sram_antenna,max_delays_ns,67.14
aclr_engine_sram_antenna,multicycles,3
aclr_engine_sram_antenna,period_ns,7.14
aclr_engine_sram_antenna,power_mw,208.203
aclr_engine_sram_antenna,setup_slack_ns,0.122283
aclr_engine_sram_antenna,synth_cells,3473
aclr_engine_sram_antenna,timed_endpoints,10071
aclr_engine_sram_antenna,wire_length_um,2.18804e+06
aclr_slice,bench_filtered_samples_per_kcycle,500
aclr_slice,cell_area_um2,776563
aclr_slice,core_area_um2,2.12129e+06
aclr_slice,die_area_um2,2.13888e+06
aclr_slice,excepted_endpoints,0
aclr_slice,exceptions,6
aclr_slice,hold_slack_ns,0.056695
aclr_slice,period_ns,7.14
aclr_slice,power_mw,50.4292
aclr_slice,setup_slack_ns,0.374829
aclr_slice,synth_cells,40274
aclr_slice,timed_endpoints,33237
aclr_slice,wire_length_um,1.90632e+06
aclr_slice_scan_order,bench_filtered_samples_per_kcycle,500
aclr_slice_scan_order,cell_area_um2,774540
aclr_slice_scan_order,core_area_um2,2.12129e+06
aclr_slice_scan_order,die_area_um2,2.13888e+06
aclr_slice_scan_order,excepted_endpoints,0
aclr_slice_scan_order,exceptions,6
aclr_slice_scan_order,hold_slack_ns,0.054369
aclr_slice_scan_order,period_ns,7.14
aclr_slice_scan_order,power_mw,50.2053
aclr_slice_scan_order,setup_slack_ns,0.29727
aclr_slice_scan_order,synth_cells,40274
aclr_slice_scan_order,timed_endpoints,33237
aclr_slice_scan_order,wire_length_um,1.95967e+06
aclr_slice_sram_antenna,bench_filtered_samples_per_kcycle,500
aclr_slice_sram_antenna,cell_area_um2,779918
aclr_slice_sram_antenna,core_area_um2,2.12129e+06
aclr_slice_sram_antenna,die_area_um2,2.13888e+06
aclr_slice_sram_antenna,excepted_endpoints,0
aclr_slice_sram_antenna,exceptions,6
aclr_slice_sram_antenna,hold_slack_ns,0.047668
aclr_slice_sram_antenna,period_ns,7.14
aclr_slice_sram_antenna,power_mw,50.2099
aclr_slice_sram_antenna,setup_slack_ns,0.298202
aclr_slice_sram_antenna,synth_cells,40274
aclr_slice_sram_antenna,timed_endpoints,33237
aclr_slice_sram_antenna,wire_length_um,1.95984e+06
