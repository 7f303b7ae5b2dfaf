name,figure,value
skate_spa,bench_burst_line_cycles,1024
skate_spa,bench_field_end_ns,266252
skate_spa,bench_field_lines_end_ns,235996
skate_spa,bench_field_start_ns,104828
skate_spa,bench_line_cycles,1024
skate_spa,bench_line_segments,512
skate_spa,bench_long_segment_line_cycles,1024
skate_spa,bench_readout_cycles,3766
skate_spa,bench_summary_cycles,20
skate_spa,cell_area_um2,1.34331e+06
skate_spa,core_area_um2,5.90517e+06
skate_spa,die_area_um2,6.54315e+06
skate_spa,excepted_endpoints,12
skate_spa,exceptions,6
skate_spa,hold_slack_ns,0.054262
skate_spa,max_delays_ns,8
skate_spa,period_ns,8
skate_spa,power_mw,44.7479
skate_spa,setup_slack_ns,0.153805
skate_spa,synth_cells,55023
skate_spa,timed_endpoints,71178
skate_spa,wire_length_um,6.31669e+06
