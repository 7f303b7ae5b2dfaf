name,figure,value
skate_spa,bench_field_end_ns,266252
skate_spa,bench_field_lines_end_ns,235996
skate_spa,bench_field_start_ns,104828
skate_spa,bench_line_cycles,1024
skate_spa,bench_line_segments,512
skate_spa,bench_long_segment_line_cycles,1024
skate_spa,bench_readout_cycles,3766
skate_spa,bench_summary_cycles,20
skate_spa,cell_area_um2,1.29669e+06
skate_spa,core_area_um2,5.90517e+06
skate_spa,die_area_um2,6.54315e+06
skate_spa,excepted_endpoints,12
skate_spa,exceptions,6
skate_spa,hold_slack_ns,0.066761
skate_spa,max_delays_ns,8
skate_spa,period_ns,8
skate_spa,power_mw,44.0842
skate_spa,setup_slack_ns,0.185619
skate_spa,synth_cells,52472
skate_spa,timed_endpoints,69318
skate_spa,wire_length_um,6.2207e+06
