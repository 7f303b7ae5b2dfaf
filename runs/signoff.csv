name,figure,value
skate_spa,bench_field_end_ns,289416
skate_spa,bench_field_lines_end_ns,256528
skate_spa,bench_field_start_ns,113948
skate_spa,bench_line_cycles,1024
skate_spa,bench_line_segments,512
skate_spa,bench_readout_cycles,3766
skate_spa,bench_summary_cycles,20
skate_spa,cell_area_um2,1.27516e+06
skate_spa,core_area_um2,5.90517e+06
skate_spa,die_area_um2,6.54315e+06
skate_spa,excepted_endpoints,12
skate_spa,exceptions,6
skate_spa,hold_slack_ns,0.051675
skate_spa,max_delays_ns,8.695
skate_spa,period_ns,8.695
skate_spa,power_mw,39.7562
skate_spa,setup_slack_ns,0.457039
skate_spa,synth_cells,52468
skate_spa,timed_endpoints,69026
skate_spa,wire_length_um,6.18643e+06
