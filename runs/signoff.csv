name,figure,value
model_bank,bench_bist_cycles,20518
model_bank,bench_frame_end_cycles,438
model_bank,bench_pixels_per_kcycle,1000
model_bank,cell_area_um2,19386.9
model_bank,core_area_um2,541286
model_bank,die_area_um2,548675
model_bank,excepted_endpoints,0
model_bank,exceptions,3
model_bank,hold_slack_ns,0.225614
model_bank,period_ns,11.111
model_bank,power_mw,1.5764
model_bank,setup_slack_ns,1.06385
model_bank,synth_cells,437
model_bank,timed_endpoints,2148
model_bank,wire_length_um,34051.7
noumea,bench_bist_cycles,20518
noumea,bench_frame_end_cycles,438
noumea,bench_pixels_per_kcycle,1000
noumea,cell_area_um2,790405
noumea,core_area_um2,1.13033e+07
noumea,die_area_um2,1.68462e+07
noumea,excepted_endpoints,7691
noumea,exceptions,11
noumea,hold_slack_ns,0.128785
noumea,max_delays_ns,11.111
noumea,period_ns,11.111
noumea,power_mw,213.366
noumea,setup_slack_ns,0.029004
noumea,synth_cells,38157
noumea,timed_endpoints,46092
noumea,wire_length_um,5.14412e+06
noumea_eco,bench_bist_cycles,20524
noumea_eco,bench_frame_end_cycles,438
noumea_eco,bench_pixels_per_kcycle,1000
noumea_eco,cell_area_um2,729694
noumea_eco,core_area_um2,1.13033e+07
noumea_eco,die_area_um2,1.68462e+07
noumea_eco,excepted_endpoints,7643
noumea_eco,exceptions,11
noumea_eco,hold_slack_ns,0.103282
noumea_eco,max_delays_ns,11.111
noumea_eco,period_ns,11.111
noumea_eco,power_mw,211.895
noumea_eco,setup_slack_ns,0.249262
noumea_eco,synth_cells,38390
noumea_eco,timed_endpoints,45949
noumea_eco,wire_length_um,5.10869e+06
