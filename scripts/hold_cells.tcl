source flow/settings.tcl
source flow/scenes.tcl

set layout [env_or HOLD_LAYOUT $results_dir/9_repair.odb]
set parasitics [env_or HOLD_PARASITICS placement]
set output [env_or HOLD_REPORT $reports_dir/hold_cells.txt]
if {![file exists $layout]} {
  utl::error FLW 90 "missing layout $layout"
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  utl::error FLW 91 "missing parasitics $parasitics"
}

# the layout with every scene, behind the tree
set ::clock_tree_built 1
set ::results_dir [file dirname $layout]
read_scenes [file rootname [file tail $layout]]
set_wire_values
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]

# Hold repair names each cell it inserts hold followed by a number, buffers and delay cells alike,
# and later sizing keeps the name.
proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# pins a cell serves, through any repeaters after it
proc served_pins {inst} {
  set served {}
  set pending [list $inst]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    set net [[output_iterm $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend served [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend pending $load
      } else {
        lappend served [list iterm $iterm]
      }
    }
  }
  return $served
}

proc pin_kind {item} {
  lassign $item type object
  if {$type eq "port"} {
    return other
  }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[lsearch -exact $::scan_masters [$master getName]] >= 0} {
    return [expr {[[$object getMTerm] getName] eq "SCD" ? "scan" : "data"}]
  }
  return other
}

proc pin_name {item} {
  lassign $item type object
  if {$type eq "port"} {
    return $object
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# A cell that serves pins of several kinds is counted once, under the first of sram, data, scan
# and other that it serves, because a functional pin needs the cell whatever the scan pins do.
set scan_masters [dict values $scan_map]
set setup_limit 1.0
set kinds {sram data scan other}
set counts [dict create sram 0 data 0 scan 0 other 0]
set masters {}
set tight {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set served [served_pins $inst]
  set found [lsort -unique [lmap item $served {pin_kind $item}]]
  set kind other
  foreach candidate $kinds {
    if {$candidate in $found} {
      set kind $candidate
      break
    }
  }
  dict incr counts $kind
  dict incr masters [[$inst getMaster] getName]
  set pin [get_pins "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $setup_limit} {
    set shown [lsearch -inline -exact -index 0 [lmap item $served {list [pin_kind $item] [pin_name $item]}] $kind]
    lappend tight [list $slack [$inst getName] [[$inst getMaster] getName] $kind [lindex $shown 1]]
  }
}

# report
set report [open $output w]
puts $report "hold cells in $layout, parasitics $parasitics"
puts $report [format "%-26s %6s" "pin served" cells]
foreach {kind label} {scan "scan data input" data "data input" sram "sram pin" other other} {
  puts $report [format "%-26s %6d" $label [dict get $counts $kind]]
}
puts $report [format "%-26s %6d" total $total]
puts $report ""
puts $report "by cell: [join [lmap {name count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $name $count}] {, }]"
puts $report ""
puts $report "[llength $tight] hold cells on paths with setup slack under $setup_limit ns (worst over the scenes)"
foreach item [lsort -real -index 0 $tight] {
  lassign $item slack name master kind pin
  puts $report [format "%8.3f  %-12s %-22s %-6s %s" $slack $name $master $kind $pin]
}
close $report

set handle [open $output]
puts [read $handle]
close $handle
