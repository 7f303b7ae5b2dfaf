source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes 8_scan_order
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count
check_macros

# limits after the tree
estimate_parasitics -placement
utl::info FLW 81 "[size_trees] tree buffers made larger"
estimate_parasitics -placement
with_test_pins_free {repair_design {*}$design_margins}

# setup, then hold in every mode at both corners
# capture mode is loaded with func and shift, so the sram bypass paths from the write data
# registers to the read data registers get hold cells too
# Setup repair keeps the logic as synthesized (no pin swaps, no rebuilt cones), because with them
# the equivalence check of the repaired netlist found no proof within 900 s.
# Setup repair sizes every cell together, for slack and for area: cells on paths with slack to spare
# go down in size, keeping their function, and hold is repaired after it.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set smaller 0
set larger 0
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] eq [$inst getMaster]} {
    continue
  }
  set before [dict get $masters $name]
  set change [expr {([[$inst getMaster] getWidth] - [$before getWidth]) * [$before getHeight] / 1e6}]
  if {$change < 0} {
    incr smaller
    set taken [expr {$taken - $change}]
  } else {
    incr larger
  }
}
utl::info FLW 80 [format "setup repair made %d cells smaller, taking back %.0f um2, and %d larger" $smaller $taken $larger]
repair_hold [list data $hold_margin sram $hold_margin scan $scan_hold_margin]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slacks 9_repair
source flow/path_classes.tcl
report_path_classes 9_repair 500 0.10
set timing $reports_dir/9_repair_timing.txt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
foreach scene {func_fast func_slow capture_fast shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}

write_db $results_dir/9_repair.odb
