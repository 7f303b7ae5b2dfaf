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

# scan enable, test mode and the resets get trees of their own after placement
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
foreach driver {u_core_rst.u_bypass u_axi_rst.u_bypass} {
  [[[$block findInst $driver] findITerm X] getNet] setDoNotTouch 1
}

# the read registers and their test-mode selects beside the macro pins, held there through placement
source flow/read_registers.tcl
place_read_registers $macro_halo

set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven -keep_resize_below_overflow $keep_resize
}
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

write_db $results_dir/5_place_global.odb
