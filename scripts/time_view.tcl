set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set kit_libs $::env(KIT_LIBS)
set report_path [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : ""}]
set path_count 10

# the hand-off views alone, with the kit's liberty of one corner
foreach path [list $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach name $::env(MACRO_NAMES) {
  # the sram views have no -40 C corner, so the fast corner takes their -55 C one
  read_liberty $kit_libs/sg13g2_sram/lib/${name}_[string map {m40C m55C} $corner].lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
set ::VIEW_CORNER $corner
if {[llength [info commands at_mean_arrival]]} {
  puts "FAIL the sign-off helper is loaded in the session"
  exit 1
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# every net that drives a load must carry parasitics; tie cells abut their loads
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  puts "FAIL cannot read the parasitic annotation report"
  exit 1
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net]]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "FAIL [llength $bare] loaded nets lack parasitics, first [lindex $bare 0]"
  exit 1
}

# path ends live only until the next search, so each is read at once
# path ends live only until the next search, so each is read at once
proc get_pins_or_ports {name} {
  set found [get_ports -quiet $name]
  if {$found eq ""} {
    set found [get_pins $name]
  }
  return $found
}

proc worst_port_slack {side} {
  set worst ""
  foreach direction {-from -to} ports [list [all_inputs] [all_outputs]] {
    foreach path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

puts [format "worst setup %.6f" [worst_slack -max]]
puts [format "worst hold %.6f" [worst_slack -min]]
foreach {side check} {max setup min hold} {
  set slack [worst_port_slack $side]
  puts "ports $check [expr {$slack eq "" ? "none" : [format %.6f $slack]}]"
}

# the worst paths overall, then the worst through the ports
if {$report_path ne ""} {
  set side [expr {[info exists ::env(VIEW_SIDE)] ? $::env(VIEW_SIDE) : "max"}]
  set report [open $report_path w]
  puts $report "$design, mode $::env(VIEW_MODE), corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
  puts $report "constraints [file tail $::env(VIEW_SDC)], parasitics [file tail $::env(VIEW_SPEF)]"
  close $report
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 4
  sta::redirect_file_append_begin $report_path
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
  puts "\n$path_count worst paths\n"
  sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]
  puts "\n$path_count worst paths through the ports\n"
  set ends [find_timing_paths -through [concat [all_inputs -no_clocks] [all_outputs]] -path_delay $side \
    -group_path_count $path_count -sort_by_slack]
  sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]
  sta::redirect_file_end
}
