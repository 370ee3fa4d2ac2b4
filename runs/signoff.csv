name,figure,value
bergamot_mde,bench_frame_overhead_cycles,2138
bergamot_mde,bench_symbol_cycles,320
bergamot_mde,cell_area_um2,1.02907e+06
bergamot_mde,core_area_um2,5.89344e+06
bergamot_mde,die_area_um2,6.0033e+06
bergamot_mde,excepted_endpoints,7191
bergamot_mde,exceptions,7
bergamot_mde,hold_slack_ns,0.083328
bergamot_mde,max_delays_ns,12
bergamot_mde,period_ns,12.5
bergamot_mde,power_mw,168.276
bergamot_mde,setup_slack_ns,0.864085
bergamot_mde,synth_cells,77931
bergamot_mde,timed_endpoints,60580
bergamot_mde,wire_length_um,4.76295e+06
