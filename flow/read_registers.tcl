# Read registers beside their SRAM's output pins.
# Every macro output pin drives the test-mode select of its wrapper and then the read register, with no
# other cell between them (block plan, "Fast grade: 125 MHz on all layers"). The cells are found from the
# netlist, not by name: from each DOUT pin, forward through combinational cells to the first flip-flop.
# The selects go into the row nearest the pins outside the macro's halo, the registers into the next two
# rows, each as near the x of its pin as the free sites allow, and all of them are held FIRM through the
# placement that follows, so that the registers end within about 30 um of their pins.

proc read_register_is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# the combinational cells from a macro output to its register, and the register
proc read_register_cone {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    # the loads by instance: before the chains are stitched a scan flip-flop's scan input shares its data net
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && [lsearch $loads [$load getInst]] < 0} {
        lappend loads [$load getInst]
      }
    }
    # an output that nothing reads, such as the write port's DOUT of a two-port macro
    if {[llength $loads] == 0 && $depth == 0} {
      return {}
    }
    if {[llength $loads] != 1} {
      utl::error FLW 93 "[$net getName] from [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has\
        [llength $loads] loads where one select or register is planned"
    }
    set inst [lindex $loads 0]
    if {[read_register_is_flop $inst]} {
      return [list $cells $inst]
    }
    lappend cells $inst
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  utl::error FLW 94 "no register within four cells of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# boxes of the fixed cells that are not macros
proc read_register_fixed_cells {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} {
      continue
    }
    set cell [$inst getBBox]
    lappend boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  return $boxes
}

# the occupied {x1 x2} intervals of one row, from the fixed cells on it
proc read_register_row_taken {row fixed} {
  set box [$row getBBox]
  set taken {}
  foreach cell $fixed {
    lassign $cell x1 y1 x2 y2
    if {$y1 < [$box yMax] && [$box yMin] < $y2 && $x1 < [$box xMax] && [$box xMin] < $x2} {
      lappend taken [list $x1 $x2]
    }
  }
  return $taken
}

# the nearest free place in a row for a cell of the given width, as {x shift}, or {} if none within reach
proc read_register_slot {row taken want width} {
  set box [$row getBBox]
  set pitch [[$row getSite] getWidth]
  set origin [$box xMin]
  set want [expr {$origin + round(double($want - $origin) / $pitch) * $pitch}]
  set reach [expr {int(100 * [[ord::get_db_tech] getDbUnitsPerMicron] / $pitch)}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach x [list [expr {$want - $step * $pitch}] [expr {$want + $step * $pitch}]] {
      if {$x < $origin || $x + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach pair $taken {
        lassign $pair x1 x2
        if {$x < $x2 && $x1 < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x [expr {abs($x - $want)}]]
      }
    }
  }
  return {}
}

proc place_read_registers {halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set placed 0
  set registers 0
  set farthest 0.0
  set fixed [read_register_fixed_cells]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set mbox [$macro getBBox]
    set units {}
    foreach iterm [$macro getITerms] {
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cone [read_register_cone $iterm]
      if {$cone eq {}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend units [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] {*}$cone]
    }
    if {$units eq {}} {
      continue
    }
    # the side of the pins, and the rows beyond the halo on that side, nearest first
    set pin_y [lindex $units 0 1]
    set below [expr {$pin_y - [$mbox yMin] < [$mbox yMax] - $pin_y}]
    set candidates {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$mbox xMin] - $halo || [$box xMin] >= [$mbox xMax] + $halo} {
        continue
      }
      if {$below && [$box yMax] <= [$mbox yMin] - $halo + 1} {
        lappend candidates [list [expr {[$mbox yMin] - [$box yMax]}] $row]
      } elseif {!$below && [$box yMin] >= [$mbox yMax] + $halo - 1} {
        lappend candidates [list [expr {[$box yMin] - [$mbox yMax]}] $row]
      }
    }
    # rows by distance: level 0 takes the selects, levels 1 and 2 the registers
    set levels {}
    foreach pair [lsort -integer -index 0 $candidates] {
      lassign $pair distance row
      if {[lsearch $levels $distance] < 0} {
        lappend levels $distance
      }
    }
    if {[llength $levels] < 3} {
      utl::error FLW 95 "fewer than three rows beside the pins of [$macro getName]"
    }
    set rows_of [dict create]
    foreach pair $candidates {
      lassign $pair distance row
      set level [lsearch $levels $distance]
      if {$level < 3} {
        dict lappend rows_of $level $row
        set taken($row) [read_register_row_taken $row $fixed]
      }
    }
    foreach unit [lsort -integer -index 0 $units] {
      lassign $unit pin_x pin_y cells register
      foreach group [list [list $cells {0}] [list [list $register] {1 2}]] {
        lassign $group insts levels_of
        foreach inst $insts {
          set width [[$inst getMaster] getWidth]
          set best {}
          foreach level $levels_of {
            foreach row [dict get $rows_of $level] {
              set slot [read_register_slot $row $taken($row) [expr {$pin_x - $width / 2}] $width]
              if {$slot ne {} && ($best eq {} || [lindex $slot 1] < [lindex $best 1])} {
                set best [list {*}$slot $row]
              }
            }
          }
          if {$best eq {}} {
            utl::error FLW 96 "no free site for [$inst getName] beside [$macro getName]"
          }
          lassign $best x shift row
          $inst setOrient [$row getOrient]
          $inst setLocation $x [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          lappend taken($row) [list $x [expr {$x + $width}]]
          incr placed
        }
      }
      incr registers
      set box [$register getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  utl::info FLW 97 [format "%d read registers and %d cells between them and their pins placed beside the macro pins,\
    the farthest register %.1f um from its pin" $registers [expr {$placed - $registers}] $farthest]
  return $placed
}

# after the placement that had to keep them, the cells may be legalized and resized again
proc release_read_registers {} {
  set released 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cone [read_register_cone $iterm]
      if {$cone eq {}} {
        continue
      }
      lassign $cone cells register
      foreach inst [list {*}$cells $register] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
          incr released
        }
      }
    }
  }
  utl::info FLW 98 "$released read registers and selects released for legalization"
}
