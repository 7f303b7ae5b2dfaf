source flow/settings.tcl
set views_dir [env_or VIEWS_DIR $results_dir/views]
set view_corner [env_or VIEW_CORNER $corner]
file mkdir $views_dir

# one corner a session, since with several loaded a timing model takes the slow clock-to-output at every corner
# the sram views have no -40 C corner, so the fast view takes their -55 C one
set macro_corner [string map {m40C m55C} $view_corner]
read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
  read_lef $path
}
read_liberty $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$view_corner.lib
foreach name $macro_names {
  read_liberty $pdk_dir/sg13g2_sram/lib/${name}_$macro_corner.lib
}
read_db $results_dir/final.odb
set_thread_count $thread_count

# abstract, once, in the session of the flow's own corner
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# Ports are read without their driving cells, since a timing model can count the clock port's
# driver into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# timing view
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views_dir/${design}_$view_corner.lib
