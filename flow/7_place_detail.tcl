source flow/settings.tcl
load_stage 6_fanout_trees
read_constraints
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count
check_macros

# placement with the chains in
set options [list -incremental -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven -keep_resize_below_overflow $keep_resize
}
global_placement {*}$options
source flow/read_registers.tcl
release_read_registers
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
check_constrained

# timing at the slow corner, clocks ideal
estimate_parasitics -placement
set timing $reports_dir/7_place_detail_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 2 -digits 3 >> $timing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $reports_dir/7_place_detail_summary.txt w]
puts $summary [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
puts $summary [format "tns_ns %.3f" $total]
puts $summary [format "worst_slack_ns %.3f" $worst]
puts $summary [format "hold_worst_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_worst_slack -max
report_tns

write_db $results_dir/7_place_detail.odb
write_def $results_dir/7_place_detail.def
