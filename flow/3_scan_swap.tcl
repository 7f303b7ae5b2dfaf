source flow/settings.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]

# swap every flop for its scan twin; SCD follows D until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      utl::error FLW 11 "flop [$inst getName] of $master_name has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections D]} {
    [$scan_inst findITerm SCD] connect [dict get $connections D]
  }
  incr swapped
}
utl::info FLW 12 "$swapped flops swapped for scan flops"

write_db $results_dir/3_scan_swap.odb
