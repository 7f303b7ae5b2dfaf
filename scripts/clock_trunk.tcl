source flow/settings.tcl
source scripts/check_rules.tcl

set layout [env_or CHECK_LAYOUT $results_dir/final.def]
set clocks [env_or CHECK_CLOCKS {clk axi_clk}]

if {![file exists $layout]} {
  cannot_run clock_trunk "missing layout $layout"
}
read_kit
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set stub_length [expr {int(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set stubs 0

# the rule and every routed segment against twice the layer's width and spacing
proc check_net {net} {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    miss clock_trunk "net $name has no non-default rule"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    unjudged clock_trunk "net $name is not routed"
  }
  if {$rule eq "NULL" || $wire eq "NULL"} {
    return
  }
  set layers {}
  set narrowest {}
  set stub_box {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$path_shape cget -layer]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set layer_name [$layer getName]
      # the router reaches a pin at the pin's own width, so stubs up to 1 um are left out
      if {[expr {max([$shape getDX], [$shape getDY])}] <= $::stub_length} {
        incr ::stubs
        if {$stub_box eq ""} {
          set stub_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          lassign $stub_box x1 y1 x2 y2
          set stub_box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
            [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
        }
        continue
      }
      if {![dict exists $narrowest $layer_name] || $width < [lindex [dict get $narrowest $layer_name] 0]} {
        dict set narrowest $layer_name [list $width [expr {max([$shape getDX], [$shape getDY])}] [$shape xMin] [$shape yMin]]
      }
      dict set layers $layer_name $layer
    }
  }
  # a net between abutting cells is all pin access, and its pieces span no more than two stubs
  if {[dict size $layers] == 0} {
    if {$stub_box eq ""} {
      unjudged clock_trunk "net $name has no routed segment"
      return
    }
    lassign $stub_box x1 y1 x2 y2
    set span [expr {double(max($x2 - $x1, $y2 - $y1)) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$span > 2.0 * $::stub_length / [[ord::get_db_tech] getDbUnitsPerMicron]} {
      miss clock_trunk [format "net %s has no wire longer than 1 um and pieces over %.2f um" $name $span]
    } else {
      puts [format "%s: pin accesses alone, over %.2f um" $name $span]
    }
    return
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {layer_name layer} $layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      miss clock_trunk "rule [$rule getName] of net $name has no entry for $layer_name"
      continue
    }
    set default_width [$layer getWidth]
    set default_spacing [$layer getSpacing]
    set rule_width [$layer_rule getWidth]
    set rule_spacing [$layer_rule getSpacing]
    lassign [dict get $narrowest $layer_name] width length x y
    puts [format "%s on %s: rule %s width %.3f spacing %.3f um, narrowest wire %.3f um, default %.3f and %.3f um" \
      $name $layer_name [$rule getName] [expr {double($rule_width) / $units}] [expr {double($rule_spacing) / $units}] \
      [expr {double($width) / $units}] [expr {double($default_width) / $units}] [expr {double($default_spacing) / $units}]]
    if {$rule_width < 2 * $default_width || $rule_spacing < 2 * $default_spacing} {
      miss clock_trunk "rule [$rule getName] of net $name on $layer_name is not double width and spacing"
    }
    if {$width < 2 * $default_width} {
      miss clock_trunk [format "net %s has a wire %.3f um wide and %.2f um long on %s at (%.2f, %.2f)" $name \
        [expr {double($width) / $units}] [expr {double($length) / $units}] $layer_name \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
}

foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    cannot_run clock_trunk "no net on pin $clock"
  }
  # the trunk runs from the pin through buffers of one load each, up to the first net that branches
  set net [$bterm getNet]
  set trunk {}
  while {$net ne "NULL" && [llength $trunk] < 100} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    lappend trunk $net
    set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
  }
  if {[llength $trunk] == 0} {
    cannot_run clock_trunk "pin $clock drives [llength [clock_pin_loads $clock]] loads, no trunk"
  }
  puts "$clock trunk: [llength $trunk] nets, [lmap net $trunk {$net getName}]"
  set stubs 0
  foreach net $trunk {
    check_net $net
  }
  if {$stubs > 0} {
    puts "$clock trunk: $stubs stubs of 1 um or less left out"
  }
}
finish clock_trunk
