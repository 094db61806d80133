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
dme-eco,bench_block_cycles,12
dme-eco,cell_area_um2,9214.71
dme-eco,core_area_um2,42229.7
dme-eco,die_area_um2,44050.3
dme-eco,die_aspect,1.40073
dme-eco,excepted_endpoints,740
dme-eco,exceptions,10
dme-eco,hold_slack_ns,0.012867
dme-eco,max_delays_ns,1.1223
dme-eco,period_ns,1.1223
dme-eco,power_mw,85.0969
dme-eco,setup_slack_ns,0.046778
dme-eco,synth_cells,42574
dme-eco,timed_endpoints,44281
dme-eco,wire_length_um,509730
dme_950,bench_block_cycles,12
dme_950,cell_area_um2,8557.89
dme_950,core_area_um2,42229.7
dme_950,die_area_um2,44050.3
dme_950,excepted_endpoints,740
dme_950,exceptions,10
dme_950,hold_slack_ns,0.012011
dme_950,max_delays_ns,1.0521
dme_950,period_ns,1.0521
dme_950,power_mw,89.8459
dme_950,setup_slack_ns,0.033514
dme_950,synth_cells,44866
dme_950,timed_endpoints,44281
dme_950,wire_length_um,476460
