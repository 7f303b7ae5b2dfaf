source flow/settings.tcl
set activity $::env(ACTIVITY_FILE)
set activity_scope $::env(ACTIVITY_SCOPE)

# the routed block at the power corner, with the functional constraints of the hand-off
set layout [env_or LAYOUT_FILE $results_dir/final.odb]
foreach path [list $activity $::env(HANDOFF_SDC) $layout $results_dir/final.spef] {
  if {![file exists $path]} {
    error "missing $path"
  }
}
read_kit
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set_thread_count $thread_count
set ::VIEW_CORNER $corner
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# activity of one window of the bench's peak workload on the final netlist
read_saif -scope $activity_scope $activity

# The timer maps the file's ports only, since the simulator writes nets under the block's scope, so
# each net's toggles a ns and its duty go on the pins of the net.
set handle [open $activity]
set duration ""
set unit ""
set nets 0
set missing 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line -> count unit_name]} {
    set unit [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit_name]}]
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> ticks]} {
    set duration $ticks
  } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> name low high unknown toggles]} {
    if {$duration eq "" || $unit eq ""} {
      error "$activity: a net comes before the timescale and duration"
    }
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      incr missing
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density [expr {$toggles / ($duration * $unit * 1e9)}] -duty [expr {double($high) / $duration}]
    }
    incr nets
  }
}
close $handle
if {$nets == 0} {
  error "$activity holds no net of the netlist"
}
puts "activity of $nets nets, $missing names not in the netlist, over [format %.1f [expr {$duration * $unit * 1e6}]] us"
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {unannotated\s+(\d+)} $annotation -> bare]} {
  error "cannot read the activity annotation: $annotation"
}
set total [tcl::mathop::+ {*}[regexp -all -inline {\d+} $annotation]]
if {$bare > 0.05 * $total} {
  error "$bare of $total pins have no activity"
}
