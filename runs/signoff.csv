name,figure,value
dme-base,bench_block_cycles,12
dme-base,cell_area_um2,8067.04
dme-base,core_area_um2,41971.4
dme-base,die_area_um2,43786.3
dme-base,die_aspect,1.4
dme-base,excepted_endpoints,736
dme-base,exceptions,10
dme-base,hold_slack_ns,0.004811
dme-base,max_delays_ns,1.1223
dme-base,period_ns,1.1223
dme-base,power_mw,83.0192
dme-base,setup_slack_ns,0.053754
dme-base,synth_cells,41875
dme-base,timed_endpoints,43339
dme-base,wire_length_um,457102
