name,figure,value
sedge_iqm,bench_latency_cycles,8
sedge_iqm,bench_one_bank_throughput_pct,63.97
sedge_iqm,bench_throughput_pct,95.02
sedge_iqm,cell_area_um2,8970
sedge_iqm,core_area_um2,116159
sedge_iqm,die_area_um2,119185
sedge_iqm,die_aspect,1.5
sedge_iqm,excepted_endpoints,244
sedge_iqm,exceptions,22
sedge_iqm,hold_slack_ns,0.005938
sedge_iqm,max_delays_ns,0.9
sedge_iqm,period_ns,1.176
sedge_iqm,power_mw,178.594
sedge_iqm,setup_slack_ns,0.007599
sedge_iqm,synth_cells,49989
sedge_iqm,timed_endpoints,38228
sedge_iqm,wire_length_um,660992
sedge_iqm_1_2,bench_latency_cycles,8
sedge_iqm_1_2,bench_one_bank_throughput_pct,63.8
sedge_iqm_1_2,bench_throughput_pct,95.14
sedge_iqm_1_2,cell_area_um2,9027.1
sedge_iqm_1_2,core_area_um2,116159
sedge_iqm_1_2,die_area_um2,119185
sedge_iqm_1_2,die_aspect,1.5
sedge_iqm_1_2,excepted_endpoints,244
sedge_iqm_1_2,exceptions,22
sedge_iqm_1_2,hold_slack_ns,0.005937
sedge_iqm_1_2,max_delays_ns,0.9
sedge_iqm_1_2,period_ns,1.176
sedge_iqm_1_2,power_mw,178.706
sedge_iqm_1_2,setup_slack_ns,0.008532
sedge_iqm_1_2,synth_cells,50190
sedge_iqm_1_2,timed_endpoints,38296
sedge_iqm_1_2,wire_length_um,671345
sedge_iqm_1_3,bench_latency_cycles,8
sedge_iqm_1_3,bench_one_bank_throughput_pct,63.83
sedge_iqm_1_3,bench_throughput_pct,95
sedge_iqm_1_3,cell_area_um2,8931.07
sedge_iqm_1_3,core_area_um2,116159
sedge_iqm_1_3,die_area_um2,119185
sedge_iqm_1_3,die_aspect,1.5
sedge_iqm_1_3,excepted_endpoints,244
sedge_iqm_1_3,exceptions,22
sedge_iqm_1_3,hold_slack_ns,0.001443
sedge_iqm_1_3,max_delays_ns,0.9
sedge_iqm_1_3,period_ns,1.176
sedge_iqm_1_3,power_mw,178.565
sedge_iqm_1_3,setup_slack_ns,0.003492
sedge_iqm_1_3,synth_cells,50229
sedge_iqm_1_3,timed_endpoints,38304
sedge_iqm_1_3,wire_length_um,655427
sedge_iqm_eco,bench_latency_cycles,8
sedge_iqm_eco,bench_one_bank_throughput_pct,63.8
sedge_iqm_eco,bench_throughput_pct,95.14
sedge_iqm_eco,cell_area_um2,9011.01
sedge_iqm_eco,core_area_um2,116159
sedge_iqm_eco,die_area_um2,119185
sedge_iqm_eco,die_aspect,1.5
sedge_iqm_eco,excepted_endpoints,244
sedge_iqm_eco,exceptions,22
sedge_iqm_eco,hold_slack_ns,0.005924
sedge_iqm_eco,max_delays_ns,0.9
sedge_iqm_eco,period_ns,1.176
sedge_iqm_eco,power_mw,178.645
sedge_iqm_eco,setup_slack_ns,0.008504
sedge_iqm_eco,synth_cells,49984
sedge_iqm_eco,timed_endpoints,38296
sedge_iqm_eco,wire_length_um,668022
