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
dme-rev1,bench_block_cycles,12
dme-rev1,cell_area_um2,9336.77
dme-rev1,core_area_um2,42229.7
dme-rev1,die_area_um2,44050.3
dme-rev1,die_aspect,1.40073
dme-rev1,excepted_endpoints,744
dme-rev1,exceptions,10
dme-rev1,hold_slack_ns,0.01024
dme-rev1,max_delays_ns,1.1223
dme-rev1,period_ns,1.1223
dme-rev1,power_mw,85.283
dme-rev1,setup_slack_ns,0.044671
dme-rev1,synth_cells,42480
dme-rev1,timed_endpoints,44527
dme-rev1,wire_length_um,514574
dme-spare,bench_block_cycles,12
dme-spare,cell_area_um2,9336.77
dme-spare,core_area_um2,42229.7
dme-spare,die_area_um2,44050.3
dme-spare,die_aspect,1.40073
dme-spare,excepted_endpoints,740
dme-spare,exceptions,10
dme-spare,hold_slack_ns,0.009841
dme-spare,max_delays_ns,1.1223
dme-spare,period_ns,1.1223
dme-spare,power_mw,85.2814
dme-spare,setup_slack_ns,0.045595
dme-spare,synth_cells,42574
dme-spare,timed_endpoints,44521
dme-spare,wire_length_um,513889
dme_950,bench_block_cycles,12
dme_950,cell_area_um2,8535.57
dme_950,core_area_um2,42229.7
dme_950,die_area_um2,44050.3
dme_950,excepted_endpoints,740
dme_950,exceptions,10
dme_950,hold_slack_ns,0.012343
dme_950,max_delays_ns,1.0521
dme_950,period_ns,1.0521
dme_950,power_mw,89.1829
dme_950,setup_slack_ns,0.024343
dme_950,synth_cells,44912
dme_950,timed_endpoints,44281
dme_950,wire_length_um,483170
dme_compact,bench_block_cycles,12
dme_compact,cell_area_um2,8674.95
dme_compact,core_area_um2,32390.3
dme_compact,die_area_um2,33987.1
dme_compact,die_aspect,1.40035
dme_compact,excepted_endpoints,744
dme_compact,exceptions,10
dme_compact,hold_slack_ns,0.011927
dme_compact,max_delays_ns,1.1223
dme_compact,period_ns,1.1223
dme_compact,power_mw,83.9762
dme_compact,setup_slack_ns,0.018762
dme_compact,synth_cells,45000
dme_compact,timed_endpoints,44497
dme_compact,wire_length_um,472404
