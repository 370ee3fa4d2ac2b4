name,figure,value
bergamot_mde,bench_frame_overhead_cycles,2138
bergamot_mde,bench_symbol_cycles,320
bergamot_mde,cell_area_um2,1.07648e+06
bergamot_mde,core_area_um2,5.87716e+06
bergamot_mde,die_area_um2,5.98597e+06
bergamot_mde,excepted_endpoints,3369
bergamot_mde,exceptions,7
bergamot_mde,hold_slack_ns,0.087837
bergamot_mde,max_delays_ns,12
bergamot_mde,period_ns,12.5
bergamot_mde,power_mw,142.16
bergamot_mde,setup_slack_ns,2.96446
bergamot_mde,synth_cells,78609
bergamot_mde,timed_endpoints,61572
bergamot_mde,wire_length_um,4.85696e+06
bergamot_mde_eco,bench_frame_overhead_cycles,2138
bergamot_mde_eco,bench_symbol_cycles,320
bergamot_mde_eco,cell_area_um2,1.07652e+06
bergamot_mde_eco,core_area_um2,5.87716e+06
bergamot_mde_eco,die_area_um2,5.98597e+06
bergamot_mde_eco,excepted_endpoints,3369
bergamot_mde_eco,exceptions,7
bergamot_mde_eco,hold_slack_ns,0.087866
bergamot_mde_eco,max_delays_ns,12
bergamot_mde_eco,period_ns,12
bergamot_mde_eco,power_mw,146.746
bergamot_mde_eco,setup_slack_ns,2.59633
bergamot_mde_eco,synth_cells,78609
bergamot_mde_eco,timed_endpoints,61572
bergamot_mde_eco,wire_length_um,4.85701e+06
bergamot_mde_fast,bench_frame_overhead_cycles,2138
bergamot_mde_fast,bench_symbol_cycles,320
bergamot_mde_fast,cell_area_um2,1.07648e+06
bergamot_mde_fast,core_area_um2,5.87716e+06
bergamot_mde_fast,die_area_um2,5.98597e+06
bergamot_mde_fast,excepted_endpoints,3369
bergamot_mde_fast,exceptions,7
bergamot_mde_fast,hold_slack_ns,0.087837
bergamot_mde_fast,max_delays_ns,12
bergamot_mde_fast,period_ns,10
bergamot_mde_fast,power_mw,169.671
bergamot_mde_fast,setup_slack_ns,0.596331
bergamot_mde_fast,synth_cells,78609
bergamot_mde_fast,timed_endpoints,61572
bergamot_mde_fast,wire_length_um,4.85696e+06
