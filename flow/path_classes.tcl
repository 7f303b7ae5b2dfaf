# Worst setup endpoints of a stage at slow in the functional mode, sorted by class.
# Each endpoint's worst path is classed by its start and end points, in this order:
#   sram     the path starts at an SRAM macro's read data output
#   divider  the path starts or ends in one of the dividers (mean or record)
#   port     the path starts at an input port or ends at an output port
#   labeler  the path starts or ends in the run labeler
#   other    every other path
# The report gives a row for each class (endpoints, worst slack, endpoints under the cut) and then every
# endpoint. It reads the session's parasitics as they stand, so a stage calls it with its own estimate.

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

proc report_path_classes {stage count cut} {
  set report_file $::reports_dir/${stage}_classes.txt
  set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 91 "no setup paths in func_slow for the path classes"
  }
  # the worst endpoints over every path group
  set found {}
  foreach path $paths {
    set slack [$path slack]
    if {$slack ne "INF"} {
      lappend found [list [sta::time_sta_ui $slack] [$path startpoint] [$path endpoint]]
    }
  }
  set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
  set classes {sram divider port labeler other}
  foreach class $classes {
    set number($class) 0
    set under($class) 0
    set worst($class) ""
  }
  set rows {}
  foreach item $found {
    lassign $item slack start end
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

  set report [open $report_file w]
  puts $report "worst [llength $rows] setup endpoints of $stage at func_slow, under $cut ns counted"
  puts $report ""
  puts $report [format "%-8s %6s %8s %6s" class paths worst under]
  foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]
    puts $report [format "%-8s %6d %8s %6d" $class $number($class) $shown $under($class)]
  }
  # the worst read path of each macro type, wherever it ranks
  puts $report ""
  foreach name $::macro_names {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $name"] \
      -filter "direction == output"]
    set worst_read [find_timing_paths -path_delay max -scenes func_slow -from $outputs -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $outputs] == 0 || [llength $worst_read] == 0} {
      utl::error FLW 92 "no read path from the outputs of $name"
    }
    set read [lindex $worst_read 0]
    puts $report [format "read %-34s %8.3f  %s" $name [sta::time_sta_ui [$read slack]] [get_full_name [$read endpoint]]]
  }
  puts $report ""
  puts $report [join $rows \n]
  close $report
  utl::info FLW 90 "path classes of $stage written to $report_file"
}
