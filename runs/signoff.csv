name,figure,value
decoder_slice,bench_codeword_cycles,31
decoder_slice,bench_decode_cycles,496
decoder_slice,cell_area_um2,6145.72
decoder_slice,core_area_um2,10053
decoder_slice,die_area_um2,10273.1
decoder_slice,excepted_endpoints,0
decoder_slice,exceptions,2
decoder_slice,hold_slack_ns,0.01542
decoder_slice,period_ns,1
decoder_slice,power_mw,8.46761
decoder_slice,setup_slack_ns,0.093015
decoder_slice,synth_cells,35605
decoder_slice,timed_endpoints,35748
decoder_slice,wire_length_um,211534
vouvray_fec,bench_codeword_cycles,31
vouvray_fec,bench_decode_cycles,496
vouvray_fec,cell_area_um2,8210.22
vouvray_fec,core_area_um2,188940
vouvray_fec,die_area_um2,192715
vouvray_fec,excepted_endpoints,4448
vouvray_fec,exceptions,11
vouvray_fec,hold_slack_ns,0.017709
vouvray_fec,max_delays_ns,14.215
vouvray_fec,period_ns,1
vouvray_fec,power_mw,149.336
vouvray_fec,setup_slack_ns,0.055421
vouvray_fec,synth_cells,39676
vouvray_fec,timed_endpoints,62292
vouvray_fec,wire_length_um,584352
vouvray_fec_1_2,bench_codeword_cycles,31
vouvray_fec_1_2,bench_decode_cycles,496
vouvray_fec_1_2,cell_area_um2,8227.89
vouvray_fec_1_2,core_area_um2,188940
vouvray_fec_1_2,die_area_um2,192715
vouvray_fec_1_2,excepted_endpoints,4452
vouvray_fec_1_2,exceptions,11
vouvray_fec_1_2,hold_slack_ns,0.017709
vouvray_fec_1_2,max_delays_ns,14.215
vouvray_fec_1_2,period_ns,1
vouvray_fec_1_2,power_mw,149.343
vouvray_fec_1_2,setup_slack_ns,0.054701
vouvray_fec_1_2,synth_cells,39754
vouvray_fec_1_2,timed_endpoints,62300
vouvray_fec_1_2,wire_length_um,591419
vouvray_fec_eco,bench_codeword_cycles,31
vouvray_fec_eco,bench_decode_cycles,496
vouvray_fec_eco,cell_area_um2,8217.45
vouvray_fec_eco,core_area_um2,188940
vouvray_fec_eco,die_area_um2,192715
vouvray_fec_eco,excepted_endpoints,4452
vouvray_fec_eco,exceptions,11
vouvray_fec_eco,hold_slack_ns,0.017709
vouvray_fec_eco,max_delays_ns,14.215
vouvray_fec_eco,period_ns,1
vouvray_fec_eco,power_mw,149.338
vouvray_fec_eco,setup_slack_ns,0.05548
vouvray_fec_eco,synth_cells,39225
vouvray_fec_eco,timed_endpoints,62300
vouvray_fec_eco,wire_length_um,587454
