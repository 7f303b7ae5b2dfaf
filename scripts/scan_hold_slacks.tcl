source flow/settings.tcl
source flow/scenes.tcl

set layout [env_or SLACK_LAYOUT ""]
set parasitics [env_or SLACK_PARASITICS placement]
set output [env_or SLACK_OUTPUT ""]
if {![file exists $layout]} {
  utl::error FLW 92 "missing layout '$layout'"
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  utl::error FLW 93 "missing parasitics $parasitics"
}

set ::clock_tree_built 1
set ::results_dir [file dirname $layout]
read_scenes [file rootname [file tail $layout]]
set_wire_values
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# worst hold path into every scan data input in shift at fast, or into every sram input pin or data input in
# func at fast:
# end, slack, start and the cells between
set kind [env_or SLACK_PINS scan]
if {$kind eq "scan"} {
  set pins [scan_data_pins]
  set scene shift_fast
} elseif {$kind in {sram data}} {
  set pins [hold_class_pins $kind]
  set scene func_fast
} else {
  utl::error FLW 95 "unknown kind of pins '$kind'"
}
set handle [open $output w]
set ends [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1000000 \
  -endpoint_path_count 1]
foreach end $ends {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end-1] {
    set name [get_full_name [[get_property $point pin] instance]]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
  puts $handle [join [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [join $cells " "]] "\t"]
}
close $handle
utl::info FLW 94 "[llength $ends] $kind pins written to $output"
