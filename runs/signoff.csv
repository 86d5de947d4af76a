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
