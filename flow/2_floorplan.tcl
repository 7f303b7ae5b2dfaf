source flow/settings.tcl
read_kit
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by band
foreach name $macro_names {
  set master [[ord::get_db] findMaster $name]
  set macro_size($name) [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
foreach {band orient entries} $macro_bands {
  set band_height 0.0
  foreach entry $entries {
    lassign $entry pattern half column
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 1 "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    lassign $macro_size([[$inst getMaster] getName]) width height
    set band_height [expr {max($band_height, $height)}]
    lappend band_members($band) [list $inst $half $column $width $height]
  }
  set band_orient($band) $orient
  set band_size($band) $band_height
}

# widest half-row sets the minimum width
set half_needed 0.0
foreach band {row1 row2 row3 row4} {
  foreach half {west east} {
    set span [expr {$corridor_width / 2}]
    foreach member [lsort -index 2 -integer $band_members($band)] {
      lassign $member inst side column width height
      if {$side eq $half} {
        set span [expr {$span + $width + $macro_halo}]
      }
    }
    set half_needed [expr {max($half_needed, $span)}]
  }
}

# band heights from the south core edge
set macro_stack [expr {$band_size(row4) + $channel_height + $band_size(row3) + $back_gap \
  + $band_size(row2) + $channel_height + $band_size(row1) + $macro_halo + 3 * $row_height}]

# outline
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
if {$core_width_fixed ne "" && $core_height_fixed ne ""} {
  set core_width $core_width_fixed
  set core_height $core_height_fixed
} else {
  set core_width [expr {max(sqrt($core_area / $core_aspect), 2 * $half_needed)}]
  set core_height [expr {max($core_area / $core_width, $macro_stack + $stream_band_min)}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
if {$core_width < 2 * $half_needed || $core_height < $macro_stack + $stream_band_min} {
  utl::error FLW 2 "core $core_width x $core_height um cannot hold the macro bands"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks

# macro placement
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set center [expr {$core_x0 + $core_width / 2}]
proc row_up {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}
proc row_down {value} {
  return [expr {floor($value / $::row_height + 1e-6) * $::row_height}]
}
set band_bottom(row4) 0.0
set band_bottom(row3) [row_up [expr {$band_size(row4) + $channel_height}]]
set band_bottom(row2) [row_up [expr {$band_bottom(row3) + $band_size(row3) + $back_gap}]]
set band_bottom(row1) [row_up [expr {$band_bottom(row2) + $band_size(row2) + $channel_height}]]
set stream_bottom [expr {$band_bottom(row1) + $band_size(row1) + $macro_halo}]
if {$core_height - $stream_bottom < $stream_band_min} {
  utl::error FLW 5 "stream band of [expr {$core_height - $stream_bottom}] um is below $stream_band_min um"
}
set report [open $reports_dir/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach band {row4 row3 row2 row1} {
  puts $report [format "%s %s bottom %.2f height %.2f" $band $band_orient($band) $band_bottom($band) $band_size($band)]
  foreach half {west east} {
    set edge [expr {$half eq "west" ? $center - $corridor_width / 2 : $center + $corridor_width / 2}]
    foreach member [lsort -index 2 -integer $band_members($band)] {
      lassign $member inst side column width height
      if {$side ne $half} {
        continue
      }
      if {$half eq "west"} {
        set x [expr {$edge - $width}]
        set edge [expr {$x - $macro_halo}]
      } else {
        set x $edge
        set edge [expr {$x + $width + $macro_halo}]
      }
      # pins face the channel, so mirrored macros sit at the band's top edge
      set y $band_bottom($band)
      if {$band_orient($band) eq "MX"} {
        set y [row_down [expr {$y + $band_size($band) - $height}]]
      }
      set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
      set y [expr {round(($core_y0 + $y) * 1000) / 1000.0}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $band_orient($band)
      $inst setPlacementStatus FIRM
      set halo [expr {int($macro_halo * $dbu)}]
      odb::dbBox_create $inst $halo $halo $halo $halo
      puts $report [format "  %-45s %s %9.2f %9.2f" [$inst getName] $band_orient($band) $x $y]
    }
  }
}
puts $report [format "channel A %.2f, channel B %.2f, back gap %.2f, stream band %.2f um" \
  [expr {$band_bottom(row1) - $band_bottom(row2) - $band_size(row2)}] \
  [expr {$band_bottom(row3) - $band_size(row4)}] \
  [expr {$band_bottom(row2) - $band_bottom(row3) - $band_size(row3)}] \
  [expr {$core_height - $band_bottom(row1) - $band_size(row1)}]]
close $report

# rows under macros and halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages where the corridor meets each channel
set half_corridor [expr {$corridor_width / 2}]
foreach {low high} [list \
  [expr {$band_bottom(row4) + $band_size(row4)}] $band_bottom(row3) \
  [expr {$band_bottom(row2) + $band_size(row2)}] $band_bottom(row1)] {
  set blockage [odb::dbBlockage_create $block \
    [expr {int(($center - $half_corridor) * $dbu)}] [expr {int(($core_y0 + $low) * $dbu)}] \
    [expr {int(($center + $half_corridor) * $dbu)}] [expr {int(($core_y0 + $high) * $dbu)}]]
  $blockage setSoft
}

# pins from the pin-order file
set pins_north {}
set pins_west {}
set handle [open $pins_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side name
  lappend pins_$side $name
}
close $handle
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set listed [concat $pins_north $pins_west]
foreach port $ports {
  if {[lsearch -exact $listed $port] < 0} {
    utl::error FLW 3 "port $port is missing from $pins_file"
  }
}
foreach name $listed {
  if {[lsearch -exact $ports $name] < 0} {
    utl::error FLW 4 "pin $name of $pins_file is no port of $design"
  }
}
set pitch [expr {floor($core_width / ([llength $pins_north] + 1) / 0.48) * 0.48}]
set x [expr {$center - $pitch * ([llength $pins_north] - 1) / 2.0}]
set x [expr {round($x / 0.48) * 0.48 + 0.24}]
foreach name $pins_north {
  place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set y [expr {round($die_height / 2 / 0.42) * 0.42 + 0.21}]
set step [expr {round($pin_pitch_west / 0.42) * 0.42}]
foreach name $pins_west {
  place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y - $step}]
}

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
