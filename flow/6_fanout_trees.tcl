source flow/settings.tcl
load_stage 6_scan_stitch
read_constraints
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most the given size, split in two along the longer side of their box until each
# group fits, and split again while any member lies farther than the reach from its group's center.
proc split_groups {items size {reach 0}} {
  set count [expr {max(1, ([llength $items] + $size - 1) / $size)}]
  if {$count == 1 && ($reach == 0 || [group_reach $items] <= $reach)} {
    return [list $items]
  }
  set count [expr {max(2, $count)}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set total [llength $items]
  set first [expr {round(double($total) * $first_count / $count)}]
  set first [expr {min($first_count * $size, max($total - ($count - $first_count) * $size, $first))}]
  set first [expr {max(1, min($total - 1, $first))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $reach] \
    [split_groups [lrange $sorted $first end] $size $reach]]
}

proc group_center {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc group_reach {items} {
  lassign [group_center $items] cx cy
  set far 0
  foreach item $items {
    set far [expr {max($far, abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy))}]
  }
  return [expr {$far / double($::dbu)}]
}

# buffer size by the load that it drives: input pins and the group's box as wire
proc tree_cell {items {cells {}}} {
  if {![llength $cells]} {
    set cells $::tree_cells
  }
  set pins 0.0
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  foreach item $items {
    set pins [expr {$pins + [lindex $item 3]}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set load [expr {$pins + $span * $::tree_wire_capacitance}]
  foreach {cell limit} $cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $cells end-1]
}

proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_capacitances($key)]} {
    set port [get_lib_pins -quiet */$key]
    set ::pin_capacitances($key) [expr {$port eq "" ? 0.005 : [get_property [lindex $port 0] capacitance]}]
  }
  return $::pin_capacitances($key)
}

# a load that stays as placed and wired, such as a spare, moves to the tree all the same
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# one tree: levels of buffers at their loads' centers, eight loads a buffer, from the leaves up
proc build_tree {name net root_x root_y cells} {
  set block [ord::get_db_block]
  $net setDoNotTouch 0
  set created {}
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
      lappend items [list $x $y $iterm [pin_capacitance $iterm]]
    }
  }
  set loads [llength $items]
  set buffers 0
  set level 1
  while {[llength $items] > $::tree_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $items $::tree_fanout [expr {$level == 1 ? $::tree_leaf_reach : 0}]] {
      set cell [tree_cell $group $cells]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] tree_${name}_l${level}_$index]
      set out [odb::dbNet_create $block tree_${name}_l${level}_${index}_out]
      lassign [group_center $group] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      foreach item $group {
        move_load [lindex $item 2] $out
      }
      [$inst findITerm X] connect $out
      [$inst findITerm A] connect $net
      lappend created $inst $out
      lappend next [list [expr {int($x)}] [expr {int($y)}] [$inst findITerm A] [pin_capacitance [$inst findITerm A]]]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }

  # the root buffer beside the driver takes the top level
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [tree_cell [concat $items [list [list $root_x $root_y {} 0]]] $cells]] tree_${name}_root]
  set top [odb::dbNet_create $block tree_${name}_root_out]
  $root setLocation [expr {int($root_x)}] [expr {int($root_y)}]
  $root setPlacementStatus PLACED
  foreach item $items {
    move_load [lindex $item 2] $top
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $top
  lappend created $root $top $net
  foreach object $created {
    $object setDoNotTouch 1
  }
  incr buffers
  utl::info FLW 70 "tree of $name: $loads loads, $buffers buffers in [expr {$level}] levels"
  return $buffers
}

# scan enable, test mode and the two resets after their synchronizers
set trees {}
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  lassign [center [lindex [$bterm getBPins] 0]] x y
  lappend trees $port [$bterm getNet] $x $y $tree_cells
}
foreach {name inst_name} {core_reset u_core_rst.u_bypass axi_reset u_axi_rst.u_bypass} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 71 "reset driver $inst_name is missing"
  }
  lassign [center $inst] x y
  lappend trees $name [[$inst findITerm X] getNet] $x $y $tree_reset_cells
}
set tree_buffers 0
foreach {name net x y cells} $trees {
  incr tree_buffers [build_tree $name $net $x $y $cells]
}

# ties: constant pins share a tie, at most eight pins within the reach, and macro pins only with
# pins of the same macro
foreach {master pin prefix} {sg13g2_tielo L_LO tie_lo sg13g2_tiehi L_HI tie_hi} {
  set pins [dict create]
  set old_nets {}
  set old_ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set owner [$iterm getInst]
        set key [expr {[[$owner getMaster] isBlock] ? [$owner getName] : "cells"}]
        lassign [center $iterm] x y
        dict lappend pins $key [list $x $y $iterm]
      }
      lappend old_nets $net
    }
    odb::dbInst_destroy $inst
    incr old_ties
  }
  set count 0
  set served 0
  dict for {key items} $pins {
    foreach group [split_groups $items $tree_fanout $tie_reach] {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$count]
      set net [odb::dbNet_create $block ${prefix}_${count}_net]
      lassign [group_center $group] x y
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      [$tie findITerm $pin] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
        incr served
      }
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr count
    }
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 72 "$prefix: $old_ties ties replaced by $count serving $served pins"
}
global_connect

# the trees' limits, with the test pins' case analysis lifted
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_fanout_trees_limits.txt
set violations [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
utl::info FLW 73 "$tree_buffers tree buffers; after the trees: $violations"

write_db $results_dir/6_fanout_trees.odb
