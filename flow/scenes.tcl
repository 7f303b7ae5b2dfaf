# corners and modes behind the clock tree
# the sram views have no -40 C corner, so the fast scene takes their -55 C one
set scene_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set scene_modes {func shift capture}

# ports
set port_buffer_cell sg13g2_buf_4

# clock tree targets at slow, sram clock pins included
set clock_insertion_max 3.0
set clock_skew_max 0.6
set clock_register_skew_max 0.30
set clock_macro_lead_max 0.3
set clock_skew_bound 0.35
set clock_delay_cell sg13g2_buf_2
set clock_balance_step 0.04

# tree cells and leaves, sized from the leaf loads
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_cell sg13g2_buf_2
set clock_trunk_cell sg13g2_buf_16
set clock_fanout 8
set clock_leaf_slew 0.20
set clock_leaf_span 200.0
# routed clock wire, pF/um on every layer
set clock_wire_capacitance 1.28e-04

# The high-fanout trees are left alone by repair, so their buffers are sized up where the placed or
# routed wire gives an output slew over half the limit, which keeps their capacitance within its limit too.
set tree_slew_max 1.25

# repair
# Sign-off times the slow corner at 1.12 times the extracted capacitance, so limits keep 15% in hand.
# Data inputs near the global-route repair's margin lost at most 0.056 ns of hold at fast to the extracted
# layout of layout g11 (make scan-hold-loss), so the repair on global routes aims at that loss on top of
# the 0.05 ns target and the 0.01 ns allowance, higher than the one behind the tree.
set hold_margin 0.1
set route_hold_margin 0.12
# Scan data inputs carry shift data alone and have a hold margin of their own. On release 1.1 those that
# the global-route repair had left within 0.05 ns of its margin lost at most 0.07 ns of hold at fast in
# shift by the extracted layout (make scan-hold-loss). The margin is that loss on top of the 0.05 ns that
# sign-off must still read, plus 0.01 ns, since sign-off's extraction reads up to 8 ps less hold at fast
# than the flow's.
set scan_hold_margin 0.13
# SRAM input pins near the global-route repair's margin lost at most 0.04 ns to the extracted layout of
# layout g10 (make scan-hold-loss), so they are repaired on global routes to that loss on top of the
# 0.05 ns target and the 0.01 ns allowance.
set route_sram_hold_margin 0.10
set setup_margin 0.0
# Hold cells keep 0.4 ns of setup on the paths that they delay. Release 2.2's first layout lost 0.3 ns on
# an accumulator's reads and on the height input's enable to hold cells that the global-route repair put
# on the capture register's data pin, which those paths share with short bypass and port paths.
set hold_setup_margin 0.4
set design_margins {-cap_margin 15 -slew_margin 10}

# The test pins are constant in every mode, so the timer leaves their nets out of the slew and
# capacitance limits, which sign-off applies to them all the same: a test_mode net of 0.53 pF on an
# inv_1 passed the flow and failed sign-off. The electrical repair and its count run with the test
# pins' case analysis lifted in every mode, and the constraints' values set again after.
set test_pin_values {func {0 0} shift {1 1} capture {1 0}}
proc with_test_pins_free {script} {
  foreach mode $::scene_modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  set result [uplevel 1 $script]
  foreach mode $::scene_modes {
    set_mode $mode
    lassign [dict get $::test_pin_values $mode] test_value scan_value
    set_case_analysis $test_value [get_ports test_mode]
    set_case_analysis $scan_value [get_ports scan_en]
  }
  return $result
}

# capacity of the global routes
# The corridor and the gaps between macros carry all north-south wires on Metal2, Metal4 and
# TopMetal1, so only Metal2 and Metal3 keep a share for pin access. Larger shares overflowed there.
proc set_route_capacity {} {
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
}

# routed layout
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules

proc read_scenes {stage} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach path $::macro_lefs {
    read_lef $path
  }
  foreach {role cell_corner macro_corner} $::scene_corners {
    set ::scene_libs($role) [list $::pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach name $::macro_names {
      lappend ::scene_libs($role) $::pdk_dir/sg13g2_sram/lib/${name}_$macro_corner.lib
    }
    foreach path $::scene_libs($role) {
      read_liberty $path
    }
  }
  read_db $::results_dir/$stage.odb
  foreach mode $::scene_modes {
    set_mode $mode
    foreach {role cell_corner macro_corner} $::scene_corners {
      define_scene ${mode}_$role -mode $mode -liberty $::scene_libs($role)
    }
  }
  read_mode_constraints
}

# the sdc picks its mode from SIGNOFF_MODE, and its port budgets follow the tree once ::clock_tree_built is set
proc read_mode_constraints {} {
  foreach mode $::scene_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::sdc_file
  }
  unset ::SIGNOFF_MODE
  set_mode func
}

# the scan data input of every scan flop
proc scan_data_pins {} {
  return [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SCD"]
}

# early and late arrival of the rising clock at one pin, or none where that clock does not reach it
proc clock_arrival_range {clock scene pin} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# clock arrival of every sink of one clock at one scene, midway between early and late, by kind of sink,
# each with its pin, early and late arrival
proc clock_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set range [clock_arrival_range $clock $scene $pin]
    if {![llength $range]} {
      continue
    }
    lassign $range early late
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    dict lappend found $kind [list [expr {($early + $late) / 2}] [get_full_name $pin] $early $late]
  }
  return $found
}

proc mean_arrival {items} {
  return [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
}

# insertion and skew of one clock at one scene, registers and macro clock pins apart
proc report_clock_arrivals {clock scene path} {
  set found [clock_arrivals $clock $scene]
  set report [open $path a]
  set all {}
  set summary {}
  dict for {kind items} $found {
    set sorted [lsort -real -index 0 $items]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set mean [mean_arrival $items]
    dict set summary $kind [list $low $high $mean]
    puts $report [format "%s %s %-8s %5d sinks  insertion %.3f to %.3f ns, mean %.3f, skew %.3f (earliest %s, latest %s)" \
      $clock $scene $kind [llength $items] $low $high $mean [expr {$high - $low}] \
      [lindex $sorted 0 1] [lindex $sorted end 1]]
    lappend all {*}$items
  }
  if {[llength $all]} {
    set sorted [lsort -real -index 0 $all]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    puts $report [format "%s %s all      %5d sinks  insertion %.3f to %.3f ns, skew %.3f" \
      $clock $scene [llength $all] $low $high [expr {$high - $low}]]
    dict set summary all [list $low $high]
  }
  close $report
  return $summary
}

# both clocks at both corners, with clk held to the plan's targets at slow
proc check_clock_targets {stage} {
  set path $::reports_dir/${stage}_clocks.txt
  file delete $path
  foreach clock {clk axi_clk} {
    foreach scene {func_slow func_fast} {
      set summary [report_clock_arrivals $clock $scene $path]
      if {$clock ne "clk" || $scene ne "func_slow"} {
        continue
      }
      lassign [dict get $summary all] low high
      lassign [dict get $summary register] register_low register_high register_mean
      set register_skew [expr {$register_high - $register_low}]
      set lead [expr {$register_mean - [lindex [dict get $summary macro] 2]}]
      if {$high > $::clock_insertion_max || $high - $low > $::clock_skew_max || $register_skew > $::clock_register_skew_max
          || $lead < 0.0 || $lead > $::clock_macro_lead_max} {
        utl::warn FLW 41 [format "clk at slow: insertion %.3f ns, skew %.3f ns, registers' skew %.3f ns, sram lead %.3f ns, against %.1f, %.1f, %.2f and 0 to %.1f" \
          $high [expr {$high - $low}] $register_skew $lead $::clock_insertion_max $::clock_skew_max $::clock_register_skew_max \
          $::clock_macro_lead_max]
      }
    }
  }
}

# the timed input pins of every sram: address, data and strobes
proc sram_input_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![regexp {_(CLK|DLY|BM|BIST_\w+)(\[\d+\])?$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# endpoints of each class of hold margin
proc hold_class_pins {class} {
  switch $class {
    scan {
      return [scan_data_pins]
    }
    sram {
      return [sram_input_pins]
    }
    data {
      return [concat [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == D"] [all_outputs]]
    }
  }
}

# hold checks at some pins, cut or restored in every mode
proc hold_checks {pins action} {
  foreach mode $::scene_modes {
    set_mode $mode
    if {$action eq "cut"} {
      set_false_path -hold -to $pins
    } else {
      unset_path_exceptions -hold -to $pins
    }
  }
  set_mode func
}

proc scan_hold_checks {action} {
  hold_checks [scan_data_pins] $action
}

# Hold repair by class of endpoint, each to its own margin, or with a gap only the ends under it, aimed that gap past it: data inputs and ports, sram input pins and
# scan data inputs. The classes are repaired from the largest margin down, with the classes of smaller
# margins cut, so that no class is padded to another's margin.
proc repair_hold {margins {beyond {}}} {
  set order [lsort -real -decreasing -stride 2 -index 1 $margins]
  set pins [dict create]
  foreach {class margin} $order {
    dict set pins $class [hold_class_pins $class]
  }
  foreach {class margin} [lrange $order 2 end] {
    hold_checks [dict get $pins $class] cut
  }
  foreach {class margin} $order {next next_margin} [concat [lrange $order 2 end] {{} {}}] {
    if {$class ne [lindex $order 0]} {
      hold_checks [dict get $pins $class] restore
    }
    if {$next_margin ne $margin} {
      if {$beyond eq ""} {
        repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
      } else {
        repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin -hold_beyond $beyond \
          -hold_missed_only
      }
    }
  }
}

# worst hold at the scan data inputs of one scene
proc scan_hold_slack {scene} {
  set ends [find_timing_paths -path_delay min -to [scan_data_pins] -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1]
  return [tcl::mathfunc::min 1e9 {*}[lmap end $ends {get_property $end slack}]]
}

# worst setup and hold of every scene, and hold at the scan data inputs
proc report_scene_slacks {stage} {
  set report [open $::reports_dir/${stage}_slacks.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "%-14s setup %8.3f tns %9.3f  hold %8.3f tns %9.3f  scan hold %8.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name] [scan_hold_slack $name]]
  }
  puts $report [with_test_pins_free {format "fanout %d slew %d capacitance %d" [sta::max_fanout_violation_count] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]}]
  close $report
  set handle [open $::reports_dir/${stage}_slacks.txt]
  puts [read $handle]
  close $handle
}

# high-fanout tree buffers whose output slew at slow passes the bound, to be made one size larger
proc tree_slew_misses {} {
  set misses {}
  with_test_pins_free {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match tree_* [$inst getName]]} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/X] slew_max]
      if {$slew > $::tree_slew_max} {
        lappend misses $inst
      }
    }
  }
  return $misses
}

proc size_trees {} {
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    set misses [tree_slew_misses]
    foreach inst $misses {
      set master [[$inst getMaster] getName]
      set sizes [concat [lmap {cell limit} $::tree_cells {set cell}]]
      set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
      if {$next eq ""} {
        continue
      }
      $inst setDoNotTouch 0
      replace_cell [$inst getName] $next
      $inst setDoNotTouch 1
      incr sized
    }
    if {![llength $misses]} {
      break
    }
  }
  return $sized
}

# an extracted layout timed as sign-off times it, with the capacitance of each scene's corner scaled
proc read_scaled_spef {path} {
  foreach {role factor} $::wire_capacitance_factors {
    set scaled [file rootname $path]_$role.spef
    exec python3 scripts/scale_spef.py $path $scaled $factor >@ stdout
    foreach scene [sta::scenes] {
      if {[string match *_$role [$scene name]]} {
        read_spef -corner [$scene name] $scaled
      }
    }
  }
}
