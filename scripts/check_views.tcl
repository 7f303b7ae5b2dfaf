set design skate_spa
set views_dir $::env(VIEWS_DIR)
set tech_lef $::env(TECH_LEF)
set corners $::env(VIEW_CORNERS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ports of the netlist, bit by bit
set handle [open $views_dir/$design.v]
set text [read $handle]
close $handle
set start [string first "module $design (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  puts "FAIL no module $design in $design.v"
  exit 1
}
set body [string range $text $start $end]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $body] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports $name\[$bit\] $direction
  }
}
set expected [lsort [lmap {name direction} $ports {list $name $direction}]]
puts "netlist: [dict size $ports] ports"

# abstract
read_lef $tech_lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL no macro $design in $design.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set found {}
set supplies {VDD {} VSS {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  lappend found [list $name [string tolower [$mterm getIoType]]]
  set box [$mterm getBBox]
  if {[$box yMax] != $height && [$box xMin] != 0} {
    fail "$design.lef: pin $name is on neither the north nor the west edge"
  }
}
if {[lsort $found] ne $expected} {
  fail "$design.lef: [llength $found] signal pins differ from the netlist's [llength $expected] ports"
}
foreach name {VDD VSS} {
  if {[lsort -unique [dict get $supplies $name]] ne "TopMetal1"} {
    fail "$design.lef: $name has no pins, or pins off TopMetal1"
  }
}
if {![llength [$master getObstructions]]} {
  fail "$design.lef: no obstructions"
}
puts [format "abstract: %.2f x %.2f um, %d signal pins, %d VDD and %d VSS pins" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $found] \
  [llength [dict get $supplies VDD]] [llength [dict get $supplies VSS]]]

# timing views
foreach corner $corners {
  set library ${design}_$corner
  read_liberty $views_dir/$library.lib
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$library.lib: no cell $design"
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} {
      lappend found [list [get_name $pin] [get_property $pin direction]]
    }
  }
  if {[lsort $found] ne $expected} {
    fail "$library.lib: [llength $found] pins differ from the netlist's [llength $expected] ports"
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$library.lib: no $role arcs"
    }
  }
  puts "$library: [llength $found] pins, arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
}

# pin table beside the pin-order file
set table $views_dir/${design}_pins.csv
if {![file exists $table] || ![file exists $views_dir/$design.pins]} {
  fail "no pin table or pin-order file in $views_dir"
} else {
  set handle [open $table]
  set listed [lmap line [lrange [split [string trim [read $handle]] \n] 1 end] { lindex [split $line ,] 2 }]
  close $handle
  set signals [lmap {name direction} $ports { if {$name in {VDD VSS}} continue; set name }]
  if {[lsort $listed] ne [lsort $signals]} {
    fail "${design}_pins.csv lists [llength $listed] pins, the netlist has [llength $signals] signal ports"
  } else {
    puts "pin table: [llength $listed] pins"
  }
}

# Hand-off constraints, each timed in a fresh session of the open timer on the netlist and its
# parasitics, at slow for setup and fast for hold, against sign-off's figures and those of the
# source constraints on the same database.
set modes [expr {[info exists ::env(VIEW_MODES)] ? $::env(VIEW_MODES) : "func shift capture"}]
set timing_corners {setup slow_1p08V_125C hold fast_1p32V_m40C}
set signoff_report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : ""}]
set reference_dir [expr {[info exists ::env(HANDOFF_REFERENCE_DIR)] ? $::env(HANDOFF_REFERENCE_DIR) : ""}]
set signoff_text ""
if {[file isfile $signoff_report]} {
  set handle [open $signoff_report]
  set signoff_text [read $handle]
  close $handle
} else {
  fail "no sign-off report '$signoff_report' (SIGNOFF_REPORT)"
}

proc figure_of {text name} {
  if {[regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value]} {
    return $value
  }
  return ""
}

proc reference_of {path check} {
  if {![file exists $path]} {
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp -line "^worst\t$check\t(\[-0-9.eE+\]+)$" $text -> value]} {
    return $value
  }
  return ""
}

foreach mode $modes {
  set sdc $views_dir/${design}_$mode.sdc
  if {[info exists ::env(VIEW_SDC_$mode)]} {
    set sdc $::env(VIEW_SDC_$mode)
  }
  if {![file exists $sdc]} {
    fail "no constraints $sdc for mode $mode"
    continue
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set commands [join [lmap line [split $text \n] { if {[string match #* [string trim $line]]} continue; set line }] \n]
  if {[regexp {\msource\M} $commands] || [string first /opt/signoff $text] >= 0 || [regexp {at_mean_arrival|mean_clock_arrival} $commands]} {
    fail "[file tail $sdc] sources the sign-off helper or asks it for arrivals"
    continue
  }
  if {![regexp -- {create_clock [^\n]*-period ([0-9.]+)} $text -> period]} {
    fail "[file tail $sdc] creates no clock"
    continue
  }
  # the record tolerance of a slack is 2% of the period of the mode's first clock
  set tolerance [expr {0.02 * $period}]

  foreach {check corner} $timing_corners {
    set environment [list VIEW_DESIGN=$design VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_SDC=$sdc \
      VIEW_NETLIST=$views_dir/$design.v VIEW_SPEF=$views_dir/${design}_$corner.spef KIT_LIBS=$::env(KIT_LIBS) \
      "MACRO_NAMES=$::env(MACRO_NAMES)"]
    if {[catch {exec env {*}$environment {*}$::env(VIEW_TIMER) scripts/time_view.tcl 2>@1} output]} {
      set lines [lsearch -all -inline -not [split [string trim $output] \n] "child process exited abnormally"]
      fail "$mode at $corner: the timer stopped: [lindex $lines end]"
      continue
    }
    if {![regexp -line "^worst $check (\[-0-9.\]+)$" $output -> slack] || ![regexp -line "^ports $check (\\S+)$" $output -> port_slack]} {
      fail "$mode at $corner: no worst $check slack in the timer's output"
      continue
    }
    if {$port_slack eq "none"} {
      fail "$mode at $corner: no port path is timed for $check"
    } else {
      set port_slack [format %.3f $port_slack]
    }
    # sign-off times only the modes of its configuration, so capture has the source constraints' figure alone
    set against {}
    set figure [figure_of $signoff_text ${check}_slack_${mode}_${corner}_ns]
    if {$figure ne ""} {
      lappend against sign-off $figure
    } elseif {[string first _slack_${mode}_ $signoff_text] >= 0} {
      fail "$mode $check at $corner: the sign-off report times $mode but has no $check figure at $corner"
    }
    set figure [reference_of $reference_dir/${mode}_$corner.tsv $check]
    if {$figure eq ""} {
      fail "$mode $check at $corner: no figure of the source constraints in '$reference_dir'"
      continue
    }
    lappend against "source constraints" $figure
    set line [format "%-7s %-5s at %-16s worst %8.3f ns, ports %8s ns" $mode $check $corner $slack $port_slack]
    foreach {source figure} $against {
      append line [format ", %s %.3f" $source $figure]
      if {abs($slack - $figure) > $tolerance} {
        fail [format "%s %s slack at %s is %.3f ns, %s has %.3f, more than %.3f ns apart" \
          $mode $check $corner $slack $source $figure $tolerance]
      }
    }
    puts "$line (tolerance [format %.3f $tolerance])"
  }
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: all pass"
