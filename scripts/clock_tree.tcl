source flow/settings.tcl
source scripts/check_rules.tcl

set layout [env_or CHECK_LAYOUT $results_dir/final.def]
set spef [env_or CHECK_SPEF_SLOW ""]
set sdc [env_or CHECK_SDC $sdc_file]
set clocks [env_or CHECK_CLOCKS {clk axi_clk}]
set insertion_limit 3.0
set skew_limit 0.6
set register_skew_limit 0.30
set lead_limit 0.3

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
set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# buffers by master, clock gates and other cells between a clock pin and its sinks, and the levels of
# cells in front of each sink
proc tree_cells {port sink_pins} {
  set buffers [dict create]
  set gates 0
  set others {}
  set levels {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $sink_pins $iterm]} {
        lappend levels $level
        continue
      }
      set master [[$inst getMaster] getName]
      set lib_cell [get_lib_cells -quiet */$master]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        dict incr buffers $master
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        incr gates
      } else {
        lappend others [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [list $buffers $gates $others [lsort -integer $levels]]
}

foreach clock $clocks {
  set loads [clock_pin_loads $clock]
  set repeaters [repeater_count $loads]
  set others [expr {[llength $loads] - $repeaters}]

  # every register and macro clock pin, at its late rise arrival with the SDC's derate
  set arrivals {}
  set registers {}
  set macros {}
  set sink_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    dict set sink_pins [sta::sta_to_db_pin $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    lappend arrivals [list $arrival $name]
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    cannot_run clock_tree "clock $clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks (%d on macros), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock [llength $arrivals] [llength $macros] $latest $latest_pin $earliest $earliest_pin $skew]
  puts [format "%s: port drives %d repeaters and %d other pins" $clock $repeaters $others]

  if {$repeaters == 0 || $others > 0} {
    unjudged clock_tree "no clock tree on $clock"
    continue
  }

  # levels and cells of the tree
  lassign [tree_cells $clock $sink_pins] buffers gates other_cells levels
  if {[llength $other_cells]} {
    unjudged clock_tree "$clock passes [llength $other_cells] cells that are neither buffers nor clock gates, first [lindex $other_cells 0]"
    continue
  }
  if {[llength $levels] != [dict size $sink_pins]} {
    unjudged clock_tree "$clock: [llength $levels] of [dict size $sink_pins] sinks found behind the clock pin"
    continue
  }
  set sizes [join [lmap master [lsort -dictionary [dict keys $buffers]] {format "%s %d" $master [dict get $buffers $master]}] ", "]
  puts [format "%s: levels %d to %d, %d buffers (%s), %d clock gates" $clock [lindex $levels 0] [lindex $levels end] \
    [tcl::mathop::+ 0 {*}[dict values $buffers]] $sizes $gates]

  # registers apart from the macros' lead
  if {[llength $registers] == 0} {
    unjudged clock_tree "$clock reaches no register but macros"
    continue
  }
  set registers [lsort -real $registers]
  set register_skew [expr {[lindex $registers end] - [lindex $registers 0]}]
  set register_mean [mean $registers]
  puts [format "%s: registers %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock [lindex $registers 0] [lindex $registers end] \
    $register_mean $register_skew]
  if {[llength $macros]} {
    set lead [expr {$register_mean - [mean $macros]}]
    puts [format "%s: macro clock pins' mean %.3f ns, %.3f ns before the registers' mean" $clock [mean $macros] $lead]
    if {$lead < 0.0 || $lead > $lead_limit} {
      miss clock_macro_lead [format "%s macro lead %.3f ns outside 0 to %.1f ns" $clock $lead $lead_limit]
    }
  }

  if {$latest > $insertion_limit} {
    miss clock_insertion [format "%s insertion %.3f ns over %.1f ns" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss clock_skew [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
  if {$register_skew > $register_skew_limit} {
    miss clock_register_skew [format "%s registers' skew %.3f ns over %.2f ns" $clock $register_skew $register_skew_limit]
  }
}
finish clock_tree
