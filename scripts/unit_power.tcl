source scripts/workload_session.tcl

# power groups as report_power forms them: memories, then cells whose every output is a clock net,
# then cells with sequentials
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# every instance with its group, total power in W and connected pins; fill cells carry no power
set scene [sta::cmd_scene]
set handle [open $::env(UNIT_DUMP).new w]
set count 0
set skips 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_(fill|decap|tap)} $master]} {
    continue
  }
  set name [get_full_name $cell]
  set clock 1
  set pins {}
  set skipped {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    if {$direction eq "out" && ![sta::is_clock $pin]} {
      set clock 0
    }
    # the timer returns NULL for a pin on a net that it holds no object for (seen on the release 1.3 layout)
    # such a pin is written as a skip line, which the report counts and names
    set net [get_nets -quiet -of_objects $pin]
    # a pin with no net at all is unconnected and left out, as before
    if {$net eq "NULL"} {
      lappend skipped [get_property $pin lib_pin_name]
    } elseif {$net ne ""} {
      lappend pins [get_property $pin lib_pin_name] $direction [get_full_name $net]
    }
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $handle "cell $name $master $group [lindex [sta::instance_power $cell $scene] 3] [join $pins]"
  foreach pin $skipped {
    puts $handle "skip $name $pin"
    incr skips
  }
  incr count
}
close $handle
file rename -force $::env(UNIT_DUMP).new $::env(UNIT_DUMP)
puts "$count instances in $::env(UNIT_DUMP), $skips pins whose net the timer gives as NULL"
report_power -digits 4
