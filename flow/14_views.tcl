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
# the corner's parasitics as sign-off extracted them, so that the view times as sign-off does
read_spef $::env(VIEW_SPEF)
set ::VIEW_CORNER $view_corner
read_sdc $views_dir/${design}_func.sdc
set_propagated_clock [all_clocks]

# timing view
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set library $views_dir/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $library

# the mode that the model holds, stated in its header
set handle [open $library]
set text [read $handle]
close $handle
set note "/* Functional mode only (test_mode and scan_en held at 0), from ${design}_func.sdc at $view_corner with
   sign-off's parasitics of that corner. Shift and capture are not modelled: time them on ${design}.v with
   ${design}_$view_corner.spef
   and ${design}_shift.sdc or ${design}_capture.sdc, with VIEW_CORNER naming the corner. */"
set at [string first "\nlibrary (" $text]
if {$at < 0} {
  error "$library has no library group"
}
set handle [open $library w]
puts -nonewline $handle "[string range $text 0 $at]$note[string range $text $at end]"
close $handle
