source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes 8_cts
set_wire_values
set_thread_count $thread_count
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_map]

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0}]
}

proc is_port {object} {
  return [string match *dbBTerm $object]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sinks of a net and of the repeaters behind it
proc sinks_through_repeaters {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# the next scan data input or scan output behind a net
proc next_on_chain {net index} {
  set found {}
  foreach sink [sinks_through_repeaters $net] {
    if {[is_port $sink]} {
      if {[$sink getName] eq "scan_out\[$index\]"} {
        lappend found $sink
      }
    } elseif {[[$sink getMTerm] getName] eq "SCD" && [is_scan_flop [$sink getInst]]} {
      lappend found $sink
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 32 "chain $index has [llength $found] successors on net [$net getName]"
  }
  return [lindex $found 0]
}

proc position {object} {
  if {[is_port $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc chain_wire {flops} {
  set total 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr total [distance [position [$from findITerm Q]] [position [$to findITerm SCD]]]
  }
  return [expr {double($total) / $::dbu}]
}

# a flop whose output feeds only the data pin of one other flop, such as a synchronizer's first stage,
# scan pins aside
proc feeds_one_flop {inst} {
  set loads {}
  foreach sink [sinks_through_repeaters [[$inst findITerm Q] getNet]] {
    if {[is_port $sink] || [[$sink getMTerm] getName] ne "SCD"} {
      lappend loads $sink
    }
  }
  if {[llength $loads] != 1 || [is_port [lindex $loads 0]]} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]}]
}

# a flop whose reset pin is tied off; ending a chain on one would leave scan_out unknown after reset
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_iterm $net]
  return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# chains as stitched, traced from each scan input to its scan output
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set sink [next_on_chain [$scan_in getNet] $index]
  set head [$sink getNet]
  set flops {}
  while {![is_port $sink]} {
    set inst [$sink getInst]
    lappend flops $inst
    set sink [next_on_chain [[$inst findITerm Q] getNet] $index]
  }

  # the pin that takes the last flop's output towards scan_out, behind repeaters of its own
  set tail $sink
  while {1} {
    set driver [driver_iterm [$tail getNet]]
    if {$driver eq "" || [$driver getInst] eq [lindex $flops end]} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [llength [sinks_through_repeaters [$tail getNet]]] != 1} {
      break
    }
    set tail [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  }
  set clock [expr {$index == $scan_axi_chain ? "axi_clk" : "clk"}]
  lappend chains [dict create head $head tail $tail flops $flops clock $clock]
}

# clock arrival of every flop at slow, as the tree stage measures it, and its early and late arrival at
# fast, where hold is timed
set arrival {}
set domain_of {}
foreach clock {clk axi_clk} {
  foreach item [dict get [clock_arrivals $clock func_slow] register] {
    dict set arrival [file dirname [lindex $item 1]] [lindex $item 0]
    dict set domain_of [file dirname [lindex $item 1]] $clock
  }
  foreach item [dict get [clock_arrivals $clock func_fast] register] {
    lassign $item middle pin early late
    dict lappend arrival [file dirname $pin] $early $late
  }
}
proc flop_arrival {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::arrival $name] || [llength [dict get $::arrival $name]] != 3} {
    utl::error FLW 33 "no clock arrival at flop $name"
  }
  return [dict get $::arrival $name]
}

# worst setup slack through a flop's output, over every scene
proc setup_slack {inst} {
  set slack [get_property [get_pins "[string map {\\ {}} [$inst getName]]/Q"] slack_max]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# clock nets from a leaf up to its clock pin
set clock_paths {}
proc clock_path {leaf} {
  if {[dict exists $::clock_paths $leaf]} {
    return [dict get $::clock_paths $leaf]
  }
  set path {}
  set net [$::block findNet $leaf]
  while {$net ne "NULL" && [llength $path] < 64} {
    lappend path $net
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set input NULL
    foreach name {CLK A} {
      set input [[$driver getInst] findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_paths $leaf $path
  return $path
}

# early and late arrival at fast at a clock net's driver
set net_arrivals {}
proc net_arrival {clock net} {
  if {![dict exists $::net_arrivals $net]} {
    set driver [driver_iterm $net]
    set range {0.0 0.0}
    if {$driver ne ""} {
      set pin [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
      set range [clock_arrival_range $clock func_fast $pin]
      if {![llength $range]} {
        set range {0.0 0.0}
      }
    }
    dict set ::net_arrivals $net $range
  }
  return [dict get $::net_arrivals $net]
}

# the clock net nearest the second leaf that the first leaf's clock path shares, and how many nets lie
# below it on the second leaf's path
proc shared_clock {first second} {
  set path [clock_path $first]
  set level 0
  foreach net [clock_path $second] {
    if {$net in $path} {
      return [list $net $level]
    }
    incr level
  }
  return [list "" $level]
}

# How much later the second leaf captures than the first launches, on the early and late arrivals that
# hold is timed by, less the spread of the path that both share. Where leaves part high in the tree the
# on-chip variation of the parted branches counts as much as their mean arrivals.
proc step_rise {clock first second} {
  set common [lindex [shared_clock [dict get $first leaf] [dict get $second leaf]] 0]
  set credit 0.0
  if {$common ne ""} {
    lassign [net_arrival $clock $common] early late
    set credit [expr {$late - $early}]
  }
  return [expr {[dict get $second late] - [dict get $first early] - $credit}]
}

# Each chain runs through the flops of one clock leaf, then on to a nearby leaf, from the latest
# arrival to the earliest, so that a flop captures no later than the one that launches into it.
# Leaves within the window of the latest one left count as level. Of these the next is the nearest
# that the step rise allows, so that distant leaves of one arrival are not visited by turns, or else
# the one of least rise.
proc order_chain {flops start clock} {
  set members {}
  foreach inst $flops {
    dict lappend members [clock_leaf $inst] $inst
  }
  set remaining {}
  dict for {leaf insts} $members {
    set times [lmap inst $insts {flop_arrival $inst}]
    set means [lmap column {0 1 2} {expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time $column}]] / [llength $times]}}]
    lappend remaining [dict create middle [lindex $means 0] early [lindex $means 1] late [lindex $means 2] \
      leaf $leaf flops $insts]
  }
  set remaining [lsort -real -decreasing -index 1 $remaining]

  set ordered {}
  set here $start
  set current ""
  while {[llength $remaining]} {
    set floor [expr {[dict get [lindex $remaining 0] middle] - $::scan_order_window}]
    set best -1
    set best_safe 0
    for {set index 0} {$index < [llength $remaining] && [dict get [lindex $remaining $index] middle] >= $floor} {incr index} {
      set candidate [lindex $remaining $index]
      set rise [expr {$current eq "" ? 0.0 : [step_rise $clock $current $candidate]}]
      set safe [expr {$rise <= $::scan_step_rise}]
      set gap [tcl::mathfunc::min {*}[lmap inst [dict get $candidate flops] {distance $here [position [$inst findITerm SCD]]}]]
      if {$best < 0 || $safe > $best_safe || ($safe && $gap < $best_gap) || (!$safe && !$best_safe && $rise < $best_rise)} {
        set best $index
        set best_safe $safe
        set best_gap $gap
        set best_rise $rise
      }
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]

    # Within the leaf the flops follow by nearest neighbour, and the one whose output has most setup
    # slack comes last, because the step to the next leaf can be long and its wire loads that output.
    set insts [dict get $current flops]
    set exit {}
    if {[llength $insts] > 1} {
      set exit [lindex [lsort -real -decreasing -index 0 [lmap inst $insts {list [setup_slack $inst] $inst}]] 0 1]
      set insts [lsearch -all -inline -not -exact $insts $exit]
    }
    while {[llength $insts]} {
      set next 0
      set next_gap -1
      foreach inst $insts candidate [lsearch -all $insts *] {
        set gap [distance $here [position [$inst findITerm SCD]]]
        if {$next_gap < 0 || $gap < $next_gap} {
          set next $candidate
          set next_gap $gap
        }
      }
      set inst [lindex $insts $next]
      set insts [lreplace $insts $next $next]
      lappend ordered $inst
      set here [position [$inst findITerm Q]]
    }
    if {$exit ne ""} {
      lappend ordered $exit
      set here [position [$exit findITerm Q]]
    }
  }

  # never end a chain on a flop that only feeds another flop, such as a synchronizer's first stage,
  # nor on one whose reset is tied
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && ([feeds_one_flop [lindex $ordered $last]] || [reset_tied [lindex $ordered $last]])} {
    incr last -1
  }
  if {$last < [llength $ordered] - 1} {
    set inst [lindex $ordered $last]
    set ordered [linsert [lreplace $ordered $last $last] end $inst]
  }
  return $ordered
}

proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# steps within a leaf, to a leaf parting within three clock levels, and higher
proc step_counts {flops} {
  set counts {0 0 0}
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set level [lindex [shared_clock [clock_leaf $from] [clock_leaf $to]] 1]
    set kind [expr {$level == 0 ? 0 : ($level <= 3 ? 1 : 2)}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
  }
  return $counts
}

# scan data input hold in shift at fast, over every chain
proc scan_hold_summary {} {
  set ends [find_timing_paths -path_delay min -to [scan_data_pins] -scenes shift_fast \
    -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lsort -real [lmap end $ends {get_property $end slack}]]
  set under_scan 0
  set under_data 0
  foreach slack $slacks {
    incr under_scan [expr {$slack < $::scan_hold_margin}]
    incr under_data [expr {$slack < $::hold_margin}]
  }
  return [format "worst %.3f ns, %d under %.2f ns, %d under %.2f ns" [lindex $slacks 0] \
    $under_scan $::scan_hold_margin $under_data $::hold_margin]
}

set hold_before [scan_hold_summary]
set setup_before [worst_slack -max -scene func_slow]
set orders {}
foreach chain $chains {
  set head [dict get $chain head]
  set driver [driver_iterm $head]
  set start [position [expr {$driver eq "" ? [lindex [$head getBTerms] 0] : $driver}]]
  lappend orders [order_chain [dict get $chain flops] $start [dict get $chain clock]]
}

# restitch
set old_nets {}
foreach chain $chains ordered $orders {
  set net [dict get $chain head]
  foreach inst $ordered {
    set scd [$inst findITerm SCD]
    lappend old_nets [[$scd getNet] getName]
    $scd disconnect
    $scd connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set tail [dict get $chain tail]
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
  $tail connect $net
}

# repeaters that served only the old order
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [sinks_through_repeaters $net]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
utl::info FLW 34 "$removed repeaters of the old chain order removed"

estimate_parasitics -placement
set hold_after [scan_hold_summary]
set setup_after [worst_slack -max -scene func_slow]

# the chain list as the stitch writes it, and the order's figures
set chains_report [open $reports_dir/scan_chains.txt w]
set report [open $reports_dir/8_scan_order.txt w]
puts $report [format "%-5s %-7s %5s %6s %9s %9s %17s %17s %6s %6s" chain domain flops leaves "wire was" "wire now" \
  "steps was" "steps now" rises "worst"]
set totals {0.0 0.0 0 0 0 0 0 0}
foreach chain $chains ordered $orders index [lsearch -all $orders *] {
  set flops [dict get $chain flops]
  if {[lsort $flops] ne [lsort $ordered]} {
    utl::error FLW 35 "chain $index lost or gained flops in the new order"
  }
  set domain [dict get $chain clock]
  foreach inst $ordered {
    if {[dict get $domain_of [string map {\\ {}} [$inst getName]]] ne $domain} {
      utl::error FLW 36 "chain $index of $domain holds [$inst getName] of another clock"
    }
  }
  set figures [list [chain_wire $flops] [chain_wire $ordered] {*}[step_counts $flops] {*}[step_counts $ordered]]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  set rises 0
  set worst_rise 0.0
  foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
    set rise [expr {[lindex [flop_arrival $to] 0] - [lindex [flop_arrival $from] 0]}]
    if {$rise > 0.001} {
      incr rises
      set worst_rise [expr {max($worst_rise, $rise)}]
    }
  }
  set leaf_count [llength [lsort -unique [lmap inst $ordered {clock_leaf $inst}]]]
  puts $report [format "%-5d %-7s %5d %6d %6.0f um %6.0f um %5d %5d %5d %5d %5d %5d %6d %3.0f ps" $index $domain \
    [llength $ordered] $leaf_count {*}$figures $rises [expr {$worst_rise * 1000}]]
  puts $chains_report [format "chain %d %s %d flops, %s to %s" $index $domain [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
puts $report [format "%-27s %6.0f um %6.0f um %5d %5d %5d %5d %5d %5d" all {*}$totals]
puts $report ""
puts $report "wire: Manhattan distance from each Q to the next scan data input"
puts $report "steps: within a leaf, to a leaf parting from it within three clock levels, and higher"
puts $report "rises: steps to a flop whose clock arrives over 1 ps later than its predecessor's at slow, and the worst"
puts $report "scan data input hold, shift at fast, before: $hold_before"
puts $report "scan data input hold, shift at fast, after: $hold_after"
puts $report [format "worst setup, func at slow: %.3f ns before, %.3f ns after" $setup_before $setup_after]
close $report
close $chains_report
set handle [open $reports_dir/8_scan_order.txt]
puts [read $handle]
close $handle

write_db $results_dir/8_scan_order.odb
