name,figure,value
svd_slice,bench_bist_cycles,2564
svd_slice,bench_pass_cycles,2
svd_slice,cell_area_um2,1980.53
svd_slice,core_area_um2,6382.54
svd_slice,die_area_um2,6765.12
svd_slice,excepted_endpoints,0
svd_slice,exceptions,5
svd_slice,hold_slack_ns,0.01333
svd_slice,period_ns,1.176
svd_slice,power_mw,39.629
svd_slice,setup_slack_ns,0.128435
svd_slice,synth_cells,10979
svd_slice,timed_endpoints,16438
svd_slice,wire_length_um,95563.9
