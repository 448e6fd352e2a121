name,figure,value
svd_slice,bench_bist_cycles,2564
svd_slice,bench_pass_cycles,2
svd_slice,cell_area_um2,1978.81
svd_slice,core_area_um2,6531.84
svd_slice,die_area_um2,6914.42
svd_slice,excepted_endpoints,0
svd_slice,exceptions,5
svd_slice,hold_slack_ns,0.013342
svd_slice,period_ns,1.176
svd_slice,power_mw,39.6381
svd_slice,setup_slack_ns,0.139148
svd_slice,synth_cells,10979
svd_slice,timed_endpoints,16438
svd_slice,wire_length_um,95285
svd_slice_fast,bench_bist_cycles,2564
svd_slice_fast,bench_pass_cycles,2
svd_slice_fast,cell_area_um2,1997.88
svd_slice_fast,core_area_um2,6531.84
svd_slice_fast,die_area_um2,6914.42
svd_slice_fast,excepted_endpoints,0
svd_slice_fast,exceptions,5
svd_slice_fast,hold_slack_ns,0.012845
svd_slice_fast,period_ns,1
svd_slice_fast,power_mw,14.5409
svd_slice_fast,setup_slack_ns,0.06469
svd_slice_fast,synth_cells,11011
svd_slice_fast,timed_endpoints,16486
svd_slice_fast,wire_length_um,97582.7
svd_slice_gated,bench_bist_cycles,2564
svd_slice_gated,bench_pass_cycles,2
svd_slice_gated,cell_area_um2,1984.31
svd_slice_gated,core_area_um2,6531.84
svd_slice_gated,die_area_um2,6914.42
svd_slice_gated,excepted_endpoints,0
svd_slice_gated,exceptions,5
svd_slice_gated,hold_slack_ns,0.013338
svd_slice_gated,period_ns,1.176
svd_slice_gated,power_mw,13.7868
svd_slice_gated,setup_slack_ns,0.126517
svd_slice_gated,synth_cells,10995
svd_slice_gated,timed_endpoints,16486
svd_slice_gated,wire_length_um,94749.1
svd_slice_spare,bench_bist_cycles,2564
svd_slice_spare,bench_pass_cycles,2
svd_slice_spare,cell_area_um2,2009.93
svd_slice_spare,core_area_um2,6531.84
svd_slice_spare,die_area_um2,6914.42
svd_slice_spare,excepted_endpoints,0
svd_slice_spare,exceptions,5
svd_slice_spare,hold_slack_ns,0.012945
svd_slice_spare,period_ns,1
svd_slice_spare,power_mw,14.4847
svd_slice_spare,setup_slack_ns,0.071551
svd_slice_spare,synth_cells,11011
svd_slice_spare,timed_endpoints,16486
svd_slice_spare,wire_length_um,97669.6
ulithi_svd,bench_bist_cycles,2398
ulithi_svd,bench_cycles,183597
ulithi_svd,bench_step_cycles,42
ulithi_svd,bench_sweeps,102
ulithi_svd,cell_area_um2,6381.64
ulithi_svd,core_area_um2,81336.7
ulithi_svd,die_area_um2,90276.7
ulithi_svd,excepted_endpoints,510
ulithi_svd,exceptions,14
ulithi_svd,hold_slack_ns,0.013743
ulithi_svd,max_delays_ns,1.176
ulithi_svd,period_ns,1.176
ulithi_svd,power_mw,331.87
ulithi_svd,setup_slack_ns,0.076282
ulithi_svd,synth_cells,27541
ulithi_svd,timed_endpoints,55812
ulithi_svd,wire_length_um,300914
ulithi_svd_fast,bench_bist_cycles,2360
ulithi_svd_fast,bench_cycles,183597
ulithi_svd_fast,bench_step_cycles,42
ulithi_svd_fast,bench_sweeps,102
ulithi_svd_fast,cell_area_um2,6447.22
ulithi_svd_fast,core_area_um2,81336.7
ulithi_svd_fast,die_area_um2,90276.7
ulithi_svd_fast,excepted_endpoints,530
ulithi_svd_fast,exceptions,14
ulithi_svd_fast,hold_slack_ns,0.013142
ulithi_svd_fast,max_delays_ns,2.176
ulithi_svd_fast,period_ns,1
ulithi_svd_fast,power_mw,128.476
ulithi_svd_fast,setup_slack_ns,0.017633
ulithi_svd_fast,synth_cells,27927
ulithi_svd_fast,timed_endpoints,56089
ulithi_svd_fast,wire_length_um,319943
ulithi_svd_fast,workload_time_ns,183597
ulithi_svd_fix,bench_bist_cycles,2360
ulithi_svd_fix,bench_cycles,183597
ulithi_svd_fix,bench_step_cycles,42
ulithi_svd_fix,bench_sweeps,102
ulithi_svd_fix,cell_area_um2,6774.33
ulithi_svd_fix,core_area_um2,81336.7
ulithi_svd_fix,die_area_um2,90276.7
ulithi_svd_fix,excepted_endpoints,530
ulithi_svd_fix,exceptions,14
ulithi_svd_fix,hold_slack_ns,0.012858
ulithi_svd_fix,max_delays_ns,2.176
ulithi_svd_fix,period_ns,1
ulithi_svd_fix,power_mw,128.415
ulithi_svd_fix,setup_slack_ns,0.05474
ulithi_svd_fix,synth_cells,29723
ulithi_svd_fix,timed_endpoints,57356
ulithi_svd_fix,wire_length_um,327613
ulithi_svd_fix,workload_time_ns,183597
ulithi_svd_gated,bench_bist_cycles,2398
ulithi_svd_gated,bench_cycles,183597
ulithi_svd_gated,bench_step_cycles,42
ulithi_svd_gated,bench_sweeps,102
ulithi_svd_gated,cell_area_um2,6374
ulithi_svd_gated,core_area_um2,81336.7
ulithi_svd_gated,die_area_um2,90276.7
ulithi_svd_gated,excepted_endpoints,530
ulithi_svd_gated,exceptions,14
ulithi_svd_gated,hold_slack_ns,0.012339
ulithi_svd_gated,max_delays_ns,1.176
ulithi_svd_gated,period_ns,1.176
ulithi_svd_gated,power_mw,120.669
ulithi_svd_gated,setup_slack_ns,0.04944
ulithi_svd_gated,synth_cells,27661
ulithi_svd_gated,timed_endpoints,56089
ulithi_svd_gated,wire_length_um,303675
ulithi_svd_irq,bench_bist_cycles,2398
ulithi_svd_irq,bench_cycles,183597
ulithi_svd_irq,bench_step_cycles,42
ulithi_svd_irq,bench_sweeps,102
ulithi_svd_irq,cell_area_um2,6412.98
ulithi_svd_irq,core_area_um2,81336.7
ulithi_svd_irq,die_area_um2,90276.7
ulithi_svd_irq,excepted_endpoints,530
ulithi_svd_irq,exceptions,14
ulithi_svd_irq,hold_slack_ns,0.013485
ulithi_svd_irq,max_delays_ns,1.176
ulithi_svd_irq,period_ns,1.176
ulithi_svd_irq,power_mw,331.889
ulithi_svd_irq,setup_slack_ns,0.076284
ulithi_svd_irq,synth_cells,27756
ulithi_svd_irq,timed_endpoints,56081
ulithi_svd_irq,wire_length_um,302749
ulithi_svd_metal,bench_bist_cycles,2360
ulithi_svd_metal,bench_cycles,183597
ulithi_svd_metal,bench_step_cycles,42
ulithi_svd_metal,bench_sweeps,102
ulithi_svd_metal,cell_area_um2,6638.84
ulithi_svd_metal,core_area_um2,81336.7
ulithi_svd_metal,die_area_um2,90276.7
ulithi_svd_metal,excepted_endpoints,530
ulithi_svd_metal,exceptions,14
ulithi_svd_metal,hold_slack_ns,0.013095
ulithi_svd_metal,max_delays_ns,2.176
ulithi_svd_metal,period_ns,1
ulithi_svd_metal,power_mw,128.255
ulithi_svd_metal,setup_slack_ns,0.017925
ulithi_svd_metal,synth_cells,47155
ulithi_svd_metal,timed_endpoints,56096
ulithi_svd_metal,wire_length_um,316673
ulithi_svd_metal,workload_time_ns,183597
ulithi_svd_spare,bench_bist_cycles,2360
ulithi_svd_spare,bench_cycles,183597
ulithi_svd_spare,bench_step_cycles,42
ulithi_svd_spare,bench_sweeps,102
ulithi_svd_spare,cell_area_um2,6638.84
ulithi_svd_spare,core_area_um2,81336.7
ulithi_svd_spare,die_area_um2,90276.7
ulithi_svd_spare,excepted_endpoints,530
ulithi_svd_spare,exceptions,14
ulithi_svd_spare,hold_slack_ns,0.013095
ulithi_svd_spare,max_delays_ns,2.176
ulithi_svd_spare,period_ns,1
ulithi_svd_spare,power_mw,128.252
ulithi_svd_spare,setup_slack_ns,0.018088
ulithi_svd_spare,synth_cells,28285
ulithi_svd_spare,timed_endpoints,56089
ulithi_svd_spare,wire_length_um,315973
ulithi_svd_spare,workload_time_ns,183597
