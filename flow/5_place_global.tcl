source flow/settings.tcl
load_stage 4_pdn
read_constraints
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count
check_macros

# one tie cell for each constant input
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

write_db $results_dir/5_place_global.odb
