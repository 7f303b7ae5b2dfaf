source flow/settings.tcl
read_kit
read_db [env_or ECO_BASE build/$design/final.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_dir $results_dir
set eco_layers {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3}

# signals of the base that the fix taps, each with the nets that carry it
# The first net whose wiring stays on Metal1 to Metal4 and that has room for its new loads is tapped,
# because a net whose pins change is routed again, and wiring on a higher layer would change its mask.
set base_signals {
  finish_n     {net18795 net16372 net13449 net13450 net13446}
  keep         {_016460_}
  label_found  {net16370 _016449_ _016451_}
  field_start  {net13994 net14008 net5299 net14003}
  start        {readout_start}
  read_load    {_004520_ _004428_}
  id_word      {_004511_}
}

# registers whose next state the fix changes, by their data pins' nets in the base
set rec4_next_old [[[$block findInst {u_records.rec_data[4]$_DFF_PN0_}] findITerm D] getNet]
set rec5_inverter [[[[[$block findInst {u_records.rec_data[5]$_DFF_PN0_}] findITerm D] getNet] getFirstOutput] getInst]
set rdata0_next_old [[[$block findInst {u_axi.s_axi_rdata[0]$_DFFE_PN0P_}] findITerm D] getNet]
set rdata1_next_old [[[$block findInst {u_axi.s_axi_rdata[1]$_DFFE_PN0P_}] findITerm D] getNet]

# the fix, gate by gate: name, spare function, input pins and their signals, and what the output drives
# Signals in lower case are base signals or earlier outputs; "low" is the spare group's own low tie.
# line_set is go & finish & (count == 512), taken as finish & ~keep since keep is finish & (count != 512).
# label_set is go & finish & ~(label found). The data input of rec_data[5] has wiring on Metal5, so its
# inverter's input is changed instead: the summary's load forces the inverter's input high, so the AND
# below leaves it as it was for every other load.
set fix_gates {
  line_set     nor2  {A finish_n B keep}                          {}                                       {finish_n keep}
  line_hold_n  nor2  {A line_flag B line_set}                     {}                                       {line_flag line_set}
  line_next    nor2  {A field_start B line_hold_n}                {flop line_flag D}                       {sink}
  label_set    nor2  {A finish_n B label_found}                   {}                                       {finish_n label_found}
  label_hold_n nor2  {A label_flag B label_set}                   {}                                       {label_flag label_set}
  label_next   nor2  {A field_start B label_hold_n}               {flop label_flag D}                      {sink}
  line_far     buf4  {A line_flag}                                {}                                       {line_flag}
  label_far    buf4  {A label_flag}                               {}                                       {label_flag}
  rec4_next    ao21  {A1 start A2 line_far B1 rec4_next_old}      {pin {u_records.rec_data[4]$_DFF_PN0_} D} {sink}
  rec5_next_n  mux2  {S rec5_load_n A0 low A1 rec5_next_n_old}    {pin rec5_inverter A}                    {sink}
  rec5_load_n  nand2 {A start B label_far}                        {}                                       {rec5_next_n}
  id_load_n    nand2 {A read_load B id_word}                      {}                                       {read_load id_word}
  rdata0_next  mux2  {S id_load_n A0 low A1 rdata0_next_old}      {pin {u_axi.s_axi_rdata[0]$_DFFE_PN0P_} D} {sink}
  rdata1_next  ao21  {A1 read_load A2 id_word B1 rdata1_next_old} {pin {u_axi.s_axi_rdata[1]$_DFFE_PN0P_} D} {sink}
}
# each gate stands in the group nearest the mean of the pins it serves: its sink, or the drivers named last
set spare_kinds {nor2 {nor2_0 nor2_1} nand2 {nand2_0 nand2_1} inv {inv_0 inv_1} ao21 {ao21_0} mux2 {mux2_0}
  xor2 {xor2_0} buf4 {buf4_0}}
set output_pins {nor2 Y nand2 Y inv Y ao21 X mux2 X xor2 X buf4 X}

proc fail {message} {
  utl::error FLW 90 $message
}

proc item_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# layers of a net's wiring, vias by their cut layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach layer [[$shape getTechVia] getBoxes] {
        lappend layers [[$layer getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]}]
}

# new loads of each base signal
set signal_loads [dict create]
foreach {name kind pins sink near} $fix_gates {
  foreach {pin signal} $pins {
    if {[dict exists $base_signals $signal]} {
      dict incr signal_loads $signal
    }
  }
}

# each base signal's net
set tapped [dict create]
foreach {signal candidates} $base_signals {
  set chosen {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name for $signal"
    }
    set layers [wire_layers $net]
    set above {}
    foreach layer $layers {
      if {$layer ni $eco_layers} {
        lappend above $layer
      }
    }
    set loads [expr {[load_count $net] + [dict get $signal_loads $signal]}]
    puts [format "signal %-12s net %-12s loads %d layers %s" $signal $name $loads [join $layers ,]]
    if {![llength $above] && $loads <= 8} {
      set chosen $net
      break
    }
  }
  if {$chosen eq {}} {
    fail "no net of $signal is wired on Metal1 to Metal4 alone with room for its new loads"
  }
  dict set tapped $signal $chosen
}
dict set tapped rec4_next_old $rec4_next_old
dict set tapped rec5_next_n_old [[$rec5_inverter findITerm A] getNet]
dict set tapped rdata0_next_old $rdata0_next_old
dict set tapped rdata1_next_old $rdata1_next_old
foreach signal {rec4_next_old rec5_next_n_old rdata0_next_old rdata1_next_old} {
  set layers [wire_layers [dict get $tapped $signal]]
  puts [format "signal %-12s net %-12s layers %s" $signal [[dict get $tapped $signal] getName] [join $layers ,]]
  foreach layer $layers {
    if {$layer ni $eco_layers} {
      fail "[[dict get $tapped $signal] getName] has wiring on $layer"
    }
  }
}

# free tracks across row 1 in the corridor
# Row 1 is the north row of macros and the corridor the widest gap between its macros. A track is free
# where no shape of its layer, with its spacing, comes near it over the row's whole height.
set macros [lsort -integer -decreasing -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] yMax]] : [continue]}
}]]
set row_top [lindex $macros 0 1]
set row_macros {}
foreach item $macros {
  set box [[lindex $item 0] getBBox]
  if {[$box yMax] > $row_top - [$box dy] / 2} {
    lappend row_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set row_macros [lsort -integer -index 0 $row_macros]
set row_bottom [tcl::mathfunc::min {*}[lmap item $row_macros {lindex $item 2}]]
set corridor {0 0}
for {set index 1} {$index < [llength $row_macros]} {incr index} {
  set west [lindex $row_macros [expr {$index - 1}] 1]
  set east [lindex $row_macros $index 0]
  if {$east - $west > [lindex $corridor 1] - [lindex $corridor 0]} {
    set corridor [list $west $east]
  }
}
lassign $corridor corridor_west corridor_east
set handle [open $eco_dir/corridor_tracks.txt w]
puts $handle [format "corridor x %.2f to %.2f um, row 1 y %.2f to %.2f um" [expr {$corridor_west / double($dbu)}] \
  [expr {$corridor_east / double($dbu)}] [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}]]
foreach layer_name {Metal2 Metal4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set guard [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box eq "NULL" || [$box xMax] < $corridor_west || [$box xMin] > $corridor_east || [$box yMax] < $row_bottom || [$box yMin] > $row_top} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape xMax] < $corridor_west || [$shape xMin] > $corridor_east || [$shape yMax] < $row_bottom || [$shape yMin] > $row_top} {
          continue
        }
        if {[$shape isVia]} {
          foreach via_box [[$shape getTechVia] getBoxes] {
            if {[[$via_box getTechLayer] getName] eq $layer_name} {
              lappend blocked [list [expr {[$shape xMin] - $guard}] [expr {[$shape xMax] + $guard}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend blocked [list [expr {[$shape xMin] - $guard}] [expr {[$shape xMax] + $guard}]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < $corridor_west || [$sbox xMin] > $corridor_east || [$sbox yMax] < $row_bottom || [$sbox yMin] > $row_top} {
          continue
        }
        if {[$sbox isVia]} {
          set names [lmap via_box [$sbox getViaBoxes] {[$via_box getTechLayer] getName}]
        } else {
          set names [list [[$sbox getTechLayer] getName]]
        }
        if {$layer_name in $names} {
          lappend blocked [list [expr {[$sbox xMin] - $guard}] [expr {[$sbox xMax] + $guard}]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name &&
        [$box xMax] >= $corridor_west && [$box xMin] <= $corridor_east && [$box yMax] >= $row_bottom && [$box yMin] <= $row_top} {
      lappend blocked [list [expr {[$box xMin] - $guard}] [expr {[$box xMax] + $guard}]]
    }
  }
  set grid [$block findTrackGrid $layer]
  set total 0
  set free 0
  foreach x [lsort -integer -unique [$grid getGridX]] {
    if {$x < $corridor_west || $x > $corridor_east} {
      continue
    }
    incr total
    set open 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  puts $handle [format "%s tracks %d free across the row %d" $layer_name $total $free]
  puts [format "corridor %s: %d of %d tracks free across row 1" $layer_name $free $total]
}
close $handle

# spare groups, by the place of their first flop
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_flop_0$} [$inst getName] -> group]} {
    dict set groups $group [item_center [$inst findITerm CLK]]
  }
}
puts "[dict size $groups] spare groups"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [item_center $iterm]
    }
  }
  fail "[$net getName] has no driver"
}

# the flags' flip-flops: a group with a clock gate, nearest the labeler's signals, whose flops' scan
# outputs, ties and gate enable are wired on Metal1 to Metal4
set labeler_points [lmap signal {finish_n keep label_found field_start} {driver_point [dict get $tapped $signal]}]
set labeler_center [mean_point $labeler_points]
set host {}
foreach item [lsort -integer -index 1 [lmap group [dict keys $groups] {list $group [distance [dict get $groups $group] $labeler_center]}]] {
  set group [lindex $item 0]
  if {[$block findInst ${group}_clock_gate] eq "NULL"} {
    continue
  }
  set nets [list [$block findNet ${group}_gate_enable_out] [$block findNet ${group}_tie_hi_net] \
    [$block findNet ${group}_tie_lo_0_net] [[[$block findInst ${group}_flop_0] findITerm Q] getNet] \
    [[[$block findInst ${group}_flop_1] findITerm Q] getNet]]
  set clean 1
  foreach net $nets {
    foreach layer [wire_layers $net] {
      if {$layer ni $eco_layers} {
        puts "host $group passed over: [$net getName] on $layer"
        set clean 0
      }
    }
  }
  if {$clean} {
    set host $group
    break
  }
}
if {$host eq {}} {
  fail "no spare group with a clock gate is wired on Metal1 to Metal4"
}
set flops [dict create line_flag [$block findInst ${host}_flop_0] label_flag [$block findInst ${host}_flop_1]]
set gate_enable [$block findInst ${host}_gate_enable]
set used [dict create]
dict set used ${host}_flop_0 1
dict set used ${host}_flop_1 1
dict set used ${host}_gate_enable 1
puts "flags: $host, [dict get $groups $host]"

# spare for each gate: the nearest group with a free spare of its function, to the mean of its known pins
set placed [dict create line_flag [dict get $groups $host] label_flag [dict get $groups $host]]
set choice [dict create]
proc sink_point {sink} {
  switch [lindex $sink 0] {
    flop { return [dict get $::groups $::host] }
    pin {
      set target [lindex $sink 1]
      if {[info exists ::$target]} {
        set target [[set ::$target] getName]
      }
      return [item_center [[$::block findInst $target] findITerm [lindex $sink 2]]]
    }
  }
}
foreach {name kind pins sink near} $fix_gates {
  set points {}
  foreach item $near {
    if {$item eq "sink"} {
      lappend points [sink_point $sink]
    } elseif {[dict exists $placed $item]} {
      lappend points [dict get $placed $item]
    } else {
      lappend points [driver_point [dict get $tapped $item]]
    }
  }
  set center [mean_point $points]
  set best {}
  foreach item [lsort -integer -index 1 [lmap group [dict keys $groups] {list $group [distance [dict get $groups $group] $center]}]] {
    foreach spare [dict get $spare_kinds $kind] {
      set inst_name [lindex $item 0]_$spare
      if {![dict exists $used $inst_name] && [$block findInst $inst_name] ne "NULL"} {
        set best $inst_name
        break
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    fail "no free spare $kind for $name"
  }
  dict set used $best 1
  dict set choice $name $best
  dict set placed $name [item_center [[$block findInst $best] findITerm [dict get $output_pins $kind]]]
  puts [format "gate %-13s %-5s %s" $name $kind $best]
}
set reset_inverter {}
foreach spare {inv_0 inv_1} {
  if {![dict exists $used ${host}_$spare]} {
    set reset_inverter [$block findInst ${host}_$spare]
    break
  }
}
dict set used [$reset_inverter getName] 1
puts "gate flag_reset     inv   [$reset_inverter getName]"

# pins of every net before the edit
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
}

# the used spares lose their ties
# spares and their ties were kept from repair as dont_touch, which the edit lifts where it connects
dict for {inst_name flag} $used {
  set inst [$block findInst $inst_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_*_net [$net getName]] && [$iterm isInputSignal]} {
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    fail "net eco_$name exists"
  }
  dict set ::touched eco_$name {}
  return $net
}
proc join_pin {iterm net} {
  touch [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  touch $net
  $net setDoNotTouch 0
  $iterm connect $net
}

# flags' flops: data from the fix, reset through the gate's enable inverter and one more
set gate [$block findInst ${host}_clock_gate]
set enable_net [[$gate findITerm GATE] getNet]
join_pin [$gate findITerm GATE] [$block findNet ${host}_tie_hi_net]
join_pin [$reset_inverter findITerm A] $enable_net
set flag_reset [new_net flag_reset]
join_pin [$reset_inverter findITerm Y] $flag_reset
set outputs [dict create]
dict for {flag flop} $flops {
  join_pin [$flop findITerm RESET_B] $flag_reset
  dict set outputs $flag [[$flop findITerm Q] getNet]
  touch [dict get $outputs $flag]
}

# gates
foreach {name kind pins sink near} $fix_gates {
  dict set outputs $name [new_net $name]
}
foreach {name kind pins sink near} $fix_gates {
  set inst [$block findInst [dict get $choice $name]]
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  foreach {pin signal} $pins {
    if {$signal eq "low"} {
      set low {}
      foreach tie {tie_lo_0 tie_lo_1} {
        set net [$block findNet ${group}_${tie}_net]
        if {$low eq {} || [load_count $net] < [load_count $low]} {
          set low $net
        }
      }
      join_pin [$inst findITerm $pin] $low
    } elseif {[dict exists $outputs $signal]} {
      join_pin [$inst findITerm $pin] [dict get $outputs $signal]
    } else {
      join_pin [$inst findITerm $pin] [dict get $tapped $signal]
    }
  }
  join_pin [$inst findITerm [dict get $output_pins $kind]] [dict get $outputs $name]
  switch [lindex $sink 0] {
    flop {
      join_pin [[dict get $flops [lindex $sink 1]] findITerm [lindex $sink 2]] [dict get $outputs $name]
    }
    pin {
      set target [lindex $sink 1]
      if {[info exists ::$target]} {
        set target [[set ::$target] getName]
      }
      join_pin [[$block findInst $target] findITerm [lindex $sink 2]] [dict get $outputs $name]
    }
  }
}

# nets whose pins changed, their loads, and the wiring they lose
set changed {}
dict for {name before} $touched {
  set net [$block findNet $name]
  if {[net_pins $net] ne $before} {
    lappend changed $net
  }
}
set handle [open $eco_dir/changed_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set loads [load_count $net]
  set layers [wire_layers $net]
  puts $handle [format "net %s loads %d pins %d base_layers %s" [$net getName] $loads [llength [$net getITerms]] \
    [expr {[llength $layers] ? [join $layers ,] : "-"}]]
  if {$loads > 8} {
    fail "[$net getName] ends with $loads loads"
  }
  foreach layer $layers {
    if {$layer ni $eco_layers} {
      fail "[$net getName] has wiring on $layer"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
set handle [open $eco_dir/used_spares.txt w]
dict for {inst_name flag} $used {
  set inst [$block findInst $inst_name]
  set role [expr {$inst_name eq [$reset_inverter getName] ? "flag_reset" : ""}]
  dict for {name chosen} $choice {
    if {$chosen eq $inst_name} {
      set role $name
    }
  }
  dict for {flag flop} $flops {
    if {[$flop getName] eq $inst_name} {
      set role $flag
    }
  }
  if {$inst_name eq [$gate_enable getName]} {
    set role flag_reset_enable
  }
  puts $handle [format "spare %s %s %s" $inst_name [[$inst getMaster] getName] $role]
}
close $handle
puts "[llength $changed] nets changed, [dict size $used] spares used"

write_def $eco_dir/patched.def

# scratch routing of the changed nets
# Every other net is made special, with its shapes as special wiring, so the router can neither move
# nor route it again. Only the changed nets' wiring is kept from here, spliced into the patched DEF.
set changed_names [lmap net $changed {$net getName}]
set held 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net getName] in $changed_names || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "$held nets held as special wiring"

# the route repeats exactly only at a fixed thread count
set_thread_count 4
set_routing_layers -signal Metal2-Metal4
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -bridge_antennas -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $eco_dir/route_drc.rpt

# the held nets' wiring is in the patched DEF already
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $eco_dir/scratch.def
