source flow/settings.tcl
load_stage 3_scan_swap

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} \
  -widths [list $ring_width_metal5 $ring_width_topmetal1] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_topmetal1 \
  -pitch $strap_pitch_topmetal1 -offset [expr {$strap_pitch_topmetal1 / 4}] -extend_to_core_ring
# metal5 straps sit between the rails, so the rails' via stacks to topmetal1 stay free
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width_metal5 \
  -pitch $strap_pitch_metal5 -offset [expr {$row_height / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# sram grid: metal5 across the metal4 supply pins
define_pdn_grid -macro -name sram_grid -cells $macro_names -halo [list $pdn_halo $pdn_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width_metal5 \
  -pitch $macro_strap_pitch_metal5 -offset [expr {$macro_strap_pitch_metal5 / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# straps that the south macros' halos cut off from the ring
# The grid generator drops the part of a TopMetal1 strap that lies wholly in the halo of a macro on the
# core's south edge. Such a strap then draws its current through the Metal1 rails of the channel above
# the macros, which reached 0.62 mA/um there. Each one is drawn down to the ring again, with the via to
# the ring that its full neighbours have.
set strap_width [expr {round($strap_width_topmetal1 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set ring_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[$box getBlockVia] getTopLayer] ne "NULL"
            && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal1"} {
          lassign [$box getViaXY] x y
          dict lappend ring_vias $y [list $x $box]
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] == $strap_width} {
        lappend straps [list $swire $box]
      }
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap strap $straps {[lindex $strap 1] yMin}]]
  set ring_y [lindex [lsort -integer [dict keys $ring_vias]] 0]
  set ring_via [[lindex [dict get $ring_vias $ring_y] 0 1] getBlockVia]
  foreach strap $straps {
    lassign $strap swire box
    if {[$box yMin] <= $bottom} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $bottom [$box xMax] [$box yMin] STRIPE
    odb::dbSBox_create $swire $ring_via $x $ring_y STRIPE
    utl::info FLW 70 [format "%s strap at x %.2f drawn down from %.2f to the ring" $name \
      [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

source flow/pdn_bridge.tcl
side_straps $macro_halo $row_height $side_strap_rows $strap_width_metal5 $side_strap_length $metal5_wide_space \
  $topvia1_space
bridge_halos $macro_halo $strap_width_topmetal1 $strap_pitch_topmetal1 $halo_strap_space $topmetal1_space \
  $metal5_wide_space $topvia1_space

# supply pins at the five taps
proc net_shapes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set half_pin [expr {int($tap_pin_length * $dbu / 2)}]
set taps [open $reports_dir/supply_taps.txt w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set vertical [net_shapes $net TopMetal1]
  set horizontal [net_shapes $net Metal5]

  # ring sides: the outermost full-height topmetal1 shapes
  set west [lindex [lsort -integer -index 0 $vertical] 0]
  set east [lindex [lsort -integer -index 2 -decreasing $vertical] 0]
  set south [lindex [lsort -integer -index 1 $horizontal] 0]
  set boxes {}
  foreach fraction {0.25 0.75} {
    set y [expr {int([$core yMin] + $fraction * $core_height)}]
    lappend boxes [list [lindex $west 0] [expr {$y - $half_pin}] [lindex $west 2] [expr {$y + $half_pin}]]
    lappend boxes [list [lindex $east 0] [expr {$y - $half_pin}] [lindex $east 2] [expr {$y + $half_pin}]]
  }

  # south tap on the strap nearest the centre, over this net's ring side
  set best ""
  foreach box $vertical {
    if {$box eq $west || $box eq $east} {
      continue
    }
    set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $center)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  lappend boxes [list [lindex $best 0] [lindex $south 1] [lindex $best 2] [lindex $south 3]]

  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal1] {*}$box
    $bpin setPlacementStatus FIRM
    lassign $box x1 y1 x2 y2
    puts $taps [format "%s %.2f %.2f" $name [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
}
close $taps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/4_pdn.odb
