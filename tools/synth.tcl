lassign $argv top file_list sdc out_dir threads

set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $platform/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [lmap name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  string cat $platform/sg13g2_sram/lib/ $name _slow_1p08V_125C.lib
}]

set_thread_count $threads

# libraries: slow corner, macros last so the cells set the units
# scan flops come in at the swap after the floorplan, clock gates only where the rtl places them,
# and latches, three-state drivers, delay and physical cells never stand in the logic
set barred {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}
read_liberty -dont_use $barred $stdcell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef -tech $platform/sg13g2_stdcell/lef/sg13g2_tech.lef
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set includes {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  if {[string match +incdir+* $line]} {
    lappend includes -include [string range $line 8 end]
  } else {
    lappend files $line
  }
}
read_rtl -arrays bits -top $top {*}$includes {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# the kit gates inside clock_gate stay, always-enabled ones too
set gates [get_cells -hierarchical *u_cell]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt

report_results
