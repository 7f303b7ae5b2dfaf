source flow/settings.tcl
load_stage 5_spares

set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# clock domain: the port reached backwards through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# a flop whose output feeds only the data pin of one other flop, such as a synchronizer's first stage
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return 0
  }
  set sink [lindex $sinks 0]
  return [expr {[[$sink getMTerm] getName] eq "D" && [lsearch $::scan_masters [[[$sink getInst] getMaster] getName]] >= 0}]
}

# a flop whose reset pin is tied off; ending a chain on one would leave scan_out unknown after reset
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "iterm"} {
    return 0
  }
  return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

set domains {}
foreach inst [$block getInsts] {
  if {[lsearch $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk axi_clk}} {
    utl::error FLW 30 "flop [$inst getName] is clocked from '$root', not from clk or axi_clk"
  }
  dict lappend domains $root $inst
}

# serpentine order over strips of the core
set strip [expr {int(30.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops [serpentine [dict get $domains clk]]
set axi_flops [serpentine [dict get $domains axi_clk]]
set core_chains [expr {$scan_chain_count - 1}]
set length [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
# the chain length target is held by scripts/check_floorplan.py, which reports a listed miss as open
if {$length > $scan_chain_max || [llength $axi_flops] > $scan_chain_max} {
  utl::warn FLW 31 "[llength $core_flops] core and [llength $axi_flops] axi flops need chains of $length, over $scan_chain_max"
}
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}
lappend chains $axi_flops

# stitch
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set report [open $reports_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [lindex $chains $index]

  # never end a chain on a flop that only feeds another flop, such as a synchronizer's first stage,
  # nor on one without a reset
  set tail [expr {[llength $flops] - 1}]
  while {$tail > 0 && ([feeds_one_flop [lindex $flops $tail]] || [reset_tied [lindex $flops $tail]])} {
    incr tail -1
  }
  if {$tail < [llength $flops] - 1} {
    set last [lindex $flops $tail]
    set flops [linsert [lreplace $flops $tail $tail] end $last]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  set domain [expr {$index == $scan_axi_chain ? "axi_clk" : "clk"}]
  puts $report [format "chain %d %s %d flops, %s to %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

write_db $results_dir/6_scan_stitch.odb
