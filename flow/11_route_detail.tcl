source flow/settings.tcl
source flow/scenes.tcl
source flow/trunk.tcl
set ::clock_tree_built 1
read_scenes 10_route_global
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count

# signals up to topmetal1, topmetal2 belongs to the chip
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $reports_dir/11_route_drc.rpt -verbose 1

# trunk pin access on the rule
route_trunk_access [list -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $reports_dir/11_route_trunk_drc.rpt -verbose 1]
check_antennas -report_file $reports_dir/11_antennas.txt

write_db $results_dir/11_route_detail.odb
