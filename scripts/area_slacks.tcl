source flow/settings.tcl
source flow/scenes.tcl

set layout [env_or AREA_DATABASE ""]
set request [env_or AREA_NETS ""]
set output [env_or AREA_SLACKS ""]
foreach path [list $layout $request] {
  if {![file exists $path]} {
    utl::error FLW 100 "missing '$path'"
  }
}

# the final layout with every scene, behind the tree
set ::clock_tree_built 1
set ::results_dir [file dirname $layout]
read_scenes [file rootname [file tail $layout]]
set_wire_values
estimate_parasitics -placement
set block [ord::get_db_block]

# one line a net: driver pin or port, then the buffers to take out
set nets {}
set handle [open $request]
while {[gets $handle line] >= 0} {
  lappend nets [split $line "\t"]
}
close $handle
if {![llength $nets]} {
  utl::error FLW 101 "no net in $request"
}

proc driver_slack {driver} {
  regsub {^PIN/} $driver {} driver
  if {[string first / $driver] < 0} {
    set ends [find_timing_paths -from [get_ports $driver] -path_delay max -scenes func_slow -group_path_count 1]
  } else {
    set pin [get_pins [string map {[ \\[ ] \\]} $driver]]
    set ends [find_timing_paths -through $pin -path_delay max -scenes func_slow -group_path_count 1]
  }
  if {![llength $ends]} {
    return "-"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

set final {}
set buffers {}
foreach item $nets {
  lassign $item driver names
  dict set final $driver [driver_slack $driver]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 102 "buffer $name of $driver is not in $layout"
    }
    lappend buffers $name
  }
}

# remove_buffers without instances takes out every buffer, clock tree included
if {![llength $buffers]} {
  utl::error FLW 103 "no buffer to remove"
}
remove_buffers [get_cells $buffers]
estimate_parasitics -placement

set handle [open $output w]
foreach item $nets {
  lassign $item driver names
  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  puts $handle [join [list $driver [dict get $final $driver] [expr {[llength $names] - $left}] [driver_slack $driver]] "\t"]
}
close $handle
