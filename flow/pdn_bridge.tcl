# Metal5 across the macro halos
# The grid generator ends the sram grid's Metal5 straps inside each macro and the core grid's Metal5
# straps at the halo, so no Metal5 crosses a halo. Over the macro rows the taps' horizontal current then
# reaches the side regions only through the channels, whose Metal1 rails carry half of it. Each strap is
# drawn across the halo to the first TopMetal1 strap of its net beyond it, where the two grids meet, unless
# the extension would come within spacing of the other net.

proc pdn_shapes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list $swire $box]
      }
    }
  }
  return $boxes
}

# metal5 areas of a net's wires and vias, for the spacing test
proc pdn_metal5_areas {net} {
  set areas {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lsearch $layers Metal5] < 0} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $areas
}

proc pdn_clear {areas x1 y1 x2 y2 space} {
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$x1 - $space < $ax2 && $ax1 < $x2 + $space && $y1 - $space < $ay2 && $ay1 < $y2 + $space} {
      return 0
    }
  }
  return 1
}

# the metal5 to topmetal1 via that the grid generator placed on a strap of this height
proc pdn_strap_via {net height} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"
            && [$box getDY] == $height} {
          return $via
        }
      }
    }
  }
  return ""
}

proc bridge_halos {halo_width column_width_um column_pitch_um space_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_width * $dbu)}]
  set space [expr {round($space_um * $dbu)}]
  set reach [expr {$halo + round($column_pitch_um * $dbu)}]
  set metal5 [[ord::get_db_tech] findLayer Metal5]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set added 0
  set skipped 0
  foreach name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $name]
    set other [pdn_metal5_areas [$block findNet $other_name]]
    set columns [lsort -integer -unique [lmap shape [pdn_shapes $net TopMetal1] {
      set box [lindex $shape 1]
      if {[$box getDY] < 100 * $dbu} continue
      expr {([$box xMin] + [$box xMax]) / 2}
    }]]
    set column_width [expr {round($column_width_um * $dbu)}]

    foreach shape [pdn_shapes $net Metal5] {
      lassign $shape swire box
      if {[$box getDX] < 20 * $dbu || [$box getDX] < 4 * [$box getDY]} {
        continue
      }
      set via [pdn_strap_via $net [$box getDY]]
      if {$via eq ""} {
        utl::error FLW 72 "no Metal5 to TopMetal1 via of $name sits on a strap [expr {double([$box getDY]) / $dbu}] um wide"
      }
      foreach macro $macros {
        lassign $macro mx1 my1 mx2 my2
        if {[$box yMin] < $my1 - $halo || [$box yMax] > $my2 + $halo} {
          continue
        }

        # the strap's end that faces this macro's halo from inside the macro or from the core
        set ends {}
        if {[$box xMax] > $mx2 - $halo && [$box xMax] <= $mx2 && [$box xMin] < $mx2 - $halo} {
          lappend ends east [$box xMax]
        }
        if {[$box xMin] < $mx1 + $halo && [$box xMin] >= $mx1 && [$box xMax] > $mx1 + $halo} {
          lappend ends west [$box xMin]
        }
        if {[$box xMax] >= $mx1 - $reach && [$box xMax] < $mx1 && [$box xMin] < $mx1 - $reach} {
          lappend ends east_to_macro [$box xMax]
        }
        if {[$box xMin] <= $mx2 + $reach && [$box xMin] > $mx2 && [$box xMax] > $mx2 + $reach} {
          lappend ends west_to_macro [$box xMin]
        }
        foreach {side end} $ends {
          # the first topmetal1 column of this net beyond the macro's edge
          set target ""
          switch $side {
            east {
              foreach x $columns {
                if {$x > $mx2 && $x - $column_width / 2 > $end} { set target [expr {$x + $column_width / 2}]; break }
              }
            }
            west {
              foreach x [lreverse $columns] {
                if {$x < $mx1 && $x + $column_width / 2 < $end} { set target [expr {$x - $column_width / 2}]; break }
              }
            }
            east_to_macro {
              foreach x $columns {
                if {$x > $end && $x < $mx1} { set target [expr {$x + $column_width / 2}]; break }
              }
            }
            west_to_macro {
              foreach x [lreverse $columns] {
                if {$x < $end && $x > $mx2} { set target [expr {$x - $column_width / 2}]; break }
              }
            }
          }
          if {$target eq ""} {
            continue
          }
          if {$side in {east east_to_macro}} {
            set x1 $end
            set x2 $target
          } else {
            set x1 $target
            set x2 $end
          }
          if {![pdn_clear $other $x1 [$box yMin] $x2 [$box yMax] $space]} {
            incr skipped
            continue
          }
          odb::dbSBox_create $swire $metal5 $x1 [$box yMin] $x2 [$box yMax] STRIPE
          foreach x $columns {
            if {$x > $x1 && $x < $x2} {
              odb::dbSBox_create $swire $via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            }
          }
          incr added
        }
      }
    }
  }
  utl::info FLW 71 "$added Metal5 straps drawn across macro halos, $skipped left short for the other net's spacing"
}
