source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes 11_route_detail
set_wire_values
set_thread_count $thread_count

# fill cells alone, since decap cells break metal1 spacing on this kit
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# final database, layout and netlist, written ahead of extraction, which drops the router's patches
write_db $results_dir/12_finish.odb
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/12_finish.spef
read_scaled_spef $results_dir/12_finish.spef
report_scene_slacks 12_finish
