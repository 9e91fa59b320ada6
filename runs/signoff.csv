name,figure,value
flint_det,bench_cycles_per_block,2088
flint_det,cell_area_um2,10393.3
flint_det,core_area_um2,31025.5
flint_det,die_area_um2,32599
flint_det,excepted_endpoints,142
flint_det,exceptions,17
flint_det,hold_slack_ns,0.008596
flint_det,max_delays_ns,3.25
flint_det,period_ns,1.25
flint_det,power_mw,84.4549
flint_det,setup_slack_ns,0.011104
flint_det,synth_cells,81306
flint_det,timed_endpoints,51368
flint_det,wire_length_um,509024
flint_det_scale,bench_cycles_per_block,2088
flint_det_scale,cell_area_um2,10344.5
flint_det_scale,core_area_um2,31025.5
flint_det_scale,die_area_um2,32599
flint_det_scale,excepted_endpoints,142
flint_det_scale,exceptions,18
flint_det_scale,hold_slack_ns,0.009847
flint_det_scale,max_delays_ns,3.25
flint_det_scale,period_ns,1.25
flint_det_scale,power_mw,84.394
flint_det_scale,setup_slack_ns,0.027293
flint_det_scale,synth_cells,80806
flint_det_scale,timed_endpoints,45207
flint_det_scale,wire_length_um,505154
