source scripts/workload_session.tcl
set output_dir $::env(REPORT_DIR)
set window $::env(WORKLOAD_WINDOW)
set analyze_grid [env_or ANALYZE_GRID 0]
file mkdir $output_dir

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
