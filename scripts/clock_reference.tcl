source flow/settings.tcl
set mode $::env(REFERENCE_MODE)
set view_corner $::env(REFERENCE_CORNER)
set output $::env(REFERENCE_OUTPUT)

# one corner a session, with the sram views' -55 C corner standing in for -40 C
set macro_corner [string map {m40C m55C} $view_corner]
read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
  read_lef $path
}
read_liberty $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$view_corner.lib
foreach name $macro_names {
  read_liberty $pdk_dir/sg13g2_sram/lib/${name}_$macro_corner.lib
}
read_db $results_dir/final.odb
set_thread_count $thread_count

# The parasitics go in before the constraints, which measure the tree while they are read, and again
# after them, because the loads that the constraints set reach the reduced nets only then.
set spef $::env(REFERENCE_SPEF)
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# reference registers of the port budgets, as the constraints now hold them
set written [file rootname $output].effective.sdc
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle
set references {}
foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  error "no port budget of mode $mode counts from a reference register"
}

set report [open $output w]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "clock $clock has [dict size $pins] reference registers: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  puts $report [join [list reference $clock $pin $early $late] \t]
}

# worst slack overall and on the port paths, setup and hold
puts $report [join [list worst setup [format %.6f [worst_slack -max]]] \t]
puts $report [join [list worst hold [format %.6f [worst_slack -min]]] \t]
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path [concat [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no port path to time for $check in mode $mode"
  }
  puts $report [join [list port $check [format %.6f $worst]] \t]
}
close $report
puts "reference $mode $view_corner: [dict keys $references]"
