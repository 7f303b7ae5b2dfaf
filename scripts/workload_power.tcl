source flow/settings.tcl
set output_dir $::env(REPORT_DIR)
set activity $::env(ACTIVITY_FILE)
set activity_scope $::env(ACTIVITY_SCOPE)
set window $::env(WORKLOAD_WINDOW)
set analyze_grid [env_or ANALYZE_GRID 0]
file mkdir $output_dir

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
set power_file $output_dir/power_$window.txt
set handle [open $power_file w]
puts $handle "power at $corner, activity of the peak workload's $window ($activity_scope, $nets nets)\n"
puts $handle [string trim $annotation]
puts $handle ""
close $handle
sta::redirect_file_append_begin $power_file
report_power -digits 4
sta::redirect_file_end

# the clock gates and the grid are taken once, with the judged window's activity
if {!$analyze_grid} {
  exit
}

# flip-flops behind each clock gate, found through the clock buffers below its output
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    incr flops
  }
}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set count 0
  set waiting [list [[$inst findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set out [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
        lappend waiting [$out getNet]
      } elseif {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr count
      }
    }
  }
  set enable [[$inst findITerm GATE] getNet]
  lappend gated [list [$inst getName] $count [expr {$enable eq "NULL" ? "" : [$enable getName]}]]
}
set handle [open $output_dir/clock_gates.tsv w]
puts $handle "gate\tflip_flops\tenable_net"
set behind 0
foreach item $gated {
  puts $handle [join $item \t]
  incr behind [lindex $item 1]
}
close $handle
set handle [open $power_file a]
puts $handle "\nflip-flops $flops, behind [llength $gated] clock gates $behind"
close $handle
puts "flip-flops $flops, behind [llength $gated] clock gates $behind"

# static drop and segment currents of each rail, fed at its taps
if {![regexp {_(\d+)p(\d+)V_} $corner -> volts hundredths]} {
  error "no supply voltage in the corner name $corner"
}
foreach net {VDD VSS} voltage [list $volts.$hundredths 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $output_dir/$net.voltage.csv -enable_em -em_outfile $output_dir/$net.current.csv
}
