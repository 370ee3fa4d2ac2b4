name,figure,value
bergamot_mde,bench_frame_overhead_cycles,2138
bergamot_mde,bench_symbol_cycles,320
bergamot_mde,cell_area_um2,1.02093e+06
bergamot_mde,core_area_um2,5.87716e+06
bergamot_mde,die_area_um2,5.98597e+06
bergamot_mde,excepted_endpoints,3219
bergamot_mde,exceptions,7
bergamot_mde,hold_slack_ns,0.093227
bergamot_mde,max_delays_ns,12
bergamot_mde,period_ns,12.5
bergamot_mde,power_mw,137.956
bergamot_mde,setup_slack_ns,0.974318
bergamot_mde,synth_cells,75284
bergamot_mde,timed_endpoints,60610
bergamot_mde,wire_length_um,4.6957e+06
bergamot_mde_eco,bench_frame_overhead_cycles,2138
bergamot_mde_eco,bench_symbol_cycles,320
bergamot_mde_eco,cell_area_um2,1.02093e+06
bergamot_mde_eco,core_area_um2,5.87716e+06
bergamot_mde_eco,die_area_um2,5.98597e+06
bergamot_mde_eco,excepted_endpoints,3219
bergamot_mde_eco,exceptions,7
bergamot_mde_eco,hold_slack_ns,0.093227
bergamot_mde_eco,max_delays_ns,12
bergamot_mde_eco,period_ns,12
bergamot_mde_eco,power_mw,142.367
bergamot_mde_eco,setup_slack_ns,0.772624
bergamot_mde_eco,synth_cells,75284
bergamot_mde_eco,timed_endpoints,60610
bergamot_mde_eco,wire_length_um,4.6957e+06
