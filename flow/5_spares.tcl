source flow/settings.tcl
load_stage 5_place_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# logic cells, rows and blockages for the site plan
set layout_file $results_dir/spare_layout.txt
set sites_file $results_dir/spare_sites.txt
set handle [open $layout_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # the read registers are already held beside their macro pins
  if {[$inst getPlacementStatus] eq "FIRM"} {
    puts $handle [format "avoid %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle [format "avoid %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle

# the group's two rows: flops, clock gate and the high tie below, logic and the low ties above
set spare_rows {
  {flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 clock_gate sg13g2_slgcp_1 gate_enable sg13g2_inv_1 tie_hi sg13g2_tiehi}
  {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1
   inv_1 sg13g2_inv_1 ao21_0 sg13g2_a21o_1 mux2_0 sg13g2_mux2_1 xor2_0 sg13g2_xor2_1 buf4_0 sg13g2_buf_4
   tie_lo_0 sg13g2_tielo tie_lo_1 sg13g2_tielo}
}
# eight pins a tie, the kit's fanout limit
set spare_ties {
  tie_lo_0 L_LO {flop_0 D flop_1 D nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A}
  tie_lo_1 L_LO {nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A ao21_0 A1 ao21_0 A2 ao21_0 B1}
  tie_hi L_HI {flop_0 RESET_B flop_1 RESET_B mux2_0 A0 mux2_0 A1 mux2_0 S xor2_0 A xor2_0 B buf4_0 A}
}
set spare_width 0.0
foreach row $spare_rows {
  set width 0.0
  foreach {name master} $row {
    set width [expr {$width + [[$db findMaster $master] getWidth] / double($dbu)}]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

exec python3 scripts/spare_sites.py $layout_file $sites_file --radius $spare_plan_radius \
  --width $spare_width --spacing $spare_spacing >@ stdout

# rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_at {x y} {
  if {![dict exists $::rows_at $y]} {
    return NULL
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set core_reset [[[$block findInst u_core_rst.u_bypass] findITerm X] getNet]
$core_reset setDoNotTouch 0
set handle [open $sites_file]
set sites [split [string trim [read $handle]] "\n"]
close $handle
set group 0
set group_sites {}
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_g%02d" $group]
  set bottom [expr {round($y * $dbu)}]
  set top $bottom
  foreach row_cells $spare_rows {
    set row [row_at [expr {round($x * $dbu)}] $top]
    if {$row eq "NULL"} {
      utl::error FLW 60 "no row at $x $top for $prefix"
    }
    set origin_x [[$row getBBox] xMin]
    set pitch [[$row getSite] getWidth]
    set at [expr {$origin_x + (round($x * $dbu) - $origin_x) / $pitch * $pitch}]
    foreach {name master} $row_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $at $top
      $inst setPlacementStatus FIRM
      set at [expr {$at + [[$inst getMaster] getWidth]}]
    }
    set top [expr {$top + [[$row getSite] getHeight]}]
  }

  foreach {tie pin loads} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [[$block findInst ${prefix}_$tie] findITerm $pin] connect $net
    foreach {name load_pin} $loads {
      [[$block findInst ${prefix}_$name] findITerm $load_pin] connect $net
    }
  }

  foreach flop {flop_0 flop_1} {
    [[$block findInst ${prefix}_$flop] findITerm SCE] connect $scan_enable
  }
  lappend group_sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $prefix]
  incr group
}

# The flops shift in scan and hold otherwise, behind a gate that opens only while the core reset is
# asserted. Tied low, the gate would leave them unclocked to the timer in every mode, and the inputs that
# they drive on the chains unconstrained. A gate serves the flops of up to four neighbouring groups and
# stands in the group nearest their center: each gate's clock pin is clocked in every cycle, and one a
# group drew 0.41 mW of the lines' power with its share of the tree (layout d1).
proc site_sets {sites size} {
  if {[llength $sites] <= $size} {
    return [list $sites]
  }
  set xs [lmap site $sites {lindex $site 0}]
  set ys [lmap site $sites {lindex $site 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sites]
  set count [expr {([llength $sites] + $size - 1) / $size}]
  set first [expr {($count / 2) * $size}]
  return [concat [site_sets [lrange $sorted 0 [expr {$first - 1}]] $size] [site_sets [lrange $sorted $first end] $size]]
}
set gates 0
foreach set_sites [site_sets $group_sites $spare_gate_groups] {
  set cx [expr {[tcl::mathop::+ {*}[lmap site $set_sites {lindex $site 0}]] / double([llength $set_sites])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap site $set_sites {lindex $site 1}]] / double([llength $set_sites])}]
  set host [lindex [lsort -real -index 1 [lmap site $set_sites {list [lindex $site 2] \
    [expr {abs([lindex $site 0] - $cx) + abs([lindex $site 1] - $cy)}]}]] 0 0]
  set gate [$block findInst ${host}_clock_gate]
  set enable [$block findInst ${host}_gate_enable]
  set enable_net [odb::dbNet_create $block ${host}_gate_enable_out]
  [$enable findITerm A] connect $core_reset
  [$enable findITerm Y] connect $enable_net
  [$gate findITerm GATE] connect $enable_net
  set gated [odb::dbNet_create $block ${host}_gated_clk]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach site $set_sites {
    set prefix [lindex $site 2]
    foreach flop {flop_0 flop_1} {
      [[$block findInst ${prefix}_$flop] findITerm CLK] connect $gated
    }
    if {$prefix ne $host} {
      odb::dbInst_destroy [$block findInst ${prefix}_clock_gate]
      odb::dbInst_destroy [$block findInst ${prefix}_gate_enable]
    }
  }
  incr gates
}

# the logic spares and all their ties stay as placed and wired
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
      && ![string match *_clock_gate $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
$scan_enable setDoNotTouch 1
$core_reset setDoNotTouch 1
global_connect
utl::info FLW 61 "$group spare groups placed, their flops behind $gates clock gates"

write_db $results_dir/5_spares.odb
