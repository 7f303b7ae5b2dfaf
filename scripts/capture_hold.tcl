source flow/settings.tcl
source scripts/check_rules.tcl

set layout [env_or CHECK_LAYOUT $results_dir/final.def]
set sdc [env_or CHECK_SDC $sdc_file]
set spef_files [dict create slow [env_or CHECK_SPEF_SLOW ""] fast [env_or CHECK_SPEF_FAST ""]]
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set macro_corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]

# layout at both corners
if {![file exists $layout]} {
  cannot_run capture_hold "missing layout $layout"
}
define_corners slow fast
# liberty goes before the LEF, which otherwise marks the fast corner's cells as lacking masters
foreach corner {slow fast} {
  read_liberty -corner $corner $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach name $macro_names {
    read_liberty -corner $corner $pdk_dir/sg13g2_sram/lib/${name}_[dict get $macro_corner_names $corner].lib
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
  read_lef $path
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# capture: test_mode 1, scan_en 0
set ::SIGNOFF_MODE capture
read_sdc $sdc

# parasitics of each corner, of one for both, or estimates
set given [lsearch -all -inline -not [dict values $spef_files] ""]
if {[llength $given] == 0} {
  set_wire_values
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  foreach corner {slow fast} {
    set spef [dict get $spef_files $corner]
    if {$spef eq ""} {
      set spef [lindex $given 0]
      puts "note: $corner corner takes the parasitics of $spef"
    }
    if {![file exists $spef]} {
      cannot_run capture_hold "missing parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# clocks are propagated through a built tree, else ideal
set tree 1
foreach clock {clk axi_clk} {
  set loads [clock_pin_loads $clock]
  if {[llength $loads] > 0 && [repeater_count $loads] < [llength $loads]} {
    set tree 0
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree, clocks ideal"
}

# each wrapper's write data register to its read data register
set block [ord::get_db_block]
set wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(.*)[./]u_macro$} [$inst getName] -> prefix]} {
    lappend wrappers $prefix
  }
}
if {[llength $wrappers] == 0} {
  cannot_run capture_hold "no SRAM wrapper in $layout"
}

set worst [dict create slow {} fast {}]
foreach prefix [lsort $wrappers] {
  set sources [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" "$prefix.write_data_q*"]
  set targets [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" "$prefix.rd_data*"]
  if {[llength $sources] == 0 || [llength $targets] == 0} {
    cannot_run capture_hold "$prefix has [llength $sources] write data and [llength $targets] read data registers"
  }
  set line [format "%-28s %3d to %3d registers" $prefix [llength $sources] [llength $targets]]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -from $sources -to $targets -group_path_count 1]
    if {[llength $paths] == 0} {
      cannot_run capture_hold "no capture path from $prefix write data to its read data at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    append line [format ", %s hold slack %.3f ns" $corner $slack]
    set previous [dict get $worst $corner]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $corner [list $slack $prefix]
    }
    if {$slack < 0} {
      miss capture_hold [format "%s hold slack %.3f ns at %s" $prefix $slack $corner]
    }
  }
  puts $line
}
foreach corner {slow fast} {
  lassign [dict get $worst $corner] slack prefix
  puts [format "worst capture hold slack at %s: %.3f ns in %s" $corner $slack $prefix]
}
finish capture_hold
