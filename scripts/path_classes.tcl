# Worst setup endpoints of a layout stage at slow in the functional mode, sorted by class.
# CLASS_STAGE names the stage database in RESULTS_DIR, CLASS_PARASITICS is placement or global_routing,
# CLASS_COUNT the number of endpoints, CLASS_REPORT the output. Each endpoint's worst path is classed by its
# start and end points, in this order:
#   sram     the path starts at an SRAM macro's read data output
#   divider  the path starts or ends in one of the dividers (mean or record)
#   port     the path starts at an input port or ends at an output port
#   labeler  the path starts or ends in the run labeler
#   other    every other path
# The report gives a row for each class (count, worst slack, count under the cut) and then every endpoint.
source flow/settings.tcl
source flow/scenes.tcl

foreach name {CLASS_STAGE CLASS_PARASITICS CLASS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_classes: $name is not set"
  }
}
set stage $::env(CLASS_STAGE)
set parasitics $::env(CLASS_PARASITICS)
set count [env_or CLASS_COUNT 500]
# paths under this slack need work: the cut from the release period to the grade's, plus the grade's margin
set cut [env_or CLASS_CUT 0.10]

if {$stage ni {7_place_detail 8_cts 8_scan_order 9_repair 10_route_global}} {
  error "path_classes: no parasitics for stage $stage"
}
if {$stage ne "7_place_detail"} {
  set ::clock_tree_built 1
}
read_scenes $stage
set_wire_values
set_thread_count $thread_count
if {$parasitics eq "global_routing"} {
  set_route_capacity
  global_route
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  error "path_classes: CLASS_PARASITICS is $parasitics, not placement or global_routing"
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port]} {
    set start_inst ""
  } else {
    set start_inst [get_full_name [$start instance]]
    if {[get_property [get_cells $start_inst] ref_name] in $::macro_names} {
      return sram
    }
  }
  foreach name [list $start_name $end_name] {
    if {[string match *u_divider* $name] || [string match *_divider.* $name]} {
      return divider
    }
  }
  if {$start_inst eq "" || [$end is_top_level_port]} {
    return port
  }
  foreach name [list $start_name $end_name] {
    if {[string match u_labeler.* $name]} {
      return labeler
    }
  }
  return other
}

set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  error "path_classes: no setup paths in func_slow"
}
set classes {sram divider port labeler other}
foreach class $classes {
  set number($class) 0
  set under($class) 0
  set worst($class) ""
}
set rows {}
foreach path $paths {
  set start [$path startpoint]
  set end [$path endpoint]
  set slack [$path slack]
  if {$slack eq "INF"} {
    continue
  }
  set slack [sta::time_sta_ui $slack]
  set class [path_class $start $end]
  incr number($class)
  if {$slack < $cut} {
    incr under($class)
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
  }
  lappend rows [format "%-8s %8.3f  %s -> %s" $class $slack [get_full_name $start] [get_full_name $end]]
}

set report [open $::env(CLASS_REPORT) w]
puts $report "worst [llength $rows] setup endpoints of $stage at func_slow ($parasitics parasitics), under $cut ns counted"
puts $report ""
puts $report [format "%-8s %6s %8s %6s" class paths worst under]
foreach class $classes {
  set shown [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]
  puts $report [format "%-8s %6d %8s %6d" $class $number($class) $shown $under($class)]
}
puts $report ""
puts $report [join $rows \n]
close $report
utl::info FLW 90 "path classes of $stage written to $::env(CLASS_REPORT)"
