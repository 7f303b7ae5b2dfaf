source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes final
set_wire_values
set_thread_count $thread_count

# extracted as the base's final stage extracts
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_scaled_spef $results_dir/final.spef
report_scene_slacks eco

# worst slack of the new paths, by the nets of the change that carry data, and of the flags' reset
set data_pins [get_pins -of_objects [get_nets eco_* -filter "name != eco_flag_reset"]]
set reset_pins [get_pins -of_objects [get_nets eco_flag_reset] -filter "direction == input"]
set handle [open $reports_dir/eco_paths.txt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {group pins} [list data $data_pins reset $reset_pins] {
    foreach {kind delay} {setup max hold min} {
      if {$group eq "data"} {
        set paths [find_timing_paths -through $pins -path_delay $delay -scene $name -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $pins -path_delay $delay -scene $name -group_path_count 1]
      }
      if {![llength $paths]} {
        puts $handle [format "%-14s %-5s %-5s no path" $name $group $kind]
        continue
      }
      set path [lindex $paths 0]
      foreach candidate $paths {
        if {[$candidate slack] < [$path slack]} {
          set path $candidate
        }
      }
      puts $handle [format "%-14s %-5s %-5s %8s  %s -> %s" $name $group $kind [sta::format_time [$path slack] 3] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}
close $handle
set handle [open $reports_dir/eco_paths.txt]
puts [read $handle]
close $handle
