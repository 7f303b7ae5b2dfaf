source flow/settings.tcl
source scripts/check_rules.tcl

set layout [env_or CHECK_LAYOUT $results_dir/final.def]
set spef [env_or CHECK_SPEF_SLOW ""]
set sdc [env_or CHECK_SDC $sdc_file]
set clocks [env_or CHECK_CLOCKS {clk axi_clk}]
set insertion_limit 3.0
set skew_limit 0.6

# layout at slow
if {![file exists $layout]} {
  cannot_run clock_tree "missing layout $layout"
}
read_kit
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $sdc
if {$spef ne ""} {
  if {![file exists $spef]} {
    cannot_run clock_tree "missing parasitics $spef"
  }
  read_spef $spef
} else {
  set_wire_values
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

foreach clock $clocks {
  set loads [clock_pin_loads $clock]
  set repeaters [repeater_count $loads]
  set others [expr {[llength $loads] - $repeaters}]

  # every register and macro clock pin, at its late rise arrival with the SDC's derate
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    cannot_run clock_tree "clock $clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macro_pins [llength [lsearch -all -index 1 $arrivals *u_macro/*]]
  puts [format "%s: %d sinks (%d on macros), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock [llength $arrivals] $macro_pins $latest $latest_pin $earliest $earliest_pin $skew]
  puts [format "%s: port drives %d repeaters and %d other pins" $clock $repeaters $others]

  if {$repeaters == 0 || $others > 0} {
    unjudged clock_tree "no clock tree on $clock"
    continue
  }
  if {$latest > $insertion_limit} {
    miss clock_insertion [format "%s insertion %.3f ns over %.1f ns" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss clock_skew [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
}
finish clock_tree
