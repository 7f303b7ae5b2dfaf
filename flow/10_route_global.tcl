source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes 9_repair
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count

set_route_capacity
global_route -congestion_report_file $reports_dir/10_congestion.rpt
estimate_parasitics -global_routing
report_scene_slacks 10_route_global_before_repair

# repair on the global routes
global_route -start_incremental
with_test_pins_free {repair_design {*}$design_margins}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold [list data $route_hold_margin sram $route_sram_hold_margin scan $scan_hold_margin]
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports_dir/10_antennas.txt
check_placement -verbose

estimate_parasitics -global_routing
report_scene_slacks 10_route_global
source flow/path_classes.tcl
report_path_classes 10_route_global 500 0.10
set timing $reports_dir/10_route_global_timing.txt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
foreach scene {func_fast func_slow capture_fast shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}

write_db $results_dir/10_route_global.odb
