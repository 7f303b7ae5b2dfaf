source flow/settings.tcl
source flow/scenes.tcl
read_kit
read_def $results_dir/final.def
write_db $results_dir/final.odb
write_verilog -remove_cells $fill_cells $results_dir/final.v
