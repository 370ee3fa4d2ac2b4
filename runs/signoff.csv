name,figure,value
bergamot_mde,bench_frame_overhead_cycles,2138
bergamot_mde,bench_symbol_cycles,320
bergamot_mde,cell_area_um2,1.02237e+06
bergamot_mde,core_area_um2,5.87716e+06
bergamot_mde,die_area_um2,5.98597e+06
bergamot_mde,excepted_endpoints,3745
bergamot_mde,exceptions,7
bergamot_mde,hold_slack_ns,0.100185
bergamot_mde,max_delays_ns,12
bergamot_mde,period_ns,12.5
bergamot_mde,power_mw,167.252
bergamot_mde,setup_slack_ns,0.954555
bergamot_mde,synth_cells,77898
bergamot_mde,timed_endpoints,60576
bergamot_mde,wire_length_um,4.77682e+06
bergamot_mde_eco,bench_frame_overhead_cycles,2138
bergamot_mde_eco,bench_symbol_cycles,320
bergamot_mde_eco,cell_area_um2,1.02238e+06
bergamot_mde_eco,core_area_um2,5.87716e+06
bergamot_mde_eco,die_area_um2,5.98597e+06
bergamot_mde_eco,excepted_endpoints,3745
bergamot_mde_eco,exceptions,7
bergamot_mde_eco,hold_slack_ns,0.100185
bergamot_mde_eco,max_delays_ns,12
bergamot_mde_eco,period_ns,12
bergamot_mde_eco,power_mw,172.883
bergamot_mde_eco,setup_slack_ns,0.454555
bergamot_mde_eco,synth_cells,77898
bergamot_mde_eco,timed_endpoints,60576
bergamot_mde_eco,wire_length_um,4.77683e+06
bergamot_mde_feco,bench_frame_overhead_cycles,2138
bergamot_mde_feco,bench_symbol_cycles,320
bergamot_mde_feco,cell_area_um2,1.02255e+06
bergamot_mde_feco,core_area_um2,5.87716e+06
bergamot_mde_feco,die_area_um2,5.98597e+06
bergamot_mde_feco,excepted_endpoints,3747
bergamot_mde_feco,exceptions,7
bergamot_mde_feco,hold_slack_ns,0.100185
bergamot_mde_feco,max_delays_ns,12
bergamot_mde_feco,period_ns,12
bergamot_mde_feco,power_mw,172.883
bergamot_mde_feco,setup_slack_ns,0.454535
bergamot_mde_feco,synth_cells,77998
bergamot_mde_feco,timed_endpoints,60580
bergamot_mde_feco,wire_length_um,4.78016e+06
