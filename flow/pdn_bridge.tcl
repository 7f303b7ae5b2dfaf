# Metal5 across the macro halos
# The grid generator ends the sram grid's Metal5 straps inside each macro and the core grid's Metal5
# straps at the halo, so no Metal5 crosses a halo. Over the macro rows the taps' horizontal current then
# reaches the side regions only through the channels, whose Metal1 rails carry half of it. Each halo that
# faces cells gets a TopMetal1 strap of each net, the generator's where one runs through the halo and a
# new one over the macro's height where none does. The sram straps are drawn out and the core straps that
# end at the halo are drawn in to that strap, so that the two grids meet on it. A piece that would come
# within spacing of another Metal5 shape is left out, and so is a via whose cuts would come near another via's.

proc pdn_bucket_add {index_name box size} {
  upvar $index_name index
  lassign $box x1 y1 x2 y2
  for {set column [expr {$x1 / $size}]} {$column <= $x2 / $size} {incr column} {
    dict lappend index $column $box
  }
}

proc pdn_bucket_clear {index_name box size space} {
  upvar $index_name index
  lassign $box x1 y1 x2 y2
  for {set column [expr {($x1 - $space) / $size}]} {$column <= ($x2 + $space) / $size} {incr column} {
    if {![dict exists $index $column]} {
      continue
    }
    foreach other [dict get $index $column] {
      lassign $other ox1 oy1 ox2 oy2
      if {$x1 - $space < $ox2 && $ox1 < $x2 + $space && $y1 - $space < $oy2 && $oy1 < $y2 + $space} {
        return 0
      }
    }
  }
  return 1
}

# the extent of a via's TopVia1 cuts, placed at x y
proc pdn_cut_box {via x y} {
  set box ""
  foreach cut [$via getBoxes] {
    if {[$cut getTechLayer] eq "NULL" || [[$cut getTechLayer] getName] ne "TopVia1"} {
      continue
    }
    if {$box eq ""} {
      set box [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$cut xMin])}] [expr {min($y1, [$cut yMin])}] \
        [expr {max($x2, [$cut xMax])}] [expr {max($y2, [$cut yMax])}]]
    }
  }
  lassign $box x1 y1 x2 y2
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# the centre of the first topmetal1 strap of the list that runs past both ends of y1 to y2, between low
# and high, searched upwards or downwards in x
proc pdn_first_column {columns y1 y2 low high upwards} {
  set order [lsort -integer -index 0 $columns]
  if {!$upwards} {
    set order [lreverse $order]
  }
  foreach column $order {
    lassign $column x bottom top
    if {$x > $low && $x < $high && $bottom <= $y1 && $top >= $y2} {
      return $x
    }
  }
  return ""
}

proc bridge_halos {halo_width column_width_um column_pitch_um column_space_um top_space_um metal_space_um via_space_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set halo [expr {round($halo_width * $dbu)}]
  set column_width [expr {round($column_width_um * $dbu)}]
  set column_space [expr {round($column_space_um * $dbu)}]
  set top_space [expr {round($top_space_um * $dbu)}]
  set reach [expr {$halo + round($column_pitch_um * $dbu)}]
  set metal_space [expr {round($metal_space_um * $dbu)}]
  set via_space [expr {round($via_space_um * $dbu)}]
  set size [expr {20 * $dbu}]
  set metal5 [$tech findLayer Metal5]
  set topmetal1 [$tech findLayer TopMetal1]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # metal5 shapes and the vias of both nets, the straps, the topmetal1 straps and the via that the
  # generator puts where a topmetal1 strap crosses a metal5 strap of each width
  set shapes {}
  set vias {}
  set top_shapes {}
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set spans {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"Metal5" in $layers} {
            pdn_bucket_add shapes $area $size
          }
          if {$layers eq {Metal5 TopMetal1}} {
            pdn_bucket_add vias [pdn_cut_box $via {*}[$box getViaXY]] $size
            pdn_bucket_add top_shapes $area $size
          }
          if {$layers eq {Metal5 TopMetal1} && [$box getDX] == $column_width} {
            dict set template $name [$box getDY] $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal1"} {
          pdn_bucket_add top_shapes $area $size
        }
        if {$layer eq "Metal5"} {
          pdn_bucket_add shapes $area $size
          if {[$box getDX] >= 20 * $dbu && [$box getDX] >= 4 * [$box getDY]} {
            lappend straps [list $name $swire $box]
          }
        } elseif {$layer eq "TopMetal1" && [$box getDX] == $column_width} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[dict exists $spans $x]} {
            lassign [dict get $spans $x] bottom top
            dict set spans $x [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
          } else {
            dict set spans $x [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    dict set columns $name [lmap x [dict keys $spans] {list $x {*}[dict get $spans $x]}]
    dict set wire $name [lindex [$net getSWires] 0]
  }

  # a topmetal1 strap in each halo that faces cells, for a net that has none running through it
  set added 0
  set crowded 0
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2
    foreach side {west east} {
      set low [expr {$side eq "west" ? $mx1 - $halo : $mx2}]
      set high [expr {$side eq "west" ? $mx1 : $mx2 + $halo}]
      set facing_macro 0
      foreach other $macros {
        lassign $other ox1 oy1 ox2 oy2
        if {$other ne $macro && $ox1 < $high + $halo && $ox2 > $low - $halo && $oy1 < $my2 && $oy2 > $my1} {
          set facing_macro 1
        }
      }
      if {$facing_macro} {
        continue
      }
      set core [$block getCoreArea]
      set bottom [expr {max($my1 - $halo, [$core yMin])}]
      set top [expr {min($my2 + $halo, [$core yMax])}]
      foreach name {VDD VSS} other_name {VSS VDD} {
        if {[pdn_first_column [dict get $columns $name] $bottom $top $low $high 1] ne ""} {
          continue
        }
        # beside the other net's strap in the halo, or in the halo's middle, and clear of all topmetal1
        set start [expr {($low + $high) / 2}]
        set other_x [pdn_first_column [dict get $columns $other_name] $bottom $top \
          [expr {$low - $column_width}] [expr {$high + $column_width}] 1]
        if {$other_x ne ""} {
          set step [expr {$column_width + $column_space}]
          set start [expr {$other_x + $step <= $high - $column_width / 2 ? $other_x + $step : $other_x - $step}]
        }
        set grid [expr {[$tech getManufacturingGrid] * 2}]
        set found ""
        for {set offset 0} {$offset <= $halo} {incr offset $grid} {
          foreach x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
            set x [expr {$x - $x % $grid}]
            set area [list [expr {$x - $column_width / 2}] $bottom [expr {$x + $column_width / 2}] $top]
            if {$found eq "" && [lindex $area 0] >= $low && [lindex $area 2] <= $high
                && [pdn_bucket_clear top_shapes $area $size $top_space]} {
              set found $x
            }
          }
          if {$found ne ""} {
            break
          }
        }
        if {$found eq ""} {
          incr crowded
          continue
        }
        set area [list [expr {$found - $column_width / 2}] $bottom [expr {$found + $column_width / 2}] $top]
        odb::dbSBox_create [dict get $wire $name] $topmetal1 {*}$area STRIPE
        pdn_bucket_add top_shapes $area $size
        dict lappend columns $name [list $found $bottom $top]
        incr added
      }
    }
  }

  set drawn 0
  set short 0
  set unvia 0
  foreach strap $straps {
    lassign $strap name swire box
    set y1 [$box yMin]
    set y2 [$box yMax]
    set net_columns [dict get $columns $name]
    foreach macro $macros {
      lassign $macro mx1 my1 mx2 my2
      if {$y1 < $my1 - $halo || $y2 > $my2 + $halo} {
        continue
      }

      # an sram strap goes out to a strap inside the halo, a core strap in to the first one past the halo's edge
      set targets {}
      if {[$box xMax] > $mx2 - $halo && [$box xMax] <= $mx2 && [$box xMin] < $mx2 - $halo} {
        set x [pdn_first_column $net_columns $y1 $y2 $mx2 [expr {$mx2 + $halo}] 1]
        if {$x ne ""} {
          lappend targets [list [$box xMax] [expr {$x + $column_width / 2}]]
        }
      }
      if {[$box xMin] < $mx1 + $halo && [$box xMin] >= $mx1 && [$box xMax] > $mx1 + $halo} {
        set x [pdn_first_column $net_columns $y1 $y2 [expr {$mx1 - $halo}] $mx1 0]
        if {$x ne ""} {
          lappend targets [list [expr {$x - $column_width / 2}] [$box xMin]]
        }
      }
      if {[$box xMax] >= $mx1 - $reach && [$box xMax] <= $mx1 - $halo && [$box xMin] < $mx1 - $reach} {
        set x [pdn_first_column $net_columns $y1 $y2 [expr {max([$box xMax], $mx1 - $halo)}] $mx2 1]
        if {$x ne ""} {
          lappend targets [list [$box xMax] [expr {$x + $column_width / 2}]]
        }
      }
      if {[$box xMin] <= $mx2 + $reach && [$box xMin] >= $mx2 + $halo && [$box xMax] > $mx2 + $reach} {
        set x [pdn_first_column $net_columns $y1 $y2 $mx1 [expr {min([$box xMin], $mx2 + $halo)}] 0]
        if {$x ne ""} {
          lappend targets [list [expr {$x - $column_width / 2}] [$box xMin]]
        }
      }

      foreach target $targets {
        lassign $target x1 x2
        set piece [list $x1 $y1 $x2 $y2]
        # the piece starts where the strap ends, so its own strap is left out of the test
        set test [list [expr {$x1 == [$box xMax] ? $x1 + $metal_space + 1 : $x1}] $y1 \
          [expr {$x2 == [$box xMin] ? $x2 - $metal_space - 1 : $x2}] $y2]
        if {![pdn_bucket_clear shapes $test $size $metal_space]} {
          incr short
          continue
        }
        odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
        pdn_bucket_add shapes $piece $size
        incr drawn

        if {![dict exists $template $name [$box getDY]]} {
          utl::error FLW 72 "no Metal5 to TopMetal1 via of $name sits on a strap [expr {double([$box getDY]) / $dbu}] um wide"
        }
        set via [dict get $template $name [$box getDY]]
        foreach column $net_columns {
          lassign $column x bottom top
          if {$x <= $x1 || $x >= $x2 || $bottom > $y1 || $top < $y2} {
            continue
          }
          set footprint [pdn_cut_box $via $x [expr {($y1 + $y2) / 2}]]
          if {![pdn_bucket_clear vias $footprint $size $via_space]} {
            incr unvia
            continue
          }
          odb::dbSBox_create $swire $via $x [expr {($y1 + $y2) / 2}] STRIPE
          pdn_bucket_add vias $footprint $size
        }
      }
    }
  }
  utl::info FLW 71 "$added TopMetal1 straps added in macro halos, $crowded left out for spacing; $drawn Metal5\
    pieces drawn across the halos, $short left out for spacing, $unvia vias left out"
}

# Metal5 in the side regions
# Between the ring's west and east sides and the outermost macros, the side taps' current turns from
# vertical to horizontal, and with Metal5 only every 14 rows the Metal1 rails there carried half of it.
# These regions hold few cells, so each gets a Metal5 strap in the middle of every step-th row, VSS and VDD
# in turn, from its net's ring side up to the macro's halo or the given length.
proc side_straps {halo_width row_height_um step_rows width_um length_um metal_space_um via_space_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set halo [expr {round($halo_width * $dbu)}]
  set row_height [expr {round($row_height_um * $dbu)}]
  set width [expr {round($width_um * $dbu)}]
  set length [expr {round($length_um * $dbu)}]
  set metal_space [expr {round($metal_space_um * $dbu)}]
  set via_space [expr {round($via_space_um * $dbu)}]
  set size [expr {20 * $dbu}]
  set metal5 [$tech findLayer Metal5]
  set core [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # existing shapes, the ring sides and topmetal1 straps of each net, and the vias of a 2 um strap
  set shapes {}
  set vias {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set wire $name [lindex [$net getSWires] 0]
    set sides {}
    set centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"Metal5" in $layers} {
            pdn_bucket_add shapes $area $size
          }
          if {$layers eq {Metal5 TopMetal1}} {
            pdn_bucket_add vias [pdn_cut_box $via {*}[$box getViaXY]] $size
          }
          if {$layers eq {Metal5 TopMetal1} && [$box getDY] == $width} {
            dict set template $name [$box getDX] $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal5"} {
          pdn_bucket_add shapes $area $size
        } elseif {$layer eq "TopMetal1" && [$box getDY] > ([$core yMax] - [$core yMin]) / 2} {
          lappend sides $area
        }
      }
    }
    set sides [lsort -integer -index 0 $sides]
    dict set ring $name [list [lindex $sides 0] [lindex $sides end]]
    dict set columns $name [lrange $sides 1 end-1]
  }

  # the region beside each outermost macro, and beside the channel between two of them
  set regions {}
  foreach side {west east} {
    set outer {}
    foreach macro $macros {
      lassign $macro mx1 my1 mx2 my2
      set blocked 0
      foreach other $macros {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy1 < $my2 && $oy2 > $my1 && (($side eq "west" && $ox2 <= $mx1) || ($side eq "east" && $ox1 >= $mx2))} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend outer $macro
      }
    }
    set outer [lsort -integer -index 1 $outer]
    set previous ""
    foreach macro $outer {
      lassign $macro mx1 my1 mx2 my2
      set bottom [expr {$my1 - $halo}]
      if {$previous ne ""} {
        lassign $previous px1 py1 px2 py2
        set edge [expr {$side eq "west" ? min($mx1, $px1) - $halo : max($mx2, $px2) + $halo}]
        if {$my1 - $halo > $py2 + $halo} {
          lappend regions [list $side $edge [expr {$py2 + $halo}] [expr {$my1 - $halo}]]
        }
      } elseif {$bottom <= [$core yMin] + $halo} {
        set bottom [$core yMin]
      }
      set edge [expr {$side eq "west" ? $mx1 - $halo : $mx2 + $halo}]
      lappend regions [list $side $edge $bottom [expr {$my2 + $halo}]]
      set previous $macro
    }
  }

  set drawn 0
  set unvia 0
  foreach region $regions {
    lassign $region side edge bottom top
    for {set row 0} {[$core yMin] + ($row + 1) * $row_height <= $top} {incr row} {
      set y [expr {[$core yMin] + $row * $row_height + $row_height / 2}]
      if {$y - $width / 2 < $bottom || $row % $step_rows != 0} {
        continue
      }
      set name [expr {($row / $step_rows) % 2 ? "VDD" : "VSS"}]
      lassign [dict get $ring $name] west_ring east_ring
      if {$side eq "west"} {
        set x1 [lindex $west_ring 0]
        set x2 [expr {min($edge, [lindex $west_ring 2] + $length)}]
      } else {
        set x1 [expr {max($edge, [lindex $east_ring 0] - $length)}]
        set x2 [lindex $east_ring 2]
      }
      set y1 [expr {$y - $width / 2}]
      set y2 [expr {$y1 + $width}]
      if {$x2 <= $x1 || ![pdn_bucket_clear shapes [list $x1 $y1 $x2 $y2] $size $metal_space]} {
        continue
      }
      odb::dbSBox_create [dict get $wire $name] $metal5 $x1 $y1 $x2 $y2 STRIPE
      pdn_bucket_add shapes [list $x1 $y1 $x2 $y2] $size
      incr drawn
      foreach area [list $west_ring $east_ring {*}[dict get $columns $name]] {
        lassign $area cx1 cy1 cx2 cy2
        set x [expr {($cx1 + $cx2) / 2}]
        if {$cx1 < $x1 || $cx2 > $x2 || $cy1 > $y1 || $cy2 < $y2} {
          continue
        }
        if {![dict exists $template $name [expr {$cx2 - $cx1}]]} {
          incr unvia
          continue
        }
        set via [dict get $template $name [expr {$cx2 - $cx1}]]
        set footprint [pdn_cut_box $via $x $y]
        if {![pdn_bucket_clear vias $footprint $size $via_space]} {
          incr unvia
          continue
        }
        odb::dbSBox_create [dict get $wire $name] $via $x $y STRIPE
        pdn_bucket_add vias $footprint $size
      }
    }
  }
  utl::info FLW 73 "[llength $regions] side regions, $drawn Metal5 straps drawn there, $unvia vias left out"
}
