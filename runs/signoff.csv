name,figure,value
dme-base,bench_block_cycles,12
dme-base,cell_area_um2,8301.62
dme-base,core_area_um2,42229.7
dme-base,die_area_um2,44050.3
dme-base,die_aspect,1.40073
dme-base,excepted_endpoints,740
dme-base,exceptions,10
dme-base,hold_slack_ns,0.012702
dme-base,max_delays_ns,1.1223
dme-base,period_ns,1.1223
dme-base,power_mw,83.2386
dme-base,setup_slack_ns,0.034233
dme-base,synth_cells,42574
dme-base,timed_endpoints,44281
dme-base,wire_length_um,472995
