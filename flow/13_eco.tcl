source flow/settings.tcl
source flow/scenes.tcl
source flow/trunk.tcl
set ::clock_tree_built 1
read_scenes 12_finish
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count

# violations left on the extracted layout
# the finish stage's parasitics are read, because extraction here would drop the router's patches
read_scaled_spef $results_dir/12_finish.spef
report_scene_slacks 13_eco_before

# Hold under 0.05 ns in sign-off misses the target. With the extraction scaled as sign-off scales it,
# sign-off still read 0.013 ns less hold at fast than this stage (run signoff-1.3a: 0.0498 against 0.063),
# so hold within 0.07 ns counts as a miss, for scan data inputs too. Only the ends under the guard are
# padded, to the margin above it. Padding every end under the margin put 564 hold cells into release
# 1.2, where 9 ends were under the guard.
# At 8.0 ns, with the vias at the LEF's resistance, sign-off read port paths up to 0.044 ns less hold at
# fast than this stage (first full pass of the grade: scan_in[10] into its chain's first flip-flop at
# 0.028 ns against at least 0.071 ns here), so the guard is 0.10 ns and the margin 0.12 ns.
set eco_hold_guard 0.10
set eco_hold_margin 0.12
set eco_scan_hold_guard 0.10
set eco_scan_hold_margin 0.12
# Setup within the guard counts as a miss too, 0.02 ns above the grade's target of 0.10 ns, since the
# extraction is scaled as sign-off scales it and the stages before the routing repair only to zero.
set eco_setup_guard 0.12
set eco_setup_margin 0.18
# on extracted wires hold cells may take setup down to the repair's own margin
set hold_setup_margin $eco_setup_margin
proc eco_misses {} {
  set misses {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < $::eco_setup_guard} {
      lappend misses "setup $name"
    }
    if {[scan_hold_slack $name] < $::eco_scan_hold_guard} {
      lappend misses "scan hold $name"
    }
  }
  scan_hold_checks cut
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -min -scene $name] < $::eco_hold_guard} {
      lappend misses "hold $name"
    }
  }
  scan_hold_checks restore
  set counts [with_test_pins_free {list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]}]
  foreach {kind count} $counts {
    if {$count > 0} {
      lappend misses "$count $kind"
    }
  }
  return $misses
}
set misses [eco_misses]
set tree_misses [llength [tree_slew_misses]]
if {$tree_misses} {
  lappend misses "$tree_misses tree buffers"
}

# early leaves of clk
# The routed tree leaves single leaves at both ends of the registers' arrivals, about 0.08 ns beyond the
# rest (layout g7), which the tree stage's estimate does not show. A leaf that drives registers alone and
# whose earliest register comes more than the window before the latest register gets a delay buffer in
# front of its registers, where that keeps its own latest register within the latest one.
proc early_leaves {} {
  set registers [dict get [clock_arrivals clk func_slow] register]
  set lates [lmap item $registers {lindex $item 3}]
  set latest [tcl::mathfunc::max {*}$lates]
  if {$latest - [tcl::mathfunc::min {*}$lates] <= $::clock_register_skew_max - $::eco_skew_guard} {
    return {}
  }
  set leaves [dict create]
  foreach item $registers {
    lassign $item middle name early late
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $late
  }
  set early {}
  dict for {name lates} $leaves {
    set net [[ord::get_db_block] findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == [llength $lates] && [tcl::mathfunc::min {*}$lates] < $latest - $::eco_skew_window
        && [tcl::mathfunc::max {*}$lates] + $::eco_skew_step <= $latest} {
      lappend early $name
    }
  }
  return $early
}
# sign-off's extraction read the registers' skew 0.015 ns wider than this stage (0.307 against 0.292 ns
# in the grade's first full pass), so the guard is 0.04 ns
set eco_skew_guard 0.04
set eco_skew_window 0.26
set eco_skew_step 0.1

# late leaves of clk
# A few leaves behind gates came 0.1 ns after the rest of the registers (run c1), and every leaf measured
# from them counted as early: 764 delay buffers. A leaf whose latest register comes over 0.02 ns after
# the 99.5th percentile of the registers gets its driver and the three buffers above it one size larger,
# in up to three rounds, before the early leaves are measured.
proc late_leaves {} {
  set registers [dict get [clock_arrivals clk func_slow] register]
  set lates [lsort -real [lmap item $registers {lindex $item 3}]]
  set bound [expr {[lindex $lates [expr {int(0.995 * [llength $lates])}]] + $::eco_late_gap}]
  set late {}
  foreach item $registers {
    if {[lindex $item 3] > $bound} {
      set net [get_full_name [get_nets -of_objects [get_pins [lindex $item 1]]]]
      if {$net ni $late} {
        lappend late $net
      }
    }
  }
  return $late
}
proc speed_late_leaves {} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set sized 0
  for {set round 0} {$round < $::eco_late_rounds} {incr round} {
    set chain {}
    foreach name [late_leaves] {
      set net [[ord::get_db_block] findNet $name]
      for {set level 0} {$level < $::eco_late_levels && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [lsearch $sizes [[$driver getMaster] getName]] < 0} {
          break
        }
        if {$driver ni $chain} {
          lappend chain $driver
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    foreach inst $chain {
      set at [lsearch $sizes [[$inst getMaster] getName]]
      if {$at < [llength $sizes] - 1} {
        replace_cell [$inst getName] [lindex $sizes [expr {$at + 1}]]
        incr sized
      }
    }
  }
  return $sized
}
set eco_late_gap 0.02
set eco_late_levels 4
set eco_late_rounds 3
set late [late_leaves]
set early [early_leaves]
if {[llength $early]} {
  lappend misses "registers' skew, [llength $late] late and [llength $early] early leaves"
}

# lead of the SRAM clock pins before the registers' mean
# The plan bounds it to 0 to 0.3 ns. Sign-off's extraction read it 0.021 ns longer than this stage (0.301
# against 0.280 ns in the grade's first full pass). Where it passes the bound less the guard, every leaf
# net that drives macro clock pins alone gets a delay buffer in front of them, which takes about 0.08 ns
# off the lead and the same off the read paths' setup, whose worst had 0.45 ns.
proc macro_lead {} {
  set found [clock_arrivals clk func_slow]
  return [expr {[mean_arrival [dict get $found register]] - [mean_arrival [dict get $found macro]]}]
}
proc macro_leaves {} {
  set nets {}
  foreach item [dict get [clock_arrivals clk func_slow] macro] {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $item 1]]]]
    if {$net in $nets} {
      continue
    }
    set db_net [[ord::get_db_block] findNet $net]
    set others [lmap iterm [$db_net getITerms] {
      expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {![llength $others]} {
      lappend nets $net
    }
  }
  return $nets
}
set eco_lead_guard 0.04
set lead [macro_lead]
set lead_leaves {}
if {$lead > $clock_macro_lead_max - $eco_lead_guard} {
  set lead_leaves [macro_leaves]
  lappend misses [format "sram lead %.3f ns, %d macro leaves" $lead [llength $lead_leaves]]
}

# incremental repair and reroute of the touched nets
# a delay buffer beside the driver of each early leaf, in front of its registers
proc trim_early_leaves {early} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $early {
    set net [[ord::get_db_block] findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell $::clock_leaf_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_trim -net_name clock_trim
  }
}

# legalize, route the touched nets, fill, and write the layout, its netlist and its extraction
proc route_eco_changes {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $::reports_dir/13_eco_drc.rpt -verbose 1
  route_trunk_access [list -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $::reports_dir/13_eco_trunk_drc.rpt -verbose 1]
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}

proc write_eco_layout {} {
  check_antennas -report_file $::reports_dir/13_eco_antennas.txt
  write_db $::results_dir/13_eco.odb
  write_db $::results_dir/final.odb
  write_def $::results_dir/final.def
  write_verilog -remove_cells $::fill_cells $::results_dir/final.v
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results_dir/final.spef
  read_scaled_spef $::results_dir/final.spef
}

if {[llength $misses]} {
  utl::info FLW 50 "repairing [join $misses {, }]"
  remove_fillers
  global_route -start_incremental
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength $early]} {
    utl::info FLW 54 "[speed_late_leaves] late leaf drivers made larger"
    set early [early_leaves]
  }
  trim_early_leaves $early
  foreach name $lead_leaves {
    set net [[ord::get_db_block] findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell $clock_delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_trim_macro -net_name clock_trim_macro
  }
  if {[llength $lead_leaves]} {
    utl::info FLW 55 [format "%d macro clock leaves delayed, sram lead %.3f ns before their wires are routed" \
      [llength $lead_leaves] [macro_lead]]
  }
  utl::info FLW 53 "[size_trees] tree buffers made larger"
  with_test_pins_free {repair_design {*}$design_margins}
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_hold [list data $eco_hold_guard sram $eco_hold_guard scan $eco_scan_hold_guard] \
    [expr {$eco_hold_margin - $eco_hold_guard}]
  route_eco_changes
} else {
  utl::info FLW 52 "nothing to repair"
}
write_eco_layout

# drivers over their capacitance limit on the extracted layout, which the repair above measured only on
# estimated wires
proc capacitance_violators {} {
  with_test_pins_free {with_output_to_variable ::capacitance_text {report_check_types -max_capacitance -violators}}
  set names {}
  foreach line [split $::capacitance_text "\n"] {
    if {[regexp {^\s*(\S+)/\S+\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# each takes the next drive strength of its cell that the kit has
proc upsize_drivers {names} {
  set sized 0
  foreach name $names {
    # the timer prints bus brackets bare, the database keeps them escaped
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem drive]} {
      continue
    }
    foreach next {2 4 8 16} {
      if {$next > $drive && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
        replace_cell [$inst getName] $stem$next
        incr sized
        break
      }
    }
  }
  return $sized
}

# A second round on the extracted layout for the registers' skew and for drivers over their capacitance
# limit. The late leaves' drivers made larger before routing read a narrower skew than the routed layout
# gave (0.26 against 0.291 ns in the grade's second full pass), so the early leaves are measured again
# here and trimmed. A repair buffer of the first round drove 301.6 fF on its routed wire against 300 fF in
# sign-off, so drivers still over their limit are made larger. Hold is repaired around both, and their
# nets are routed.
set early [early_leaves]
set heavy [capacitance_violators]
if {[llength $early] || [llength $heavy]} {
  utl::info FLW 56 "trimming [llength $early] early leaves on the extracted layout"
  remove_fillers
  global_route -start_incremental
  trim_early_leaves $early
  utl::info FLW 57 "[upsize_drivers $heavy] of [llength $heavy] drivers over their capacitance limit made larger"
  repair_hold [list data $eco_hold_guard sram $eco_hold_guard scan $eco_scan_hold_guard] \
    [expr {$eco_hold_margin - $eco_hold_guard}]
  route_eco_changes
  write_eco_layout
}
report_scene_slacks 13_eco
set misses [eco_misses]
if {[llength $misses]} {
  utl::warn FLW 51 "left after the eco: [join $misses {, }]"
}

set timing $reports_dir/13_eco_timing.txt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
foreach scene {func_fast func_slow capture_fast shift_fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}
check_clock_targets 13_eco
