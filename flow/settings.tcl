proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and files
set design skate_spa
set results_dir [env_or RESULTS_DIR build/$design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
set netlist [env_or SYNTH_NETLIST $results_dir/synth/$design.v]
set sdc_file [env_or SDC_FILE constraints/$design.sdc]
set pins_file [env_or PINS_FILE constraints/$design.pins]
set thread_count [env_or NUM_CORES 4]
file mkdir $results_dir $reports_dir

# kit
set pdk_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set corner slow_1p08V_125C
# technology and cell views are the platform's, as sign-off reads them
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set macro_names {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macro_lefs {}
foreach name $macro_names {
  set path $platform_dir/lef/$name.lef
  if {![file exists $path]} {
    set path $pdk_dir/sg13g2_sram/lef/$name.lef
  }
  lappend macro_lefs $path
}
set site CoreSite
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_decap_*}
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach path $::macro_lefs {
    read_lef $path
  }
  read_liberty $::cell_lib
  foreach name $::macro_names {
    read_liberty $::pdk_dir/sg13g2_sram/lib/${name}_$::corner.lib
  }
}

proc load_stage {stage} {
  read_kit
  read_db $::results_dir/$stage.odb
}

# floorplan
set core_utilization [env_or CORE_UTILIZATION 53]
set core_aspect 0.5
# the outline was frozen at RTL freeze from 53% utilization of the synthesized cells; with either value
# set empty the floorplan sizes the core from the netlist again
set core_width_fixed [env_or CORE_WIDTH 3433.44]
set core_height_fixed [env_or CORE_HEIGHT 1719.90]
set core_margin 60.48
set corridor_width 200.0
set channel_height 140.0
set back_gap 20.0
set macro_halo 20.0
set stream_band_min 300.0
set row_height 3.78
set site_width 0.48
set pin_pitch_west 10.0
set pin_layer_north Metal2
set pin_layer_west Metal3

# macro bands, south to north: orientation, then instance pattern, half and column counted from the corridor
set macro_bands {
  row4 MX {
    {*u_bank_odd*u_acc_area*u_macro  west 0}
    {*u_bank_odd*u_acc_vol*u_macro   west 1}
    {*u_bank_odd*u_acc_mx*u_macro    east 0}
    {*u_bank_odd*u_acc_my*u_macro    east 1}
  }
  row3 R0 {
    {*u_bank_even*u_acc_area*u_macro west 0}
    {*u_bank_even*u_acc_vol*u_macro  west 1}
    {*u_bank_even*u_acc_mx*u_macro   east 0}
    {*u_bank_even*u_acc_my*u_macro   east 1}
  }
  row2 MX {
    {*u_labeler*u_parent*u_macro     west 0}
    {*u_bank_even*u_nominal*u_macro  west 1}
    {*u_bank_odd*u_nominal*u_macro   east 0}
  }
  row1 R0 {
    {*u_blob*u_blob_lo*u_macro       west 0}
    {*u_labeler*u_run_a*u_macro      west 1}
    {*u_blob*u_blob_hi*u_macro       east 0}
    {*u_labeler*u_run_b*u_macro      east 1}
  }
}

# power grid
set ring_offset 5.0
set ring_spacing 3.0
set ring_width_metal5 15.0
set ring_width_topmetal1 10.0
set rail_width 0.44
set strap_width_topmetal1 5.0
set strap_pitch_topmetal1 50.0
set strap_width_metal5 2.0
set strap_pitch_metal5 [expr {14 * $row_height}]
set macro_strap_width_metal5 3.0
set macro_strap_pitch_metal5 24.0
# The grid generator drops every via stack whose pads reach into a macro's halo, which left the rail on
# the halo's edge without stacks over a whole macro's width (14 mV of VSS drop above run-line buffer A).
# Its halo is 1 um narrower than the placement halo, so that the first rail outside keeps its stacks.
set pdn_halo [expr {$macro_halo - 1.0}]
# the kit's Metal5 space next to lines wider than 0.39 um is 0.24 um, and its TopVia1 space 0.42 um
set metal5_wide_space 0.25
set topvia1_space 0.42
# a TopMetal1 strap added in a halo sits 3 um from the other net's strap there, and at least the kit's
# TopMetal1 space of 1.64 um from any TopMetal1 shape
set halo_strap_space 3.0
set topmetal1_space 1.65
# Metal5 in every second row beside the outermost macros, up to 250 um in from the ring
set side_strap_rows 2
set side_strap_length 250.0
set tap_pin_length 20.0

# placement
set routing_layers Metal2-TopMetal1
set place_density [env_or PLACE_DENSITY 0.62]
set timing_driven [env_or GPL_TIMING_DRIVEN 1]
# Timing-driven placement keeps only the buffering and sizing of its late repair pass (overflow 0.18).
# With both passes kept it left setup 0.16 ns at sign-off and the most power (run b2), with none it left
# the most repair buffering (run c2).
set keep_resize [env_or GPL_KEEP_RESIZE 0.2]
set routability_driven [env_or GPL_ROUTABILITY_DRIVEN 1]

# spare cell groups
# Groups cover every row within 190 um, 10 um inside the 200 um that every logic cell may be from a
# group's center, for the center's offset from its site. Covered by the global placement's cells alone,
# 356 cells of layout c1 ended farther than 200 um, since incremental placement still moves them.
set spare_plan_radius 190.0
set spare_gate_groups 4
set spare_spacing 100.0

# high-fanout trees and ties
# Eight loads a buffer, the kit's fanout limit. A buffer is sized from its input pins and its group's
# half perimeter as wire, at 1.5 times the signal wire capacitance for the branches of a Steiner tree.
# A tie serves up to eight pins within 200 um of its place, which keeps its net under about 0.15 pF,
# half the limit at its output. Macro pins share ties only with pins of the same macro.
set tree_fanout 8
# a leaf buffer's loads lie within 100 um of it, so that placement can keep them close
set tree_leaf_reach 100.0
set tree_wire_capacitance 2.6e-04
set tree_cells {sg13g2_buf_1 0.05 sg13g2_buf_2 0.1 sg13g2_buf_4 0.2 sg13g2_buf_8 0.4 sg13g2_buf_16 0.8}
# A reset net must not glitch with its neighbours, and the timer read up to 0.73 of the supply on reset
# leaves driven by buf_1, so the reset trees start at buf_2.
set tree_reset_cells {sg13g2_buf_2 0.1 sg13g2_buf_4 0.2 sg13g2_buf_8 0.4 sg13g2_buf_16 0.8}
set tie_reach 200.0

# scan
set scan_chain_count 16
set scan_chain_max 800
set scan_axi_chain 15
# Behind the tree each chain is ordered by clock arrival at slow, with the leaves inside the window
# counted as level, so a wider window gives less scan wire. A step to the next leaf may capture later than
# it launches by the step rise at most, taken at fast on early and late arrivals less the spread of the
# shared clock path. On the tree of release 1.1 a scan data input kept about 0.18 ns of hold less that
# rise, so 0.04 ns keeps it 0.01 ns above its hold margin of 0.13 ns.
set scan_order_window 0.1
set scan_step_rise 0.04
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# parasitics
# Sign-off times the slow corner with 1.12 times the extraction's capacitance and the fast corner with
# 0.88, so the estimates take the platform's values with the same factors. A session without scenes
# times the slow corner alone.
set wire_capacitance_factors {slow 1.12 fast 0.88}
# the cut layers' resistance in ohms from the technology LEF, which sign-off's extraction takes too; the
# platform's RC script gives Via1 to Via4 2 ohms and TopVia1 0.4, a tenth of the LEF's values
proc lef_cut_resistance {} {
  set handle [open $::tech_lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set values [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut} {
          dict set values $layer [lindex $words 1]
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  return $values
}

proc set_wire_values {} {
  set cut_ohms [lef_cut_resistance]
  set targets {}
  foreach scene [sta::scenes] {
    foreach {role factor} $::wire_capacitance_factors {
      if {[string match *_$role [$scene name]]} {
        lappend targets [list -corner [$scene name]] $factor
      }
    }
  }
  if {![llength $targets]} {
    set targets [list {} [dict get $::wire_capacitance_factors slow]]
  }
  set handle [open $::platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner factor} $targets {
    foreach line $lines {
      set command [lindex $line 0]
      if {$command ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set options [lrange $line 1 end]
      # every via takes the LEF's resistance, in the script's kilohms
      set via [lsearch -exact $options -via]
      if {$via >= 0} {
        set name [lindex $options [expr {$via + 1}]]
        if {![dict exists $cut_ohms $name]} {
          utl::error FLW 29 "the technology LEF gives no resistance for $name"
        }
        lset options [expr {[lsearch -exact $options -resistance] + 1}] [expr {[dict get $cut_ohms $name] * 1e-3}]
      }
      set at [lsearch -exact $options -capacitance]
      if {$at >= 0} {
        lset options [expr {$at + 1}] [expr {[lindex $options [expr {$at + 1}]] * $factor}]
      }
      $command {*}$options {*}$corner
    }
  }
}

proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
}

# checks shared by the placement stages
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set log [utl::teeStringEnd]
  set pattern {^.*(not found|matches nothing|no matches).*$}
  set misses [regexp -all -line $pattern $log]
  if {$misses > 0} {
    regexp -line $pattern $log first
    utl::error FLW 20 "$misses constraints of $::sdc_file match nothing: $first"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      utl::error FLW 21 "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 22 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 23 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        utl::error FLW 24 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  utl::info FLW 25 "[llength $boxes] macros fixed, inside the core, on grid and apart"
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
        incr unconnected
        utl::warn FLW 26 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 27 "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(unconstrained endpoint|no clock|loop|generated clock).*$} $log line]} {
    utl::error FLW 28 "timing setup is incomplete: $line"
  }
}
